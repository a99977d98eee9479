.. ============================================================================
.. cts-2.rst : first clock trees of the full design
.. ============================================================================

=====================================
First clock trees of the full design
=====================================

Run ``cts-2`` built the trees of ``flow/clock_trunk.tcl`` on the placed database of ``place-2``, with the
tap balance of commit 8742e09, then the flow's repair after the tree (``flow/post_cts.tcl``: constraints
read again, setup repair, hold repair with a 0.05 ns margin, detailed placement). Figures come from
``scripts/clock_report.tcl`` and an STA of ``4_cts.odb`` with placement parasitics and the SRAMs'
typical-only views, so they are estimates.

Trees
=====

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      19771    3.585    4.289    5.761    2.176
             latest   u_lane[2].u_delay/u_sram_even/u_macro/clk0
   clk_smp   slow        317    3.908    4.030    4.173    0.265
   hclk      slow       1581    3.894    3.997    4.080    0.185
   clk_smp > clk_core   slow   320 captures   1.042
   CLOCK REPORT FAIL: 11 misses

Every clock misses the 3.5 ns insertion limit at ss, and ``clk_core`` misses the skew limit by 1.6 ns,
with an SRAM clock pin 2.2 ns after the earliest register. The tap balance of commit 8742e09 was an
experiment that balanced the slow and fast corners together. It added 200 delay buffers in its second
round and overshot, so the SRAM taps came out latest. Commit c801894 balances on the slow corner's latest
tap again and then delays single registers that the tree builder left one level early. A trial of it on
the same placed database (``cts-trial-2``: tree, balance and the repair of ``post_cts.tcl``, placement
parasitics) read:

.. code-block:: text

   clock     ss min/mean/max          skew ss / ff / tt
   clk_core  3.578 / 3.800 / 4.018    0.441 / 0.216 / 0.280
   clk_smp   3.810 / 3.928 / 4.008    0.198 / 0.093 / 0.128
   hclk      3.691 / 3.785 / 4.047    0.357 / 0.120 / 0.180
   clk_smp > clk_core 0.352 ns, clk_core > clk_smp 0.325 ns at ss
   308 hold cells, 3,298 um2, 0.19% of standard-cell area
   CLOCK REPORT FAIL: 3 misses (insertion of each clock over 3.5 ns)

Global routing (``route-1``) went on from this run's database, with the tree of 8742e09, rather than
wait for the tree to be built again. The trees of c801894 are the first
work of the next pass. The remaining insertion miss of about 0.5 ns comes from about 4 mm of trunk wire
and six buffers to the far regions, so the smaller outline of the freeze shortens it.

Repair after the tree
=====================

.. code-block:: text

   [INFO RSZ-0094] Found 631 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 962 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1088 hold buffers.
   worst slack max -3.07
   worst slack min -0.28

Setup repair brought the worst path from -9.25 to -0.03 ns before hold repair and legalization. The
database then read -3.07 ns, on a path of the solver whose launch clock arrives 0.55 ns after its capture
clock. The remaining hold misses sit at the SRAM address and data pins of lane 2 (-0.28 ns at ff). The
first repair had counted 25,208 failing endpoints from the free scan enable and test mode pins, which led
to the change of the flow's constraints recorded in ``place-2.rst``.
