.. ============================================================================
.. route-6.rst : routing of the fourth pass and the first whole sign-off run
.. ============================================================================

===========================================================
Routing of the fourth pass and the first whole sign-off run
===========================================================

The fourth pass routes ``cts-9``, the clock trees of ``place-10`` with the committed flow of commit
1230f87 (RTL e080930, the outline of specification 12.1). Global and detailed routing ran at 12
threads with the settings of that commit. Every figure rests on the SRAMs' typical-only views and is an
estimate.

Global routing (``route-6``)
============================

Global routing converged with no overflow in 30 iterations and took 10 minutes, against 40 for
``route-5``. Antenna repair on the global routes inserted 13,190 diodes and 763 jumpers in five rounds
and left 60 violations to detailed routing. With global routing parasitics and no repair after the
tree, setup is further from closure than on ``route-5``:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 11155195 um
   worst slack max -3.69
   worst slack min -0.16
   tns max -219.47

The worst paths of ``route-5`` at this stage, timed again from its database with global routing
parasitics, fall into two groups. The readback select leaves ``acr_regs`` at the west end, crosses the
band to lane 3's ``acr_delay_model`` and comes back to ``readback_data`` in one ``clk_core`` cycle
(-2.83 ns). Inside the lanes, gates of the smallest drive carry nets of 0.05 to 0.12 pF with slews
above 1 ns (``u_weight``'s products, ``u_model``'s step delay, -1.2 to -2.1 ns). No repair runs at
global routing (``SKIP_INCREMENTAL_REPAIR``), so both wait for the ECO stage.

Detailed routing
================

Detailed routing reached no violations in 17 iterations and took 1 hour 57 minutes. Two antenna rounds
followed. The first inserted 1,029 diodes for 198 violations and the second 447 for 50, and each routed
the changed nets again to no violation, in 13 and 9 iterations. The stage took 3 hours 9 minutes.

.. table:: Detailed routing violations of ``route-6``, against ``route-5``

   =========  ===========  ===========  ==================
   Iteration  ``route-5``  ``route-6``  ``route-6`` minutes
   =========  ===========  ===========  ==================
   0          107,234      108,514      19
   1          51,700       51,977       21
   2          49,315       49,323       21
   3          11,081       11,017       19
   4          2,474        1,987        5
   5          1,152        665          2
   6          \-           307          2
   7          \-           161          2
   8          \-           103          3
   9          \-           95           3
   10 to 15   \-           25 to 1      6
   16         \-           0            1
   =========  ===========  ===========  ==================

The regions that start one halo inside the logic band (commit 1230f87) are the only change of the
placement from ``route-5``, and from iteration 4 on ``route-6`` has 20% to 42% fewer violations.

Project checks on the routed database (``checks-1``)
====================================================

The project's own checks ran on ``route-6``'s final database and netlist beside the sign-off run:

.. table:: Project checks on the routed design

   ==============  ======  ==============================================================================
   Check           Result  Figure
   ==============  ======  ==============================================================================
   scan shift      PASS    8 chains of 2,768 to 2,769 flops with 1 or 2 lockup latches, 5,606 shift cycles,
                           2,103 s in Icarus
   four-state      PASS    control outputs known from 211 ns after the start of reset
   utilization     PASS    45.95%: cells 1,769,877 um2 and macros 2,467,020 um2 on a core of 9,220,906 um2
   chain balance   PASS    2,768 to 2,769 flops, 0.0% apart
   ==============  ======  ==============================================================================

The chain balance failed at first. Its trace through the database stopped at the AND gate that holds
``scan_out[0]`` low outside shift, which the stitch has added since commit 1da73fc, and reported that
chain 0 reached no scan input after its last flop. The script now follows that gate (commit 035ad08),
and the figure above is from the corrected script. Until this run the check had only read the
stitch's chain table.

ECO stage on the routed database (``eco-1``)
============================================

``make eco`` (commit 102a59d) ran on ``route-6``'s routed database at 4 threads beside the sign-off
run. It extracts the layout with the kit's maximum and minimum RC rules for the slow and fast corners,
and times it with the flow's constraints, in which ``scan_en`` is free, so shift paths are repaired too.
Before any repair the extracted layout read:

.. code-block:: text

   worst slack max -3.82
   worst slack min -0.32

``repair_design`` resized 396 cells and inserted 79 buffers for 425 slew, 94 capacitance and 12 fanout
violations, which left setup at -2.60 ns. Setup repair then resized 803 cells, cloned 114 and split 4
loads, and stopped with 88 endpoints short:

.. code-block:: text

      Iter   |  Area    |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |  +0.0%   |   -2.599 |     -105.1 |     -369.8 |    538 | u_regs/readback_data[9]
       final |  +0.1%   |   -0.996 |      -24.8 |      -34.8 |     88 | u_lane[3].u_shadow/shadow_word[...]
   [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair inserted 335 buffers and closed every hold path at the fast corner with its 0.05 ns margin.
The worst hold path before it ended at the accumulator SRAM's ``din0[27]`` (-0.318 ns). 3,186 nets
whose pins moved or changed lost their wires for routing again. While detailed routing read the
database, it reported 67 wires as non-orthogonal (DRT-1010) on nets of the accumulator and the solver.
The stage was stopped in that step to free memory for the sign-off run (below), so it has no routed
result, and its slack figures come from its own extraction before rerouting.

The path that repair could not close is the one that ``cts-7`` already showed before the tree's repair:
``haddr`` arrives 10 ns into the ``hclk`` cycle, is decoded in ``acr_regs`` at the west end and selects
the antenna and register in lane 3's shadow unit at the east end, whose read word is registered at the
end of the address phase. On ``route-5`` the same kind of path, from ``haddr`` to the solver's shadow
word, was four gates of decode followed by a chain of repeaters. Registering the decoded address and taking the read word one cycle later, with one wait state
on shadow reads, removes it from the address phase. That RTL change is asked for by this report and is
not made yet.

Whole sign-off run (``signoff-1``)
==================================

The first whole run, ``signoff run signoff/acr.toml -D variant=base -j 9 --record``, started on
``route-6``'s final database beside the ECO stage and the scan simulation. After 56 minutes the kernel
ran out of memory and killed the signoff process itself, which held 16.3 GB, while the ECO stage held
12 GB and the DRC and LVS decks another 10 GB:

.. code-block:: text

   Out of memory: Killed process 20923 (python3) total-vm:20829928kB, anon-rss:16309592kB

By then these checks had ended, and their verdicts stand as the run printed them:

.. table:: Checks that ended before the first attempt was killed

   ==========  ======  ==============================================================================
   Check       Result  Figure or cause
   ==========  ======  ==============================================================================
   design      PASS    14 of 14
   bench       PASS    17 of 17
   size        OPEN    174,150 logic cells against 111,000 (pending row ``acr:size:cells``)
   coverage    PASS    3 of 3
   structure   PASS    7 of 7, 12 listed latches, 1 listed unread input
   equiv       PASS    6 of 6, with ``scan_en`` and ``test_mode`` at 0
   mutants     PASS    3 of 3, the three known survivors in control
   grid        PASS    7 of 7
   gatesim     PASS    24 of 24 on the synthesized and the final netlist
   antenna     FAIL    33 nets, all at SRAM data inputs on met4 (ratio up to 15,698 against 9,407)
   placement   PASS    4 of 4
   power       PASS    5 of 5 (activity without cell delays, SRAM power from Liberty, an estimate)
   crossings   PASS    8 of 8
   macros      PASS    11 of 11
   ==========  ======  ==============================================================================

``lock`` was N/A, because the scratch checkout that the run used has no lock folder beside it. The
ECO stage, whose rerouting had reported 67 non-orthogonal wires (DRT-1010) and not yet started its
first iteration, and the orphaned decks were stopped, and the whole run was started again alone at
12 jobs.

The second attempt (``signoff-2``, the same command at 12 jobs with nothing beside it) had passed
design, bench, coverage, structure, mutants, equiv, crossings and gatesim, kept ``size`` open and failed
``antenna`` with the same 33 nets when this record was written. It had not ended, so no whole run is
recorded in ``runs/signoff.csv`` yet. Partial runs of the timing and deck groups were started beside it
(``--only timing``, ``--only decks``) and had not ended either.

Clock trees on the routed database
==================================

The project's clock report ran on the final database with the parasitics that the partial timing run
extracted at the three corners. At ss every clock misses the insertion limit by more than on ``cts-9``,
and skew within ``clk_core`` and ``hclk`` now misses as well. The crossings pass:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20170    3.436    3.983    4.581    1.145
   clk_smp   slow        318    3.723    3.954    4.354    0.631
   hclk      slow       1704    3.852    4.290    4.732    0.880
   clk_scan  slow      22192    3.436    4.006    4.732    1.296
   clk_smp > clk_core   slow          322      579      0.582
   clk_core > clk_smp   slow           37       71      0.268
   CLOCK REPORT FAIL: 9 misses

Reading the SPEF files, OpenSTA did not find 1,001 nets (STA-1650), whose names in the files repeat
their module's prefix, such as ``u_solver/u_solver/hclk_tap_row0_26751_delay_0_26818``. They include
delay buffers of the tap balance, so part of each tree was timed without its wires, and the figures
above are not final. The placement estimate on ``cts-9`` gave 4.12 to 4.20 ns and 0.33 to 0.59 ns of
skew. The estimate takes every clock wire as met3, and the layers that the router gave the clock nets
were not examined.

The hold-cell report on the same database and parasitics passes: 178 cells, 0.13% of the standard-cell
area (crossing 5, SRAM pin 1, scan 81, port 91, none unclassified), as on ``cts-9``, since routing adds
no hold cell.

What was not run
================

The whole sign-off run did not complete in this session, so ``slack``, ``clocks``, ``electrical``,
``routing``, ``ir``, ``drc`` and ``lvs`` have no verdict on this database, and ``runs/signoff.csv`` is
still empty. The ECO stage has no routed result. The hand-off views were not built.
