.. ============================================================================
.. closure-3.rst : readback register, ECO extraction and the next full pass
.. ============================================================================

===================================================
Closure, third round: readback and the ECO stage
===================================================

``route-10`` (``route-10.rst``) gave the first routed database of the current RTL. Its worst path was the
core readback select, and its ECO stage stopped twice (``eco-2``, ``eco-3``). This record gives the RTL
change for the readback path, the cause of ``eco-3``'s DRT-1010 and its fix, and the full pass of the
changed RTL.

1 Readback register
===================

The routed database of ``route-10``, timed with the ECO stage's extraction, missed setup by 3.47 ns at ss.
The path left ``u_regs/readback_index``, ran through 8 repeaters across the band to lane 2's readback
multiplexer and through 4 repeaters back to ``u_regs`` (a ``nand3_1`` with a 2.81 ns slew) and ended at
``readback_data[5]``; about 3 ns of it was repeated wire. The ECO repair brought it to -2.138 ns. Repair
cannot remove a path that crosses the band twice in one ``clk_core`` cycle, so the fix is in the RTL
(design review row B8, specification 9.4 and 12.1):

- ``acr_delay_model`` registers its ``read_word`` (``DELAY_NOW`` or ``TRIM_NOW``), and ``acr_solver``
  registers its ``WEIGHT_NOW`` word, in the cycle after the select;
- ``acr_regs`` sets ``readback_wait`` when it takes a request and takes ``readback_select`` into
  ``readback_data`` one cycle later, so the acknowledge of a core read comes one ``clk_core`` cycle later.

Runs on commit ece93d8 (``readback-1``):

.. code-block:: text

   signoff run signoff/acr.toml --only lock,design,bench
   PASS  bench        17 of 17 items passed, 20 s

   the same, with readback_data taken while readback_wait is still set (one cycle early):
   FAIL  bench        7 of 17 items passed, 18 s
           fail run/test=reset_core: ... read 200: expected 1913020c (mask ffffffff), actual 0db5beed
           fail run/test=delay_load: ... read 200: expected 19452314 (mask ffffffff), actual 108e03d5
           fail run/test=acquire: ... read 240: expected 0c030fbf (mask ffffffff), actual 0d2b0d2e

So every bench run that reads ``DELAY_NOW``, ``TRIM_NOW`` or ``WEIGHT_NOW`` with a changing index checks
that the word is taken after the unit has registered it. The sign-off mutants and coverage checks passed
on ece93d8 (3 of 3 each, the same two survivors as ``mutants-9``).

Synthesis of ece93d8 then stopped twice in the flow's ABC mapping of ``acr_solver`` (``synth-readback-1``)::

   13.57. Extracting gate netlist of module `\acr_solver$acr.u_solver' to `<abc-temp-dir>/input.blif'..
   ERROR: ABC failed with status B
   yosys-abc[8772]: segfault at 9c ip 000055c8a4a25ada ...

The solver's new register had an asynchronous reset. The word is taken only two cycles after a select,
so it needs none; without it synthesis completes (commit c61ad79). The bench passes 17 of 17 runs and
coverage 3 of 3 on c61ad79, and the project's mutation run catches 12 of 12 and 12 of 14 in control, the
same two survivors as before (``mutants-11``, 973 s at 3 jobs).

2 DRT-1010 in the ECO stage
===========================

``eco-3`` repaired ``route-10``'s database and routed 2,119 changed nets again, and detailed routing then
stopped at once on 160 wires that it called non-orthogonal, on nets that the repair had not touched::

   [INFO DRT-0179] Init gr pin query.
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1.38, 1579.3) end=(2.3, 1578.62), layer met3 on net hrdata[6]

The stage's own check of every wire's segments had found none. The wire of ``hrdata[6]`` in the routed
database is as the detailed router wrote it: separate paths of two points each. After the stage's
extraction the same wire is one path from the driver's ``ITerm`` to the port's ``BTerm``, with an extended
point in its middle (decoded with ``odb::dbWireDecoder`` from the database that the stage wrote just
before detailed routing)::

   path li1  (20470, 1500930)  iterm  via ... (2300, 1578620)  (2300, 1579300)  ext (1380, 1579300, 0)  bterm

``extract_parasitics`` orders every net's wire in this way before it extracts. Each segment is still
horizontal or vertical, so the stage's check passed, but the detailed router, in the same process,
paired points across the reordered path. The detailed router reading the routed database afresh
(``drt-base``) and reading the reordered database afresh (``drt-eco``) both passed the same point with
no DRT-1010, so the fault needs the extraction and the router in one process.

The fix (``flow/eco_extract.tcl``) extracts in a process of its own, writes the SPEF of each corner and
does not write the database; the ECO stage reads the routed database as routing wrote it, with that
SPEF. The check of non-orthogonal wires, which never fired, is removed.

``eco-4`` ran the changed stage on ``route-10``'s database at 4 threads. Its repair gave the same figures
as ``eco-3`` (setup -2.138 ns, hold +0.050 ns, 598 cells resized or removed, 2,119 nets routed again),
and detailed routing passed the point of DRT-1010 and then stopped::

   [INFO DRT-0179] Init gr pin query.
   [ERROR DRT-1231] Pin u_lane\[3\].u_shadow/sh_delay\[50\]$_DFFE_PN0P_/RESET_B does not have access point

The flop is neither moved nor resized by the repair: its master, place and orientation are the same in
the routed and the repaired database, its neighbours are the same, and its ``RESET_B`` keeps three
preferred access points in both. The router was then started in a process of its own on the repaired
database, once with the views and constraints read (``eco-5``) and once with the database alone and
verbose output (``eco-6``). Both stopped on the same pin; ``eco-6`` showed that the router ran its pin
access again over the whole design and stopped in its first iteration, 12 minutes in, with 18,303
violations counted at 30% of the die. With ``-no_pin_access``, so that the router would take the access
points that the database holds, it stopped on an assertion in its guide processing (``eco-7``)::

   stl_vector.h:1149: ... std::vector<std::unique_ptr<drt::frPinAccess>> ... Assertion '__n < this->size()' failed.
    8# drt::io::GuideProcessor::coverPins(drt::frNet*, ...)

The cause of DRT-1231 is not found. Pin access that runs with the routed wires of the other nets in place
is the likeliest, and it is not shown. The ECO stage therefore has no routed result yet: the split
extraction is kept (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``), and the open
item is the detailed router's incremental run. The way around it that the flow allows is to repair
before detailed routing, at global routing with its parasitics, and route the repaired database once.

3 Clock buffers below the taps
==============================

The tree builder's levels below each tap take 1.17 to 1.23 ns against 0.80 ns in the budget of
specification 12.4, and its lowest branch of a large region drives 15 or 16 ``buf_16`` leaves whose inputs
alone load it with 0.2 pF. The kit's clock buffers load less: the ss library gives 13.3 fF for the input
of ``buf_16``, 7.5 fF for ``clkbuf_16`` and 3.9 fF for ``clkbuf_8``. Three trees were built from the
placed database of ``place-15`` (section 4) at 4 threads, with only ``CTS_BUF_LIST`` or the trunk's cell
changed. The figure compared is the tap balance's target, the latest tap's mean arrival at ss with
placement parasitics, against ``cts-24``'s tree from the same database:

.. list-table:: Tap balance target at ss
   :header-rows: 1

   * - Run
     - Trunk and taps
     - Levels below the taps
     - Round 0 (ns)
     - Round 4 (ns)
     - Outcome
   * - ``cts-24``
     - ``clkbuf_16``
     - ``buf_16``
     - 3.922
     - 3.772
     - the flow as it stands; 3.781 after round 6
   * - ``cts-25``
     - ``clkbuf_16``
     - ``clkbuf_8`` and ``clkbuf_16``
     - 9.874
     - \-
     - the tree builder skipped every tap net (CTS-0105, "already has clock buffer"), since the taps are
       ``clkbuf_16`` cells of the list, and built only the gated clocks; stopped
   * - ``cts-26``
     - ``clkbuf_16``
     - ``clkbuf_8``
     - 4.468
     - \-
     - slower by 0.55 ns at round 0; stopped
   * - ``cts-27``
     - ``buf_16``
     - ``clkbuf_16``
     - 4.008
     - 3.712
     - 0.06 ns earlier than ``cts-24`` at round 4; stopped after round 4

``clkbuf_8`` alone drives too little for the levels' spans, and ``clkbuf_16`` gains 0.06 ns, far short of
the 0.66 ns by which ``clk_core``'s latest sink at global routing (4.156 ns, ``route-11``) exceeds 3.5 ns. With the three attempts of ``closure-1.rst`` this is the fourth well-founded attempt that misses
3.5 ns. The insertion limit stays open with its best figure after the tree, and the flow keeps
``buf_16``.

4 Full pass of c61ad79
======================

``make signoff`` ran from a clean clone of c61ad79, started at 13:03:30 (``place-15``, ``cts-24``,
``route-11``). Other runs of this record ran beside it at lower priority, so its wall times are upper
bounds. It was stopped at the end of routing, before the ECO stage, since that stage's detailed routing
does not yet run (section 2); the base database was finished and signed off as it stood (section 6).

.. list-table:: Stage times of the pass
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 1
     - about 4 min
     - synthesis 2 min 16 s
   * - Placement
     - 12
     - 36 min (to 13:43:36)
     - global placement 4 min 20 s; ``repair_design`` 28 min 49 s (user 2,659 s, system 1,829 s): 3,264
       slew and 1,490 capacitance violations, 3,229 cells resized, 6,412 buffers in 3,461 nets;
       detailed placement 2 min 29 s
   * - Clock trees
     - 12
     - 7 min 56 s
     - tap balance target 3.781 ns after six rounds; after the tree's repair setup -0.29 ns, hold +0.05 ns,
       188 hold buffers
   * - Global routing
     - 12
     - 20 min 23 s (to 14:12:14)
     - no overflow, 6 min 44 s of routing, 11,338,514 um; setup -1.01 ns (TNS -55.84 ns), hold +0.01 ns
       at ss with global-routing parasitics; 13,871 diodes and 713 jumpers, 15 nets left
   * - Detailed routing
     - 15
     - 2 h 06 min 57 s (to 16:19:18)
     - main routing 71 min to no violation; antenna round 1: 241 nets, 1,230 diodes; round 2: 83 nets,
       780 diodes; 57 nets left over the rule; 8,538,244 um, 1,452,324 vias
   * - Routed database
     - \-
     - 3 h 16 min from the start
     - \-

The readback path is gone from the worst paths: with global-routing parasitics the worst ``clk_core``
endpoints are lane 0's ``step_delay`` in the delay model (-1.01 ns) and the weight multiplies' low
products (-0.98 ns), and the worst ``hclk`` path is ``hrdata[0]`` at +0.18 ns. The latest sinks at
global routing are 4.156 ns (``clk_core``), 4.099 ns (``clk_smp``) and 4.121 ns (``hclk``) late at ss,
3.958, 3.903 and 3.924 ns as midpoints.

Against ``route-10`` (77c51ae) the pass was 49 minutes shorter to the routed database: placement 36
against 54 minutes, of which the repair took 29 against 39, the tree 8 against 12 and global routing 20
against 25. Detailed routing took the same time. The placement repair again spent most of its CPU time
in the system: its main thread runs alone, and the 12 worker threads each took about 2 minutes 20
seconds over its 29 minutes, so the repair is serial work and its threads add system time.

5 Repair at global routing
==========================

With the ECO stage's detailed routing not running, the repair moves to global routing, where an earlier
estimate of an hour for the repair had kept it off. ``grt-rep-2`` ran the stage's global routing on
``cts-24``'s tree at 4 threads, lowest priority, and then the repair with global-routing parasitics, with the kit's
list of cells not to use applied (``grt-rep-1`` had stopped on a probe cell without it)::

   worst slack max -1.01
   worst slack min 0.01
   tns max -55.84
   trial: repair_design 192 s
   trial: repair_timing setup 44 s
   trial: repair_timing hold 11 s
   trial: legalize and incremental route 13 s, all 260 s
   worst slack max -0.44
   worst slack min 0.06

After the repair every ``clk_core`` endpoint meets setup (worst +0.05 ns, lane 0's weight multiply) and
the only violation is one scan-data input of the ingress in the ``clk_smp`` group,
``u_ingress/even_data[16]`` at its ``SCD`` pin (-0.44 ns), a path that the func constraints time from
another clock with no common period. The repair took 260 s, so commit cb59399 runs it in the flow's
global routing stage (``GRT_REPAIR``). ``route-12`` ran that stage on ``cts-24``'s tree at 12 threads,
lowest priority, in about 14 minutes, with the same figures as the trial (setup -0.44 ns, TNS -0.44 ns,
hold +0.06 ns, no overflow, 20 antenna nets left after global routing's repair, latest sinks 4.157,
4.099 and 4.174 ns late). Its detailed routing was still running when this record was written.

6 Sign-off run on the routed database of c61ad79
================================================

``signoff-4`` ran ``signoff run signoff/acr.toml -D variant=base -j 12`` in the clone of ``route-11``,
on its base database finished by ``make finish`` (10 minutes), from 16:28. It is not the whole
``make signoff`` (no ECO stage, none of the project's own checks), and it ran from a clone outside the
project's place, so ``lock`` had nothing to compare. At 17:30, after about an hour, the kernel killed it
for memory (``Out of memory: Killed process 10481 (python3) ... anon-rss:17695840kB``), with ``route-12``'s
detailed routing (12 threads, about 10 GB) beside it, so ``drc``, ``routing``, ``goals``, ``levels`` and
``record`` gave no verdict and no summary line was written. The verdicts it gave:

.. code-block:: text

   PASS  design, bench, size, coverage, structure, equiv, mutants, crossings, gatesim (24 of 24)
   PASS  placement, grid, power, parasitics, corners, lvs (11 of 11), macros, exceptions, constrained, sdc, ir
   OPEN  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 4380 pins over; worst u_regs/wire2032/A 7.004 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 481 pins over; worst u_regs/_1380_/Y 249.9 fF (at most 58.6)
   OPEN  slack        41 of 45 items passed
           fail setup/func/ss_100C_1v60: -1.505 ns, u_lane[0].u_weight/apply_fresh$_DFF_PN0_/Q to
                u_lane[0].u_weight/real_low[17]$_DFF_P_/D; 264 of 53530 endpoints miss, by 119 ns in all
           fail output_setup/func/ss_100C_1v60: -1.1507 ns, u_solver/shadow_word[0]$_DFFE_PP_/Q to hrdata[0]
           fail hold/func/ff_n40C_1v95: -0.002402 ns, u_lane[0].u_weight/imag_high[6]$_DFF_P_/Q to
                u_lane[0].u_weight/imag_low[6]$_DFF_P_/SCD; 1 of 52536 endpoints miss
   OPEN  rtl          6 of 7 items passed (the tool: row; 45 differences, all in lane 2's b_power)
   OPEN  antenna      0 of 1 items passed (57 nets, worst at SRAM din0 on met4)
   OPEN  clocks       11 of 13 items passed
           fail slew/func/tt_025C_1v80: 178.46 ps (at most 150), u_solver/prompt_i[5]$_DFFE_PP_/CLK; 2027 of 22322 pins over

Against ``signoff-3`` on ``route-6``: ``size`` now passes, hold at ss and tt passes in both modes and ff
misses by 2.4 ps at one scan input, setup improves from -3.824 to -1.505 ns with 264 endpoints against
609, and ``ir``, ``sdc``, ``constrained`` and ``exceptions`` pass where their verdicts had not been read.
The database had no repair after global routing and no ECO stage, which is why slew and capacitance
fail at ss; ``grt-rep-2`` shows the repair that ``route-12`` carries. The ``hrdata[0]`` output path from
the solver's shadow word (-1.151 ns) and the clock slew at tt over the 150 ps limit are new in this run;
neither path was examined further in this round.

The project's own reports ran on the same database with the run's SPEF files (``checks-2``). The clock
report reads insertion at ss of 4.002 ns (``clk_core``), 3.905 ns (``clk_smp``) and 3.965 ns (``hclk``),
against 3.5 ns, skew 0.567 ns for ``clk_core`` and the ``clk_smp`` to ``clk_core`` crossing 0.280 ns, and
then stops::

   [ERROR STA-2204] get_property _d0150fae8d550000_p_Instance _c80df6ad8d550000_p_Instance is not an object.
   Error: clock_report.tcl, 190 STA-2204

The hold-cell report counts 188 cells, 0.14% of the standard-cell area: crossing 14, SRAM pin 0, scan 76,
port 97, and one that it cannot classify, ``u_lane[1].u_correlator/hold7234`` on a ``clk_core`` path from
``held_power[94]`` to ``u_accumulator/hold_word[70]``, so it fails.

7 Open after this round
=======================

- The ECO stage's detailed routing stops on DRT-1231 (section 2); the repair runs at global routing
  instead (section 5), and ``route-12`` must show that detailed routing of the repaired database
  converges and holds its slack.
- Setup on the routed database: the ``clk_smp`` scan-data input of the ingress after the repair at
  global routing, the ``hrdata[0]`` output from the solver's shadow word, and hold at ff by 2.4 ps.
- Slew and capacitance at ss on ``route-11`` (no repair after the tree), clock slew at tt.
- Antennas: 57 nets after two rounds; insertion delay, four attempts made.
- The project's clock report stops with STA-2204 on the routed database, and the hold-cell report finds
  one cell it cannot classify (section 6).
- No ``make signoff`` has reached its summary, and the chain to the routed database takes 3 h 16 min.
