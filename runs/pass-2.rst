.. ============================================================================
.. pass-2.rst : second full pass, register distribution revision B
.. ============================================================================

==================================================
Second full pass, register distribution revision B
==================================================

The pass runs the flow on commit 01800b7, whose RTL keeps the shadow registers and readback words in the
units that use them (specification 9.4). It reuses the flow of the first pass unchanged, at 4 threads to
global placement and 8 after it. Figures rest on the SRAMs' typical-only views and are estimates.

Global placement (``place-6-gp``)
=================================

Synthesis gives 178,958 cells. The floorplan check passes on the global placement, with 8 chains of 2,748
to 2,749 flops and 99.9% of each lane's cells over its even SRAM. A global routing of the global placement
alone (``runs/pass-1.rst``) reads 191 of overflow and 9.85 m of wire, against 95,516 and 15.9 m before.

Placement repair (``place-6``)
==============================

.. code-block:: text

   [INFO RSZ-0034] Found 3085 slew violations.
   [INFO RSZ-0036] Found 1433 capacitance violations.
   [INFO RSZ-0038] Inserted 5928 buffers in 3238 nets.
   Took 2660 seconds: repair_design -verbose -match_cell_footprint
   Instance count before 256380, after 262308

.. table:: Placement repair before and after revision B

   =====================  ===========  ===========
   Figure                 ``place-3``  ``place-6``
   =====================  ===========  ===========
   Buffers inserted       12,226       5,928
   Area added             6.1%         3.1%
   Run time               5,329 s      2,660 s
   =====================  ===========  ===========

Clock trees and repair (``cts-4``)
==================================

.. code-block:: text

   22033 clock sinks under 37 taps
   Tap balance round 0: target 3.735 ns at ss, 58 delay buffers added
   [INFO RSZ-0094] Found 104 endpoints with setup violations.
   final setup repair: WNS -0.319 ns, worst endpoint hrdata[3]
   [INFO RSZ-0032] Inserted 168 hold buffers.
   worst slack max -0.43
   worst slack min -0.01

The ``hclk`` tree now reaches the lanes, so the trees have 37 taps instead of 29. The worst setup path is the
shadow read from a lane to ``hrdata``, which specification 9.4 named as the tightest new path (estimated
7.6 ns against 8.65 ns) and which misses by 0.43 ns with placement parasitics. The stage took 20 minutes.
The clock and hold-cell reports, global and detailed routing, the GDS and a whole sign-off run had not run
when this record was written.
