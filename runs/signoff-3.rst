.. ============================================================================
.. signoff-3.rst : whole sign-off run on the fourth pass
.. ============================================================================

========================================
Whole sign-off run on the fourth pass
========================================

``signoff-3`` is the first whole sign-off run that reached its end. It ran on ``route-6``'s final
database and netlist (RTL e080930, flow 1230f87) with the configuration of commit 82c82e7, alone on
the machine at 12 jobs, in both modes:

.. code-block:: text

   signoff run signoff/acr.toml -D variant=base -j 12 --record --out build/signoff/acr-base

It wrote its main figures to ``runs/signoff.csv``, which the ``record`` check compares from now on. The
machine was then shut down, and the build folder with the run's log and ``report.json`` was lost. The
verdicts below are those read from the run's output while it ran, up to about 4,150 s. The verdicts of
``drc``, ``routing``, ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``goals``, and the
run's last line, came later and were not read. ``electrical`` failed with no pending row, so the
verdict cannot have been better than SIGNOFF FAIL. Every timing figure rests on the SRAMs' typical-only
views and is an estimate.

1 Verdicts
==========

The checks that ended while the output was read are listed below.

.. table:: Verdicts of ``signoff-3``

   ============  ======  ==========================================================================
   Check         Result  Figure or cause
   ============  ======  ==========================================================================
   lock          PASS
   design        PASS    14 of 14
   bench         PASS    17 of 17
   coverage      PASS
   structure     PASS
   equiv         PASS
   mutants       PASS    the three known survivors in control
   grid          PASS
   crossings     PASS
   gatesim       PASS    24 of 24
   placement     PASS
   macros        PASS
   power         PASS    286.5 mW from the testbench workload (an estimate)
   parasitics    PASS    3 of 3 corners
   corners       PASS    12 of 12
   lvs           PASS    11 of 11
   size          OPEN    174,150 logic cells against 111,000
   antenna       OPEN    33 nets at SRAM data inputs on met4, worst ratio 15,697.73 against 9,407.24
   rtl           OPEN    80 of 22,203 registers differ from the RTL, all in the solver's weight store
   slack         OPEN    setup -3.824 ns at ss in ``func``, hold -0.320 ns at ss
   electrical    FAIL    8 of 19 items, slew and capacitance at ss and tt, capacitance at ff, and
                         the ``scan_out`` ports
   ============  ======  ==========================================================================

2 Timing
========

No repair ran after routing, so the figures are those of the routed database as it stands. The worst
setup path runs inside lane 3, from the interpolator's output register to the weighting multiplier:

.. code-block:: text

   setup  func  ss  -3.8242 ns  u_lane[3].u_farrow/y[0][1] -> u_lane[3].u_weight/real_low[11]
                    609 of 53,254 endpoints, TNS -443.1 ns
   removal func ss  -0.069 ns   hresetn -> u_regs/sh_load_epoch[2], 76 endpoints
   hold   ss        -0.320 ns   accumulator sram_din[27] -> SRAM din0[27], 53 endpoints
   hold   tt        -0.169 ns   63 endpoints
   hold   ff        -0.108 ns   u_lane[3].u_correlator ring_corr -> q_value (SCD), 82 endpoints
   output hold ff   -0.108 ns   m_axis_cmb_tdata[29], 4 of 67 ports

``shift`` gave the same hold figures. The ECO stage's own extraction of the same database
(``eco-1``) read -3.82 ns and -0.32 ns before its repair, so the two extractions agree.

3 Electrical
============

Slew and capacitance miss because nothing repairs the design after routing. At ss 3,213 pins exceed
the slew limit, the worst being ``u_lane[3].u_shadow/_1554_/B`` at 2.881 ns against 1.5 ns, and 431
pins exceed their capacitance limit, the worst being the ``dout0[18]`` net of lane 2's even SRAM at
148.4 fF against 27.56 fF. At tt 60 pins miss on slew and 17 on capacitance, and at ff 12 on
capacitance. The ECO stage's ``repair_design`` found 425 slew and 94 capacitance violations on the
same database with its own extraction (``eco-1``).

The port check found that ``scan_out[0]`` to ``scan_out[7]`` meet logic with no buffer. The scan
stitch holds each ``scan_out`` low outside shift with an AND gate that it adds after the flow has
buffered the ports, and that gate drives the port.

4 What followed
===============

- The ECO stage finds wires with non-orthogonal segments after legalization and routes them again
  (commit de29890). Its second run (``eco-2``) was under way when the machine was shut down and left
  no result.
- The scan stitch puts a port buffer (``sky130_fd_sc_hd__clkdlybuf4s15_1``, the master that
  ``buffer_ports`` gives the other outputs) after each ``scan_out`` gate (commit 5fa4095). Through global
  placement the stitch reports the eight buffers, and the chain balance traces every chain through gate and
  buffer to its port (2,766 to 2,767 flops) and fails on a chain cut from its port. No sign-off run has
  checked the ports since.
- The tap balance names its delay buffers and their nets by the tap's local name (commit 5492b90),
  since ``insert_buffer`` adds the module path itself and the full names left 1,001 clock nets out of
  the SPEF files' reading in ``checks-1``. A two-level test design routed, extracted and read back with no
  missing net. No clock tree of this design has been built with it yet.
- The electrical misses, the slack and the antenna nets stand in ``signoff/pending`` with the figures
  above. They wait for the ECO stage's repair and a new whole run on its result.
