.. ============================================================================
.. runs.rst : table of runs
.. ============================================================================

==========
Runs
==========

Each run that decided something is listed below, with the stage it reached. Slack is at the ss corner in
``func`` unless the record says otherwise, and it rests on the SRAMs' typical-only views, so it is an
estimate. A dash marks a figure that the stage does not give.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Wall time
     - Record
   * - ``bench-1``
     - d950872
     - testbench, twelve runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all runs pass, ``bench_cycles_per_output`` 4.0
   * - ``synth-first``
     - e46c1f5
     - synthesis, four mapping settings
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,733,496 (with SRAMs, setting 1)
     - \-
     - ``synthesis-first.rst``
   * - ``mutants-1``
     - 6c386d5
     - ``signoff --only mutants``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants-tool.rst``
   * - ``mutants-2``
     - bafe414
     - ``scripts/mutants.py``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 of 12 over all modules, 12 of 14 in control, ``mutants-tool.rst``
   * - ``bench-2``
     - e46c1f5
     - testbench, twelve runs, coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all runs pass, 98.5% lines, 98.3% branches
   * - ``cts-trial``
     - c5aa11a
     - trial clock trunk on an early stand-in netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``cts-trial.rst``
   * - ``place-rtl-1``
     - 6c386d5 (RTL), c5aa11a (flow)
     - global placement and electrical repair
     - -10.41 (recovery), -0.18 (``clk_core``)
     - -5,902.9
     - \-
     - \-
     - \-
     - 1,788,737 (cells)
     - 1 h 10 min repair
     - ``place-rtl-1.rst``
   * - ``mutants-3``
     - 937ec1f
     - ``signoff --only mutants`` without the keep entry
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fails with no mutant on, cause found, ``mutants-tool.rst``
   * - ``place-2``
     - 937ec1f (RTL), 75bfac8 (flow)
     - placement with scan chains and local resets
     - -7.15 (``clk_core``, ideal clocks)
     - -1,577.8
     - \-
     - \-
     - \-
     - 1,635,636 (cells)
     - \-
     - ``place-2.rst``
   * - ``cts-2``
     - 8742e09 (flow)
     - clock trees, repair after the tree
     - -3.07
     - -465.7
     - -0.28 (ff)
     - \-
     - \-
     - 1,697,808 (cells)
     - \-
     - ``cts-2.rst``
   * - ``cts-trial-2``
     - c801894 (flow)
     - clock trees and repair on ``place-2``'s database, a trial
     - -5.95
     - -1,022
     - +0.02
     - \-
     - \-
     - \-
     - \-
     - ``cts-2.rst``
   * - ``route-1``
     - 8742e09 (flow)
     - global routing of ``cts-2``, stopped in overflow after 90 minutes
     - \-
     - \-
     - \-
     - not converged
     - \-
     - \-
     - \-
     - ``route-1.rst``
   * - ``route-1b``
     - 8742e09 (flow), lighter layer adjustments
     - global routing of ``cts-2``, stopped in overflow after 60 minutes
     - \-
     - \-
     - \-
     - not converged
     - \-
     - \-
     - \-
     - ``route-1.rst``
   * - ``place-3-gp``
     - adcb6ff (flow)
     - global placement with the central and west regions
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,512,895 (cells)
     - \-
     - highest tile 75% (was 105%), ``route-1.rst``
   * - ``mutants-4``
     - 93b2a47
     - ``signoff --only mutants`` without the keep entry, signoff 1.6d
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fails with no mutant on, as before, ``mutants-tool.rst``
   * - ``place-3``
     - 93b2a47 (flow, regions of adcb6ff)
     - placement repair and detailed placement of ``place-3-gp``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,754,988 (cells)
     - 89 min placement repair
     - 12,226 repair buffers, floorplan check 7 flops in a channel, ``pass-1.rst``
   * - ``cts-3``
     - 93b2a47 (flow)
     - clock trees, repair after the tree
     - -0.04
     - \-
     - -0.02
     - \-
     - \-
     - 1,799,054 (cells)
     - \-
     - 249 hold cells, insertion 4.13 ns, ``pass-1.rst``
   * - ``route-2``
     - 93b2a47 (flow)
     - global routing of ``cts-3``, stopped after 15 extra iterations
     - \-
     - \-
     - \-
     - 88,277
     - \-
     - \-
     - \-
     - ``pass-1.rst``
   * - ``route-2b``
     - b071e98 (flow), ad4ed56 (trunk rule)
     - global routing with ``-allow_congestion``, stopped by GRT-0116
     - \-
     - \-
     - \-
     - 166,840
     - \-
     - \-
     - \-
     - ``pass-1.rst``
   * - ``place-4-gp``
     - 93b2a47 with the registers beside the centre (not committed)
     - global placement and a global routing of it alone
     - \-
     - \-
     - \-
     - 107,518 (95,516 for ``place-3-gp``)
     - \-
     - \-
     - \-
     - ``pass-1.rst``
   * - ``ci-4``
     - b071e98
     - CI dry run in a clean clone, empty HOME, 4 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8 passed, 0 failed, 38 minutes; mutants 3 survivors
   * - ``place-5-gp``
     - ed567ec (register distribution revision B, first step)
     - synthesis, global placement and a global routing of it alone
     - \-
     - \-
     - \-
     - 108 (95,516 for ``place-3-gp``)
     - \-
     - \-
     - \-
     - wire length 10.1 m against 15.9 m, ``pass-1.rst``
   * - ``place-6-gp``
     - 01800b7 (register distribution revision B, both steps)
     - synthesis, global placement and a global routing of it alone
     - \-
     - \-
     - \-
     - 191
     - \-
     - \-
     - \-
     - wire length 9.85 m, floorplan check passes, ``pass-1.rst``
   * - ``ci-5``
     - 01800b7
     - CI dry run in a clean clone, empty HOME, 4 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8 passed, 0 failed, 47 minutes; early run 865 s
   * - ``mutants-5``
     - e69759e
     - ``signoff --only mutants`` with the shadow retention phase
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - passes, 3 survivors (lost resets of ``q_valid``, ``bank_rd_req``, ``readback_req``)
   * - ``place-6``
     - 01800b7
     - placement repair of ``place-6-gp``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 44 min placement repair
     - 5,928 repair buffers (12,226 in ``place-3``), ``pass-2.rst``
   * - ``cts-4``
     - 01800b7
     - clock trees, repair after the tree
     - -0.43
     - \-
     - -0.01
     - \-
     - \-
     - \-
     - \-
     - worst path a shadow read to ``hrdata``; insertion 4.10 ns, 168 hold cells, ``pass-2.rst``
   * - ``cts-trial-4``
     - 01800b7 (trunk with column repeaters, not committed)
     - clock trees and tap balance on ``place-6``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - balance target 4.536 ns against 3.735, dropped, ``pass-2.rst``
   * - ``cts-trial-5``
     - 01800b7 (one trunk repeater, split SRAM taps, not committed)
     - clock trees and tap balance on ``place-6``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - balance target 4.035 ns, dropped, ``pass-2.rst``
   * - ``route-3``
     - 01800b7
     - stock global routing of ``cts-4``, stopped at iteration 24 of 30
     - \-
     - \-
     - \-
     - 8,461 at iteration 20
     - \-
     - \-
     - \-
     - 6,757 of it in one cluster of tiles at the stacked centre taps, on the wide-rule trunk nets, ``pass-2.rst``
   * - ``grt-probe-4``
     - 01800b7, wide rule off the nets into the centre taps
     - global routing of ``cts-4`` alone, 10 and 30 iterations
     - \-
     - \-
     - \-
     - 89 and 75
     - \-
     - \-
     - \-
     - around the combiner and the carrier loop, ``pass-2.rst``
   * - ``grt-probe-5``
     - as ``grt-probe-4``, met3 and met4 adjustments 0.05
     - global routing of ``cts-4`` alone, 30 iterations
     - \-
     - \-
     - \-
     - 7
     - \-
     - \-
     - \-
     - ``pass-2.rst``
   * - ``mutants-6``
     - e080930
     - ``signoff --only mutants``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - passes, 4 survivors; ``q_valid`` then caught by a ``reset_core`` phase (1290887), the other three equivalent, ``pass-2.rst``
   * - ``cts-5``
     - 01800b7 (RTL), 80e77fb (flow)
     - clock trees, repair after the tree, on ``place-6``
     - -0.27
     - \-
     - -0.01
     - \-
     - \-
     - \-
     - \-
     - 272 hold buffers, ``pass-2.rst``
   * - ``place-7``
     - e080930 (shadow read words registered in the units)
     - synthesis, placement and repair at a core of 4,264 x 2,132 um
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 180,327 cells, 6,146 repair buffers in 2,303 s, floorplan check fails on one ingress flop in a channel, ``pass-3.rst``
   * - ``probe-release``
     - 12b604e, faults written into a scratch copy
     - ``reset_core`` on four faults of the release window in ``acr_regs``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3 of 4 caught; the fourth caught after the ``LOOP_F0`` write of 222d807, ``pass-3.rst``
   * - ``mutants-7``
     - 222d807, without the ``[[mutants.keep]]`` entry
     - ``signoff --only mutants``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fails with no mutant on, as before, ``mutants-tool.rst``
   * - ``ci-6``
     - d7a0613
     - CI dry run at 4 threads, empty ``HOME``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8 passed, 0 failed, 44 minutes; coverage 98.64% of lines and branches; mutants 30 of 30, 17 of 20 in control, survivors 105, 107 and 109 (``pass-2.rst``); floorplan check passes on the global placement of the new outline
   * - ``place-8``
     - 4a39e81 (RTL e080930)
     - synthesis, placement and repair on the committed outline, clean checkout
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,680,139 (cells)
     - 38 min placement
     - 180,327 cells, 6,146 repair buffers in 2,261 s, 45.0%, floorplan check fails on ``u_ingress/even_data[11]`` in a channel, ``pass-3.rst``
   * - ``cts-6``
     - 4a39e81
     - clock trees, repair after the tree
     - -0.03
     - \-
     - 0.02
     - \-
     - \-
     - 1,733,539 (cells)
     - \-
     - insertion 4.08 to 4.25 ns at ss, 283 hold cells, 12 of them unclassified, ``pass-3.rst``
   * - ``route-4``
     - 4a39e81
     - global routing and antenna repair of ``cts-6``
     - -2.80
     - -188.2
     - -0.05
     - 0
     - \-
     - 1,769,814 (cells)
     - \-
     - 14,496 diodes, 29 nets left over the antenna ratio, utilization 45.95%, ``pass-3.rst``
   * - ``ci-7``
     - f655e60
     - CI's model, vector and function steps alone, 2 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - model and vectors pass; design, bench, coverage and mutants pass, the same three survivors; the flow steps were not rerun, since no flow file changed after ``ci-6``
   * - ``sim-6``
     - 4a39e81
     - scan shift and four-state reset simulations on ``cts-6``'s netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8 of 8 chains in 2,172 s, no unknown control output, ``pass-3.rst``
   * - ``route-4b``
     - 4a39e81
     - detailed routing of ``route-4``'s global routes again, 12 threads, stopped after iteration 9
     - \-
     - \-
     - \-
     - 0
     - 1,126
     - \-
     - \-
     - the same course as the first attempt, 14 minutes an iteration at the end, ``pass-4.rst``
   * - ``place-9-gp``
     - 139e741
     - global placement with one rectangle a region, carrier loop and egress east of the centre
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,553,173 (cells)
     - \-
     - densest tile 0.58 (was 0.68), highest pin density 0.69 per um2 (was 0.89), CI's floorplan, chain and early checks pass, ``pass-4.rst``
   * - ``place-9``
     - 139e741
     - placement repair and legalization of ``place-9-gp``, 3 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,238 buffers in 3,072 s, floorplan check fails on two ``u_ingress`` flops legalized out of a halo into a channel, ``pass-4.rst``
   * - ``cts-7``
     - 139e741
     - clock trees and repair after the tree on ``place-9``, 3 threads
     - -0.28
     - \-
     - 0.01
     - \-
     - \-
     - \-
     - \-
     - insertion 4.03 to 4.08 ns at ss, ``shift`` spread 0.511 ns, 243 hold cells, 16 unclassified, ``pass-4.rst``
   * - ``route-5``
     - 139e741
     - global routing and antenna repair of ``cts-7``, 3 threads
     - -2.31
     - -237.1
     - -0.09
     - 0
     - \-
     - \-
     - \-
     - 13,212 diodes, last overflow at the lanes' SRAM pin rows rather than the centre, ``pass-4.rst``
   * - ``place-10``
     - 1230f87
     - synthesis to legalized placement with the regions one halo inside the band, 2 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,681,052 (cells)
     - \-
     - 6,229 buffers in 2,585 s, 45.0%, every floorplan rule passes, ``pass-4.rst``
   * - ``signoff-cts``
     - 28dade9
     - ``signoff --only gatesim`` and ``--only logic`` on ``cts-6``'s database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - gatesim 24 of 24, structure, equiv and crossings pass, size fails, ``pass-4.rst``
   * - ``cts-8``
     - 1230f87, CTS_TAP_COLUMNS 8 on the command line
     - clock trees and repair after the tree on ``place-10`` with eight tap columns, 3 threads
     - -0.52
     - \-
     - -0.07
     - \-
     - \-
     - \-
     - \-
     - insertion 4.46 to 4.61 ns, ``clk_core`` skew 0.707 ns, ``shift`` spread 0.733 ns, worse on every figure, not taken, ``pass-4.rst``
   * - ``mutants-8``
     - e6c8791
     - ``signoff --only mutants`` without the keep entry, signoff 1.6d
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fails with no mutant on, as before, ``mutants-tool.rst``
   * - ``cts-9``
     - 1230f87
     - clock trees and repair after the tree on ``place-10``, committed settings, 3 threads
     - -0.37
     - \-
     - -0.04
     - \-
     - \-
     - \-
     - \-
     - insertion 4.12 to 4.20 ns, ``shift`` spread 0.649 ns, skew and crossings pass, hold cells pass (178, 0.13%, none unclassified), ``pass-4.rst``
   * - ``route-5-drt``
     - 139e741
     - detailed routing of ``route-5``, 12 threads, ended with the session in iteration 6
     - \-
     - \-
     - \-
     - 0
     - 1,152 (iteration 5)
     - \-
     - \-
     - 11,081, 2,474 and 1,152 after iterations 3 to 5 against ``route-4``'s 13,098, 3,573 and 1,840, ``pass-4.rst``
   * - ``route-6``
     - 1230f87
     - global routing of ``cts-9``, 12 threads
     - -3.69
     - -219.47
     - -0.16
     - 0
     - \-
     - \-
     - 3 h 9 min stage, 1 h 57 min detailed routing
     - 10 minutes, 13,190 diodes and 763 jumpers, ``route-6.rst``
   * - ``route-6-drt``
     - 1230f87
     - detailed routing of ``route-6`` and two antenna rounds, 12 threads
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - \-
     - no violation after 17 iterations (1 h 57 min), 1,029 and 447 diodes in the antenna rounds, 3 h 9 min in all, ``route-6.rst``
   * - ``checks-1``
     - 1230f87, scripts of 102a59d, chain balance of 035ad08
     - the project's checks on ``route-6``'s final database and netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,769,877 (cells)
     - \-
     - scan shift 8 of 8, four-state pass, utilization 45.95%, chains 2,768 to 2,769, ``route-6.rst``
   * - ``eco-1``
     - 102a59d
     - ECO stage on ``route-6``: extraction and repair, stopped while detailed routing read the database
     - -0.996
     - -34.8
     - +0.050
     - \-
     - \-
     - \-
     - \-
     - from -3.82 and -0.32 ns with its own extraction, 335 hold buffers, 88 setup endpoints left at the address phase into lane 3's shadow word, ``route-6.rst``
   * - ``signoff-1``
     - 1230f87, configuration of 102a59d
     - whole sign-off run on ``route-6``, killed by the kernel for memory after 56 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 checks pass, size open, antenna fails (33 nets), ``route-6.rst``
   * - ``signoff-2``
     - 1230f87, configuration of 102a59d
     - whole sign-off run on ``route-6`` alone at 12 jobs, with partial timing and deck runs beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - not ended when recorded: 8 checks pass, size open, antenna fails; clock report on its extraction fails (insertion 4.35 to 4.73 ns), hold cells pass, ``route-6.rst``
   * - ``eco-2``
     - de29890 (run from its uncommitted form)
     - ECO stage on ``route-6`` at 3 threads with the scan for non-orthogonal wires
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lost when the machine was shut down; no figure read
   * - ``signoff-3``
     - 1230f87, configuration of 82c82e7
     - whole sign-off run on ``route-6``, alone at 12 jobs, with ``--record``
     - -3.824
     - -443.1
     - -0.320
     - \-
     - \-
     - 1,659,240 (cells)
     - \-
     - ended and wrote ``runs/signoff.csv``; 16 checks pass, size, antenna, rtl and slack open, electrical fails; drc, routing, ir, clocks, sdc, constrained, exceptions, goals and the last line not read, ``signoff-3.rst``
   * - ``place-11``
     - 72fedd0 (RTL e080930)
     - synthesis (181,681 cells) and placement from a clean checkout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28 min placement
     - 6,180 repair buffers in 28 min; ``signoff --only size`` 175,340 logic cells; floorplan check passes, ``pass-5.rst``
   * - ``cts-10``
     - 72fedd0 (RTL e080930)
     - clock trees and repair after the tree
     - -0.09
     - \-
     - 0.01
     - \-
     - \-
     - \-
     - \-
     - insertion 4.073 to 4.180 ns at ss (miss), skew and crossings pass; hold cells fail, 25 of 289 unclassified, ``pass-5.rst``
   * - ``route-7``
     - 72fedd0 (RTL e080930)
     - global routing; detailed routing stopped at its start when the RTL changed
     - -1.83
     - -202.11
     - -0.15
     - 0
     - \-
     - \-
     - \-
     - 31 antenna violations left, ``pass-5.rst``
   * - ``checks-place-11``
     - 72fedd0 (RTL e080930)
     - ``structure``, ``equiv``, ``crossings``, ``rtl`` on ``place-11``'s netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - three pass; ``rtl`` fails on random simulation only (lane 1 ``b_power``), registers now paired, ``pass-5.rst``
   * - ``grt-ctl``, ``grt-clk34``
     - d01a55b on ``cts-10``
     - global routing with the clocks' arrival, without and with ``set_routing_layers -clock met3-met4``
     - -1.83
     - -202.11
     - -0.15
     - 0
     - \-
     - \-
     - \-
     - identical routes; latest arrival 4.85 to 5.02 ns against 4.07 to 4.18 after the tree, ``pass-5.rst``
   * - ``bench-6``, ``mutants-9``
     - 0cf032c
     - ``signoff --only lock,design,bench,coverage`` and ``--only mutants`` on the RTL with the shadow-read wait state
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass; 30 of 30 and 18 of 20 mutants, ``pass-5.rst``
   * - ``place-12``
     - d01a55b (RTL 55a96b4)
     - synthesis (181,706 cells) and placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24 min placement
     - 6,149 repair buffers in 24 min; floorplan check passes; ``gatesim`` 24 of 24 on its netlist, ``pass-5.rst``
   * - ``cts-11``
     - d01a55b (RTL 55a96b4)
     - clock trees and repair after the tree
     - -0.08
     - \-
     - -0.02
     - \-
     - \-
     - \-
     - \-
     - insertion 4.130 to 4.204 ns at ss (miss); hold cells pass, 282, 0.19%; no ``haddr`` path among the worst ``hclk`` endpoints, ``pass-5.rst``
   * - ``route-8``
     - d01a55b (RTL 55a96b4)
     - global routing
     - -2.93
     - -179.43
     - -0.07
     - 74
     - \-
     - \-
     - 54 min to its stop
     - stopped in the antenna repair's rerouting on the overflow (GRT-0232) after 54 minutes, ``pass-5.rst``
   * - ``cts-12``
     - d01a55b with a scratch trunk script, on ``place-12``
     - trial: taps of the end columns fed along the trunk, stopped after the tap balance
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - balance target 4.004 ns against 3.863 on ``cts-11``, not taken, ``pass-5.rst``
   * - ``route-8b``
     - 692d7b4 (RTL 55a96b4)
     - global routing and detailed routing of ``cts-11``
     - -2.93
     - -179.43
     - -0.07
     - 74
     - \-
     - \-
     - \-
     - 18 antenna nets left after global routing; detailed routing stopped in iteration 9, not converging (2,492 violations after iteration 8), ``pass-5.rst``
   * - ``bpower-1``
     - d01a55b, netlists of ``place-11`` and ``place-12``
     - ``b_power`` cones of every lane against the RTL, by SAT proof, exhaustive and side-by-side simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - every cone equal to the RTL; the ``rtl`` check's random differences are the check's fault, ``pass-5.rst``
   * - ``mutants-10``
     - 55cdd6d
     - ``signoff --only mutants`` without the keep entry
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - same failure at the same sample, the entry stays, ``mutants-tool.rst``
   * - ``grt-ndrs``
     - 692d7b4 with a scratch trunk script, on ``place-12``
     - trial: trunk rule at double spacing and default width, tree and global routing
     - -3.42
     - -206.17
     - -0.15
     - 0
     - \-
     - \-
     - \-
     - latest arrival 4.75 to 5.00 ns, within 0.06 ns of ``route-8``, not taken, ``pass-5.rst``
   * - ``grt-it100``
     - 6469601 with 100 congestion iterations, on ``cts-11``; taken in 7f7f200
     - trial: global routing only
     - -2.97
     - -182.66
     - -0.10
     - 0
     - \-
     - \-
     - 7 min 53 s global routing
     - no overflow after about 41 extra iterations, taken into the stage, ``pass-5.rst``
   * - ``bench-7``
     - b77a3a8
     - ``signoff --only lock,design,bench``, ``--only coverage`` and ``--only mutants`` with resets at every phase of a frame, short ``hresetn`` pulses and the stale-trim case
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 of 12 runs pass (17 of 17 bench items), 6.4 s of simulation; 98.75% of lines and 98.76% of branches; 30 of 30 and 18 of 20 mutants, the same two survivors as ``mutants-9``, ``resets-1.rst``
   * - ``jitter-1``
     - b77a3a8
     - ``make sync-jitter``, ``reset_h`` and ``reset_core`` with random synchronizer latency, seeds 1 to 8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16 of 16 runs pass, ``resets-1.rst``
   * - ``clkdiag-2``
     - f838927, diagnostic session on ``cts-11``
     - diagnostic: every clock net under placement and global routing parasitics
     - -2.97
     - -182.66
     - -0.10
     - 0
     - \-
     - \-
     - \-
     - clocks 0.45 to 0.67 ns later than the tree (late), three causes, ``clock-model.rst``
   * - ``grt-clkfree``
     - f838927, ``clkdiag-2``'s routes with the non-leaf clock nets routed alone
     - trial: bound for routes of the clock nets without detours
     - -2.74
     - -171.28
     - -0.04
     - not counted
     - \-
     - \-
     - \-
     - clocks 0.01 to 0.18 ns later than the tree with every clock net marked, ``clock-model.rst``
   * - ``grt-ra``
     - f838927 with ``-resistance_aware``, on ``cts-11``
     - trial: global routing only
     - -1.44
     - -106.31
     - -0.06
     - 0
     - \-
     - \-
     - \-
     - clock trunks and taps on met3 and met4, taken in 7334edb, ``clock-model.rst``
   * - ``cts-21``
     - 2e5cc0a, on ``place-12``
     - clock trees and repair
     - -0.21
     - -0.46
     - -0.05
     - \-
     - \-
     - \-
     - \-
     - insertion 4.08 to 4.24 ns, skew within 0.6 ns, ``clock-model.rst``
   * - ``grt-ra-21``
     - 7334edb, on ``cts-21``
     - global routing and antenna repair
     - -1.22
     - -106.18
     - -0.10
     - 0
     - \-
     - \-
     - \-
     - clocks 0.11 to 0.19 ns later than the tree (midpoint), ``clock-model.rst``
   * - ``route-9``
     - f8a46d1, on ``cts-11``
     - global routing with 100 congestion iterations and antenna repair; detailed routing stopped by hand in iteration 1, then restarted as ``route-9b``
     - -2.97
     - -182.66
     - -0.10
     - 0
     - 88,078 after iteration 0
     - \-
     - 36 min global routing, 17 min 10 s detailed iteration 0 at 8 threads
     - 13,011 diodes on 1,876 nets, ``closure-1.rst``
   * - ``cts-13``
     - f8a46d1 with no repair, on ``place-12``
     - trial: tree and tap balance as in ``cts-11``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 min 18 s at 3 threads
     - latest sink 4.19 ns (one-corner read), delay buffers on the latest tap, ``closure-1.rst``
   * - ``cts-14``
     - as ``cts-13``
     - trial: eight tap columns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 min 5 s
     - target 3.977 ns, not taken, ``closure-1.rst``
   * - ``cts-15``
     - as ``cts-13``
     - trial: balance target taken again each round from every tap
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - target creeps to 4.101 ns, not taken, ``closure-1.rst``
   * - ``cts-16``
     - as ``cts-13``
     - trial: balance target from the latest tap with no delay buffer
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4 min 57 s
     - insertion 3.782, 3.719, 3.789 ns, taken in 6a0e421, ``closure-1.rst``
   * - ``map-1``
     - f8a46d1 with ``ABC_AREA = 0``
     - synthesis to global routing with the default mapping script; stopped in antenna repair
     - -4.08
     - -495.32
     - -0.29
     - 146
     - \-
     - 1,624,178 (cells after placement)
     - synthesis 5 min, placement 38 min, tree 16 min, global routing 18 min, all at 4 threads shared
     - 124,724 cells, slower arithmetic, not taken, ``closure-1.rst``
   * - ``cts-17``
     - f8a46d1 with the balance of ``cts-16`` and scratch antenna buffers, on ``place-12``
     - tree stage with repair
     - -0.20
     - \-
     - 0.02
     - \-
     - \-
     - 1,786,706 (standard cells)
     - 10 min 31 s at 4 threads
     - insertion 3.909, 3.860, 4.012 ns, shift spread 0.603 ns, 288 hold cells (0.19%, all classified), ``closure-1.rst``
   * - ``grt-17``
     - as ``cts-17``
     - global routing and antenna repair of ``cts-17``; stopped in antenna repair
     - -10.73
     - -244.02
     - -0.50
     - 158
     - \-
     - \-
     - 34 min global routing at 4 threads
     - 2,736 diodes in the first round against 7,527, overflow at the west end, antenna buffers not taken, ``closure-1.rst``
   * - ``cts-18``
     - as ``cts-16``, early registers beyond 0.25 ns
     - trial: tree and tap balance
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7 min 36 s
     - shift spread 0.368 ns, ``closure-1.rst``
   * - ``cts-19``
     - as ``cts-18``, delay buffers legalized every round
     - trial: tree and tap balance
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 min 30 s
     - insertion 3.820, 3.702, 3.727 ns, spread 0.377 ns, taken in 98c3e6b, ``closure-1.rst``
   * - ``cts-20``
     - as ``cts-16``, three static tree levels
     - trial: tree and tap balance
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7 min 50 s
     - round-0 target 3.888 ns, not taken, ``closure-1.rst``
   * - ``handoff-1``
     - aee24f5, on ``cts-11``
     - hand-off views and their checks, placement parasitics
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - abstract, models at ss, tt and ff, and pin order pass, each fault case fails, ``handoff-1.rst``
   * - ``cts-22``
     - 2e5cc0a with no repair, on ``place-12``
     - trial: tree and tap balance of the flow as it stands
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4 min 47 s at 3 threads
     - insertion 3.866, 3.775, 3.802 ns, skew within 0.6 ns, spread 0.381 ns, ``closure-1.rst``
   * - ``gp-1``
     - 2e5cc0a with a scratch padding hook, from ``place-12``'s floorplan
     - trial: global placement with four sites of padding on each ``acr_regs`` cell
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3 min 30 s at 3 threads
     - placement identical to ``place-12``'s, the padding did not reach the global placer, ``closure-1.rst``
   * - ``route-9b``
     - f8a46d1, on ``route-9``'s global routing
     - detailed routing at 12 threads, stopped by hand after iteration 17
     - \-
     - \-
     - \-
     - 0
     - 880 after iteration 17 (423 after 16)
     - \-
     - 3 h 15 min to the end of iteration 17
     - no routed database, ``closure-1.rst``
   * - ``gp-2``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement and global routing, 30 iterations, none
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 75%, 9,586,970 um after global routing, ``closure-2.rst``
   * - ``gp-3``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement and global routing, 30 iterations, register region in the north 40% of the band
     - \-
     - \-
     - \-
     - 18
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 71%, 9,683,529 um after global routing, ``closure-2.rst``
   * - ``gp-4``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement, target density 0.45
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 108%, ``closure-2.rst``
   * - ``gp-5``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement, north 40%, target density 0.45
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 95%, ``closure-2.rst``
   * - ``gp-6``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement, blockage at 30% on part of the west column
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 76%, ``closure-2.rst``
   * - ``gp-7``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement, blockage at 80% over the west column
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 76%, ``closure-2.rst``
   * - ``gp-8``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement and global routing, 30 iterations, north 40%, blockage at 80% over the west column
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 61%, 9,813,842 um after global routing, ``closure-2.rst``
   * - ``gp-9``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement and global routing, 30 iterations, north 40%, blockage at 70% over the west column
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 2 to 5 min at 3 to 4 threads (global placement)
     - densest west-end bin 54%, 9,985,893 um after global routing, ``closure-2.rst``
   * - ``gp-10``
     - ee4b4e6 with a scratch floorplan hook, from ``place-12``'s pin-placed database
     - trial: global placement, blockage at 25% over the register region
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - global placement diverged (GPL-0305), ``closure-2.rst``
   * - ``place-13``
     - 77c51ae, clean checkout
     - ``make signoff``, global placement; the machine was shut down in repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - densest west-end bin 69%, ``closure-2.rst``
   * - ``gp-11``
     - 77c51ae, clean checkout
     - ``make place-gp``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 min at 7 threads, from synthesis
     - densest west-end bin 69.5%, wirelength 5,497,582 um, ``closure-2.rst``
   * - ``gp-12``
     - 77c51ae with ``WEST_COLUMN_MAX_DENSITY`` 70, clean checkout
     - ``make place-gp``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 min at 7 threads, from synthesis
     - densest west-end bin 70.7%, wirelength +1.7%, not taken, ``closure-2.rst``
   * - ``place-14``
     - 77c51ae, clean checkout, ``make signoff``
     - placement at 12 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 54 min from the start of synthesis (repair 39 min)
     - densest west-end bin 69.5% after global placement, 6,270 repair buffers, ``route-10.rst``
   * - ``cts-23``
     - 77c51ae, on ``place-14``
     - clock trees at 12 threads
     - -0.01 (placement parasitics)
     - \-
     - +0.04
     - \-
     - \-
     - \-
     - 11 min 41 s
     - insertion 4.009 / 3.868 / 3.937 ns at ss (``clk_core`` / ``clk_smp`` / ``hclk``), skew within 0.6 ns, ``route-10.rst``
   * - ``route-10``
     - 77c51ae, on ``cts-23``
     - global and detailed routing at 15 threads, two antenna rounds
     - -1.05 (global routing); -3.47 (routed, extracted)
     - -64.69 (global routing); -180.26 (routed)
     - +0.02 (global routing); -0.07 (routed)
     - 0
     - 0 after 21 iterations
     - 4,243,615 (46% of the core, flow report)
     - global routing 24 min 36 s, detailed routing 2 h 08 min
     - first routed database of the current RTL; 12,834 diodes at global routing, 59 antenna nets left, ``route-10.rst``
   * - ``eco-2``
     - 77c51ae, on ``route-10``
     - ECO stage: extraction and repair, stopped by GRT-0029 at the incremental global routing
     - -3.47 before repair
     - \-
     - -0.07 before repair
     - \-
     - \-
     - \-
     - about 9 min to the error
     - no database; the repair had inserted ``probe_p_8`` cells, whose output lies on met5 only, since the stage did not apply the kit's list of cells not to use, ``route-10.rst``
   * - ``grt-rep-1``
     - 77c51ae with a scratch repair step in global routing, on ``cts-23``
     - trial: repair with global-routing parasitics at 4 to 5 threads, lowest priority
     - -1.047 before repair
     - \-
     - +0.019
     - \-
     - \-
     - \-
     - \-
     - stopped by GRT-0029 in ``repair_design``'s parasitic update, in either order of repair and incremental routing, since the trial did not apply the kit's list of cells not to use; 1,663 slew and 248 capacitance pins before repair, ``route-10.rst``
   * - ``eco-3``
     - 594882d's ECO stage, on ``route-10``
     - ECO stage at 15 threads: repair and incremental global routing, stopped by DRT-1010 in detailed routing
     - -2.138 after repair
     - -18.9 after repair
     - +0.050 after repair
     - \-
     - \-
     - \-
     - about 1 h 30 min to the error
     - no database; 160 non-orthogonal wires that the stage's check did not find, ``route-10.rst``
   * - ``readback-1``
     - ece93d8
     - testbench, sign-off lock, design, bench, mutants and coverage; the bench again with the readback word taken one cycle early
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench 20 s, mutants 322 s
     - 17 of 17 bench items, 3 of 3 mutants (the two survivors of ``mutants-9``), 3 of 3 coverage; 7 of 17 bench items with the word taken early, ``closure-3.rst``
   * - ``synth-readback-1``
     - ece93d8
     - synthesis, twice, stopped in ABC
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - about 2 min to the error
     - ``yosys-abc`` segmentation fault mapping ``acr_solver`` with an asynchronous reset on the new readback register; without the reset (c61ad79) synthesis completes, ``closure-3.rst``
   * - ``mutants-11``
     - c61ad79
     - project mutation run (``make mutants``), 3 jobs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 973 s
     - 12 of 12, 12 of 14 in control, survivors c02 and c12 as before
   * - ``eco-4``
     - working tree after c61ad79 (extraction in a process of its own), on ``route-10``
     - ECO stage at 4 threads: extraction, repair and incremental global routing, stopped by DRT-1231 in detailed routing
     - -3.47 before repair
     - \-
     - -0.07 before repair
     - \-
     - \-
     - \-
     - about 55 min to the error, beside other runs
     - no DRT-1010; the detailed router in the repair's process ran no pin access and stopped on a moved flop's ``RESET_B`` with no access point, ``closure-3.rst``
   * - ``eco-5``
     - working tree after c61ad79 (three processes: extraction, repair, detailed routing), on ``route-10``
     - ECO stage at 4 threads, stopped by DRT-1231 in the detailed-routing process
     - -3.47 before repair, -2.138 after
     - -18.9 after repair
     - +0.050 after repair
     - \-
     - \-
     - \-
     - about 35 min to the error, beside other runs
     - same pin as ``eco-4``; the flop is unchanged and keeps its access points in the database, ``closure-3.rst``
   * - ``eco-6``, ``eco-7``
     - ``eco-5``'s repaired database
     - detailed routing alone at 4 threads, the database read alone; ``eco-7`` with ``-no_pin_access``
     - \-
     - \-
     - \-
     - \-
     - 18,303 at 30% of the first iteration (``eco-6``)
     - \-
     - 12 min to the error (``eco-6``), about 5 min (``eco-7``)
     - ``eco-6`` stopped on the same DRT-1231; ``eco-7`` stopped on an assertion in the router's guide processing; cause not found, ``closure-3.rst``
   * - ``cts-25``, ``cts-26``, ``cts-27``
     - c61ad79 with ``CTS_BUF_LIST`` (and for ``cts-27`` the trunk cell) changed, on ``place-15``
     - trial trees at 4 threads, lowest priority, stopped in the tap balance
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - tap balance target 9.874 (taps skipped), 4.468 and 4.008 ns at round 0, ``cts-27`` 3.712 ns at round 4 against 3.772 for ``cts-24``; not taken, ``closure-3.rst``
   * - ``place-15``
     - c61ad79
     - ``make signoff`` from a clean clone: synthesis, floorplan and placement at 12 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 40 min from the start (placement repair 28 min 49 s)
     - 3,264 slew and 1,490 capacitance violations repaired with 6,412 buffers, ``closure-3.rst``
   * - ``cts-24``
     - c61ad79
     - clock trees at 12 threads
     - -0.29 after repair
     - \-
     - +0.05
     - \-
     - \-
     - \-
     - 7 min 56 s
     - tap balance target 3.781 ns; 188 hold buffers, ``closure-3.rst``
   * - ``route-11``
     - c61ad79
     - global and detailed routing (12 and 15 threads), stopped before the ECO stage
     - -1.01 (global routing)
     - -55.84 (global routing)
     - +0.01 (global routing)
     - 0
     - 0 after the main routing and both antenna rounds
     - \-
     - global routing 20 min 23 s, detailed routing 2 h 06 min 57 s; 3 h 16 min from the start
     - 13,871 diodes and 713 jumpers at global routing, 1,230 and 780 in the antenna rounds, 57 antenna nets left; latest sinks 4.156, 4.099 and 4.121 ns late at global routing, ``closure-3.rst``
   * - ``grt-rep-2``
     - c61ad79 with a scratch repair after global routing, on ``cts-24``
     - trial: global routing and repair with global-routing parasitics at 4 threads, lowest priority
     - -0.44 after repair (-1.01 before)
     - \-
     - +0.06 after repair
     - 0
     - \-
     - \-
     - repair 260 s
     - every ``clk_core`` endpoint met; one ``clk_smp`` scan-data input left; taken in cb59399, ``closure-3.rst``
   * - ``signoff-4``
     - c61ad79, on ``route-11``'s base database
     - ``signoff run -D variant=base -j 12`` from the pass's clone, with no ECO stage
     - -1.505
     - -119
     - -0.0024 (ff, one scan input); ss and tt met
     - \-
     - \-
     - \-
     - killed by the kernel for memory after about 1 h, beside ``route-12``'s detailed routing
     - size, lvs, gatesim, ir, sdc pass; electrical, slack, rtl (tool), antenna (57 nets) and clocks (slew at tt) open; drc, routing, goals, levels and record gave no verdict, ``closure-3.rst``
   * - ``route-12``
     - cb59399, on ``cts-24``'s tree
     - global routing with the repair (12 threads, lowest priority); detailed routing stopped unfinished when its round ended, and not taken up again, since ``route-13`` carries the same repair
     - -0.44 after repair (global routing)
     - -0.44 (global routing)
     - +0.06 (global routing)
     - 0
     - \-
     - \-
     - global routing with repair about 14 min
     - the same figures as ``grt-rep-2``; 20 antenna nets left after global routing; latest sinks 4.157, 4.099 and 4.174 ns late, ``closure-3.rst``
   * - ``checks-2``
     - c61ad79, on ``route-11``'s base database with ``signoff-4``'s SPEF files
     - ``make clock-report`` and ``make hold-cells``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - a few minutes each
     - insertion at ss 4.002, 3.905 and 3.965 ns (miss), skew 0.567 ns, crossing 0.280 ns, then STA-2204 at the second crossing; 188 hold cells, 0.14%, one unclassified (fail), ``closure-3.rst``
   * - ``checks-3``
     - 67118ed, on ``route-11``'s base database with ``signoff-4``'s SPEF files
     - ``make clock-report``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - about 10 min
     - the report runs to its end: insertion at ss 4.002, 3.905 and 3.965 ns (miss), skew 0.567 ns, crossings 0.280 and 0.178 ns; STA-2204 gone, ``closure-4.rst``
   * - ``sdc-1``
     - 67118ed, on ``route-12``'s global-routing database
     - trial: the flow's constraints with the lockup exceptions
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - a few minutes
     - lockup path to ``u_ingress/even_data[16]/SCD`` +22.47 ns, no hold path, exception kept by ``write_sdc``, ``closure-4.rst``
   * - ``handoff-2``
     - b7612bb, on ``route-11``'s database as ``signoff-4`` flattened it, with its SPEF files
     - ``make handoff``, ``make handoff-check`` and the three fault cases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17 min for the views at 2 threads
     - abstract, models at ss, tt and ff (after the check's fix) and pin order pass, each fault case fails; before the fix 37 and 55 clock-to-output misses at ss and tt, ``closure-4.rst``
   * - ``lib-2``
     - on ``handoff-2``'s ss model
     - trial: OpenSTA on a top that instantiates the model
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - seconds
     - 0.077 pF on the model's ``hrdata[18]``, its pin capacitance and the 20 fF load, ``closure-4.rst``
   * - ``route-13``
     - 362419f, ``make signoff`` from a clean clone
     - routed database; ECO stage failed; stopped in its sign-off run
     - +0.36 after repair (global routing); -0.18 (ECO extraction, flow constraints)
     - 0 (global routing)
     - +0.06 (global routing); +0.02 (ECO extraction)
     - 0
     - 0 after the main routing and two antenna rounds
     - 4,257,910 (46%)
     - 3 h 21 min to the routed database: synthesis and floorplan 6 min, placement 43, tree 10, global routing 26, detailed routing 1 h 55
     - 49 nets over the antenna rule; latest sinks 4.157, 4.099 and 4.190 ns late at global routing, ``closure-4.rst``
   * - ``eco-8``
     - 362419f, ``route-13``'s ECO stage
     - repair, then detailed routing stopped on DRT-1231
     - -0.18 before repair
     - \-
     - +0.02 before repair
     - \-
     - \-
     - \-
     - 15 min to the failure
     - 34 cells resized or replaced, 136 nets changed, 964 nets without wires; DRT-1231 at ``u_lane[3].u_model/delay[156]/RESET_B``, ``closure-4.rst``
   * - ``eco-9``
     - 362419f with the reset nets kept out of the repair, on ``route-13``
     - trial: ECO stage, stopped during pin access
     - -0.18 before repair
     - \-
     - +0.02 before repair
     - \-
     - \-
     - \-
     - \-
     - the same 34 cells and 136 nets, ``closure-4.rst``
   * - ``cts-28``
     - 362419f with ``CTS_CLUSTER_SIZE=22``, on ``route-13``'s placement
     - trial: tree and its repair (3 threads, lowest priority)
     - +0.02
     - \-
     - +0.05
     - \-
     - \-
     - \-
     - 32 min
     - tap target 3.778 ns, 1,136 leaves, worst clock-pin slew at tt 144.6 ps with placement parasitics, ``closure-4.rst``
   * - ``cts-29``
     - 362419f with ``CTS_CLUSTER_SIZE=20``, on ``route-13``'s placement
     - trial: tree and its repair (4 threads, lowest priority)
     - +0.04
     - \-
     - +0.04
     - \-
     - \-
     - \-
     - 17 min
     - tap target 3.829 ns, 1,213 leaves, worst clock-pin slew at tt 139.2 ps; taken in dad5a4a, ``closure-4.rst``
   * - ``ci-8``
     - dad5a4a
     - ``.ci/run`` from a clean clone with an empty HOME and 3 cores
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29 min
     - 9 of 9 steps pass
   * - ``signoff-5``
     - 362419f, on a copy of ``route-13``'s routed database before the ECO stage
     - ``signoff run -D variant=base -j 6`` from a clone, beside ``route-13`` and trials
     - -0.361
     - -0.979
     - met in every mode and corner
     - \-
     - ``drc`` passes
     - \-
     - 91 min (``SIGNOFF FAIL``: 23 passed, ``record`` failed, five open)
     - electrical (379 slew, 38 capacitance pins at ss), slack (lockup path), antenna (49 nets), clocks (slew at tt 210.79 ps), rtl (tool) open; IR 0.94% and 0.96%, 287 mW; drc and lvs pass; ``record`` fails on four figures moved since ``signoff-3``, ``closure-4.rst``
   * - ``checks-4``
     - 362419f, on ``signoff-5``'s database and SPEF files
     - the project's seven checks of ``make signoff``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 46 min, 33 of them the scan shift
     - clock report fails on insertion (4.008, 3.894, 4.016 ns); hold cells fail, 201 cells, 0.14%, 2 unclassified; scan shift, four-state reset, power cones, utilization 46.18% and chain balance pass, ``closure-4.rst``
   * - ``handoff-3``
     - 362419f for the views, b7612bb for their checks, on ``signoff-5``'s database and SPEF files
     - ``make handoff`` and ``make handoff-check``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17 min for the views
     - abstract, models at ss, tt and ff (largest difference 16.0, 12.4 and 9.4 ps) and pin order pass, ``closure-4.rst``
