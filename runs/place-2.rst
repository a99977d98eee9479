.. ============================================================================
.. place-2.rst : placement with scan chains and local resets
.. ============================================================================

=============================================
Placement with scan chains and local resets
=============================================

Run ``place-2`` placed the RTL of commit 937ec1f (one registered reset copy per lane and shared unit) with
the flow of commit 75bfac8: scan chains stitched after global placement, a two-level scan-enable tree, and
the cell library's 1.5 ns slew limit in place of 0.5 ns. Slack comes from ``flow/report_timing.tcl`` on
``3_place.odb`` with placement parasitics and ideal clocks, at ss, with the SRAMs' typical-only views, so
it is an estimate.

Placement repair
================

The first attempt stopped in ``repair_design`` for 20 minutes on one net with no progress line. A stack
sample showed the timer's load-pin index rebuilt for every buffer of one repaired net, which grows with
the square of its fanout, and the largest net was the new scan enable with 21,628 pins. The stitch now
drives the enable through 464 leaf buffers under 20 branch buffers, each at the centre of its loads.

.. list-table:: Placement repair, before and after
   :header-rows: 1

   * - Figure
     - ``place-rtl-1``
     - ``place-2``
   * - Slew limit (design, SRAM inputs)
     - 0.5 ns, 0.5 ns
     - 1.5 ns, 0.5 ns
   * - Slew and capacitance violations found
     - 13,115 and 1,622
     - not printed, 1,679 capacitance
   * - Buffers inserted, instances resized
     - 22,197, 13,008
     - 6,038, 3,830
   * - Time of ``repair_design``
     - 4,149 s
     - 2,792 s
   * - Utilization after detailed placement
     - 48.3%
     - 46.5%

Timing at placement
===================

.. code-block:: text

   worst slack max -7.146
   tns max -1577.756
   u_lane[2].u_model/step_delay[9]$_DFFE_PP_/D      12.34   19.48   -7.15 (VIOLATED)
   u_regs/read_low[1]$_DFF_PN0_/D                   18.66   21.46   -2.81 (VIOLATED)
   u_regs/sh_weight[338]$_DFFE_PN0P_/RESET_B        19.41   19.59   -0.17 (VIOLATED)

The worst ``clk_core`` path runs through 30 cells of the delay model's step, most of them two-input gates
of drive 1 with slews of 0.3 to 1.3 ns. With the 0.5 ns limit the same paths had been upsized by the slew
repair, and ``place-rtl-1`` missed by 0.18 ns. Timing repair after the clock tree takes them over. The
``hresetn`` recovery path passes nine ``buf_16`` in a chain to 1,577 ``hclk`` registers, now that the pin
carries the 10 ns AHB input delay.

The flow's constraints left ``scan_en`` and ``test_mode`` free with the core clock's 13.3 ns, so the first
repair after the clock tree counted 25,208 failing endpoints, most of them scan enable and reset pins fed
from those ports. Neither mode has such a path, so the flow's constraints now exclude paths from the two
ports, and the sign-off modes time them.

Checks
======

``check_floorplan.tcl`` failed on four scan flops of ``u_ingress`` that the legalizer put in the mouth of a
south channel (``even_data[33]``, ``even_data[34]``, ``even_data[49]``, ``frame_samples[33]``). The other
items passed: outline, rows, halos, lanes (98.2 to 99.4% of each lane's cells over its even SRAM), pins,
routing layers and 8 chains of 2,703 to 2,704 flops. The run went on to the clock tree with this finding.
