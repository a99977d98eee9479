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
The project's reports on ``4_cts.odb`` (placement parasitics) read:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20162    3.488    3.741    4.101    0.613
   clk_smp   slow        319    3.722    3.850    3.976    0.254
   hclk      slow       1552    3.721    3.834    4.069    0.348
   clk_scan  slow      22033    3.488    3.750    4.101    0.613
   clk_smp > clk_core   slow   324 captures   0.440
   clk_core > clk_smp   slow    37 captures   0.335
   CLOCK REPORT FAIL: 5 misses

   cause         cells   area (um2)    share
   crossing         13        130.1    0.01%
   sram              0          0.0    0.00%
   scan             58        580.6    0.03%
   port             97       1531.5    0.09%
   total           168       2242.2    0.13%
   HOLD CELLS PASS

Every clock still misses 3.5 ns at ss, by 0.48 to 0.60 ns, and ``clk_core`` and the scan clock miss the
skew limit by 13 ps, between a lane 2 correlator register and lane 1's even SRAM. The fast and typical
corners and both crossing figures pass. A stage-by-stage clock path to the latest solver register shows
where the time goes: the pin repeater 0.42 ns, the centre repeater 0.57 ns, three balance buffers
0.73 ns, the tap 0.45 ns and three tree levels 0.50, 0.65 and 0.47 ns. Each ``buf_16`` stage costs about
half a nanosecond at ss, and the balance lifts every tap to the slowest one (3.735 ns), which is a tap at
the west end whose wire runs back from the centre.

Clock trunk trials (``cts-trial-4``, ``cts-trial-5``)
=====================================================

Two trials on the ``place-6`` database changed the trunk, each followed by the tree and the tap balance
only. The first moved each tap to the middle of its region and fed each column from a column repeater,
so that no tap wire runs back across the band. It added one repeater stage to every tap, and its centre
repeater now drove four columns spread over 3.2 mm. The second kept the taps at the centre but dropped
the centre repeater, so that the pin repeater drove every tap over 2.1 mm, and gave the north and south
SRAMs of a column taps of their own. Both were slower than ``cts-4``:

.. code-block:: text

   tap                          sinks   cts-4 (ns)   trial 4 (ns)   trial 5 (ns)
   clk_core_tap_row1_1           2180        3.519          4.536          3.408
   clk_core_tap_row2_0            855        3.735          4.349          3.620
   clk_core_tap_row0_0           1010        3.721          4.428          3.608
   lane 3 gate tap               1200        3.483          4.315          4.035
   balance target                            3.735          4.536          4.035

In the second trial the register taps gained 0.1 ns, but the pin repeater's longer load slowed the gate
taps behind it, and lane 3's clock gate set a target 0.3 ns higher. Each ``buf_16`` stage costs 0.30 ns
at ss before its load (kit table, 0.3 ns input slew), so the six stages from the pin to a register cost
at least 1.8 ns before any wire. The trunk of ``cts-4`` stays, and the insertion limit stays open.

Global routing (``route-3``) and probes
=======================================

The stock global routing stage on ``cts-4`` spent 20 minutes in pin access and then did not converge. Its
congestion reports read:

.. code-block:: text

   iteration   tiles over   overflow
   5                 1,114     10,577
   10                  545      9,095
   15                  406      8,682
   20                  377      8,461

The run was stopped at iteration 24. Of the 8,461, 6,757 lay in the tiles at the centre of the band where
the 37 taps of the three clocks are stacked, with single tiles such as
``capacity:14 usage:612 overflow:598`` on ``hclk_trunk_1_out``. Each centre repeater's net carried the
trunk's double-width rule into the stacked taps. A global routing of ``cts-4`` alone with that rule taken
off the three nets into the taps (``grt-probe-4``) read 89 after 10 iterations and 75 after 30, all in a
patch of about 120 x 110 um around the combiner and the carrier loop above the south channel at the
centre. With the met3 and met4 adjustments lowered from 0.15 and 0.10 to 0.05 (``grt-probe-5``), since
those layers hold no pins, it read 7 after 30 iterations.

The stock stage ends with an incremental route for power recovery that stops on any overflow, so the
block now has its own global routing stage, ``flow/global_route.tcl``, which leaves a small overflow to
detailed routing (commit 80e77fb). The clock trunk no longer puts the wide rule on the nets into the
stacked taps. The trees were rebuilt with that trunk (``cts-5``), which moved the balance target from
3.735 to 3.812 ns, since the placement estimate also counts the narrower wire:

.. code-block:: text

   Tap balance round 0: target 3.812 ns at ss
   [INFO RSZ-0094] Found 104 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 272 hold buffers.
   worst slack max -0.27
   worst slack min -0.01

Mutation check on the registered shadow reads (``mutants-6``)
=============================================================

The mutation check on e080930 passes with four survivors. Three are the lost resets of the earlier runs,
and one is new: ``ready_now`` held at 1 in the address-phase read select of ``acr_regs``. The testbench
then gained a ``reset_core`` phase that sweeps a ``test_mode`` core reset pulse, which reaches no
``clk_core`` edge, over the 25 core cycles after the last frame of a short period. It catches the lost
reset of ``u_combine.q_valid``, whose stale value drains a held frame into the first bank after the
release:

.. code-block:: text

   run reset_core, phase 'test_mode: core reset pulse 17 core cycles after a short period':
   read 800: expected 0000c423 (mask ffffffff), actual 00012913

A check run on that testbench reports ``92,control,caught,test=reset_core``. The other three survivors
are equivalent at the ports, by these arguments, each tried with directed resets in a scratch copy:

- ``bank_rd_req`` without reset can start one stray read of the accumulator SRAM in the first cycle after
  a core reset. Its acknowledge arrives five cycles later, while ``core_settled`` is still low, so the
  readback word is never loaded from it, and the read does not write the SRAM.
- ``readback_req`` without reset removes the toggle that ``hresetn`` itself makes. The core copies the
  incoming toggle without acting while it sees the bus side in reset, which lasts six ``clk_core`` edges
  after the release against four synchronizer stages, so its state after the reset is the same either way.
- ``ready_now`` is low only while ``acr_regs`` holds the data phase with a wait state, and ``hready`` is
  then low too, since AHB-Lite drives it from this slave's ``hreadyout``. So ``transfer`` is already low
  whenever ``ready_now`` is, and the term changes nothing.
