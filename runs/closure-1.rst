.. ============================================================================
.. closure-1.rst : clock balance, antenna cause and mapping, first round
.. ============================================================================

==================================================
Closure, first round: clock balance, antennas, map
==================================================

The runs below start from the sixth pass's placement (``place-12``, RTL 55a96b4, flow d01a55b) unless
the table says otherwise. Tree trials ran the flow's tree stage with the tap balance and no repair
(``flow/balance_taps.tcl`` only), at 3 threads, while a routing run used 8 threads of the machine, and
their insertion comes from ``scripts/clock_report.tcl`` on the saved database with placement
parasitics. Every timing figure rests on the SRAMs' typical-only views and is an estimate.

1 Clock trees
=============

The latest sink of ``cts-11`` arrived 4.20 ns after its clock port at ss. Its path carried delay
buffers even on the latest tap, because the balance kept the target that it measured before adding
any buffer, and every buffer added ahead of another tap lightened the trunk, so that the latest tap
came out earlier and then fell short of its own old target:

.. code-block:: text

   Tap balance round 0: target 3.863 ns at ss, 56 delay buffers added
   ...
   clk_core_tap_row0_06583  1002 sinks   (latest tap, one delay buffer in the final tree)
   delay buffers 196 on 36 taps

The balance now takes the mean arrival of the latest tap that has no delay buffer as its target in every
round, and legalizes the new buffers before it times them again. Taking the latest tap of all instead
let the taps that overshoot with their own buffers raise the target round by round (``cts-15``), and
timing the buffers where they were inserted, on top of their taps at the crowded centre, left the small
taps up to 0.3 ns late once the repair legalized them (``cts-17``).

.. list-table:: Tree trials on ``place-12``, insertion at ss from the clock report
   :header-rows: 1

   * - Run
     - Change
     - Target (ns)
     - ``clk_core`` / ``clk_smp`` / ``hclk`` (ns)
     - Shift spread (ns)
   * - ``cts-11``
     - tree of the sixth pass, after repair
     - 3.863
     - 4.130 / 4.153 / 4.204
     - 0.584
   * - ``cts-13``
     - as ``cts-11``, no repair
     - 3.863
     - 4.19 / 4.12 / 4.14 (one-corner read)
     - \-
   * - ``cts-14``
     - eight tap columns
     - 3.977
     - 4.26 / 4.25 / 4.25 (one-corner read)
     - \-
   * - ``cts-15``
     - target taken again each round from every tap
     - 4.101
     - 4.46 / 4.35 / 4.39 (one-corner read)
     - \-
   * - ``cts-16``
     - target from the latest tap with no delay buffer
     - 3.663
     - 3.782 / 3.719 / 3.789
     - 0.412
   * - ``cts-17``
     - as ``cts-16`` with antenna buffers, repair and legalization
     - 3.663
     - 3.909 / 3.860 / 4.012
     - 0.603
   * - ``cts-18``
     - as ``cts-16``, early registers delayed beyond 0.25 ns
     - 3.663
     - 3.782 / 3.719 / 3.789
     - 0.368
   * - ``cts-19``
     - as ``cts-18``, buffers legalized every round
     - 3.687
     - 3.820 / 3.702 / 3.727
     - 0.377
   * - ``cts-20``
     - as ``cts-16`` with three static levels in the tree builder
     - 3.688
     - not read
     - \-
   * - ``cts-22``
     - as ``cts-19``, every tree net timed as a clock net (commit 2e5cc0a)
     - 3.728
     - 3.866 / 3.775 / 3.802
     - 0.381

The one-corner reads are the latest sink at ss with the sign-off constraints, from a script that loads
only the slow corner. ``cts-19`` is taken (commits 6a0e421 and 98c3e6b). It takes 6.5 minutes at 3
threads against 5 for ``cts-16``. Skew stays within its limit (0.377, 0.104 and 0.249 ns at ss), and so
do the crossings (0.218 and 0.114 ns).

``cts-22`` is the tree of the flow as it now stands. Timing the trunk, the taps and the delay buffers
with the clock wire model, as global routing times them (``runs/clock-model.rst``), moves the target up
by 0.04 ns and the latest sinks by 0.05 to 0.08 ns against ``cts-19``. Its skew is 0.381, 0.098 and
0.251 ns, and its crossings 0.216 and 0.145 ns at ss. Global routing of the same kind of tree, with the
stage made resistance-aware, puts the latest sinks 0.11 to 0.19 ns later (``grt-ra-21``), so a routed
insertion near 4.0 ns is to be expected.

Eight tap columns (``cts-14``) made the regions' trees faster by about 0.2 ns but added wire to the taps
of the end columns and 16 taps to the trunk's load, and a denser column became the latest. Three static
levels in the tree builder (``cts-20``) gave a round-0 target of 3.888 ns against 3.863. Neither is
taken.

The remaining excess lies in the two levels of ``buf_16`` below each tap (1.17 to 1.23 ns against 0.80 in
the budget of specification 12.4) and in the tap that drives 1,900 um to the west column (0.90 ns). The
lowest branch of a large region drives 15 or 16 leaves, whose inputs alone load it with 0.2 pF. Three
well-founded attempts at the tree's structure missed 3.5 ns: end columns fed along the trunk (``cts-12``,
``runs/pass-5.rst``), eight tap columns (``cts-14``) and three static levels (``cts-20``). The balance
fixes gained 0.33 to 0.40 ns (``cts-11`` against ``cts-22``), not enough. The insertion limit stays open
with its best figure, 3.866 ns for ``clk_core`` after the tree (``cts-22``), limited by the levels below
the taps, which need a tree of the project's own below each tap rather than the tree builder's.

2 Antennas
==========

Global routing of ``cts-11`` with the bound of 100 congestion iterations (``route-9``, flow f8a46d1,
8 threads) reached no overflow and then spent most of its 36 minutes on antenna repair:

.. code-block:: text

   [INFO GRT-0012] Found 2146 antenna violations.
   [INFO GRT-0302] Inserted 552 jumpers for 486 nets.
   [INFO GRT-0012] Found 1739 antenna violations.
   [INFO GRT-0015] Inserted 7527 diodes.
   ...                      (five iterations, each routing the changed nets again)
   [INFO ANT-0002] Found 20 net violations.

The repaired database holds 13,011 diodes on 1,876 nets, a median of 2 and a maximum of 66 on one net.
The nets that carry them were sorted by driver and by input:

.. list-table:: Nets with diodes after global routing, ``route-9``
   :header-rows: 1

   * - Nets
     - Count
     - Diodes
   * - Driven by a repeater of the placement repair (``wire*``, ``buf_12`` and ``buf_16``)
     - 816
     - 7,714
   * - of which end at flop data inputs
     - 198
     - 3,598
   * - Into SRAM inputs
     - 130
     - 1,509
   * - Scan data inputs only
     - 25
     - 825
   * - Other
     - 905
     - 2,963

The repair's repeaters stand about 1,100 um apart, and a single run of that length ends at a gate of
0.159 um2 (a flop's data input). The rule on met1 to met4 is a side-area ratio whose limit grows with
the diffusion on the net, from 400 with none to 2,609 and more. A ``buf_16`` driver brings 3.56 um2 of
diffusion, which sets the limit near 4,000, or about 2,800 at the repair's margin of 30%. With a flop's
data input that allows about 260 um of met3 (1.69 um2 of side area a micron). A diode adds 0.43 um2 of
diffusion and raises the limit by about 170, so the repair stacked diodes until the limit saturated at
11,600, up to 66 on one net.

The cause is a long run that ends at a small gate, not the routing layers. Trial ``cts-17``/``grt-17``
put a ``buf_8`` (0.74 um2 of gate, about 1,200 um of met3 at the margin) next to every group of small
inputs within 80 um of each other that lay more than 300 um from their driver, in the tree stage before
its repair, from a scratch script: 3,516 buffers on 2,550 nets, 612 of them at the west end (x under
420 um). Global routing of that tree then ran at 4 threads beside the detailed routing of ``route-9``:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number ...
   [INFO GRT-0303] Global routing runtime = 00:34:05
   worst slack max -10.73
   tns max -244.02
   [INFO GRT-0012] Found 1753 antenna violations.
   [INFO GRT-0302] Inserted 459 jumpers for 421 nets.
   [INFO GRT-0015] Inserted 2736 diodes.

.. list-table:: Antenna buffers at global routing
   :header-rows: 1

   * - Figure
     - ``route-9`` (no buffers)
     - ``grt-17`` (antenna buffers)
   * - Overflow after up to 100 iterations
     - 0 after 42
     - 158, stopped by GRT-0230
   * - Violations found by the first repair round
     - 2,146
     - 1,753
   * - Diodes inserted by the first round
     - 7,527
     - 2,736
   * - Setup with global-routing parasitics
     - -2.97 ns, TNS -182.66 ns
     - -10.73 ns, TNS -244.02 ns

The buffers took 64% of the first round's diodes away, but 1,753 nets still broke the rule, and the
612 buffers at the west end, where the column of ``acr_regs`` was already the densest part of the band
(up to 93% of the row area in 60 um bins at y 1,080 to 1,320 um), kept global routing from clearing its
overflow there. The worst path of that run was not reported, so the -10.73 ns has no diagnosis. The
buffers are not taken. The antenna item stays open, with its cause found: the next attempt must end the
long runs at large gates without adding cells to the west end, and the west end's density must come
down first (section 4).

4 Congestion at the west end
============================

Every pass since the sixth has left its global-routing overflow in the column of ``acr_regs`` at the west
end of the band (x 234 to 393 um, y 1,131 to 1,304 um in ``grt-17``'s congestion report), all of it
horizontal. Cell area in 60 um bins of ``cts-11`` shows why: the cells of that column stand against its
east edge and the west edge of lane 0, up to 90% of the row area in one bin, while the strip from the
core's west edge to x = 180 um holds almost nothing.

.. code-block:: text

   cell area over row area, cts-11, 60 um bins from x = 0 (columns) and y = 900 to 1,440 um (rows)
   y 1260:    -    -    -   2%  59%  56%  68%  56%  58%  43%  49%  32%
   y 1200:   1%   0%   5%  42%  68%  69%  60%  59%  52%  50%  44%  30%
   y 1140:   1%   5%  25%  64%  90%  69%  66%  60%  49%  46%  49%  27%
   y 1080:   2%   1%   2%  33%  71%  54%  75%  66%  45%  46%  55%  33%

In the 240 x 240 um square at x 180 to 420 um and y 1,080 to 1,320 um, ``acr_regs`` covers 13,509 um2,
lane 0's delay model 5,442, lane 0's shadow unit 4,673 and the ingress 4,549, 59% of the square in all.
Every register setting and readback word runs east from there, so the horizontal tracks over it are the
first to run out. ``route-9`` cleared the overflow in 42 iterations, ``map-1`` and ``grt-17`` did not.
The next pass must spread ``acr_regs`` over its whole column before it adds anything there. The
crowding is already there after global placement (81% in the same bin of ``place-12``'s global
placement, before any repair). Trial ``gp-1`` set a padding of four sites on each side of every
``acr_regs`` cell ahead of global placement (``set_placement_padding -instances``), and its global
placement came out identical to ``place-12``'s, bin for bin, so padding set that way did not reach the
global placer (whether every cell name matched was not checked). The next attempt must work through the
region's shape or the placer's own settings.

5 Detailed routing from no overflow
===================================

``route-9``'s global routing (no overflow, 13,011 diodes) was routed in detail from 01:15 on at 12
threads (``route-9b``, flow f8a46d1), after a first start at 8 threads had been stopped for the trials
above. Violations after each iteration, against ``route-6``, which converged in 17 iterations:

.. list-table:: Detailed routing violations by iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 2
     - 4
     - 8
     - 11
     - 14
     - 16
     - 17
   * - ``route-6``
     - 111,356
     - 51,272
     - 3,573
     - 1,133
     - \-
     - \-
     - \-
     - 0
   * - ``route-9b``
     - 88,078
     - 49,587
     - 3,851
     - 1,899
     - 1,125
     - 495
     - 423
     - 880

Pin access took 6 minutes, iteration 0 13 minutes, and the later iterations 4 to 15 minutes each, about
3 h 15 min up to the end of iteration 17, against 1 h 57 min for the whole of ``route-6`` at 14
threads. After iteration 11 the count fell slowly (943, 709, 495, 492, 423) and rose to 880 in iteration
17, so the run was stopped there: it could not have ended within the session, and it gives no routed
database. Its global routing ran before the
stage was made resistance-aware.
