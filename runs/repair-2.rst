.. ============================================================================
.. repair-2.rst : cut clock nets of the ECO stage, reset checks of the bench
.. ============================================================================

==========================================================
Cut clock nets of the ECO stage and two reset checks
==========================================================

``make signoff`` of commit 6d9892a from a clean clone failed on four clock nets that the ECO stage's
detailed router had cut inside the tree, and two one-line faults of the RTL passed every bench run. This
record gives the bench checks that now catch both faults (commit 040602f), the ECO step that joins the cut
nets again (commit 05a4646), and the runs on the result.

1 Bench checks
==============

1.1 The faults
--------------

Each fault changes one line of the RTL, and each changes an output of ``acr``. Neither was caught by any run
of the three benches.

.. table:: Faults and the runs that now catch them

   ======================================  ======================================  =============================
   Fault                                   Seen at the ports                       Caught by
   ======================================  ======================================  =============================
   ``acr_correlator.sv``: the reset of     after ``rst_core_n`` falls during a     ``test=reset_core``
   ``hold_ready`` is lost                  drain, the stale holding set is         (``check_first_bank``)
                                           drained into the first bank
   ``acr_regs.sv``: ``load_wait`` is 0     after ``hresetn`` alone, ``COMMIT[0]``  ``test=reset_h``,
   after ``hresetn``, not 1                reads 0 and a shadow write is held      ``case=bus_release``
                                           8 cycles instead of 16
   ======================================  ======================================  =============================

The first fault shows only when the core is reset while ``hold_ready`` is high, that is, between a
short-period boundary and the end of its drain, about 300 core cycles later (specification 7.4). Every
core reset of the bench fell before the first short period ended, and the ``test_mode`` pulses stopped the
stream after frame 255, so the holding registers were never loaded before a reset. The second shows only
at the bus after ``hresetn`` with the core running. The bench's ``hresetn`` pulses waited for the load and
read the settings, which the fault does not change, and never read ``COMMIT`` before the load ended.

1.2 The checks
--------------

``test=reset_core`` gained a phase. After a fresh core release the stream runs without a gap for 256 frames
and then 12, 36 or 60 more, and ``rst_core_n`` falls 1 ns after ``clk_core`` edge 1 of that frame, about
50, 146 and 242 core cycles after the boundary and so inside the drain. After the release the stream must
stay frozen, ``FRAME`` must read 0, and the first bank must hold only frames taken after the release, as
interface 5.1 requires. ``test=reset_h`` ends with a ``COMMIT`` read in the first ``hclk`` cycle after
``hresetn`` rises with the core running, which must read 01 in bits 1 and 0 (interface 5.3). The hazard
bench has a new case, ``bus_release``. It reads ``COMMIT`` there in the same way and polls it until the
load ends, and after a second pulse it writes ``LOOP_F0`` in the first cycle after the release. That write
must get 14 to 18 wait states and then read back.

Interface 5.3 gave about 14 ``hclk`` cycles for that write. The RTL holds it for 16 cycles in the
hazard bench, and for 16 or 17 cycles over 12 phases of ``hclk`` against ``clk_core`` in a sweep outside
the bench, so the interface now gives about 16. With the second fault the write gets 8 wait states.

Each check was run on the RTL as it is and on a copy with one fault, from the project's own mutation
script with a list of the two faults alone. Both are now in ``tests/mutants/list.txt`` (``c15`` and
``c16``). The reset of ``hold_ready`` reads exactly as its clear on ``hold_taken``, so ``c15`` keeps the
flop's value in the reset branch by one more assignment on the next line, which has the same effect. The
deletion itself was also run on a copy and failed in the same way.

.. table:: Runs on the RTL and on each fault

   ======================  =============  ===================================================================
   Run                     RTL            With the fault
   ======================  =============  ===================================================================
   ``test=reset_core``     pass           ``c15``: 112 of 128 ``BANK`` words wrong at each of the 3 offsets
   ``test=reset_h``        pass           ``c16``: ``read 008: expected 00000001 (mask 00000003), actual
                                          00000000``
   ``case=bus_release``    pass (16       ``c16``: ``COMMIT`` reads 00 in the first cycle, and the shadow write
                           wait states)   has 8 wait states
   ======================  =============  ===================================================================

The first failing line of ``c15``::

   557.514 us: run reset_core, phase 'rst_core_n falls 12 frames after a short period boundary':
   read 800: expected 0000c42d (mask ffffffff), actual 0001228d

``signoff run signoff/acr.toml --only lock,design,bench,mutants,coverage -j 4`` on the bench of 040602f
(run ``bench-9``) passed all five checks: bench 17 of 17, coverage 98.4% of lines and 98.2% of branches,
mutants 3 of 3 (30 of 30, and 18 of 20 in control). The two survivors in control are
those listed in the README. ``make mutants`` (run ``mutants-14``, 19 min) caught 12 of 12 and 14 of 16 in
control, ``c15`` in ``test=reset_core`` and ``c16`` in ``test=reset_h``, with ``c02`` and ``c12`` surviving
as before. ``test=reset_core`` takes 3.0 s of Verilator time (2.6 s before), and the twelve runs of the main
bench 5.5 s (5.2 s). ``make sync-jitter``, which runs ``test=reset_h`` and ``test=reset_core`` with random
synchronizer latency, passed 16 of 16 runs over its eight seeds (run ``jitter-4``).

2 ECO stage
===========

2.1 Layout, route-17
--------------------

``make signoff-build`` of 6d9892a ran from a clean clone at 00:29 (run ``route-17``). Its RTL and flow
are those of ``route-16``, and detailed routing gave the same violation counts after each iteration
(98,163, 46,710 and 43,580 after the first three) and the same 45 nets over the antenna rule after two
rounds, so the layout is the same. It had the machine to itself and took 1 h 58 min, against 3 h 51 min
for ``route-16``, which shared it with simulations.

.. table:: Stages of route-17

   ==========================  ==========
   Stage                       Wall time
   ==========================  ==========
   Synthesis and floorplan     4 min
   Placement (repair 19 min)   24 min
   Clock tree                  7 min
   Global routing              21 min
   Detailed routing            1 h 00 min
   ==========================  ==========

2.2 The cut nets, eco-15
------------------------

The ECO stage (``make eco NUM_CORES=15``, run ``eco-15``) repeated ``eco-14``. It found setup at ss of
-0.36 ns and hold of +0.03 ns, resized or removed 15 cells and left 94 nets to route again. The first
routing try stopped on DRT-1231 at ``u_lane[1].u_shadow/sh_delay[89]$_DFFE_PN0P_/RESET_B``, and the second
reached no violation with 51 nets over the antenna rule. The port-wire step of 57220b4 restored the three
clock port nets at their pins.

Four nets of the clock tree were in two or three pieces after the second try. Each has the trunk's
non-default rule. The router had rerouted the ends of five of their long met3 and met4 wires, moving a via
by 0.2 to 5.4 um, and had written each of those wires back as a path of a single point at each of its ends.
The single points are the places of the ``Min_Area`` and minimum-area faults that ``make signoff`` of
6d9892a reported. Before the stage no net had such a point, and every net with the non-default rule was
one piece.

The step added to ``flow/eco_pins.tcl`` (05a4646) traces the wires, vias and pins of every net with a
single point that no other path passes through. Where such a net is in more than one piece, the step draws
the shortest wire along a track from a single point to a point of another piece on the same layer, or a
via where points of two pieces on adjacent layers meet, and repeats until the net is one piece. Where no
track joins two pieces, the stage stops. On ``eco-15`` it drew five wires::

   eco: clk_core_tap_gate_0_out wire from (1059610 1505180) on met3 to (1082380 1505180) on met3 restored
   eco: clk_core_tap_gate_0_out wire from (1082380 1109420) on met4 to (1082380 1505180) on met4 restored
   eco: clk_core_tap_gate_1_out wire from (1245220 1106700) on met4 to (1245220 1587460) on met4 restored
   eco: clk_core_tap_gate_2_out wire from (2555300 1588140) on met4 to (2555300 1618060) on met4 restored
   eco: hclk_trunk_0_out wire from (1058690 1140700) on met3 to (1076630 1140700) on met3 restored
   eco: 4 nets cut inside, joined again by 5 wires and vias

Each wire lies on the track of a wire that the net had before the stage, between the two vias where the
router left its ends. Four lie inside the old wire's span, and the wire of ``hclk_trunk_0_out`` starts
0.69 um west of it, at a via that the router moved. For example, ``clk_core_tap_gate_0_out`` had a met4
wire at x = 1,082.38 um from y = 1,103.98 um to 1,505.18 um before the stage, and the router moved its
lower via to y = 1,109.42 um. The wires therefore lie where the router itself had placed the nets. The cause inside the router is not known, and the
step mends its output rather than preventing it.

.. table:: Steps of eco-15

   ============================  ==========  =================================================
   Step                          Wall time   Result
   ============================  ==========  =================================================
   Extraction                    2 min       parasitics of the routed database at ss and ff
   Repair                        3 min       setup -0.36 ns, hold +0.03 ns before; 15 cells,
                                             94 nets to route again
   Routing, try 1                6 min       DRT-1231 at one ``RESET_B`` pin
   Routing, try 2                9 min       no violation, 51 nets over the antenna rule
   Wires (05a4646)               1 min       3 port wires, 4 nets joined by 5 wires
   Finish, report and GDS        6 min       database, netlist, SPEF and GDS of the variant ``eco``
   ============================  ==========  =================================================

The step was also run on other databases (trial ``cut-1``). On ``route-17``'s routed database before the
stage it found no net to join, in 37 s. With one single point added to the wire of ``accumulator_rst_n``,
50 um away on met1, it stopped the stage as it should::

   Error: eco_pins.tcl, 491 eco: accumulator_rst_n is in 2 pieces, and no track joins them

2.3 Sign-off of the ECO variant
-------------------------------

The steps of ``make signoff`` after its ECO stage ran on the finished ECO database from 03:06 in the same
clone, at 05a4646: ``signoff run -D variant=eco -j 12 --record`` (run ``signoff-9``), then the project's
checks (run ``checks-8``). The sign-off run ended after 1 h 38 min with ``SIGNOFF OPEN``: 23 checks passed
and five stayed open, each under its row in ``signoff/pending``. Every fault that ``make signoff`` of
6d9892a reported on the four nets is gone::

   PASS  parasitics   3 of 3 items passed, 1887 s
   PASS  routing      5 of 5 items passed, 3532 s
   PASS  lvs          11 of 11 items passed, 3629 s
   PASS  drc          3 of 3 items passed, 5819 s
   SIGNOFF OPEN acr (not signed off): 23 passed; open: rtl, antenna, slack, clocks, electrical

The timing of the ECO variant is worse than that of the routed database before the stage, which is the
layout of ``route-16`` and was signed off as ``signoff-8``.

.. table:: Sign-off before and after the ECO stage

   ==============================  =========================================  =========================================
   Check                           ``signoff-8``, before the stage            ``signoff-9``, ECO variant
   ==============================  =========================================  =========================================
   Setup at ss, ``func``           met inside the block; outputs -0.333 ns,   met inside the block (+0.202 ns); outputs
                                   4 of 67, 0.577 ns in all                   -1.004 ns, 5 of 67, 2.77 ns in all
   Hold, both modes                met at ss, tt and ff                       -0.202 ns at ss (31 endpoints), -0.182 ns
                                                                              at tt (46), -0.140 ns at ff (51)
   Slew at ss                      200 pins, worst 1.975 ns                   127 pins, worst 3.17 ns (1.5 ns allowed)
   Capacitance at ss, tt           14, 1 pins                                 14, 2 pins
   Antenna                         45 nets                                    51 nets
   Clock-pin slew at tt            258.54 ps, 29 pins                         258.46 ps, 29 pins
   IR drop, ``VDD`` and ``VSS``    0.96%, 0.99% at 292 mW                     0.965%, 0.988% at 292 mW
   ==============================  =========================================  =========================================

Every hold miss is at a scan input of lane 3's correlator, from ``b_power`` or ``b_corr`` to ``ring_corr``,
whose clock comes through the ring's clock gate::

   fail hold/func/ss_100C_1v60: -0.20245 ns (at least 0), u_lane[3].u_correlator/b_power[9]$_DFF_P_/Q
   to u_lane[3].u_correlator/ring_corr[133]$_DFF_P_/SCD; 31 of 52649 endpoints miss, by 3.061 ns in all

The stage's repair saw hold at +0.03 ns on the parasitics of the database before its routing, and the
router rewrote the wires of 34 clock nets, ``clk_core_tap_gate_3_out`` among them, while their lengths
changed little (``clk_core_trunk_0_out`` 1,124 um before and 1,140 um after). Why the stage loses hold
there was not analysed. The worst slew is at the inputs of ``clone7072`` and ``clone7074``, which the
stage's repair made. ``signoff-7`` had shown the same hold misses, and output setup of -0.988 ns, on
``route-16``'s ECO database with the cut nets, so those misses do not come from the cut.

The project's checks then ran on the same database with ``signoff-9``'s parasitics (run ``checks-8``,
42 min). Scan shift through every chain, the four-state reset simulation, the power cones, utilization
(46.11%) and chain balance (2,791 to 2,792 flops) pass. The clock report and the hold-cell report fail,
and each has its row in ``signoff/pending``.

.. table:: Clock and hold-cell reports before and after the ECO stage

   ===================================  ======================  ======================
   Figure at ss                         ``checks-7``, before    ``checks-8``, after
   ===================================  ======================  ======================
   Insertion ``clk_core``               3.873 ns                4.378 ns
   Insertion ``clk_smp``                3.907 ns                3.950 ns
   Insertion ``hclk``                   4.121 ns                4.200 ns
   Skew ``clk_core``                    0.454 ns                0.856 ns
   Skew over the trees in ``shift``     0.701 ns                0.856 ns
   Crossings                            0.291, 0.124 ns         0.229, 0.086 ns
   Hold cells                           215, 0.15%              218, 0.15%, one
                                                                without a cause
   ===================================  ======================  ======================

The clock report names the two ends of the ``clk_core`` skew, both in lane 3's correlator, so the same
skew gives the hold misses of the sign-off run::

   clk_core  slow      20345    3.522    3.824    4.378    0.856
             earliest u_lane[3].u_correlator/b_corr[12]$_DFF_P_/CLK
             latest   u_lane[3].u_correlator/ring_corr[2]$_DFF_P_/CLK

The hold cell without a cause was inserted by the stage's hold repair::

   UNCLASSIFIED u_lane\[3\].u_delay/hold7081: u_lane[3].u_delay/tag_macro[1]$_DFF_PN0_/Q (clk_core) to
   u_lane[3].u_delay/tag_data[1]$_DFF_PN0_/D (clk_core)

2.4 What was not run
--------------------

No whole ``make signoff`` has run 05a4646 from a clean clone in one go. The runs of this record cover
its steps one after another in one clone: ``make signoff-build`` of 6d9892a, ``make eco NUM_CORES=15``
with 05a4646's step (and one extra copy of the routed database before the step, for the comparison
above), and the sign-off run and project checks of ``make signoff`` on the ECO variant. Their wall times
add up to about 4 h 46 min. The hand-off views were not written again.
