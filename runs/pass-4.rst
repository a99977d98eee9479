.. ============================================================================
.. pass-4.rst : placement regions for the fourth pass
.. ============================================================================

=====================================
Placement regions for the fourth pass
=====================================

Detailed routing of the third pass stalled at about 1,100 violations, most of them in one patch where the
combiner and the carrier loop meet (``runs/pass-3.rst``). This record traces that patch to the placement
regions, and follows the corrected regions through the tree and global routing. Every run uses RTL
e080930 and the outline of specification 12.1. Figures rest on the SRAMs' typical-only views and are
estimates.

Detailed routing of the third pass again (``route-4b``)
=======================================================

The databases of ``route-4`` were still on disk, so detailed routing was started again on its global
routes, at 12 threads with the settings of commit 4a39e81. It followed exactly the course of the first
attempt and went one iteration further:

.. table:: Detailed routing violations of ``route-4b``

   =========  ==========  =============
   Iteration  Violations  Time (minutes)
   =========  ==========  =============
   0          111,356     27
   1          55,389      31
   2          51,272      26
   3          13,098      27
   4          3,573       15
   5          1,840       10
   6          1,645       10
   7          1,505       12
   8          1,133       14
   9          1,126       14
   =========  ==========  =============

At 14 minutes an iteration for seven violations, the 30 iterations of the stage would have ended about
five hours later with violations left, so the run was stopped after iteration 9. There is still no
routed database of the third pass.

Cause: regions that overlap
===========================

The global placer keeps the cells of a region inside the bounding box of the region's boxes, and spreads
each region by its own cells alone. The shared units' region was three channel columns (x 999 to 1,305,
2,978 to 3,284 and 3,968 to 4,274 um), and the placer took it as one box from x 999 to 4,274 um. Its log
gives the box's area, which is the whole band east of lane 0 rather than the 1.2 mm2 of the three
columns:

.. code-block:: text

   [INFO GPL-0014] Region name: shared.
   [INFO GPL-0015] Region area:                4353177.377 um^2
   [INFO GPL-0007] Movable instances:                8202

That box covered the centre column, so the carrier loop (6,945 cells, 41,577 um2, about 6 um2 a cell) was
drawn onto the combiner, and neither region's density saw the other's cells. After ``place-8``'s
legalization the densest 125 um tile held 0.72 of cells, and the tile at x 2,125, y 625 um held 0.89 pins
per um2, against at most 0.70 anywhere else. That tile is inside the patch where detailed routing stalls.

Fix (commits 139e741 and 1230f87)
=================================

``flow/macros.tcl`` now makes every region one rectangle. The carrier loop and the egress take the
channel column east of the centre (x 2,978 to 3,284 um), as specification 12.2 places them. The ingress
and the reset copies (1,086 cells) serve every lane, so their region is the whole band. The regions
that hold many cells no longer overlap. Global placement of the same netlist (``place-9-gp``), judged
by the same tile count:

.. table:: Densest 125 um tiles after global placement

   ================================  ==============  ==============
   Figure                            ``place-8-gp``  ``place-9-gp``
   ================================  ==============  ==============
   Highest cell density              0.68            0.58
   Highest pin density (per um2)     0.89            0.69
   ``u_carrier_loop``, x (10%-90%)   1,099-2,318 um  3,012-3,186 um
   ``u_combine``, x (10%-90%)        2,011-2,161 um  2,272-2,367 um
   ================================  ==============  ==============

The floorplan check, the chain balance (8 chains of 2,768 to 2,769 flops) and ``signoff --early`` on the
global placement pass, as CI runs them.

Placement repair and legalization of that placement (``place-9``) inserted 6,238 buffers in 3,072 s at
3 threads. The floorplan check then failed on two ``u_ingress`` sample flops in the channel west of lane
1's even SRAM:

.. code-block:: text

   FAIL keep-out: logic cell u_ingress/even_data\[32\]$_DFFE_PP_ (sky130_fd_sc_hd__sedfxbp_1) stands in a channel between SRAMs
   FAIL keep-out: logic cell u_ingress/even_data\[49\]$_DFFE_PP_ (sky130_fd_sc_hd__sedfxbp_1) stands in a channel between SRAMs

Global placement had left both at y 438.6 and 441.0 um, inside the 6 um halo of that SRAM, whose top edge
is at 435.6 um. The legalizer moved them to the nearest free sites, which lay down in the channel (y 418.9
and 421.6 um). ``place-8``'s flop in a channel had the same cause. The regions now start one halo inside
the band, and the legalized placement of commit 1230f87 (``place-10``, 6,229 buffers in 2,585 s) passes
every rule of the floorplan check:

.. code-block:: text

   PASS keep-out: no cell within the 6 um halo of any SRAM
   PASS keep-out: the channels between the SRAMs hold no logic cells
   CHECK FLOORPLAN PASS

Clock trees and global routing of ``place-9``
=============================================

The tree and its repair (``cts-7``) ran at 3 threads on ``place-9``. Before repair the worst path was
again the address phase into the shadow words at the east end (``u_lane[3].u_shadow/shadow_word[30]``,
-6.03 ns). Repair left -0.07 ns of setup, and the hold repair that followed (243 buffers, 132 of them on scan
paths and 88 at ports) took it to -0.28 ns:

.. code-block:: text

   worst slack max -0.28
   worst slack min 0.01

The clock report is close to ``cts-6``'s. The spread of the three trees in ``shift`` now passes, and
insertion still misses on every clock:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20170    3.565    3.806    4.034    0.468
   clk_smp   slow        318    3.789    3.877    4.067    0.277
   hclk      slow       1704    3.738    3.912    4.076    0.337
   clk_scan  slow      22192    3.565    3.816    4.076    0.511
   clk_smp > clk_core   slow          321      579      0.242
   clk_core > clk_smp   slow           37       71      0.155

The clock path of the latest ``clk_core`` sink, ``u_accumulator/sol_index[2]``, shows where the insertion
goes. As the capture clock of a setup check at ss it arrives at 3.83 ns: 0.04 ns to the pin, 1.06 ns
through two trunk ``clkbuf_16``, 0.71 ns through three ``clkbuf_2`` delay cells that balance this tap to
the farthest one, 0.43 ns through the tap's ``clkbuf_16``, and 1.59 ns through the three ``buf_16`` levels
that the tree builder puts below the tap. The middle level drives 15 leaf buffers:

.. code-block:: text

   fanout   cap    slew   delay    time
        4  0.209  0.331   0.448  16.026 ^ clkbuf_0_clk_core_tap_row2_1_out/X (sky130_fd_sc_hd__buf_16)
       15  0.415  0.631   0.650  16.682 ^ clkbuf_2_2__f_clk_core_tap_row2_1_out/X (sky130_fd_sc_hd__buf_16)
       31  0.133  0.225   0.470  17.161 ^ clkbuf_leaf_33_clk_core_tap_row2_1_out/X (sky130_fd_sc_hd__buf_16)

With about 1,700 sinks under each of the 12 taps, the levels below the taps take 40% of the insertion.
A trial on ``place-10`` (``cts-8``) cut the band into eight columns instead of four (CTS_TAP_COLUMNS on
the command line, 32 taps for ``clk_core``). Every figure got worse, because every tap still hangs on
the trunk's last repeater at the centre, and the balance target rose with it:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20170    3.881    4.183    4.588    0.707
   clk_smp   slow        318    4.161    4.254    4.455    0.294
   hclk      slow       1704    4.042    4.278    4.614    0.572
   clk_scan  slow      22192    3.881    4.191    4.614    0.733
   worst slack max -0.52
   worst slack min -0.07

The setting was not taken. Taps fed along the trunk, so that no repeater drives more than a few of
them, are the next change to try.

The hold-cell report still fails on cells of the same kind as ``cts-6``'s: 16 of the 243 mend
same-clock hold from lane 1's correlator holding registers to ``u_accumulator/hold_word``:

.. code-block:: text

   cause         cells   area (um2)    share
   crossing          7         70.1    0.00%
   sram              0          0.0    0.00%
   scan            132       1321.3    0.08%
   port             88       1406.3    0.08%
   unclassified     16        160.2    0.01%
   total           243       2957.8    0.17%

Global routing (``route-5``) converged with no overflow, as ``route-4`` did. Its last overflowing tiles
moved away from the centre. At iteration 10 both runs had 27 tiles over capacity. Those of ``route-4``
were led by nets of ``u_carrier_loop`` and ``u_combine``, and those of ``route-5`` by nets of the lanes'
delay buffers at the south SRAMs' pin rows. The table counts the nets named in each run's congestion
report of iteration 10.

.. table:: Overflowing tiles at iteration 10 of global routing

   ===========  =====  ===============  ==================================================
   Run          Tiles  y (um)           Most named sources
   ===========  =====  ===============  ==================================================
   ``route-4``  27     435 to 745       ``u_carrier_loop`` 17, ``u_lane[1].u_delay`` 16
   ``route-5``  27     435 to 1,166     ``u_lane[0].u_delay`` 22, ``u_lane[3].u_delay`` 10
   ===========  =====  ===============  ==================================================

The stage ended with:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 11120598 um
   worst slack max -2.31
   worst slack min -0.09
   tns max -237.11

Antenna repair inserted 13,212 diodes (14,496 in ``route-4``).

Clock trees of the committed flow (``cts-9``)
=============================================

The tree and its repair ran on ``place-10`` with the committed settings, at 3 threads. Hold repair
added 178 buffers, and the flow's last figures were:

.. code-block:: text

   worst slack max -0.37
   worst slack min -0.04

The clock report fails on insertion and on the spread in ``shift``. Skew within each domain and the
crossings pass:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20170    3.550    3.794    4.136    0.587
   clk_smp   slow        318    3.795    3.910    4.124    0.329
   hclk      slow       1704    3.696    3.903    4.199    0.502
   clk_scan  slow      22192    3.550    3.804    4.199    0.649
   clk_smp > clk_core   slow          322      579      0.427
   clk_core > clk_smp   slow           37       71      0.414

The hold-cell report passes, with no cell left unclassified:

.. code-block:: text

   cause         cells   area (um2)    share
   crossing          5         50.0    0.00%
   sram              1         10.0    0.00%
   scan             81        810.8    0.05%
   port             91       1436.4    0.08%
   unclassified      0          0.0    0.00%
   total           178       2307.2    0.13%
   HOLD CELLS PASS

The same settings gave a spread of 0.511 ns and 16 unclassified hold cells on ``place-9``, so both
figures move with small changes of placement, and neither is settled until a routed pass confirms it.
Global routing of ``cts-9`` was started and ended with the session, before it was recorded.

Detailed routing of ``route-5``
===============================

Detailed routing of ``route-5`` ran at 12 threads with the settings of the committed flow, while the
third pass's attempt was stopped. Its first iterations, against ``route-4``'s:

.. table:: Detailed routing violations, ``route-4`` and ``route-5`` (times of ``route-5``)

   =========  ===========  ===========  ==============
   Iteration  ``route-4``  ``route-5``  Time (minutes)
   =========  ===========  ===========  ==============
   0          111,356      107,234      24
   1          55,389       51,700       21
   2          51,272       49,315       24
   3          13,098       11,081       29
   4          3,573        2,474        9
   5          1,840        1,152        7
   =========  ===========  ===========  ==============

From iteration 3 on, ``route-5`` has 15% to 37% fewer violations than ``route-4``, and its iterations
after the third take 7 to 9 minutes against 10 to 15. The run was still in iteration 6 (1,013 violations
at 70%) when this record was written, and it ended with the session. Where its violations lie, and
whether it converges, is not known.

Sign-off checks on the netlist after the tree
=============================================

Without a routed database, the sign-off checks that read only netlists were run on ``cts-6``'s
database through a scratch copy of the configuration whose ``[files] odb`` named ``4_cts.odb``. The
netlist differs from a routed one by the diodes, fill and any later repair. ``gatesim`` passed 24 of 24
items (every bench run on the synthesized and on that netlist, from three random starts and from all
ones) in 1,846 s at 2 jobs. In the logic group ``structure``, ``equiv`` and ``crossings`` passed and
``size`` failed as before:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 52 s
           fail cells: 1.7415e+05 cells (at most 1.11e+05), buffers and ties aside; 74000 planned
   PASS  structure    7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 139 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    8 of 8 items passed, 180 s

The ``rtl`` check, which compares the final netlist with the RTL register by register, failed after
2,348 s:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2348 s
           fail registers: 80 of 22203 registers' next states differ from the RTL: u_solver.weight_store[1][0],
           u_solver.weight_store[1][10], u_solver.weight_store[1][11], u_solver.weight_store[1][12],
           u_solver.weight_store[1][13] and 75 more
           note: 35 registers of the RTL have no partner: u_carrier_loop.partial_sum[1], ...
           note: 24 registers of the final netlist have no partner: u_solver.weight_store[0][24], ...

Its list of points holds 24 registers that differ, all of them ``u_solver.weight_store[1][0]`` to
``[23]`` (antenna 1's stored weight), 24 netlist registers with no RTL partner,
``u_solver.weight_store[0][24]`` to ``[47]``, 24 unmatched bits of ``u_solver.weight_mirror``, 32 of
``u_carrier_loop.out_i`` and ``out_q``, and 507 registers left undecided. ``weight_store`` is 16 words
of 24 bits in the RTL, and the synthesized netlist names its 384 flops ``weight_store[0][0]`` to
``[0][191]`` and ``weight_store[1][0]`` to ``[1][191]``, so the pairs that the check made for antenna 1
may join bits of different antennas. That reading is not proved, and the failure is open. The bench compares the
weights with the model every integration and passes on the same netlist (``gatesim`` above), and
``equiv`` proves the netlist equal to the synthesized one.

What was not run
================

No routed database, GDS, hand-off view or whole sign-off run came out of this work. Global routing of
``cts-9`` and detailed routing of ``route-5`` ended with the session before they finished. The
address-phase path was not changed, because the change adds a wait state to shadow reads and so needs
the interface document, the testbench and a review first.
