.. ============================================================================
.. pass-3.rst : third full pass, revision C on the final outline
.. ============================================================================

================================================
Third full pass, revision C on the final outline
================================================

Revision C (commit e080930) registers the shadow read words in their units at the end of the address
phase, so that the data phase holds only the unit's register and the AND-OR of ``acr_regs`` before
``hrdata`` (specification 9.4). The pass places it on the core of 4,264 x 2,132 um that 46% utilization
gives from revision B's cell area after the tree (specification 12.1). Figures rest on the SRAMs'
typical-only views and are estimates.

First placement (``place-7``)
=============================

The first placement of revision C set the outline on the make command line over the flow of commit
80e77fb. Synthesis gave 180,327 cells, and placement repair inserted 6,146 buffers in 2,303 s. The
placement check passed, and the floorplan check failed on its keep-out rule, with one ``u_ingress`` sample
flop legalized into a south channel between SRAMs. Its clock tree was started but not finished, and the database was lost before it was recorded further.
The outline then went into ``flow/config.mk`` (commit 4a39e81), so that every later run builds on it from
committed files.

Release-window probe on the testbench
=====================================

For a few ``hclk`` cycles after ``rst_core_n`` rises the bus side still sees the core in reset
(``COMMIT[1]`` reads 1), and a shadow write there takes no wait state and joins the initial load
(interface 4.7 and 5.1). The ``reset_core`` run writes shadow registers in that window and sweeps the
release offset from 0 to 8 ``hclk`` cycles. Each of the faults below was written into a scratch copy of
``acr_regs`` and run on ``reset_core`` alone, to learn whether the run sees it.

.. table:: Faults in the release window

   ===========================================================  ========  ========================================
   Fault                                                        Result    First failing line
   ===========================================================  ========  ========================================
   Shadow writes wait in the window                             caught    ``transfer at 194: 14 wait states,
                                                                          none expected``
   A write in the window does not reach the shadows             caught    ``read 254: expected 015e0d44,
                                                                          actual 0c300133``
   A write in the window is lost from ``acr_regs``'s own        missed    the run passed
   shadows only (``CONTROL``, ``INT_LEN``, ``LOOP_F0``)
   The wait for the initial load is skipped                     caught    ``transfer at 020: 0 wait states, at
                                                                          least 1 expected``
   ===========================================================  ========  ========================================

The window phases wrote only a weight and a delay, both held in the units. The phase that writes the delay
now also writes ``LOOP_F0`` in the same back-to-back group (commit 222d807), and the loop's frequency
reaches the combined stream, so the third fault is caught:

.. code-block:: text

   run reset_core, phase 'shadow writes after the core release while COMMIT[1] reads 1', script line 640:
   sample 4614: expected fffdfffa (I -6 Q -3), actual fffdfff9 (I -7 Q -3)

Placement on the committed outline (``place-8``)
================================================

The pass runs the flow of commit 4a39e81 from a clean checkout, at 10 threads to the clock tree and 14
after it. Synthesis gives 180,327 cells again, and placement repair takes the same course as in
``place-7``:

.. code-block:: text

   [INFO RSZ-0034] Found 3033 slew violations.
   [INFO RSZ-0036] Found 1435 capacitance violations.
   [INFO RSZ-0038] Inserted 6146 buffers in 3204 nets.
   Took 2261 seconds: repair_design -verbose -match_cell_footprint

The floorplan check on the placed database passes every rule but one. The same ``u_ingress`` flop stands
in a south channel, so the rule that keeps logic out of the channels still fails after legalization:

.. code-block:: text

   PASS outline: core 4264.2 x 2162.4 um, aspect 1.97, long side south
   NOTE utilization 45.0% (cells 1680139 um2, macros 2467020 um2); the 46% target is judged on the routed design
   FAIL keep-out: logic cell u_ingress/even_data\[11\]$_DFFE_PP_ (sky130_fd_sc_hd__sedfxbp_1) stands in a channel between SRAMs
   PASS scan: 8 chains of 2768 to 2769 flops

Clock trees and repair after the tree (``cts-6``)
=================================================

The trunk balances its taps to 3.829 ns at ss. Before repair the worst path runs from the address phase
in ``acr_regs`` at the west edge to lane 3's registered shadow word at the east end, at -6.38 ns. Revision
C moved the read register into the units, so the address decode now crosses the band within the
address phase. Repair after the tree closes it by sizing, cloning and buffering to -0.006 ns, and the hold
repair and legalization that follow leave:

.. code-block:: text

   [INFO RSZ-0032] Inserted 283 hold buffers.
   worst slack max -0.03
   worst slack min 0.02

The clock report reads:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20170    3.608    3.872    4.079    0.471
   clk_smp   slow        320    3.864    3.999    4.246    0.382
   hclk      slow       1704    3.779    3.931    4.193    0.414
   clk_scan  slow      22194    3.608    3.879    4.246    0.638
   clk_smp > clk_core   slow          325      581      0.365
   clk_core > clk_smp   slow           37       71      0.234

Insertion misses 3.5 ns on every clock, by 0.58 to 0.75 ns, and in ``shift`` the three trees together
spread by 0.638 ns against 0.6. Skew within each domain and the crossings pass. The hold cells cover
0.19% of the cell area, but 12 of them mend same-clock hold from lane 1's correlator holding registers to
the accumulator's holding word, from the skew between their taps, which fits none of the four causes:

.. code-block:: text

   cause         cells   area (um2)    share
   crossing         26        260.2    0.02%
   sram              0          0.0    0.00%
   scan            164       1641.6    0.09%
   port             81       1266.2    0.07%
   unclassified     12        120.1    0.01%
   total           283       3288.2    0.19%
   MISS 12 hold cells could not be classified

A trial against the flop in the channel put a hard placement blockage over each south channel, above a
40 um strip for the port buffers, ahead of detailed placement of ``place-8``'s repaired database. The
legalizer's own check then failed (``[ERROR DPL-0033] detailed placement checks failed``), because the
channel rows hold fixed tap cells under the blockage. The trial was not taken into the flow.

Global routing (``route-4``)
============================

The block's own global routing stage ran on ``cts-6`` at 14 threads. Pin access took 10.5 minutes, and
global routing converged within its 30 iterations, so no overflow is left to detailed routing:

.. code-block:: text

   iteration   tiles over   overflow
   5                   244        463
   10                   27         27
   15                   33         33

   [INFO GRT-0096] Final congestion report:
   Total          4205340       1172144           27.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 11117597 um
   worst slack max -2.80
   worst slack min -0.05
   tns max -188.20

The overflow of the early iterations sat in the same patch of the combiner and the carrier loop as on
revision B. Five rounds of antenna repair inserted 14,496 diodes and left 29 nets over the ratio for
detailed routing to mend. Setup with global routing parasitics reads 2.77 ns worse than after the tree.
Two separate OpenROAD sessions read the same database with the routing guides in place of the router's own
routes. One with only the slow views found -0.23 ns, on a scan input of ``u_ingress``, and the shadow
reads of lane 3 at +0.81 ns. One that loaded the design as the flow does, with both corners, found the
same -0.23 ns of setup and -0.48 ns of hold on scan inputs of lane 2's correlator rings. So the path
behind the -2.80 ns was not identified at this stage. Detailed routing was started on this result, and the
routed database's extracted timing decides.

Scan shift and four-state reset on the netlist after the tree
=============================================================

While detailed routing ran, the project's two netlist simulations ran on the netlist written from
``cts-6``'s database. The routed netlist differs from it by diodes and fill only, and its own runs are part
of the whole sign-off run.

.. code-block:: text

   PASS chain 0 scan_in[0] to scan_out[0]: 2768 flops, 1 lockups, 2838 bits match
   ...
   PASS chain 7 scan_in[7] to scan_out[7]: 2769 flops, 1 lockups, 2837 bits match
   SCAN SHIFT PASS: 8 chains, 5606 shift cycles
   Shifted in 2172 s

   XPROP PASS: control outputs known from 211.000 ns to 830.000 ns

Detailed routing (``route-4``)
==============================

Detailed routing of ``route-4``'s global routes started at 15:00 at 14 threads, with pin access taking
another 10 minutes. Its violations fell slowly in the first three iterations, which took about 22 minutes
each. The later iterations took about 9 minutes each and gained about 10% apiece:

.. table:: Detailed routing violations

   =========  ==========
   Iteration  Violations
   =========  ==========
   0          111,356
   1          55,389
   2          51,272
   3          13,098
   4          3,573
   5          1,840
   6          1,645
   7          1,505
   8          1,133
   =========  ==========

After iteration 5, 1,559 of the 1,840 lay in two 250 um tiles at x 2,000 to 2,250 um and y 500 to
1,000 um, between nets of ``u_combine`` (1,488 sources) and ``u_carrier_loop`` (1,253), 1,320 of them on
met1 and 506 on met2 (1,249 shorts, 587 spacing). That is the patch where global routing had its last
overflow on revisions B and C. Global routing reports no overflow there, so its met1 and met2 capacity in
that patch, which the adjustments of 0.45 and 0.35 leave, is more than detailed routing can use among
the combiner's and the carrier loop's pins. The next placement must spread those two units, for example
by padding their cells or by a wider central region.
