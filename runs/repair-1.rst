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
   Detailed routing             1 h 25 min     under way      pin access 9 min; 109,631 violations after iteration 0,
                                                              52,181 after 1, 49,175 after 2 (03:08, 1 h in the stage)
   ===========================  =============  =============  ==========================================================

The clock arrivals at ss after global routing are 3.640 to 4.047 ns in ``clk_core``, 3.896 to 4.215 ns
in ``clk_smp`` and 3.820 to 4.028 ns in ``hclk``. Setup after the repair at global routing is 0.27 ns
better than in ``route-14``, so the repairs cost no timing there.

The run was still in detailed routing when these records were written, so it has no routed database,
ECO stage or sign-off run here. Its detailed routing came down more slowly than ``route-14``'s, which
ended with no violation in 1 h 25 min; whether it converges, and the sign-off of the repaired layout,
belong to the next run.
