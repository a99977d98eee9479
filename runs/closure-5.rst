.. ============================================================================
.. closure-5.rst : lockup bound, ECO retries and the release pass
.. ============================================================================

=================================================
Closure, fifth round: the release pass of 9b34cd3
=================================================

``route-13`` and ``signoff-5`` (``closure-4.rst``) left setup open on the lockup path alone, the ECO
stage stopped on DRT-1231, and ``runs/signoff.csv`` held an older run's figures. This record gives the
three changes of commit 9b34cd3 and the whole ``make signoff`` of that commit from a clean clone
(``route-14``), which is the release pass.

1 Lockup latches in the functional constraints
==============================================

``signoff-5``'s five setup misses (-0.361 ns) ran from ``lockup_0_0`` (``hclk``) to the scan-data inputs
of ``u_ingress`` (``clk_smp``). The ``func`` constraints hold ``scan_en`` at 0, but OpenSTA still times
the scan-data input against its clock, so the path was timed between two clocks with no common period.
The bound that ``flow/acr_flow.sdc`` gave these paths since commit 67118ed now stands in
``constraints/acr_func.sdc``, with its reason, as the bound of a crossing: ``set_max_delay 25.0
-ignore_clock_latency`` from every lockup latch, half the 50 ns scan period, and ``set_false_path
-hold`` from them (commit 9b34cd3). The flow's constraints read the functional ones and no longer repeat
it. The ``shift`` constraints are unchanged and time the same paths with ``clk_scan``.

The early sign-off run of CI on the globally placed database of 9b34cd3 (``ci-9``) read the new
constraints with the latches in place::

   PASS  exceptions   3 of 3 items passed, 234 s
   PASS  constrained  19 of 19 items passed, 235 s
   PASS  sdc          22 of 22 items passed, 235 s
   figures: timed_endpoints=1.1864e+05 exceptions=16 excepted_endpoints=18274 max_delays_ns=178.33

2 Retries of the ECO stage on DRT-1231
======================================

The detailed router of the ECO stage stopped on DRT-1231 in ``eco-4`` to ``eco-6`` and ``eco-8``, each
time at a ``RESET_B`` pin of a flop whose net the repair had not touched and whose wires were in place.
The cause inside the router is still not found. The stage now retries instead of failing (commit
9b34cd3): the ``eco`` target reads the pin that the router names from its log, and the next try removes
the wires of that pin's net, marks the net for incremental global routing, which gives it new guides,
and routes in detail again. Each try keeps the pins of the tries before it, and the stage fails after
four tries or on any other error. No routed database was at hand to try it on before the release pass,
so ``route-14`` is its first run.

3 make signoff writes the run's figures
=======================================

``record`` failed in ``signoff-5`` because ``runs/signoff.csv`` held ``signoff-3``'s figures. The
sign-off run of ``make signoff`` now passes ``--record`` (``SIGNOFF_FLAGS`` in ``flow/signoff.mk``,
commit 9b34cd3), so the checkout's ``runs/signoff.csv`` holds the figures of the whole run, and that file
is committed from the release pass.

4 The release pass, route-14
============================

``make signoff`` of commit 9b34cd3 ran from a clean clone with an empty build folder, started at
00:58:37. Each stage ran at the thread count that ``flow/signoff.mk`` pins.

.. table:: Stages of route-14

   =======================  =======  ===============  ===================================================================================================================
   Stage                    Threads  Wall time        Result
   =======================  =======  ===============  ===================================================================================================================
   Synthesis, floorplan     8        5 min            synthesis 2 min 43 s
   Placement                12       34 min           repair 28 min 13 s (37 min in ``route-13``)
   Clock tree               12       8 min 23 s       tap target 3.829 ns at ss, 205 hold buffers, as in trial ``cts-29``
   Global routing           12       22 min 28 s      no overflow; repair from -0.99 to +0.21 ns setup and +0.05 ns hold; 14,897 diodes
   Detailed routing         15       1 h 25 min       no violation; antenna rounds on 225 and 61 nets (1,131 and 563 diodes); 45 nets left over the rule; 8,595,047 um
   Routed database          -        2 h 35 min       to 03:33:51 (3 h 21 min in ``route-13``)
   ECO stage                15       58 min           stopped in its second routing try, section 5
   Finishing ``base``       15       9 min            final report and GDS of the routed database
   Sign-off run             12 jobs  1 h 17 min       ``SIGNOFF OPEN``, section 6
   =======================  =======  ===============  ===================================================================================================================

Placement and detailed routing took less time than in ``route-13`` with the same flow apart from the leaf
clusters of 20 sinks (commit dad5a4a) and the lockup bound, which the flow already had: the repair after
placement took 28 rather than 37 minutes, and detailed routing reached no violation after eight
iterations and its antenna rounds in 1 h 25 min rather than 1 h 55 min.

5 The ECO stage of route-14
===========================

On the routed database the stage's extraction read setup -0.13 ns and hold -0.24 ns with the flow's
constraints, which leave the test pins free. The repair found 43 slew, 24 capacitance, 9 setup and 112
hold violations, resized or replaced 29 cells, inserted 35 hold buffers and changed 143 nets::

   eco: 29 cells resized or removed
   eco: 143 nets to route again
   eco: 621 nets without wires
   eco: try 1 stopped on DRT-1231 at u_lane\[1\].u_model/trim_value\[36\]$_DFFE_PN0P_/RESET_B
   eco: net u_solver/net865 released for routing again
   eco: net net1000 released for routing again
   eco: 623 nets without wires

The first try stopped after 9 minutes, in the router's first iteration, on two ``RESET_B`` pins (the log
also names ``u_solver/weight_mirror[132]``); the retry of section 2 released both nets, and the second
try went past that point. It did not converge. From 11,018 violations after its first iteration it came
down to 1,771 after its eighth, about 6% an iteration at 5 to 7 minutes each, with the router on one or
two of its 15 threads. The violations were shorts and spacing on met1 and met2::

   [INFO DRT-0199]   Number of violations = 1771.
   Viol/Layer        met1    via   met2   via2   met3   met4
   Cut Spacing          0      0      0      1      0      0
   Metal Spacing      164      0    170      0     17      0
   Short              726      2    653      0     26     12

The try was stopped at 04:31, 42 minutes in, since at that rate it would not have ended within the
pass. ``make signoff`` then finished the routed database before the stage (variant ``base``) and signed
that off, as it is written to do, and its ECO row fails.

The database that the second try started from (``eco/5_1_grt.odb``) was read afterwards. Of its 621
nets without wires, 143 are the nets that the repair changed, and the rest lost their wires in the
incremental global routing, although their pins neither changed nor moved. They include nets of up to 78
pins, among them five leaves of the scan-enable tree with 49 pins each. Every one of them has guides.
Routing them again in detail among the wires of every other net is what the router could not finish. The
next step for the stage is to keep the incremental global routing to the nets that the repair changed,
or to restore the wires of the others before detailed routing, and to try it on this database.

6 Sign-off run of the release pass
==================================

The sign-off run of ``make signoff`` (``signoff-6``, ``signoff run -D variant=base -j 12 --record``) read
``route-14``'s database before the ECO stage and ended at 05:57::

   SIGNOFF OPEN acr (not signed off): 23 passed; open: rtl, antenna, slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_output=4 synth_cells=1.8208e+05 die_area_um2=9.4278e+06
   core_area_um2=9.2209e+06 cell_area_um2=1.6904e+06 wire_length_um=8.595e+06 power_mw=292.8
   period_ns=13.333 setup_slack_ns=-0.12892 hold_slack_ns=-0.089856 timed_endpoints=1.1886e+05
   exceptions=16 excepted_endpoints=18704 max_delays_ns=178.33

DRC (3 of 3), LVS (11 of 11), routing, IR, power, the netlist simulation (24 of 24), the bench (17 of
17), the constraints (``sdc``, ``constrained``, ``exceptions``), crossings, size and goals pass.
``record`` wrote the run's 14 figures to ``runs/signoff.csv`` of the clone, which is committed as it
was written. ``lock`` is not applicable in a clone outside the project's folder; from the project's
checkout ``signoff run --only lock`` passes 2 of 2 (``lock-1``). The open items:

- ``slack``: the lockup paths now pass with their bound. Setup at ss in ``func`` is -0.129 ns at 5 of
  53,712 endpoints, all in the delay models (``u_model``) of lanes 0, 1 and 3: lane 0's ``trim_now[5]``
  (-0.129 ns, from ``frame_index_q[5]``), lane 3's ``read_word[5]`` (-0.070) and ``read_word[10]``
  (-0.014), lane 1's ``step_delay[22]`` (-0.020) and ``trim_now[0]`` (-0.009). Removal at ss in
  ``func`` is -0.090 ns at 29 of 5,715 endpoints, from ``hresetn`` through its buffer tree to
  ``u_regs/state[5]/RESET_B``. The ECO stage, whose extraction read the same kind of misses (setup
  -0.13 ns, hold -0.24 ns with the flow's constraints), repairs both, but did not finish.
- ``electrical``: at ss 461 pins over the slew limit (worst ``u_regs/_1378_/A1``, 3.47 ns) and 31 over
  capacitance (worst ``u_regs/_1372_/Y``, 213.2 fF against 103.5 fF); at tt 11 and 4; at ff two SRAM
  outputs (``u_lane[1].u_delay/u_sram_even/u_macro/dout0[1]``, 33.31 fF against 27.56 fF). The worst pins
  belong to the register file. In the layout picture of this database (``runs/layout.png`` at that time) some
  register-file cells lie far east of its column at the west end, among the correlators of lanes 0 and
  1, which gives long nets; this was seen in the picture and not yet traced net by net.
- ``clocks``: clock-pin slew at tt 182.17 ps at ``u_regs/sticky[3]/CLK``, 20 of 22,322 pins over 150 ps,
  against 210.79 ps and 2,001 pins with leaves of 30 sinks on ``route-13``.
- ``antenna``: 45 nets, the worst lane 0's odd SRAM ``din0[14]`` on met4 at ratio 17,049 against 7,495.
- ``rtl``: the check's random simulation reports 45 differences, now all in lane 2's ``b_power``, as in
  the runs before with signoff 1.6d; ``make power-cone`` stands in and passes (section 7).

IR drop is 17.3 mV (0.96%) on ``VDD`` and 17.7 mV (0.98%) on ``VSS``, and the workload draws 292.8 mW.

7 Project checks of the release pass
====================================

The seven project checks ran on ``route-14``'s finished database and ``signoff-6``'s SPEF files twice:
beside ``make signoff``, from a second clone of 9b34cd3 (``checks-5``), while the pass ran its sign-off,
and then as the last rows of ``make signoff`` itself. ``checks-5`` gave:

.. code-block:: text

   PASS scan-shift 1853 s: Shifted in 1839 s
   PASS xprop 26 s: Simulated in 11 s
   PASS power-cone 178 s: POWER CONE PASS
   PASS utilization 11 s: PASS utilization 46.29% (cells 1801006 um2, macros 2467020 um2, core 9220906 um2;
        fill and decap 4857689 um2 left out), target 46% within one point
   PASS scan-balance 11 s: PASS scan balance: 8 chains of 2785 to 2786 flops, the longest 0.0% above the
        shortest, target 10%
   FAIL clock-report 197 s: CLOCK REPORT FAIL: 5 misses
   FAIL hold-cells 158 s: HOLD CELLS FAIL: 1 misses

An excerpt of the clock report, at ss (slow), tt (typical) and ff (fast):

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20307    3.477    3.786    4.097    0.620
   clk_core  fast      20307    1.268    1.374    1.489    0.221
   clk_core  typical   20307    1.947    2.107    2.281    0.334
   clk_smp   slow        318    3.820    3.888    3.953    0.132
   clk_smp   fast        318    1.350    1.389    1.417    0.067
   clk_smp   typical     318    2.097    2.138    2.177    0.080
   hclk      slow       1706    3.773    3.935    4.157    0.384
   hclk      fast       1706    1.356    1.413    1.469    0.113
   hclk      typical    1706    2.084    2.177    2.297    0.213
   clk_scan  slow      22331    3.477    3.799    4.157    0.680
   crossing             corner   captures    pairs worst (ns)
   clk_smp > clk_core   slow          321      579      0.269
   clk_core > clk_smp   slow           37       71      0.138
   MISS clk_core insertion 4.097 ns at ss exceeds 3.5 ns
   MISS clk_core skew 0.620 ns at slow exceeds 0.6 ns
   MISS clk_smp insertion 3.953 ns at ss exceeds 3.5 ns
   MISS hclk insertion 4.157 ns at ss exceeds 3.5 ns
   MISS clk_scan skew 0.680 ns over the three trees at slow exceeds 0.6 ns

Insertion misses as before. Skew now misses too: 0.620 ns in ``clk_core`` and 0.680 ns over the three
trees in ``shift``, against 0.561 and 0.569 ns on ``route-13``. The earliest ``clk_core`` sinks arrive
at 3.477 ns, so the leaf clusters of 20 sinks, which took the clock-pin slew from 210.79 to 182.17 ps,
spread the arrivals below the taps more; which leaves arrive early was not traced in this round.

The hold-cell report counts 214 cells, 0.15% of the standard-cell area: crossing 15, SRAM pin 0, scan
101, port 97, and one it cannot classify::

   UNCLASSIFIED u_reset_regs/hold7256: u_reset_regs/copy_n$_DFF_PN0_/Q (clk_core) to u_regs/sticky[3]$_DFF_PN0_/RESET_B (clk_core)

a removal path within ``clk_core``, as one of the two of ``checks-4`` was.

``make signoff`` ran the same seven checks on the same files after its sign-off run, with the same
results (the shift took 1,466 s there), and reached its summary at 06:28:24, 5 h 30 min after its
start::

   make signoff summary (logs in /var/cache/acr-rel/s16/rel/build/signoff-logs)
   FAIL  eco           eco: try 2 failed on no DRT-1231 pin
   FAIL  signoff-run   SIGNOFF OPEN acr (not signed off): 23 passed; open: rtl, antenna, slack, clocks, electrical; ...
   PASS  scan-shift    Shifted in 1466 s
   PASS  xprop         Simulated in 11 s
   PASS  power-cone    POWER CONE PASS
   OPEN  clock-report  CLOCK REPORT FAIL: 5 misses
   OPEN  hold-cells    HOLD CELLS FAIL: 1 misses
   PASS  utilization   PASS utilization 46.29% (...), target 46% within one point
   PASS  scan-balance  PASS scan balance: 8 chains of 2785 to 2786 flops, the longest 0.0% above the shortest, target 10%
   make signoff: FAIL: eco signoff-run clock-report hold-cells

The ECO row's text is that of the stop by hand (section 5). The sign-off row fails rather than shows
``OPEN``, since ``make signoff`` marks a row open only where ``signoff/pending`` has a row of the step's
own name, and the sign-off run's open items stand there as ``acr:`` rows.

The build time misses its 5 hours by half an hour. The routed database came 46 minutes sooner than in
``route-13``; the ECO stage took 58 minutes to its stop and the sign-off run 1 h 17 min.

8 Hand-off views of release 1.0
===============================

``make handoff`` wrote the views from ``signoff-6``'s database and SPEF files, from the second clone of
9b34cd3, in 13 minutes, and ``make handoff-check`` checked them (``handoff-4``)::

   PASS abstract: size 4284.44 x 2200.48 um and 274 pins (512 shapes on met2, met3, met5) match the GDS,
        VDD and VSS are met5 supply pins
   PASS liberty ss_100C_1v60: every arc within 10 ps or 2%; 904 arcs of acr_ss_100C_1v60.lib, 904 measured,
        parasitics extracted, largest difference 14.5 ps (m_axis_cmb_tdata[3] rising_edge clk_smp fall)
   PASS liberty tt_025C_1v80: every arc within 10 ps or 2%; 904 arcs of acr_tt_025C_1v80.lib, 904 measured,
        parasitics extracted, largest difference 11.7 ps (m_axis_cmb_tdata[31] rising_edge clk_smp fall)
   PASS liberty ff_n40C_1v95: every arc within 10 ps or 2%; 904 arcs of acr_ff_n40C_1v95.lib, 904 measured,
        parasitics extracted, largest difference 9.0 ps (m_axis_cmb_tdata[14] rising_edge clk_smp fall)
   PASS pin order: 162 south-edge pins on met2 in the fabric's order, s_axis_smp_tdata[7] at x 106.030 um
        to m_axis_cmb_tvalid at x 4181.630 um
   make handoff-check: PASS

Each timing model was written in a session with its corner alone loaded, as ``flow/handoff_timing.tcl``
does, so the fast model carries the fast corner's clock to output. The fault cases of the three checks
ran again on these views: the abstract check fails on the moved pin, the pin-order check on the
swapped pins and the model check on the hold arc shifted by 150 ps at ss, as they must.

The hold that each input needs at the block's clock pin, read from the largest value of the models'
hold tables, is given in the Chard-ACR Integration Notes, section 6.1.

9 A trial of the ECO stage's global routing
===========================================

Section 5 found that the incremental global routing removed the wires of about 480 nets that the repair
did not change. In ``flow/eco.tcl`` that routing starts before the repair, so it sees every net that
the repair's trial moves touch, also those it undoes. A trial on ``route-14``'s routed database
(``eco-11``) ran the same repair with no incremental global routing open, started it only after
legalization, and marked only the nets whose pins had changed, by removing their wires and connecting
one of their pins again. The repair was the same (29 cells, 35 hold buffers), and 192 nets were left
without wires, against 621::

   eco: 29 cells resized or removed
   eco: 192 nets to route again
   eco: 192 nets without wires after global routing

Its first routing try stopped on DRT-1231 at the same two ``RESET_B`` pins as ``eco-10``'s, with 1,499
violations in its first iteration against about 8,600 there. The second try, with both nets released,
reached no violation after 3 min 51 s of routing, about 10 minutes after its start::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 48 net violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's antenna round then stopped it: the routed database has 45 nets over the rule after detailed
routing's own two rounds, the rerouted one 48, and ``repair_antennas`` stopped in its incremental global
routing on GRT-0232. So the cause of ``eco-10``'s failure is the early start of the incremental global
routing, and the retry on DRT-1231 serves; the antenna round does not belong in the stage.

The ECO stage now opens its incremental global routing after the repair, and counts antennas instead of
repairing them (commit afd3520, after the release records of 72c8dbe). A third trial with those scripts on the same database (``eco-12``)
routed the 194 nets to no violation in the same ten minutes, counted 48 nets over the antenna rule,
and then stopped on EST-0005 at its slack report, since that process had no global routing data to
estimate from. The report is gone from the script; the finishing step after the stage extracts and
reports the routed database. A fourth trial (``eco-13``) with that change routed the same nets to no
violation again, counted 48 antenna nets and wrote the repaired database in 15 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   eco: 48 nets over the antenna rule

That database was neither finished nor signed off in this round. No whole ``make signoff`` has run the changed stage yet, and the release views come from the
database before the ECO stage.

10 Open after this round
========================

- ECO stage: changed after the release pass (section 9) and tried on ``route-14``'s database only; the
  next whole pass must show that it finishes within the build time, and its sign-off run must show
  whether the repair closes setup, removal, slew and capacitance with the sign-off extraction.
- Setup -0.129 ns and removal -0.090 ns at ss in ``func`` before the ECO stage.
- Slew and capacitance: 461 and 31 pins at ss, worst in the register file, some of whose cells lie far
  from its column; two SRAM outputs at ff.
- Clock trees: insertion about 4.1 ns at ss; skew 0.620 ns in ``clk_core`` and 0.680 ns in ``shift``
  since the leaf clusters of 20 sinks; clock-pin slew at tt 182.17 ps at 20 register-file pins.
- Antennas: 45 nets after detailed routing's two rounds.
- Hold cells: one removal path of the register file's reset is unclassified.
- Build time: 5 h 30 min against 5 hours.
- ``rtl``: the tool row stands with ``make power-cone`` in its place.
