.. ============================================================================
.. closure-4.rst : clock report, flow constraints and the next full pass
.. ============================================================================

=====================================================
Closure, fourth round: repair margins and a full pass
=====================================================

``route-11`` and ``signoff-4`` (``closure-3.rst``) left setup, slew, capacitance, the clock report and the
hold-cell report open, and ``route-12``'s detailed routing unfinished. This record gives the fault in the
clock report, two changes to the flow for the repair at global routing, the ECO stage's place in
``make signoff``, and the whole ``make signoff`` of commit 362419f.

1 Clock report at the second crossing
=====================================

On ``route-11``'s database the clock report stopped at the ``clk_core`` to ``clk_smp`` crossing
(``checks-2``)::

   [ERROR STA-2204] get_property _d0150fae8d550000_p_Instance _c80df6ad8d550000_p_Instance is not an object.

A scratch script walked the same crossing and printed every startpoint for which ``get_cells
-of_objects`` did not give one cell. There was one, the port ``s_axis_smp_tvalid`` in the fan-in of
``u_ingress/slip_armed``, for which the command gives two cells, the loads of the port's net. The report
took the port for a register and asked for the name of a list of two. The report now skips ports among
the startpoints (commit 67118ed). On the same database with the same SPEF files (``checks-3``) it runs
to its end:

.. code-block:: text

   crossing             corner   captures    pairs worst (ns)
   clk_smp > clk_core   slow          321      579      0.280
   clk_core > clk_smp   slow           37       71      0.178
   clk_core > clk_smp   fast           37       71      0.082
   clk_core > clk_smp   typical        37       71      0.115
   MISS clk_core insertion 4.002 ns at ss exceeds 3.5 ns
   MISS clk_smp insertion 3.905 ns at ss exceeds 3.5 ns
   MISS hclk insertion 3.965 ns at ss exceeds 3.5 ns
   CLOCK REPORT FAIL: 3 misses

Only insertion fails. ``make clock-report-fault`` still fails on the tree with a late SRAM clock pin, as
it must.

2 Lockup latches in the flow's constraints
==========================================

After the repair at global routing (``grt-rep-2``, ``route-12``) the one endpoint left was
``u_ingress/even_data[16]/SCD`` at -0.44 ns, from ``lockup_0_0``, which opens on the falling edge of
``hclk``. The flow's constraints leave the test pins free and keep the functional clocks, so they timed
this shift-only path between ``hclk`` and ``clk_smp``, two clocks with no common period, at an edge pair
2,610 ns into the expanded period. No mode has that path: ``func`` holds ``scan_en`` low, and in
``shift`` one scan clock drives all three trees, so the latch has half a scan period (25 ns).

``flow/acr_flow.sdc`` now bounds every path from a lockup latch to 25 ns without clock latency and takes
no hold check on it (commit 67118ed). The sign-off constraints are unchanged: ``shift`` times these
paths with its own clock. A trial on ``route-12``'s global-routing database (``sdc-1``) read the file and
timed the same path at +22.47 ns, found no hold path from ``lockup_0_0``, and ``write_sdc`` kept the
exception with its 13 latches, so the stages after the tree, which read the written constraints, see it.

3 Repair margins at global routing
==================================

The repair at global routing aimed at 0.05 ns of setup slack and at the limits themselves. On
``route-11``, which had no repair after the tree, the sign-off run's extraction found setup 0.5 ns worse
than global routing had estimated (-1.505 against -1.01 ns), and 4,380 pins over the slew limit at ss
where the estimate had seen far fewer. The repair at global routing now aims 0.5 ns above the setup limit
and 20% inside the slew and capacitance limits (``GRT_SETUP_MARGIN``, ``GRT_SLEW_MARGIN`` and
``GRT_CAP_MARGIN`` in ``flow/config.mk``, commit 67118ed).

4 The ECO stage in make signoff
===============================

The ECO stage's detailed routing still stops on DRT-1231 (``closure-3.rst``, section 2), and until now a
failing ECO stage stopped ``make signoff`` before any check had run. The ECO stage is now the first row of
the summary (commit 362419f). Where it fails, ``make finish`` completes the database before it (variant
``base``), the sign-off run and the project's checks run on that database, and the summary fails on the
ECO row. The stage also starts the detailed router only when the repair has left a net without its
wires, since the router otherwise works through every tile of the design for nothing.

5 Hand-off views of a routed database
=====================================

``make handoff`` had run only on a clock-tree database with placement parasitics (``handoff-1``).
``handoff-2`` wrote the views from ``route-11``'s database as ``signoff-4`` flattened it, with that run's
SPEF files, in 17 minutes at 2 threads, and ran ``make handoff-check`` on them. The abstract and the pin
order passed. The timing models failed at ss and tt on every output whose pin is reached by a long net
inside the block::

   FAIL liberty ss_100C_1v60: hrdata[18] rising_edge hclk fall is 8.830 ns in the model and 9.393 ns in the database
   FAIL liberty ss_100C_1v60: 37 differences beyond 10 ps or 2%; ... largest difference 597.3 ps (hrdata[18] rising_edge hclk rise)
   FAIL liberty tt_025C_1v80: 55 differences beyond 10 ps or 2%; ... largest difference 358.8 ps (hrdata[18] rising_edge hclk rise)

The path report of ``hrdata[18]`` showed the output buffer (``clkdlybuf4s15_1``) driving 0.077 pF in the
database, the port net's 0.057 pF of routed wire and the 20 fF load. The model gives the port net's wire
as the capacitance of the output pin (``capacitance : 0.0566``) and indexes its clock-to-output tables by
the load outside the block. Three timer runs that read the SPEF before the constraints, after them and
twice gave the same arrival, so the order of reading is not the cause. A timing analysis of a top that
instantiates the model (``lib-2``, OpenSTA, the ss model, 20 fF at ``hrdata[18]``) puts 0.077 pF on the
model's output pin, the pin's own capacitance and the load together, and so reads the database's value.
The model was right, and the check looked it up at the wrong load: it now adds the output pin's
capacitance to the constraints' load before it reads a clock-to-output table (``scripts/check_liberty.tcl``).
With placement parasitics the port nets are short, which is why ``handoff-1`` passed.

.. code-block:: text

   PASS abstract: size 4284.44 x 2200.48 um and 274 pins (512 shapes on met2, met3, met5) match the GDS,
        VDD and VSS are met5 supply pins
   PASS liberty ss_100C_1v60: every arc within 10 ps or 2%; 904 arcs of acr_ss_100C_1v60.lib, 904 measured,
        parasitics extracted, largest difference 14.9 ps (m_axis_cmb_tdata[9] rising_edge clk_smp fall)
   PASS liberty tt_025C_1v80: every arc within 10 ps or 2%; 904 arcs of acr_tt_025C_1v80.lib, 904 measured,
        parasitics extracted, largest difference 11.8 ps (m_axis_cmb_tdata[9] rising_edge clk_smp fall)
   PASS liberty ff_n40C_1v95: every arc within 10 ps or 2%; 904 arcs of acr_ff_n40C_1v95.lib, 904 measured,
        parasitics extracted, largest difference 8.9 ps (m_axis_cmb_tdata[9] rising_edge clk_smp fall)
   PASS pin order: 162 south-edge pins on met2 in the fabric's order, s_axis_smp_tdata[7] at x 106.030 um
        to m_axis_cmb_tvalid at x 4181.630 um

6 Clock-pin slew at tt
======================

``signoff-4`` failed ``clocks`` on the slew at the registers' clock pins at tt, 178.46 ps against 150 ps
on 2,027 of 22,322 pins. A scratch script read ``route-11``'s database with the tt SPEF of that run and
listed each clock net with its driver, sinks, half-perimeter and worst slew. The pins over the limit all
hang on leaf nets, and those leaves are the full clusters: 73 of the 939 leaf nets exceed 150 ps, with
30 sinks and a half-perimeter of 195 um on average, against 23 sinks and 140 um for the rest. Each leaf
is a ``buf_16`` (``CTS_CLUSTER_SIZE`` of 30, diameter 100 um), so the leaf's load sets the slew.

The same script with placement parasitics reads 2,105 pins over the limit and 173.0 ps worst at
``u_solver/prompt_i[5]/CLK`` on ``route-13``'s tree, the pin and figure of ``signoff-4`` within 5 ps.
The routed database of ``route-13`` itself then read 2,001 pins over the limit in ``signoff-5``, but
210.79 ps worst at ``u_regs/sticky[0]/CLK`` in the register file at the west end, so the estimate gives
the count and not the worst pin, which routing there made 38 ps slower than the estimate's worst. The SRAM clock pins are left out of that count,
since the placement estimate reads up to 560 ps there, while ``signoff-4`` found its worst pin on a
register. Trials ``cts-28`` and ``cts-29`` built ``route-13``'s tree again on its placement, at 3 and 4
threads, with clusters of at most 22 and 20 sinks:

.. table:: Leaf clusters, trees on route-13's placement

   ==========================  ===================  =================  =================
   Figure                      30 sinks (route-13)  22 sinks (cts-28)  20 sinks (cts-29)
   ==========================  ===================  =================  =================
   Leaf buffers                939                  1,136              1,213
   Clock pins over 150 ps, tt  2,105                0                  0
   Worst clock-pin slew, tt    173.0 ps             144.6 ps           139.2 ps
   Tap balance target, ss      3.781 ns             3.778 ns           3.829 ns
   Setup, hold after repair    +0.03, +0.05 ns      +0.02, +0.05 ns    +0.04, +0.04 ns
   Hold buffers of the repair  186                  360                205
   ==========================  ===================  =================  =================

Smaller clusters remove every slew miss. With 22 sinks the worst pin keeps only 5 ps of margin, about
what routing added on ``route-11``, so the flow takes 20 (``CTS_CLUSTER_SIZE`` in ``flow/config.mk``, commit
dad5a4a), whose tap balance target is 0.05 ns later. Neither trial was routed, and ``route-13`` still has
clusters of 30. Whether the leaves of 20 sinks keep the register file's pins under 150 ps after routing
is not known, since routing there added more than their margin.

7 The make signoff of 362419f
=============================

``route-13`` is ``make signoff`` of commit 362419f from a clean clone, started at 18:40:50 with nothing
else running beside it for its first hour. Trials ran beside it at 1 to 4 threads and lowest priority
from then on. The stages were as follows.

.. table:: Stages of route-13

   =======================  =======  ===============  ===================================================================================================================
   Stage                    Threads  Wall time        Result
   =======================  =======  ===============  ===================================================================================================================
   Synthesis and floorplan  12       6 min            from 18:40:50
   Placement                12       43 min           global placement 2 min 52 s, repair 36 min 35 s, detailed placement 2 min 55 s
   Clock trees              12       10 min 27 s      tap balance target 3.781 ns; setup +0.03 ns, hold +0.05 ns after repair, 186 hold buffers
   Global routing           12       26 min           no overflow after 5 min 37 s of routing; repair from -1.01 to +0.36 ns setup and +0.06 ns hold; about 13,700 diodes
   Detailed routing         15       1 h 54 min 37 s  no violation; two antenna rounds; 49 nets over the rule; 8,574,899 um, 1,448,774 vias
   Routed database          -        3 h 21 min       to 22:01:42
   ECO stage                15       15 min           failed on DRT-1231, section 8
   =======================  =======  ===============  ===================================================================================================================

The repair at global routing with its new margins took 1,321 slew and 158 capacitance violations and
242 setup endpoints (worst -0.547 ns after the slew repair) to a worst setup slack of +0.36 ns, with every
path group met, and hold to +0.06 ns, with global-routing parasitics::

   worst slack max -1.01
   worst slack min 0.01
   tns max -55.15
   ...
   worst slack max 0.36
   worst slack min 0.06
   tns max 0.00

``hrdata[0]``, -1.151 ns in ``signoff-4``, met by 2.59 ns, and the lockup latch's path was gone from the
``clk_smp`` group, whose worst endpoint met by 2.01 ns. The latest sinks were 4.157 ns (``clk_core``),
4.099 ns (``clk_smp``) and 4.190 ns (``hclk``) late at ss, as before. Detailed routing took 12 minutes less
than ``route-11``'s and left 49 nets over the antenna rule against 57.

The ECO stage's extraction then read -0.18 ns setup and +0.02 ns hold on the routed database with the
flow's constraints, so global routing's estimate had been 0.54 ns optimistic, about the 0.5 ns that the
margin had allowed for. The stage failed (section 8), the summary's ECO row failed, and the pass went on
to sign off the database before it. That sign-off run would have run beside a second one started by hand
on a copy of the same database (``signoff-5``, section 9), which together with the trials left no memory
to spare, so ``route-13`` was stopped at 22:36, during its sign-off run. No ``make signoff`` has yet
reached its summary. At the rate of this pass it would have reached it about six hours after its start.

8 DRT-1231 again
================

The ECO stage of ``route-13`` (``eco-8``) repaired 42 slew and 12 capacitance violations, 2 setup and
10 hold endpoints, resized or replaced 34 cells and found 136 nets whose pins had changed. Detailed
routing then stopped as in ``eco-4`` to ``eco-6``::

   eco: 136 nets to route again
   eco: 964 nets without wires
   [ERROR DRT-1231] Pin u_lane\[3\].u_model/delay\[156\]$_DFFE_PN0P_/RESET_B does not have access point

Two facts are new. First, 964 nets had no wires when detailed routing started, although the stage
removed the wires of 136 only. The routed database has none without wires, and after the repair's
process ``beat_count[0]`` and 827 other nets whose pins neither changed nor moved had lost theirs, so the
incremental global routing around the repair removes them. Second, both flops named by DRT-1231 so far
(``u_lane[3].u_shadow/sh_delay[50]`` on ``route-10`` and this one) fail at ``RESET_B``. Here the flop, its
net ``net905`` and that net's wires are unchanged, and the pin keeps its three preferred access points in
the database, as before. A trial that kept every net of a reset or set pin out of the repair
(``eco-9``) repaired the same 34 cells and the same 136 nets, since the repair had touched none of the
187 reset nets, and was stopped during pin access. The cause is still not found.

9 Sign-off run on route-13's database
=====================================

``signoff-5`` ran ``signoff run signoff/acr.toml -D variant=base -j 6`` from 22:09 on a clone of 362419f
holding a copy of ``route-13``'s routed database, finished there by the flow's own finishing steps, with
``route-13``'s ECO stage and then trials beside it. The project's checks ran on its database and SPEF
files from 22:47 (``checks-4``). The verdicts read at 23:40 were:

.. code-block:: text

   PASS  design, size, bench (17 of 17), coverage, structure, equiv, crossings, gatesim (24 of 24), mutants
   PASS  placement, power, lvs (11 of 11), parasitics, corners, grid, exceptions, constrained, sdc, ir, macros,
         routing
   OPEN  antenna      49 nets, e.g. lane 0's odd SRAM din0[14] on met4 at ratio 10,623 against 7,495
   OPEN  electrical   11 of 19 items passed
           slew/func/ss_100C_1v60: 379 pins over; worst u_solver/_22069_/Y 2.426 ns (at most 1.486)
           capacitance/func/ss_100C_1v60: 38 pins over; worst u_lane[0].u_model/_07014_/Y 211.1 fF (at most 131.8)
           capacitance/func/tt_025C_1v80: 1 pin over; u_lane[2].u_delay/u_sram_even/u_macro/dout0[20] 51.09 fF
           (at most 27.56), and the same pin at ff; shift alike
   OPEN  slack        44 of 45 items passed
           setup/func/ss_100C_1v60: -0.36067 ns, lockup_0_0/Q to u_ingress/even_data[16]$_DFFE_PP_/SCD;
           5 of 53530 endpoints miss, by 0.9788 ns in all
   OPEN  rtl          the tool: row, 45 differences, all in lane 1's b_power
   OPEN  clocks       11 of 13 items passed
           slew/func/tt_025C_1v80: 210.79 ps (at most 150), u_regs/sticky[0]$_DFF_PN0_/CLK; 2001 of 22322 pins
           over; shift alike

   FAIL  clock-report  insertion at ss 4.008 ns clk_core, 3.894 ns clk_smp, 4.016 ns hclk (limit 3.5);
                       skew 0.561 ns, 0.569 ns over the three trees in shift; crossings 0.272 and 0.229 ns
   FAIL  hold-cells    201 cells, 0.14%: crossing 14, SRAM pin 0, scan 88, port 97, 2 unclassified
   PASS  scan-shift, xprop, power-cone
   PASS  utilization   46.18% (cells 1,790,890 um2, macros 2,467,020 um2, core 9,220,906 um2)
   PASS  scan-balance  8 chains of 2,785 to 2,786 flops

The run ended at 23:40 with ``SIGNOFF FAIL``: ``drc`` passed (3 of 3 items, 5,476 s), ``goals`` passed,
``levels`` did not apply, and ``record`` failed, because four figures moved from those of ``signoff-3``
that ``runs/signoff.csv`` holds::

   fail excepted_endpoints: 18316, recorded as 18148 (within 0.02)
   fail hold_slack_ns: 0.006415, recorded as -0.31987 (within 0.267)
   fail setup_slack_ns: -0.36067, recorded as -3.8241 (within 0.267)
   fail wire_length_um: 8.5749e+06, recorded as 8.3417e+06 (within 1.67e+05)
   SIGNOFF FAIL acr (not signed off): 23 passed; failed: record; open: rtl, antenna, slack, clocks, electrical

The file is renewed only by a whole run with ``--record``, which this run was not, so it still holds
``signoff-3``'s figures. The static IR drop was 0.94% on ``VDD``
and 0.96% on ``VSS`` (worst 16.9 and 17.3 mV) at 287 mW for the workload, with each SRAM at 6 mW, which
rest on the SRAMs' typical-only views and are estimates.

Against ``signoff-4`` on ``route-11``, setup at ss goes from -1.505 ns (264 endpoints) to -0.361 ns (5),
the output ``hrdata[0]`` and hold at ff now pass, slew pins at ss fall from 4,380 to 379 and capacitance
pins from 481 to 38, and antenna nets from 57 to 49.

The one setup miss is the path that section 2 took out of the flow's constraints. The sign-off
constraints of ``func`` hold ``scan_en`` low, yet they still time the scan-data input of
``u_ingress/even_data[16]`` from ``lockup_0_0``, an ``hclk`` latch, against ``clk_smp``, two clocks
with no common period and no exception between them. With the exception only in the flow's constraints,
the repair no longer saw the path. The fix belongs in the ``func`` constraints themselves, with a
written reason, so that the flow and the sign-off see the same bound. It was found too late to be run.

The two hold cells that the report cannot classify are a ``clk_core`` path from lane 1's correlator,
whose register sits on a gated branch of the tree (``gated_clock_2``), to the accumulator on the
ungated ``tap_row2_1`` branch, and a removal path from ``u_reset_regs/copy_n`` to the ``RESET_B`` of
``u_regs/sticky[1]``, both within ``clk_core``. Neither is one of the four causes of the specification.

``make handoff`` wrote the views from ``signoff-5``'s database and SPEF files in 17 minutes, and
``make handoff-check`` passed on them (``handoff-3``): the abstract, the pin order, and the timing models
at ss, tt and ff, whose largest differences from the database were 16.0, 12.4 and 9.4 ps (all at
``m_axis_cmb_tdata[19]``). The design is not signed off, so these are not release views.

10 Open after this round
========================

- Setup: the lockup path in the ``func`` constraints (section 9).
- Slew and capacitance: 379 and 38 pins at ss after the repair at global routing, and one SRAM output
  at tt and ff (``dout0[20]`` of lane 2's even SRAM, 51 fF against 27.56 fF).
- Clock slew at tt in the register file (section 6), and insertion at ss (4.016 ns at worst).
- The ECO stage (section 8), and with it the summary of ``make signoff``, which no pass has reached.
- Antennas: 49 nets.
- Hold cells: two without a cause.
- Build time: 3 h 21 min to the routed database, and about six hours to the summary.
