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
