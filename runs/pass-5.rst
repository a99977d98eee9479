.. ============================================================================
.. pass-5.rst : fifth and sixth passes to global routing
.. ============================================================================

=========================================
Fifth and sixth passes to global routing
=========================================

The build folder was empty at the start, so both passes ran from a clean checkout. The fifth pass built
the frozen RTL (e080930) with the flow of commit 72fedd0, which holds every change since ``route-6``:
register arrays kept as registers in synthesis, a port buffer behind each ``scan_out`` gate, and tap
delay buffers named by the tap's local name. While it ran, the shadow read with one wait state was made
in the RTL (commit 55a96b4, specification 9.4), so the fifth pass was stopped at the start of detailed
routing, and the sixth pass built the new RTL with the flow of commit d01a55b. Stages ran at 12 threads
in the fifth pass, and at 6 threads through the tree and 12 from global routing on in the sixth. Every
timing figure rests on the SRAMs' typical-only views and is an estimate.

1 Synthesis and placement
=========================

.. table:: Synthesis and placement

   ==================================  ==================  ==================
   Figure                              ``place-11``        ``place-12``
   ==================================  ==================  ==================
   RTL, flow                           e080930, 72fedd0    55a96b4, d01a55b
   Cells after synthesis               181,681             181,706
   Synthesis time                      2 min 42 s          2 min 56 s
   Placement time                      28 min 13 s         24 min 28 s
   Repair buffers, resized cells       6,180, 3,066        6,149, 3,100
   Scan chains                         2,766 to 2,767      2,766 to 2,767
   Floorplan check                     PASS                PASS
   ==================================  ==================  ==================

Keeping the register arrays as registers added 1,354 cells to synthesis. ``signoff --only size`` on
``place-11``'s synthesis reads 175,340 logic cells against 111,000. Placement took 24 to 28 minutes
against 38 to 51 in earlier passes, at the same settings and four times the threads of ``place-8``.

2 Clock trees
=============

The trees and their repair took 8.5 minutes in both passes (``cts-10``, ``cts-11``). With placement
parasitics the flow ended with:

.. code-block:: text

   cts-10   worst slack max -0.09   worst slack min  0.01
   cts-11   worst slack max -0.08   worst slack min -0.02

The clock report gives, at ss:

.. table:: Clock report after the tree

   ==========================  =================  =================
   Figure                      ``cts-10``         ``cts-11``
   ==========================  =================  =================
   Insertion ``clk_core``      4.073 ns           4.130 ns
   Insertion ``clk_smp``       4.180 ns           4.153 ns
   Insertion ``hclk``          4.113 ns           4.204 ns
   Skew, three domains         0.435, 0.377,      0.510, 0.299,
                               0.396 ns           0.407 ns
   Spread in ``shift``         0.542 ns           0.584 ns
   Crossings                   0.296, 0.110 ns    0.371, 0.163 ns
   ==========================  =================  =================

Insertion misses 3.5 ns on every clock, as in every earlier pass, and skew, the spread in ``shift``
and the crossings pass. The hold-cell report on ``cts-10`` counts 289 cells (0.20% of the cell area)
and fails, because 25 of them mend same-clock hold from lane 1's correlator holding registers to
``u_accumulator/hold_word`` and have no cause of the four:

.. code-block:: text

   cause         cells   area (um2)    share
   crossing          1         10.0    0.00%
   scan            168       1681.6    0.10%
   port             95       1458.9    0.08%
   unclassified     25        250.2    0.01%
   HOLD CELLS FAIL: 1 misses

On ``cts-11`` the report passes with 282 cells (0.19%), each with its cause:

.. code-block:: text

   cause         cells   area (um2)    share
   crossing         22        220.2    0.01%
   sram              0          0.0    0.00%
   scan            163       1631.6    0.09%
   port             97       1448.9    0.08%
   unclassified      0          0.0    0.00%
   HOLD CELLS PASS

``cts-9`` also had none unclassified, so the same-clock cells come and go with placement.

With the wait state, the units take a shadow read from the registered address. Timed after the tree
with placement parasitics, ``cts-11``'s ten worst ``hclk`` endpoints are all ``hrdata`` outputs, the
worst at +1.88 ns (``hrdata[12]``), and no path from ``haddr`` is among them. Before the change the
path from ``haddr`` to lane 3's shadow word missed by 6.03 ns before repair (``cts-7``).

A trial on ``place-12`` (``cts-12``) fed the taps of the two end columns along the trunk. The west
column's taps sat at the quarter point on the first trunk repeater's net, and the east column's at the
three-quarter point behind a new repeater at the centre, while the middle columns kept their taps at
the centre. It was run from a scratch copy of the trunk script through the tap balance and stopped
there. The west taps came out 1.2 ns earlier, but the east taps came out 0.1 to 0.2 ns later, because
the extra repeater stage cost more than the long tap wire it replaced, and they set a higher balance
target:

.. code-block:: text

   tap (clk_core)          sinks   cts-11 (ns)   cts-12 (ns)
   row0, column 0           1,002        3.863         2.673
   row1, column 0           1,659        3.777         2.585
   row0, column 3           1,539        3.800         4.004
   row1, column 3           1,093        3.681         3.890
   balance target                        3.863         4.004

The trunk script was not changed. With the east columns at the centre, feeding only the west column
along the trunk would lower the target to the east column's 3.80 ns, a gain of about 0.06 ns.

3 Global routing and the clock arrival
======================================

Global routing now also reports each clock's latest arrival at ss with global routing parasitics
(commit d01a55b). For ``route-7`` the arrival comes from a second global routing of ``cts-10`` with that
commit (``grt-ctl``), which gave the same routes, wire length and slack as the first.

.. table:: Global routing

   ==================================  =================  =================
   Figure                              ``route-7``        ``route-8``
   ==================================  =================  =================
   Tree                                ``cts-10``         ``cts-11``
   Overflow                            0                  74 (45 on met3,
                                                          29 on met4)
   Wire length                         11,205,372 um      11,130,279 um
   Worst setup, hold                   -1.83, -0.15 ns    -2.93, -0.07 ns
   TNS                                 -202.11 ns         -179.43 ns
   Latest ``clk_core``                 4.932 ns           4.903 ns
   Latest ``clk_smp``                  5.017 ns           4.807 ns
   Latest ``hclk``                     4.848 ns           5.019 ns
   Antenna violations left             31                 \-
   ==================================  =================  =================

With the wires of global routing every clock arrives 0.7 to 0.9 ns later than the tree's estimate,
which builds and times clock nets with met3's resistance (0.157 ohm/um against 0.893 on met1 and met2).
The routed database of ``route-6`` showed the same rise (4.35 to 4.73 ns). The database already
carries met3 and met4 as the clock layers (``dbBlock`` minimum and maximum layer for clock, 4 and 5).
A trial that set them again with ``set_routing_layers -clock met3-met4`` (``grt-clk34``) gave global
routes identical to the control run from the same tree: the same wire length to the micron, the same
slack and the same arrival. The guides of the 1,222 clock nets cover 344 mm on met1, 205 mm on met2,
107 mm on met3 and 61 mm on met4, but guides are tile boxes and include each sink's pin access, so they
do not show which layer the long clock wires take.

The clock path of one late sink (``u_accumulator/sol_index[0]``) was timed on ``cts-10`` with placement
parasitics and again after a global routing of the same database (``clkdiag``, a diagnostic session that
reads ``cts-10`` and runs the flow's global routing settings). The two trunk repeaters see the largest
change. Their loads grow by 45% with the wires of global routing, and so do their slews:

.. code-block:: text

                                  placement              global routing
                                  cap    slew   delay    cap    slew   delay
   clk_core_trunk_0 (clkbuf_16)   0.203  0.320  0.426    0.299  0.459  0.540
   clk_core_trunk_1 (clkbuf_16)   0.239  0.355  0.602    0.345  0.530  0.773
   arrival at the sink                          4.153                  4.354

The tree's estimate takes each wire at met3's capacitance per micron over its placed length, while
the global routes of the trunk, which carries double width and spacing, load its repeaters 45% more.
Whether the width or the route length adds the load was not separated. The trunk
adds 0.29 ns on this path, and the balancing cells, the tap and the three levels below it each come out
0.02 to 0.03 ns faster, so the sink arrives 0.20 ns later. On this path the three balancing cells take
0.86 ns and the three tree levels below the tap 1.76 ns. Where the rest of the 0.8 ns at the latest sinks comes from was not
traced.

A trial (``grt-ndrs``) built the trees of ``place-12`` again with the trunk's rule at double spacing and
the default width, from a scratch copy of the trunk script, and routed them globally. The arrival did
not move beyond 0.06 ns either way, so the trunk's width is not what adds the delay:

.. code-block:: text

                   cts-11, route-8    trunk at default width
   latest clk_core       4.903             4.909 ns
   latest clk_smp        4.807             4.748 ns
   latest hclk           5.019             4.997 ns

Its global routing ended with no overflow, setup -3.42 ns and hold -0.15 ns. The trunk script was not
changed.

Antenna repair on ``route-7``'s global routes inserted 13,350 diodes and 738 jumpers in five rounds and
left 31 violations. ``route-8`` left 74 overflow, all in tiles at the west end (x 240 to 330 um, y 1,140
to 1,280 um), where the nets of ``acr_regs``, the ingress and the AHB pins meet. Global routing is
allowed to leave overflow to detailed routing, but the antenna repair's own rerouting was not, and after
551 jumpers and 7,543 diodes in its first round it stopped the stage:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 63 GRT-0232

The stage had run 54 minutes. From commit 692d7b4 the antenna repair reroutes with congestion allowed
whenever global routing is (``GRT_ALLOW_CONGESTION``), and the stage was started again from ``cts-11``
(``route-8b``, section 5).

4 Sign-off checks on the placed netlists
=========================================

The checks that read only netlists ran through a scratch copy of the configuration whose
``[files] odb`` named the placed database.

.. table:: Checks on the placed netlists

   ==============  ============  =======================================================================
   Check           Database      Result
   ==============  ============  =======================================================================
   structure       ``place-11``  PASS, 7 of 7
   equiv           ``place-11``  PASS, 6 of 6
   crossings       ``place-11``  PASS, 8 of 8
   rtl             ``place-11``  FAIL, 6 of 7 items, 1,964 s
   gatesim         ``place-12``  PASS, 24 of 24, 807 s
   ==============  ============  =======================================================================

With register arrays kept as registers, the comparison with the RTL now pairs every register. 22,026 of
22,228 registers' next states are proved equal, and 202 are left to random simulation, which reports
45 differences:

.. code-block:: text

   registers pass 22026 of 22228 registers' next states proved equal to the RTL
   random    fail 45 differences from the RTL in 64 random runs of 20000 cycles:
             u_lane[1].u_correlator.b_power[0] in cycle 27, u_lane[1].u_correlator.b_power[11] in
             cycle 27, ...

All the differing registers are ``b_power`` of lane 1's correlator, the registered power of the
prompt sample, whose next state the proof left undecided in every lane. The same check on
``place-12``'s netlist gave 22,016 of 22,225 registers proved and 43 differences, again all in lane 1's
``b_power``, from cycle 28. The bench passes 24 of 24 runs on that netlist (``gatesim``).

The netlist was then checked outside the sign-off command (``bpower-1``). The combinational cone into
the 16 ``b_power`` flops reads exactly the 16 flops of ``a_y_i[1]`` and ``a_y_q[1]`` in every lane.
For each lane of both netlists, synthesized and placed, that cone equals ``square(a_y_i[1]) +
square(a_y_q[1])`` by a Yosys SAT proof and by simulation of all 65,536 input pairs with the kit's
Liberty functions, and again with the kit's Verilog models for lane 1. A copy with one partial product
flipped fails both. Lane 1's synthesized correlator, run beside the RTL module for 100,000 cycles from
each of six seeds with -128 operands forced in, gave no difference in ``b_power`` or in the words it
feeds. -128 does reach ``a_y`` (the interpolator saturates to it), and 128 squared twice fits in 16 bits.

The netlist is therefore right, and the check's random simulation is not. Its proof listed only
``b_power[8]`` to ``[12]`` of lane 1 as undecided, yet the simulation reports ``b_power[0]`` (the
exclusive OR of the two operands' low bits), ``[1]``, ``[3]`` and ``[13]`` as different, which can
happen only when the operands differ between the two sides. The RTL reader makes ``a_y_i``, ``a_y_q``
and ``y_store`` memory words, whose bit names do not match the netlist's registers, so the simulation
probably cannot pair them and lets the two sides' operands drift apart. That cause was inferred from
the names and not shown. The item stands in ``signoff/pending`` with a ``tool:`` reason, and the
project's own ``make power-cone`` proves the cone of every lane on the final netlist in its place
(commit 0086d0b). It builds the reference from ``rtl/acr_correlator.sv`` itself and, on ``place-12``'s
netlist, gave:

.. code-block:: text

   lane 0  power cone equals the RTL  2262 cells  13.1 s
   lane 1  power cone equals the RTL  2279 cells  16.0 s
   lane 2  power cone equals the RTL  2279 cells  12.0 s
   lane 3  power cone equals the RTL  2119 cells  13.8 s
   POWER CONE PASS

With two power bits of lane 2 swapped in a copy of the netlist (``make power-cone-fault``) it fails:

.. code-block:: text

   POWER CONE FAIL: lane 2 cone differs from the RTL, sat found a counterexample

On commit 0cf032c, ``signoff --only lock,design,bench,coverage`` passes (17 of 17 bench items, 4.0
cycles per output) and ``--only mutants`` passes with 30 of 30 and 18 of 20 in control. The survivors
are the lost resets of ``bank_rd_req`` and ``readback_req``. The redundant term in the read select of
``acr_regs``, a survivor until now, went with the change.

5 Detailed routing of the sixth pass
====================================

``route-8b`` runs the committed stage of commit 692d7b4 on ``cts-11`` at 12 threads. Global routing gave
the same routes as ``route-8`` (74 overflow, the same slack and clock arrival), and the antenna repair
then ran its five rounds on them, with 13,132 diodes and 692 jumpers, and left 18 nets over the ratio.
The stage took 21 minutes. Detailed routing started from these routes, and its violations ran as
below against ``route-6``:

.. table:: Detailed routing violations of ``route-8b``

   =========  ===========  ============  ===================
   Iteration  ``route-6``  ``route-8b``  ``route-8b`` minutes
   =========  ===========  ============  ===================
   0          108,514      104,188       11
   1          51,977       50,138        12
   2          49,323       47,068        15
   3          11,017       12,741        14
   4          1,987        4,516         7
   5          665          3,206         6
   6          307          2,852         5
   7          161          2,724         6
   8          103          2,492         11
   =========  ===========  ============  ===================

From iteration 3 on far more violations were left than in ``route-6``, and from iteration 5 they fell
by less than 12% an iteration, so the run was stopped in iteration 9. It had been started against the
flow's own rule that detailed routing begins only with no overflow: global routing had left 74 overflow
at the west end, in ``acr_regs``' column, where the AHB pins, the ingress and the register block meet,
and ``route-6``, with none, had converged in 17 iterations. The trial of the same
tree stage with another trunk rule (``grt-ndrs``) ended global routing with no overflow, so the overflow
moves with small changes of the tree. Where the violations of ``route-8b`` lay was not read.

Global routing of ``cts-11`` again with up to 100 congestion iterations in place of 30 (``grt-it100``,
a scratch copy of the stage that stops before the antenna repair, at 14 threads) reached no overflow in
about 41 extra iterations and 7 min 53 s, with setup -2.97 ns, hold -0.10 ns and TNS -182.66 ns. The
stage takes 100 as its bound from now on (commit 7f7f200), so the next pass can start detailed
routing from no overflow.
