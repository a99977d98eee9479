.. ============================================================================
.. repair-3.rst : read port setup, stray clock sinks and the ECO stage
.. ============================================================================

==============================================================
Setup at the read port, stray clock sinks and the ECO stage
==============================================================

The sign-off records of 5a8f9fb showed setup at ss missing at ``hrdata``, and an ECO stage that lost hold,
skew, insertion and antennas against the routed database it started from, while ``make signoff`` signed off
its result. Clock-pin slew at tt had also grown from 182.17 ps at 20 pins (``route-14``) to 258.54 ps at 29
pins (``route-16``). This record gives the cause of each, the changes (commits 396fa22, 28c7831, b3ac26c,
2cddcfd and b6ce5c1), and the ``make signoff`` of b3ac26c from a clean clone that laid the design out once
with all of them (runs ``route-18``, ``signoff-10``, ``checks-9``).

1 Setup at the read port
========================

1.1 Cause
---------

A read of ``DELAY``, ``RATE`` or ``WEIGHT`` had one wait state. At its end the unit that the read names
registered its word, and in the next cycle, the one in which ``hreadyout`` rises, that word ran through the OR
join of each lane and the solver on its way west and through the AND-OR of ``acr_regs`` to ``hrdata``, with no
register on the way. The port's output delay of 10.0 ns at 50 MHz leaves about 10 ns for that cycle, and a
word from lane 3 at the east end takes 0.8 to 1.5 ns in each join. On ``route-16`` before its ECO stage setup
at ss missed at 4 ``hrdata`` outputs by 0.333 ns, from ``u_lane[3].u_shadow/read_own[19]`` (13.76 ns against
13.43 ns, run ``signoff-8``). The core readback words take the same joins into a register of ``acr_regs``
and met setup.

1.2 Change
----------

``acr_regs`` has a new state after the read's wait state (396fa22). In it the joined word is registered in
``unit_data``, and ``hrdata`` is the OR of that register, the readback register and the low words, so a
``DELAY``, ``RATE`` or ``WEIGHT`` read now has two wait states (interface 3.1, specification 9.4). A reading
of the change against the requirements and the specification found that the first form judged the reset of
the shadows before the new register: after an ``hresetn`` pulse shorter than the delayed clear, a read whose
unit took its word at the clear's edge returned the word from before the reset, since the clear's pending
flag falls one edge before the register is written. 28c7831 judges the reset where the word is registered.
The same reading found three places in the documents that still gave one wait state, fixed in b3ac26c. The
change adds 32 flops and one state.

1.3 Tests
---------

The bench's fixed read wait is now two (``tb/acr_tb.sv``, ``model/scenarios.py``, the ``ahb_errors``
script). With that bench on the RTL of 5a8f9fb, 12 of 17 runs pass and five fail on
``read 100 had 1 wait states, exactly 2 expected`` or the same at 114: ``ahb_errors``, ``delay_load``,
``reset_h``, ``reset_core`` and ``reset_smp`` (run ``waits-1``). The hazard bench's new case ``shadow_clear``
writes ``DELAY[6]`` (lane 3), gives a 2-cycle ``hresetn`` pulse and starts a read 0 to 7 ``hclk`` cycles
after the release; each read must return the reset value after two wait states (run ``hazard-2``)::

   28c7831  case shadow_clear: every check passed
   396fa22  read started 2 hclk cycles after a 2-cycle hresetn pulse: read 130 gave 32000000, 08000000 expected
   5a8f9fb  read 130 started 7 hclk cycles after hresetn rose had 1 wait states, 2 expected (8 checks fail)

2 Clock-pin slew: stray sinks
=============================

On ``route-17``'s tree (its ``4_cts.odb``) the 29 clock pins over 150 ps at tt were all on two leaves of
``hclk``. ``u_solver/read_own[6]`` hung on a leaf buffer 708 um away, whose 18 other sinks lay within 30 um of
it, and ten more of the solver's read-word registers on a leaf 423 to 470 um away. The long wires slowed the
edge at every sink of those leaves (258.54 ps, run ``signoff-8``), and ``read_own[6]`` was also the latest
``hclk`` sink. The tree builder's clustering had left them there when the read joins moved the registers.

``flow/clock_leaves.tcl`` (2cddcfd), sourced after the tree and before the taps are balanced, moves each
register sink farther than 150 um from its leaf buffer to the nearest leaf buffer within 150 um that has
fewer than ``CTS_CLUSTER_SIZE`` + 4 sinks, below the same clock gate or any register tap of the same clock.
SRAM clock pins stay. On ``route-17``'s tree it moved 31 sinks and kept 2 (trial ``leaves-1``). On
``route-18`` it moved 29 and kept 4: the two reset synchronizer flops of ``clk_smp`` (257 and 240 um from
their buffer) and two delay-buffer read registers of ``clk_core`` (158 and 173 um), which have no register
leaf of their clock nearer.

On ``route-18`` clock-pin slew at tt is 159.15 ps at 23 of 22,417 pins, the worst at
``u_solver/read_own[2]/CLK`` (run ``signoff-10``): better than ``route-14``'s 182.17 ps, at three more pins,
and still over the limit of 150 ps. The leaves of those pins were not examined in this pass.

3 Antennas
==========

On ``route-17`` the two antenna rounds after detailed routing took the router's count from 174 nets to 67
and then 45, and 45 stayed at sign-off (run ``signoff-8``). The rounds were still taking a third of the nets
each, so 2cddcfd allows a third (``MAX_REPAIR_ANTENNAS_ITER_DRT`` = 3). On ``route-18`` the router counted
175 nets after detailed routing, and 65, 46 and 30 after the three rounds, which took about 40 minutes of
the routing step together. The sign-off run counts 30 nets over the rule as well, the worst ``lane_shadow_word[33]`` on met3 at
``u_lane[0].u_shadow/_1113_/B`` (ratio 10,125.08 against 8,338.04, run ``signoff-10``).

4 The ECO stage
===============

4.1 What the stage lost
-----------------------

On ``route-17`` the ECO stage (``make eco``, run ``eco-15``, the step of 05a4646) lost hold at every corner
at scan inputs of lane 3's correlator, the skew and insertion of ``clk_core`` (the ring registers of that
correlator got their clock about 0.5 ns later), six antennas and 0.67 ns of output setup against the
routed database it started from (``runs/repair-2.rst``, runs ``signoff-8`` and ``signoff-9``), and ``make
signoff`` signed off its result. With the read port's word registered (section 1) the routed database no
longer needs the stage's setup repair, so since 2cddcfd ``make signoff`` signs off the routed database
(variant ``base``) and does not run the stage. The stage stays in the tree as ``make eco``, outside ``make
signoff`` and CI; it last ran whole at commit 05a4646 on ``route-17`` (run ``eco-15``).

4.2 The search for the cause
----------------------------

The stage routes a net again when its pins change or move (``flow/eco.tcl``). Its incremental global
routing ran without the layer adjustments of ``PRE_GLOBAL_ROUTE_TCL`` and without ``-resistance_aware``,
which the global routing stage uses for every net, and which ``flow/global_route.tcl`` records as keeping
the clock trunks and taps on met3 and met4, where without it they arrived up to 0.46 ns later. b6ce5c1 gives
the stage both (``flow/eco_grt.tcl``), and ``make eco-reroute-trial`` routes named nets again as the stage
does, with the settings or without them.

On ``route-18``'s routed database the trial routed the 42 nets of lane 3's ring clock again: the tap gate's
net ``clk_core_tap_gate_3_out``, the ring gate's output ``gated_clock_7`` and the 40 nets of its tree. Their
guides were the same with and without the settings (trials ``reroute-1`` and ``reroute-2``)::

   trial: clk_core_tap_gate_3_out guides (um): li1 34, met1 34, met2 34, met3 2518, met4 794
   trial: clknet_0_gated_clock_7 guides (um): li1 34, met1 34, met2 34, met3 338, met4 242
   trial: clknet_leaf_34_gated_clock_7 guides (um): li1 124, met1 228, met2 131

So the missing settings do not explain the later ring clock of ``eco-15``; the change stays, since it makes
the stage route as the flow does. The detailed routing of both trials stopped on DRT-1231 at
``u_lane[0].u_model/delay[68]$_DFFE_PN0P_/RESET_B``, a net that the trials did not touch, in their single
try. e7488b7 gives the trial the stage's loop of tries, and the trial with it was stopped when the sign-off
run beside it was killed for memory (section 6). Why the stage's routing moves that clock is therefore
still not known, and the stage, outside ``make signoff``, keeps that open.

The trial without new routing (``reroute-0``, ``TRIAL_SETTINGS=keep``) reports the clocks of ``route-18`` on
the stage's own extraction, with the slow file also read at tt:

.. table:: Clocks of route-18 on the ECO stage's extraction (trial reroute-0), at ss

   ============  =========  ======  ===========================================
   Clock         Insertion  Skew    Latest sink
   ============  =========  ======  ===========================================
   ``clk_core``  3.912 ns   0.510   ``u_lane[0].u_correlator/y_store[79]``
   ``clk_smp``   3.803 ns   0.277   ``u_ingress/even_data[81]``
   ``hclk``      3.954 ns   0.228   ``u_regs/sh_weight_mask[15]``
   ``shift``     3.954 ns   0.553   over the three trees
   ============  =========  ======  ===========================================


5 Sign-off of the new layout
============================

5.1 The runs
------------

``make signoff`` of b3ac26c from a clean clone built ``route-18`` to the finished database in 3 h 24 min:
synthesis 4 minutes, placement 40 (30 of them in its repair, with a CI run beside it), the tree 11,
global routing about 20, detailed routing 1 h 58 min, about 40 minutes of it in the three antenna rounds,
and the finish 10. Its sign-off run was killed by the kernel's
out-of-memory killer about 25 minutes in, after ``crossings``, when the two trial routings of section 4.2 ran
beside it (``stop-3``). The sign-off run and the checks then ran again on the same database by the same
steps: ``make -o signoff-build signoff`` in the same clone, which skips the rebuild (run ``signoff-10``), and
the project's checks by their make targets in a second clone of b3ac26c that reads the same database and
``signoff-10``'s parasitics (run ``checks-9``). So no whole ``make signoff`` has run b3ac26c in one go.

5.2 Figures
-----------

.. table:: Figures of the named faults, at ss unless named

   ==============================  ===================  ====================  ====================  ====================
   Figure                          ``route-14``         ``route-16``, before  ``route-17``, ECO     ``route-18``
                                   (``signoff-6``)      its ECO stage         variant               (``signoff-10``,
                                                        (``signoff-8``)       (``signoff-9``)       ``checks-9``)
   ==============================  ===================  ====================  ====================  ====================
   Setup at the outputs            met                  -0.333 ns, 4 outputs  -1.004 ns, 5 outputs  met
   Setup inside the block          -0.129 ns            met                   met                   -0.051 ns, 14 of
                                                                                                    53,903 endpoints
   Hold, ss, tt and ff, both       met                  met                   -0.202 ns at ss, 31   met inside the block;
   modes                                                                      endpoints, and at tt  -0.034 ns at ff at
                                                                              and ff                ``m_axis_cmb_tdata[28]``
   Insertion ``clk_core``,         4.097, 3.953,        3.873, 3.907,         4.378, 3.950,         3.919, 3.803,
   ``clk_smp``, ``hclk``           4.157 ns             4.121 ns              4.200 ns              3.956 ns
   Skew ``clk_core``               0.620 ns             0.454 ns              0.856 ns              0.516 ns
   Skew over the trees, ``shift``  0.680 ns             0.701 ns              0.856 ns              0.552 ns
   Nets over the antenna rule      45                   45                    51                    30
   Clock-pin slew at tt            182.17 ps, 20 pins   258.54 ps, 29 pins    258.46 ps, 29 pins    159.15 ps, 23 pins
   Hold cells                      \-                   215, every one with   218, one without      245, 0.17%, one
                                                        a cause               a cause               without a cause
   ==============================  ===================  ====================  ====================  ====================

The sign-off run ended with ``SIGNOFF OPEN``: 23 checks pass, DRC, LVS, IR (0.97% and 0.99% at 293 mW), routing, the parasitics, the crossings and the netlist simulation among them, and ``slack``, ``electrical``, ``clocks``, ``antenna`` and the ``rtl`` tool row stay open (run ``signoff-10``, 1 h 29 min). The project's checks give scan shift through every chain, the four-state reset, the power cones in all four lanes, utilization (46.17%) and chain balance (2,795 to 2,796 flops) as passing; the clock report fails on insertion alone, and the hold-cell report on one cell (run ``checks-9``).

Against the faults of this record: output setup is met, hold inside the block is met at every corner in
both modes, skew is within 0.6 ns in each domain and over the trees in ``shift``, and insertion, antennas
and the worst clock-pin slew are better than on ``route-14``. Three misses are new on this layout and open:

- Hold at ff in ``func`` misses at one output, ``m_axis_cmb_tdata[28]``, by 0.034 ns. The port's budget
  follows the clock of ``u_ingress/odd_data[32]`` (1.245 ns at ff), and the egress flop, on another tap of
  ``clk_smp``, gets its clock at 1.229 ns; the path carries two hold cells already.
- Setup at ss inside the block misses by 0.051 ns at 14 endpoints, from ``u_lane[0].u_model/step_rate[0]``
  to ``u_lane[0].u_model/delay[122]``.
- The hold-cell report finds one cell without a cause, ``u_lane[1].u_reset_lane/hold6505``, on the removal
  path inside ``clk_core`` from lane 1's reset copy to ``u_delay/frame_phase[1]/RESET_B``.

Each needs a change on the routed database; none was made in this pass. Slew at ss is over the limit at 280
pins (200 on ``route-16``), the worst at ``u_lane[3].u_farrow/_25592_/Y`` (2.125 ns against 1.486 ns).

6 Runs that stopped
===================

The ``make signoff`` of 2cddcfd was stopped in synthesis after about 3 minutes, when the reading of
section 1.2 found the leak (``stop-1``). The ``make signoff`` of 28c7831 was cut off before placement when
the machine stopped (``stop-2``). The sign-off step of the ``make signoff`` of b3ac26c was killed for memory
(``stop-3``, section 5.1): the kernel killed the sign-off run's own process, then at 15 GB, while two
detailed routings of the ECO trial took about 10 GB each beside it. Trials now wait for the sign-off run.

