.. ============================================================================
.. mutants-tool.rst : mutants check fails with no mutant on
.. ============================================================================

=============================================
Mutants check: the unmutated netlist fails
=============================================

The first ``signoff run signoff/acr.toml --only mutants`` stopped before drawing a mutant::

   ERROR mutants      0 of 1 items passed, 64 s
           error run: with no mutant on, run test=workload of acr_tb does not pass on the RTL as
           Yosys reads it: BENCH FAIL, after: 85.618 us: run workload, script line 53: sample 1558:
           expected 01540634 (I 1588 Q 340), actual 01510631 (I 1585 Q 337)

The runs ``acquire``, ``gaps`` and ``load_during_int`` failed the same way, and ``acquire`` read
``TRIM_NOW[1]`` as 0 against 0xfffffe0d. The RTL passes every run in Verilator.

Diagnosis
=========

The same RTL was read and simulated in the ways below, each with the testbench's ``workload``,
``acquire`` and ``gaps`` runs.

.. list-table:: What was simulated
   :header-rows: 1

   * - Netlist
     - Result
   * - RTL, ``--x-initial unique --x-assign unique``, seeds 1 to 14
     - pass
   * - Each module alone through Yosys (``proc; flatten; techmap``), rest RTL
     - pass
   * - Each module alone with the check's passes and ``setundef -zero``
     - pass
   * - Whole design, ``read_slang --keep-hierarchy``
     - pass
   * - Whole design flattened, with and without the check's ``opt`` passes         p
     - ass
   * - The check's own ``read_slang.ys`` up to ``write_json``, written by
     - 
   * - ``write_verilog`` with ``setundef -zero``, with the check's cell and SRAM
     - 
   * - models and ``--x-initial unique --x-assign unique``
     - pass
   * - The check's instrumented netlist, no mutant on, any seed
     - fail
   * - The check's instrumented netlist with ``acr_delay_model`` kept as written
     - pass

Only the check's instrumentation of ``acr_delay_model`` changes the behaviour. The module is kept as
written under ``[[mutants.keep]]`` in ``signoff/acr.toml``, with this record as its reason, and
``scripts/mutants.py`` mutates it instead.

After
=====

With ``acr_delay_model`` kept::

   PASS  mutants      3 of 3 items passed, 797 s

Four mutants survived, all lost resets of single flags (``q_valid`` of the combiner, the loop's
quadrature step, and the bank and readback request flags of ``acr_regs``). The construct in
``acr_delay_model`` that the instrumentation reads differently was not found.

Project mutation run
====================

``scripts/mutants.py`` draws its 26 mutants from the fixed list ``tests/mutants/list.txt``, over every
module including ``acr_delay_model``. Its first run caught 10 of 12 over all modules and 11 of 14 in
control logic, and missed the first bar. The testbench then gained the checks that the survivors asked for
(an interpolator clip on I or Q alone, the reset values of the registers, a solve that depends on every
arctangent constant, core resets at every cycle of a frame). The second run, on the commit of this record::

   mutant  group    kind               place                      verdict   run
   c01     control  lost-reset         acr_reset_sync.sv:18       caught    test=reset_core (BENCH FAIL)
   c02     control  lost-reset         acr_sync.sv:20             survived  all runs pass
   c03     control  enable-stuck-1     acr_clock_gate.sv:14       caught    test=workload (BENCH FAIL)
   c04     control  condition-stuck-1  acr_ingress.sv:82          caught    test=beat_slip (BENCH FAIL)
   c05     control  lost-reset         acr_egress.sv:34           caught    test=reset_core (BENCH FAIL)
   c06     control  register-stuck-0   acr_delay_model.sv:253     caught    test=delay_load (BENCH FAIL)
   c07     control  enable-stuck-1     acr_delay_buffer.sv:65     caught    test=workload (BENCH FAIL)
   c08     control  condition-stuck-0  acr_farrow.sv:49           caught    test=fullscale (BENCH FAIL)
   c09     control  constant-bit       acr_weight.sv:190          caught    test=workload (BENCH FAIL)
   c10     control  constant-bit       acr_correlator.sv:108      caught    test=workload (BENCH FAIL)
   c11     control  condition-stuck-1  acr_combine.sv:74          caught    test=acquire (BENCH FAIL)
   c12     control  register-stuck-0   acr_accumulator.sv:213     survived  all runs pass
   c13     control  constant-bit       acr_solver.sv:841          caught    test=workload (BENCH FAIL)
   c14     control  constant-bit       acr_regs.sv:297            caught    test=workload (BENCH FAIL)
   a01     any      constant-bit       acr_ingress.sv:193         caught    test=workload (BENCH FAIL)
   a02     any      constant-bit       acr_carrier_loop.sv:120    caught    test=workload (BENCH FAIL)
   a03     any      constant-bit       acr_sine_table.sv:37       caught    test=workload (BENCH FAIL)
   a04     any      operator-bit       acr_correlator.sv:227      caught    test=workload (BENCH FAIL)
   a05     any      constant-bit       acr_accumulator.sv:330     caught    test=workload (BENCH FAIL)
   a06     any      constant-bit       acr_solver.sv:599          caught    test=acquire (BENCH FAIL)
   a07     any      constant-bit       acr_delay_model.sv:371     caught    test=gaps (BENCH FAIL)
   a08     any      constant-bit       acr_delay_buffer.sv:136    caught    test=workload (BENCH FAIL)
   a09     any      constant-bit       acr_regs.sv:317            caught    test=reset_h (BENCH FAIL)
   a10     any      constant-bit       acr.sv:39                  caught    test=workload (BENCH FAIL)
   a11     any      pin-stuck-0        acr_sram_512x32.sv:20      caught    test=workload (BENCH FAIL)
   a12     any      pin-stuck-0        acr_sram_256x32.sv:24      caught    test=workload (BENCH FAIL)

   any      12 of 12 caught (100.0%), bar 85%: met
   control  12 of 14 caught (85.7%), bar 70%: met

Two mutants survive. The lost reset of a synchronizer stage (c02) is copied away by the detectors while
either side is in reset, and no port shows it. Starving the drain (c12) only makes a ``BANK`` read a few
cycles faster, and the specification gives no bound on wait states.

Retry with signoff 1.6d
=======================

The check was run again without the ``[[mutants.keep]]`` entry, on commit 937ec1f with signoff 1.6d
(``--only mutants``, a copy of ``signoff/acr.toml`` without the entry). It stopped as before::

   ERROR mutants      0 of 1 items passed, 87 s
           error run: with no mutant on, run test=workload of acr_tb does not pass on the RTL as
           Yosys reads it: BENCH FAIL, after: 85.618 us: run workload, script line 53: sample 1558:
           expected 01540634 (I 1588 Q 340), actual 01510631 (I 1585 Q 337)

The runs ``acquire``, ``gaps`` and ``load_during_int`` failed too, and the RTL passes every run. The entry
stays, with this record as its reason.

Cause
=====

Per-cycle traces of ``acr_delay_model``'s outputs, from the RTL and from the check's own ``read_slang.ys``
written out by ``write_verilog``, first differ at the 4,264th falling edge of ``clk_core`` (about 56.9 us
into ``workload``), in lane 0, on ``trim_now`` alone::

   RTL      trim_now 00000003f06ffbb
   netlist  trim_now 000000000007fbb

The line is ``trim_now[15*antenna_k +: 15] <= antenna_trimmed ? antenna_trim : 15'd0;`` (line 330), a
write of 15 bits into a 60-bit register, always in range. Yosys represents it with a ``$shiftx`` whose
shift is ``-(15*k)``, and its Verilog writer renders that as a part-select with a negative base::

   assign _02205_ = - _02201_;
   assign _02206_ = _20013_[$signed(_02205_) +: 60];

Icarus places the 15 bits at 15k as the part-select rules of IEEE 1800 give, but Verilator returns the
operand shifted right by 1, 2 or 3 for bases of -15, -30 and -45, with a SELRANGE warning that the check's
build hides. Replacing only those four lines of the check's netlist by ``A << (-B)`` makes all twelve runs
pass with no mutant on, with several seeds. A module of one such slice write shows the same difference on
its own. The RTL is well defined, so the fault lies in the check's netlist and simulator pairing, and the
``[[mutants.keep]]`` entry stays with this cause as its reason. The earlier table's row for
``write_verilog`` with ``setundef -zero`` was found wrong in this trace: that route fails too.


Retry
=====

The check was run again on 2026-12-21 with signoff 1.6d, from a clean checkout of commit 93b2a47 and
without the ``[[mutants.keep]]`` entry (``--only mutants``). It stopped at the same place::

   ERROR mutants      0 of 1 items passed, 95 s
           error run: with no mutant on, run test=workload of acr_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL, after: 85.618 us: run workload, script line 53: sample 1558:
           expected 01540634 (I 1588 Q 340), actual 01510631 (I 1585 Q 337)

The entry stays.

A further retry on commit 222d807, again with signoff 1.6d and without the entry (run ``mutants-7``),
stopped in 77 s with the same line at the same sample, so the entry stays.

A retry on commit e6c8791 (run ``mutants-8``), with signoff 1.6d and without the entry, stopped in 85 s
with the same line at the same sample. The entry stays.

A retry on commit 55cdd6d (run ``mutants-10``), the RTL with the shadow-read wait state, with signoff 1.6d
and without the entry, stopped in 45 s with the same line at the same sample. The entry stays.

A retry on commit e4696d7 (run ``mutants-keep-3``), with the read words joined in ``acr_delay_model``,
signoff 1.6d and no entry, stopped in 145 s with the same line at the same sample. The entry stays.
