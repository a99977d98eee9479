.. ============================================================================
.. repair-1.rst : bus, reset and settings repairs and their tests
.. ============================================================================

======================================================
Repairs of the bus, reset and settings faults
======================================================

Directed simulations at the ports of ``acr`` at commit 50a0b3c showed five faults with legal input, and
reading the crossings showed a sixth (design review rows C1 to C6). This record gives the tests that show
them, the repairs (commits 9e8c0a0 and cf8e92a), the runs of the function checks on the result, and the
layout of the repaired RTL (``route-15``).

1 Tests before and after
========================

Two benches of the same top hold the directed cases, because the main bench has its twelve runs:
``tb/acr_hazard_tb.sv`` (``load_stall``, ``hreset_commit``, ``beat_reset``) and ``tb/acr_settings_tb.sv``
(``requant_boundary``, ``trim_commit``). Both are ``[[extra_bench]]`` tables, so the sign-off check runs
them in ``coverage`` and ``mutants``, and every run must pass there with no mutant on. Each case was run
on the RTL of 50a0b3c and on the repaired RTL, with sign-off's Verilator flags, from random and all-ones
starts (run ``hazard-1``).

.. table:: Directed cases, run hazard-1

   ====================  =======================================================================  ==============
   Case                  On 50a0b3c                                                               Repaired
   ====================  =======================================================================  ==============
   ``load_stall``        second load answered OKAY, next write held > 64 cycles (> 20,000)        pass
   ``hreset_commit``     ``hresetn`` 3.0 cycles after COMMIT: the stream shows ``F0`` 0              pass
   ``beat_reset``        core reset 6.75 cycles into a BEAT write: ERROR, yet one beat slipped      pass
   ``requant_boundary``  COMMIT -4 to +12 core cycles: integration fits (g 7, 2 short periods)      pass
   ``trim_commit``       6 of 10 commit times leave an antenna with a trim of neither TRIM          pass
   ====================  =======================================================================  ==============

The repairs are in the commit messages and the review rows. In short, a ``COMMIT`` write while
``LOAD_MASK`` is set waits for the core, which refuses a load behind a waiting one (ERROR); ``hresetn``
clears the shadows six ``hclk`` edges late; the beat slip is a request and acknowledge level pair
between ``hclk`` and ``clk_smp``; every reset indication used as data passes a synchronizer of the
receiving domain; the combiner takes the ``g`` of the ingress's boundary cycle; the solver copies
``TRIM`` at the start of each solve; the loop reads its settings at one edge.

2 A fault found by a surviving mutant
=====================================

The first sign-off run of the mutants on 9e8c0a0 (run ``mutants-12``) left a new survivor in the draw over
all modules::

   note: survivor 9 (all): rtl/acr_reset_sync.sv:15: u_regs.u_smp_reset_hclk.meta_n stuck at 1

The mutant moves the release of the ``clk_smp`` reset indication in ``hclk`` one edge earlier. Reading it
showed a fault behind it: the ``hclk`` side saw the ``clk_smp`` logic out of reset seven ``hclk`` edges
(140 ns) after the release, while the ``clk_smp`` logic copied any slip request into its acknowledge,
unarmed, for ten ``clk_smp`` edges (267 ns). A ``BEAT`` write in that gap got OKAY with no slip. The
``clk_smp`` logic now ignores a request while it settles (commit cf8e92a), and ``beat_reset`` sweeps the
write over the 24 ``hclk`` cycles after a ``rst_smp_n`` pulse (commit f8a2326).

.. table:: BEAT write after a rst_smp_n pulse, beat_reset

   ====================  ===================================  ===================================
   Cycles after release  9e8c0a0                              cf8e92a
   ====================  ===================================  ===================================
   0 to 5                ERROR, no slip                       ERROR, no slip
   6                     OKAY after 7 wait states, no slip    OKAY after 10 wait states, one slip
   7                     OKAY after 7 wait states, no slip    OKAY after 9 wait states, one slip
   8 to 24               OKAY, one slip                       OKAY, one slip
   ====================  ===================================  ===================================

The sweep also requires ERROR up to the seventh ``hclk`` edge, as specification 10.2 gives, which is the
edge that mutant 9 moves. In the next run of the check the mutant was caught.

3 Function checks on the repaired RTL
=====================================

``signoff run --only lock,design,bench,mutants,coverage`` at commit 3a0e7da (run ``bench-8``) passed 5
of 5 checks::

   PASS  bench        17 of 17 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  mutants      3 of 3 items passed, 502 s
           note: survivor 106 (control): rtl/acr_regs.sv:831: u_regs.bank_rd_req is never reset
           note: survivor 108 (control): rtl/acr_regs.sv:596: u_regs.readback_req is never reset

Coverage is 98.37% of lines and 98.24% of branches, and the mutants 30 of 30 and 18 of 20, with the two
known survivors. The main bench alone catches 29 of the 30, since mutant 9 is caught only by
``beat_reset``.

``make sync-jitter`` with eight seeds failed two ``reset_core`` runs at first (14 of 16): the main bench
compared the ``COMMIT[1]`` reads of different core releases, and the indication's new synchronizer
stage spreads the release over more cycles when each stage may take a change a cycle late. The
comparison is now skipped under random latency, like its sibling check, and the run passes 16 of 16
(run ``jitter-2``). The four-state reset simulation passes on the synthesized netlist of cf8e92a
(``make xprop`` on ``route-15``'s ``1_2_yosys.v``, run ``xprop-synth-1``)::

   XPROP PASS: control outputs known from 211.000 ns to 830.000 ns

The ``[[mutants.keep]]`` row of ``acr_delay_model`` was tried again without the row, with signoff 1.6d
(run ``mutants-keep-2``). The unmutated bench still fails on the check's netlist of the module, so the row
stays::

   error run: with no mutant on, run test=workload of acr_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL, after: 85.751 us: run workload, script line 53: sample 1558: expected 01540634
   (I 1588 Q 340), actual 01510631 (I 1585 Q 337)

What was not run: the gate-level runs of the new benches (``gatesim`` runs the main bench), a
simulation of metastability, and the ``rtl`` and ``crossings`` checks before the routed database.

4 Layout of the repaired RTL, route-15
======================================

``make signoff`` of commit cf8e92a ran from a clean clone with an empty build folder, started at
22:59:56. A first start from 9e8c0a0 was stopped in placement when the slip fault of section 2 changed
the RTL. Each stage ran at the thread count that ``flow/signoff.mk`` pins.

.. table:: Stages of route-15 against route-14

   ===========================  =============  =============  ==========================================================
   Stage                        route-14       route-15       route-15
   ===========================  =============  =============  ==========================================================
   Synthesis and floorplan      5 min          8 min          182,530 cells
   Placement                    34 min, of     70 min, of     3,255 slew violations, 6,371 buffers; the repair spent
                                which repair   which repair   8,924 s of system time beside the CI run ``ci-11``
                                28 min         58 min
   Clock tree                   8 min          18 min         tap target 3.749 ns at ss; 165 hold buffers; setup
                                                              +0.01, hold +0.02
   Global routing               22 min         79 min         no overflow after 33 extra iterations; setup -0.97 before
                                                              repair, +0.48 after, hold +0.05, TNS 0; 13,948 diodes in
                                                              five rounds
   Detailed routing             1 h 25 min     3 h 41 min     28 iterations to no violation, then antenna rounds
                                with its       to the first   (section 4.1); started again from the saved global
                                antenna        antenna round  routing at 03:46:46 after the first start was stopped
                                rounds                        at 03:08 in iteration 3
   ===========================  =============  =============  ==========================================================

The clock arrivals at ss after global routing are 3.640 to 4.047 ns in ``clk_core``, 3.896 to 4.215 ns
in ``clk_smp`` and 3.820 to 4.028 ns in ``hclk``. Setup after the repair at global routing is 0.27 ns
better than in ``route-14``, so the repairs cost no timing there.

4.1 Detailed routing
--------------------

Detailed routing was started again from ``5_1_grt.odb`` of the same clean clone at 15 threads, with
nothing else running on the machine. Its first iterations repeated the stopped start exactly (109,631,
52,181 and 49,175 violations), and it reached no violation in iteration 27, 3 h 41 min after the
iterations began (pin access took 8 min before them)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 26:02:33, elapsed time = 03:41:03, memory = 11837.46 (MB), peak = 13033.01 (MB)

The table gives the violations after each group of iterations and the wall time they took.

.. table:: Detailed routing of route-15, first pass

   ============  ===================  ==========  =======================================================
   Iterations    Violations after     Wall time   Threads in use (CPU time over wall time)
   ============  ===================  ==========  =======================================================
   0 to 3        11,846               1 h 27 min  13 to 14
   4 to 9        723                  1 h 13 min  1.5 to 6
   10 to 19      29                   46 min      1 to 1.6
   20 to 27      0                    14 min      1 to 10 (the last iteration)
   ============  ===================  ==========  =======================================================

Iterations 4 to 19 took about 2 hours to bring 11,846 violations down to 29, from iteration 5 on with
one to three of the 15 threads busy, because almost all of them lay in one spot. The router's reports every fifth iteration place 924 of
1,257 violations after iteration 5, 289 of 311 after iteration 10 and every one after iteration 15 in
x 250 to 500 um, y 1,250 to 1,500 um, most within x 250 to 325 um and y 1,275 to 1,475 um. They are
met1 shorts and spacing (986 of 1,257 on met1, 264 on met2) among nets of ``u_regs`` (828 net
references) and ``u_ingress`` (498) and the top-level settings nets such as ``cfg_commit``::

   violation type: Short
   	srcs: net:cfg_commit net:u_ingress/_182_
   	bbox = (270.5650, 1325.7150) - (270.6800, 1325.9450) on Layer met1

The cells of the global-routed database (``5_1_grt.odb``) show what crowds that spot. In the window
x 250 to 325 um, y 1,275 to 1,475 um, cells cover 82.4% of the area, and 982 of its 2,073 cells are
antenna diodes (2,457 um2, a fifth of the cell area there). They sit on 184 nets, up to 30 on one net.
The nets with the most diodes are readback and status bits that run west from the lanes and the solver
to the register file's read multiplexer, each through its own chain of ``buf_12`` repeaters about 530 um
apart. The last repeater leaves a long run to one small gate, mostly on met3 (section 4.3)::

   u_regs/net2767: driver u_regs/wire2768 (buf_12) at x 855 um, one load u_regs/_2892_ (o21bai_1, B1_N)
                   at x 286 um, and 30 diodes
   chain back to the source: wire2769 at x 1,390, wire2770 at x 1,932, u_solver/solver_late at x 1,972

.. table:: Antenna diodes after global routing, route-15

   ==========================  =========  ======
   Diodes on one net           Diodes     Share
   ==========================  =========  ======
   1                           891        6%
   2 to 4                      923        7%
   5 to 9                      1,952      14%
   10 to 19                    4,606      33%
   20 or more                  5,412      39%
   All, on 2,074 signal nets   13,784
   ==========================  =========  ======

Another 164 diodes sit on clock nets. So 559 nets carry 10,018 of the 13,784 diodes on signal nets, and those that end in the register file pile up at its
read multiplexer. The cause is the plan of the readback, not the routing: 256 bits of lane shadow and
readback words (``lane_shadow_word``, ``lane_readback_word``) and the solver's status cross up to 3 mm
to one multiplexer at the west end. A multiplexer in each lane, with the lanes' words joined on the way
west, would bring 64 bits to the register file instead. That changes the RTL, and needs a new layout
and its full run, so it is not tried here.

The first antenna round found 232 nets over the rule and inserted 1,209 diodes::

   [INFO GRT-0012] Found 232 antenna violations.
   [INFO GRT-0015] Inserted 1209 diodes.

Detailed routing after the round does pin access again (11 min) and started from 18,313 violations after
its iteration 0. The stage allows two rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT``).
After that round the routing came down from 18,313 violations to 1,611 in nine iterations (1 h 18 min
with its pin access, 09:13), again most slowly at the west end. It was still running when these records
were written, so ``route-15`` has no routed database, ECO stage or sign-off run here. The stage's
routing to that point took about as long as a whole ``make signoff`` may take, so the sign-off of the
repaired RTL needs the west end's routing shortened first.

4.2 Placement repair alone, resize-1
------------------------------------

The placement repair (``repair_design`` of ORFS's resize step) took 58 min in ``route-15`` beside the
CI run, against 28 min in ``route-14``. Run ``resize-1`` repeated the step from ``route-15``'s
``3_3_place_gp.odb`` at the same 12 threads, with only the detailed routing's last iterations (one to
four threads) beside it. It gave the same result, 3,226 cells resized and 6,371 buffers on 3,424 nets,
in 47 min::

   Took 2839 seconds: repair_design -verbose -match_cell_footprint
   Elapsed time: 47:48.76[h:]min:sec. CPU time: user 5877.82 sys 8443.95 (499%).

.. table:: Placement repair of route-15's global placement

   ==================  ==========  ===========  ===========
   Run                 Wall time   User time    System time
   ==================  ==========  ===========  ===========
   ``route-15``        58 min      7,184 s      8,924 s
   ``resize-1``        47 min      5,878 s      8,444 s
   ==================  ==========  ===========  ===========

So the CI run cost about 10 minutes, and the rest is the step itself. Its system time is larger than its
user time with or without a second job, which points at the threads waiting on one another rather than
working. Run ``resize-2`` repeated the step at 4 threads. It reached the repair's iteration 182,000 (of
about 191,700) after 26 min, where ``resize-1`` at 12 threads took 34 min, with the same counts there
(2,628 resized, 5,223 buffers). It was stopped there, before its end, so its whole time is not known.

Run ``resize-3`` repeated the step at 4 threads to its end, with the global routing stage of trial
``wire-1`` (8 threads) beside it. It wrote the same database as ``route-15``, byte for byte by the
flow's own checksum (``3_4_place_resized  3580  1423  15380960a6f8b34c4893`` against ``3484  1424
15380960a6f8b34c4893``), in 59 min 41 s (user 5,916 s, system 2,846 s). The thread count therefore
does not change the result, and the step's wall time depends mostly on what runs beside it: 26 min to
iteration 182,000 alone at 4 threads, about 42 min beside ``wire-1``. ``make signoff`` runs it alone, so
``PLACE_THREADS`` stays as it is.

4.3 Antenna diodes and the west end, trials after route-15
----------------------------------------------------------

Every diode of ``route-15`` comes from the antenna repair at global routing, and the counts on its
``5_1_grt.odb`` show which nets need them. Of the 13,784 diodes on signal nets, 12,794 sit on nets whose
pins span more than 300 um and 11,083 on the 1,208 nets that span more than 500 um. The 1,269 nets with a
single load carry 9,883. The nets with the most are a ``buf_12`` or ``buf_16`` repeater driving one flop
pin about a millimetre away::

   55 diodes  u_lane[3].u_correlator/net6463  buf_16 -> sedfxbp_1/D, pins 987 um apart
   55 diodes  u_ingress/net6236               buf_16 -> sdfxtp_1/SCD, pins 1,162 um apart

``check_antennas`` on the net of section 4.1, with its 30 diodes, puts the whole problem on met3, where
the rule counts side area (the layer is 0.8 um thick)::

   Layer: met3
     Partial area ratio: 4277.85
     Required ratio: 6103.52 (Side area)
   Layer: met4
     Partial area ratio:  147.20
     Required ratio: 7668.44 (Side area)

A ratio of 4,278 against the 0.126 um2 gate of ``B1_N`` is about 340 um of met3. The kit allows a side
ratio of 400 with no diode, 2,609 from the smallest diode area, and 11,600 at 22.5 um2, linear in between.
With the 30% margin of the repair at global routing, that run needs about 7.4 um2 of diode, 17
``diode_2`` cells, and each further round of the repair added more. Repeaters placed for slew alone stand
500 to 1,100 um apart, so every such run ends in a cluster of diodes at its load, and at the register
file's read multiplexer these clusters fill the spot where detailed routing stalled.

The trials below tried to remove the clusters or make room for them. Each started from a database of
``route-15`` whose inputs it did not change.

.. table:: Trials on the west end after route-15

   ==========  ===========================================  ==============================================
   Trial       Change                                       Result
   ==========  ===========================================  ==============================================
   ``wire-1``  ``repair_design -max_wire_length 300`` in     stopped unfinished after 62 min of that
               the repair at global routing, from            repair
               ``4_cts.odb``
   ``wire-2``  the same limit in the placement repair        twice the buffers, 78 extra iterations of
               (``PRE_RESIZE_TCL``), from ``3_3_place_gp``    global routing against 33
   ``west-1``  west column blockage at 40% rather than 80%   global placement diverged (GPL-0305)
               (``WEST_COLUMN_MAX_DENSITY``), from the
               floorplan
   ``pad-1``   register file and ingress cells padded by     overflow of 9 after 100 extra iterations
               one site in legalization, from
               ``3_4_place_resized``
   ==========  ===========================================  ==============================================

In ``wire-1`` every repeater made the global router route the changed nets again, one repeater at a time.
A stack of the running process showed it there::

   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
   rsz::RepairDesign::makeRepeater(...)

In ``west-1`` the west region's cells could not reach the placement density of 0.55 in bins that allow 40%,
and the placer's overflow stayed at 1.78 until it stopped::

   2000 |   1.7837 |  6.032606e+06 |   +0.00% |  3.28e+31 |  (west)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step
   length (Inf or NaN).

``wire-2`` gave the limit to the placement repair through the stage's own hook, so that the repeaters
were placed with placement parasitics. The repair found 3,038 long wires and inserted 12,781 buffers
rather than 6,371 (area +4.9% rather than +3.2%) in 43 min at 4 threads. Global routing then needed 78
extra iterations to reach no overflow, against 33 in ``route-15``, and its overflow every tenth
iteration lay at the west end, in the same nets::

   violation type: Horizontal congestion
   	srcs: net:sh_f0[15] net:u_ingress/_208_ net:u_regs/net5064 net:u_regs/net4890 ...
   	comment: capacity:12 usage:13 overflow:1
   	bbox = (262.2000, 1311.0000) - (269.1000, 1317.9000) on Layer -

``pad-1`` gave every cell of ``u_regs`` and ``u_ingress`` (3,754 cells) one site of padding on each side
in legalization. Global routing still had an overflow of 9 after its 100 extra iterations, and setup
before the repair fell to -2.86 ns.

.. table:: Global routing of the trials against route-15

   ==============  ============  ===============  ==================  ==============  ==============
   Run             Buffers in    Extra            Overflowing tiles   Setup before    Global route
                   placement     iterations       at iteration 30     repair (ns)     runtime
   ==============  ============  ===============  ==================  ==============  ==============
   ``route-15``    6,371         33               2                   -0.97           19 min
   ``wire-2``      12,781        78               28                  -1.07           49 min
   ``pad-1``       6,371         100, overflow 9  10                  -2.86           48 min
   ==============  ============  ===============  ==================  ==============  ==============

Both trials were stopped before their antenna repair, so their diode counts are not known. Neither is
adopted: the spot holds too many wires as well as too many cells, and the extra repeaters and the padding
each add to one of them. The fix that remains is to bring fewer wires to the spot, which means the
readback multiplexer of section 4.1 and a new layout. That was not tried here.

5 Read words joined on their way west, route-16
================================================

5.1 Placement of route-14 and route-15
--------------------------------------

Run ``place-14`` placed the release pass's commit (9b34cd3) again from a clone, to see whether the repairs
of section 1 had crowded the west end. They had not, to any large degree. The placement repair found
3,264 slew violations and inserted 6,412 buffers (``route-15``: 3,255 and 6,371), and at iteration
182,000 both had the same counts within 1%. In the window of section 4.1 cells cover 58.3% of the area
after placement against 63.5% in ``route-15``, with the register file (4,145 against 4,265 um2) and the
ingress (2,761 against 2,831 um2) the largest owners in both. The window was crowded before the repairs,
and ``route-14``'s faster detailed routing does not show that it had room to spare.

5.2 The change
--------------

The register file's read multiplexer took 320 bits: the 32-bit shadow word and readback word of each
lane and of the solver. Commit c4f0841 has every unit return zero for a read that does not name it, and
each lane and the solver join their word by OR to the words from the east, so that ``acr_regs`` takes
one 32-bit shadow word and one 32-bit readback word (specification 9.4, design review row B9). The
cycles in which words are registered and taken do not change.

Synthesis of c4f0841 stopped in ABC on ``acr_solver`` (``synth-join-1``)::

   13.59. Extracting gate netlist of module `\acr_solver$acr.u_solver' to `<abc-temp-dir>/input.blif'..
   ERROR: ABC failed with status B
   yosys-abc[8958]: segfault at 9c ip 000055f4dc410ada sp 00007ffd16b2a530 error 4 in yosys-abc

It is the fault of ``synth-readback-1`` (``closure-3.rst``), met this time with the select ANDed in front
of the solver's readback register. Commit 21249d7 keeps that register as it was and applies the select
after it; the select is held from the request to the acknowledge, so the word that ``acr_regs`` takes
is the same. Synthesis then completes.

.. table:: Synthesis before and after the join

   ==================================  =============  =============
   Figure                              ``route-15``   ``route-16``
   ==================================  =============  =============
   Cells                               182,530        179,400
   ``acr_regs`` area (um2)             15,019         13,384
   Nets between ``acr_regs`` and the   599            348
   other units (floorplan database)
   ==================================  =============  =============

Run ``join-1`` checked the function. The bench passes 17 of 17 items, coverage is 98.4% of lines and 98.2%
of branches, and the mutants are 30 of 30 and 18 of 20 with the two known survivors (106 and 108), as in
``bench-8``. Each of the three new clears was removed by hand, one at a time, and the bench failed each
time::

   delay model clear removed (c4f0841)   FAIL  bench  7 of 17 items passed
   lane shadow clear removed (c4f0841)   FAIL  bench  14 of 17 items passed
   solver select removed (21249d7)       FAIL  bench  7 of 17 items passed

``make sync-jitter`` with seeds 1 and 2 passes 4 of 4 runs on 21249d7 (``jitter-3``). The project's
mutation run, which covers ``acr_delay_model``, catches 12 of 12 and 12 of 14 in control, with the
survivors c02 and c12 as before (``mutants-13``, 31 min at 3 jobs beside ``route-16``).

5.3 Layout, route-16
--------------------

``make signoff`` of commit 21249d7 ran from a clean clone with an empty build folder, started at
18:02:45, with ``join-1``, ``mutants-13`` and a CI run beside parts of it. The table compares its stages
with ``route-15``.

.. table:: Stages of route-16 against route-15

   ===========================  =============  =============  =====================================================
   Stage                        route-15       route-16       route-16
   ===========================  =============  =============  =====================================================
   Synthesis and floorplan      8 min          9 min          179,400 cells
   Placement                    70 min, of     50 min, of     2,892 slew violations, 5,659 buffers (3,255 and 6,371)
                                which repair   which repair
                                58 min         40 min
   Clock tree                   18 min         15 min         209 hold buffers (165)
   Global routing               79 min         40 min         no overflow after 16 extra iterations (33); wirelength
                                                              10,712,919 um (11,583,257); setup -1.24 ns before
                                                              repair, +0.46 after, hold +0.05, TNS 0; 16,620 diodes
                                                              in five rounds (13,948)
   Detailed routing, first      3 h 41 min,    1 h 07 min,    pin access 6 min before the iterations in both
   pass to no violation         28 iterations  12 iterations
   ===========================  =============  =============  =====================================================

The register file's spot is no longer crowded. In the window x 250 to 325 um, y 1,275 to 1,475 um cells
cover 57.6% of the area after global routing (82.4% in ``route-15``), with 257 antenna diodes (982). At
iteration 10 of global routing no overflowing tile lay at the west end (25 of 54 in ``route-15``), and
the 32 that remained stood along the south SRAM row, as in ``route-15``.

Detailed routing reached no violation after iteration 11. Iterations 0 to 3 kept 13 to 14 threads busy;
from iteration 4 on the violations were spread over the band (171 after iteration 5, in eight places of
250 um, none with more than 31), so the tail took 8 minutes rather than two hours::

   [INFO DRT-0195] Start 11th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:07:46, elapsed time = 01:07:22, memory = 11197.00 (MB), peak = 12108.97 (MB)

.. table:: Detailed routing of route-16, first pass

   ============  ===================  ==========  =======================
   Iteration     Violations after     Wall time   route-15, violations
   ============  ===================  ==========  =======================
   0             98,163               13 min      109,631
   1             46,710               15 min      52,181
   2             43,580               15 min      49,175
   3             8,019                15 min      11,846
   4 to 11       0                    8 min       723 after iteration 9
   ============  ===================  ==========  =======================

The diodes have moved rather than gone. The joins of lane 0, which take the words from lane 1 about
900 um away, hold the largest cluster now: in x 575 to 725 um, y 1,250 to 1,450 um cells cover 65.2%,
1,022 of them diodes. That spot did not hold up detailed routing. The first antenna round found 174
nets over the rule and inserted 1,038 diodes (232 and 1,209 in ``route-15``)::

   [INFO GRT-0012] Found 174 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 1038 diodes.

Each antenna round does pin access again (7 min) and then routes from the violations that the new diodes
cause. Both rounds reached no violation, and the stage ended with 45 nets over the rule, as many as in
``route-14``::

   [INFO GRT-0012] Found 67 antenna violations.
   [INFO GRT-0015] Inserted 639 diodes.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 45 net violations.
   Elapsed time: 1:55:51[h:]min:sec. CPU time: user 83451.13 sys 153.21 (1202%). Peak memory: 13477688KB.

.. table:: Antenna rounds of route-16's detailed routing

   ========================  ==================  ===================  ==========  ============
   Round                     Nets over the rule  Diodes inserted      Iterations  Wall time
   ========================  ==================  ===================  ==========  ============
   After the first pass      174                 1,038                8           21 min
   After the first round     67                  639                  5           14 min
   After the second round    45                  none (the stage      \-          \-
                                                 allows two rounds)
   ========================  ==================  ===================  ==========  ============

The routed database (``5_route.odb``, 46% utilization, no detailed-routing violation) was written at
21:54:03, 3 h 51 min after the start, against 2 h 35 min in ``route-14``. The ECO stage started from it at
once and was stopped in its second routing try, so it was run again from the same database (section 5.4).

The layout picture of the README (``runs/layout.png``) is drawn from this routed database by ``make
picture``. The register file (black) keeps to the north of the west column.

5.4 ECO stage, eco-14
---------------------

The ECO stage ran again from ``route-16``'s routed database, from the clone of 21249d7, started at
23:14:43 (run ``eco-14``). It found setup at ss of -0.36 ns and hold of +0.03 ns with extracted
parasitics and the flow's constraints, the worst setup path ending at ``hrdata[19]``. The repair upsized
3 cells and cloned 11 (15 resized or removed in all), which the resizer estimated at +0.058 ns, and
inserted 3 hold buffers. 94 nets were left to route again. As in the first attempt, the first routing try
stopped on DRT-1231 at one pin, and the second, with that pin's net released, reached no violation::

   eco: try 1 stopped on DRT-1231 at u_lane\[1\].u_shadow/sh_delay\[89\]$_DFFE_PN0P_/RESET_B
   eco: net u_lane\[1\].u_shadow/net1636 released for routing again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 48 net violations.
   eco: routed in try 2

The finishing step then stopped on the extracted parasitics, and ``make signoff`` fell back to the
database before the stage (variant ``base``), as it is written to::

   [WARNING ODB-0395] cannot order clk_core
   [WARNING RCX-0114] Net 61 clk_core does not start from an iterm or a bterm.
   [ERROR STA-1670] .../results/sky130hd/acr/eco/6_final.spef line 1169517, syntax error

The SPEF entry of ``clk_core`` has no pins, and ``clk_smp`` and ``hclk`` drew the same two warnings. The
wires of the three clock port nets before and after the routing try showed the cause. Besides the 94
nets without wires, the wires of 155 nets that came in routed changed, the released net and the three
among them, and the router wrote back each one's first path, which starts on the block pin, without its
second point::

   before:  - clk_core ( PIN clk_core ) ( clk_core_trunk_06182 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
              + ROUTED met3 ( 1380 1100580 0 ) ( 10350 * 300 )
   after:     + ROUTED met3 ( 1380 1100580 0 )

The pin's met3 shape ends at x = 2.0 um, so each net was open between its pin and its first via, over
9.0 um for ``clk_core`` and 0.3 um for ``clk_smp`` and ``hclk``. Commit 57220b4 adds a step after the
routing tries (``flow/eco_pins.tcl``). It finds every path of one point on a block pin that no other path
of the net passes through, and draws the wire again along the pin's track to the nearest point of the
net on that layer, with the width of the net's rule and an end extension of half that width, as the
router had drawn it. Where no point lies on the track, or a bare point is left, the stage stops. On
``route-16``'s routed ECO database it restored the three wires, which then read as before the stage, and
on the routed database before the stage it found none::

   eco: clk_core wire from pin clk_core (1380 1100580) to (10350 1100580) on met3 restored
   eco: clk_smp wire from pin clk_smp (1380 1078820) to (2300 1078820) on met3 restored
   eco: hclk wire from pin hclk (1380 1122340) to (2300 1122340) on met3 restored
   eco: 3 port wires restored

The new step and the finish then ran on the routed ECO database in the same clone, with the Makefile and
script of 57220b4, and extraction gave none of the three warnings. The sign-off run that ``make signoff``
had begun on the database before the stage was stopped after 25 min, and the steps of ``make signoff``
ran on the ECO variant instead (section 5.5).

.. table:: ECO stage of route-16, eco-14

   ============================  ==========  =================================================
   Step                          Wall time   Result
   ============================  ==========  =================================================
   Extraction                    7 min       parasitics of the routed database at ss and ff
   Repair                        8 min       setup -0.36 ns, hold +0.03 ns before; 15 cells,
                                             3 hold buffers, 94 nets to route again
   Routing, try 1                12 min      DRT-1231 at one ``RESET_B`` pin
   Routing, try 2                18 min      no violation, 48 nets over the antenna rule
   Port wires (57220b4)          1 min       3 wires restored
   Finish, report and GDS        14 min      no extraction warning on the clock port nets
   ============================  ==========  =================================================

5.5 Sign-off of the ECO variant, signoff-7
------------------------------------------

``signoff run -D variant=eco -j 12 --record`` started at 01:05 on the finished ECO database, with the
project's checks that need no parasitics beside it (scan shift, four-state reset, power cones,
utilization and chain balance, all of which passed; utilization 46.11%, chains of 2,791 to 2,792 flops).
The run was killed by the kernel's out-of-memory handler after 1 h 31 min, in its DRC and LVS steps,
because the sign-off run of section 5.6 had been started beside it and the two processes held 16.7 GB
and 12.7 GB. It had given 20 verdicts by then, so it has no DRC, LVS or routing verdict and no record.

Its parasitics check failed at every corner, and that showed a second fault of the ECO stage::

   FAIL  parasitics   0 of 3 items passed, 3871 s
           fail ss_100C_1v60: 22 of 182385 loaded nets have no or partial parasitics (unrouted or open?):
           clk_core_tap_gate_0_out, clk_core_tap_gate_1_out, clk_core_tap_gate_2_out, hclk_trunk_0_out,
           net7063 and 17 more

Eighteen of the nets (``net7063`` to ``net7080``) had no wires and no global-routing guides. The repair
had created them for its clones and wire buffers, and the incremental global routing, which is opened
after the repair, leaves a net alone that did not exist when it was opened. The detailed router skips a
net without guides and says nothing, and ``flow/eco_route.tcl`` counted nets without wires only before
routing. A trial on the stage's globally routed database (``exp-guides``) touched one pin of each such
net inside the incremental routing, as the stage does, and none got guides; making each net again under
its own name inside the incremental routing gave all 18 guides. Commit 2f6255f puts that into
``flow/eco.tcl``, and ``flow/eco_pins.tcl`` now stops the stage when a net of two or more pins is left
without wires. On ``eco-14``'s routed database it stops on the 18 nets, and on the routed database before
the stage it passes. No whole ECO stage has run with 2f6255f.

The other four nets are clock nets with the tree's non-default rule, which the router rerouted in part.
As with the port nets of section 5.4, each came out with one to three paths of a single point that it did
not have before, so it is cut inside the tree, for example ``clk_core_tap_gate_0_out`` at a met4 point at
(1,082.38, 1,109.42) um. The points do not lie on a block pin, so ``flow/eco_pins.tcl`` cannot tell where
the lost wire went, and this fault is open. With those nets cut, the slack of the ECO variant is not a
figure of a working layout: output setup at ss missed by 0.988 ns at ``hrdata[4]`` and hold by 0.202 ns
at ss, 0.182 ns at tt and 0.140 ns at ff, at scan inputs of lane 3's correlator. The ECO variant is
therefore not signed off, and the design is signed off on the routed database before the stage
(section 5.6), which is what ``make signoff`` does when the stage fails.

The check ``rtl`` reported 2,358 of 9,939 registers and 8 outputs different from the RTL on this netlist,
with 12,506 registers of the RTL that it could not pair; section 5.6 compares it with the database before
the stage.

5.6 Sign-off of the routed database before the stage, signoff-8 and checks-7
----------------------------------------------------------------------------

``make finish`` had written the database before the ECO stage (variant ``base``) when the stage first
failed, as ``make signoff`` does. ``signoff run -D variant=base -j 12 --record`` ran on it from 02:21,
with the project's checks that need no parasitics beside it (``checks-7``), and the clock report and the
hold-cell report after it with its parasitics. The run ended after 1 h 51 min with ``SIGNOFF OPEN``: 23 checks passed and five stayed open.

.. table:: Sign-off of route-16 before the ECO stage against route-14 (signoff-6)

   ==============================  =========================================  =========================================
   Check                           ``signoff-6``, route-14                    ``signoff-8``, route-16
   ==============================  =========================================  =========================================
   Setup at ss, ``func``           -0.129 ns, 5 endpoints in the delay        met inside the block; outputs -0.333 ns,
                                   models                                     4 of 67 at ``hrdata``, 0.577 ns in all
   Removal at ss, ``func``         -0.090 ns, 29 endpoints                    met
   Hold, both modes, ss, tt, ff    met                                        met
   Slew at ss                      461 pins                                   200 pins, worst 1.975 ns against 1.486 ns
   Capacitance at ss, tt           31, 4 pins                                 14, 1 pins
   Antenna                         45 nets                                    45 nets
   ``rtl``                         45 differences in one lane's ``b_power``   2,358 of 9,939 registers and 8 outputs
   DRC, LVS                        pass                                       DRC 3 of 3, LVS 11 of 11
   IR drop, ``VDD`` and ``VSS``    0.96%, 0.98%                               0.96%, 0.99% at 292 mW
   ==============================  =========================================  =========================================

Setup inside the block is met without the ECO stage. The four outputs that miss are ``hrdata`` bits
whose path starts at a lane 3 shadow word register at the east end and crosses the block through the
joins of section 5.2 to the west edge::

   fail output_setup/func/ss_100C_1v60: -0.33297 ns (at least 0), u_lane[3].u_shadow/read_own[19]$_SDFFCE_PN0P_/Q
   to hrdata[19]; 4 of 67 endpoints miss, by 0.5768 ns in all

The path has no register between the shadow word and the port. It passes the OR joins of lanes 3 and 2,
the solver and lanes 1 and 0, each 0.8 to 1.5 ns over its long wire, and the register file's read
multiplexer, and arrives at 13.76 ns against 13.43 ns required (the 20 ns edge less 10.0 ns of output
delay and 0.6 ns of uncertainty). The flow's estimate before the ECO stage was -0.36 ns at
``hrdata[19]`` (section 5.4), and the stage's repair had cleared it in its own estimate. The join of
section 5.2 made this path, and the layout was not redone for it.

The project's checks on the same database and parasitics (``checks-7``) gave the figures below. Hold
cells now pass, with none outside the four causes (one in ``checks-5``), and the skew within each domain
is within 0.6 ns (0.620 ns in ``clk_core`` before). Insertion and the skew over the three trees in
``shift`` still miss.

.. table:: Project checks on route-16 before the ECO stage, checks-7

   ==============  ======  ==========================================================================
   Check           Result  Figures
   ==============  ======  ==========================================================================
   Scan shift      pass    every chain, 46 min beside the sign-off run
   Four-state      pass    no control output unknown after reset
   Power cones     pass    each lane's cone into ``b_power``
   Clock report    fail    insertion at ss 3.873 ns ``clk_core``, 3.907 ns ``clk_smp``, 4.121 ns
                           ``hclk``; skew 0.454, 0.245 and 0.479 ns, 0.701 ns over the trees in
                           ``shift``; crossings 0.291 and 0.124 ns
   Hold cells      pass    215 cells, 0.15%: crossing 6, SRAM pin 2, scan 109, port 98
   Utilization     pass    46.11%
   Chain balance   pass    8 chains of 2,791 to 2,792 flops
   ==============  ======  ==========================================================================

The ``rtl`` check paired far fewer registers than on ``route-14``'s netlist: 12,506 registers of the RTL
and 12,408 of the netlist found no partner, and every difference it reports comes through those. The
same netlist passes ``equiv`` (6 of 6) and the bench (``gatesim``, 24 of 24), and ``make power-cone``
passes. The cause was not analysed, so this is an open item and not known to be a fault of the check.

``make handoff VARIANT=base`` then wrote the hand-off views from ``signoff-8``'s database and parasitics
in 25 min (``handoff-5``). The LEF abstract matches the GDS (4,284.44 x 2,200.48 um, 274 pins) and the
south-edge pin order is the fabric's (162 pins). The check of the timing models against the database was stopped after 14 min in its first corner, so the models are not checked. These views are not a release, since the
design is not signed off.

A CI run of 961d038 from a clean clone passed 9 of 9 steps in 97 min at the lowest priority beside
``route-16`` (``ci-12``).
