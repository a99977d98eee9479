.. ============================================================================
.. route-10.rst : the whole run of 77c51ae, placement to detailed routing
.. ============================================================================

=================================================
Whole run of 77c51ae: placement to routing
=================================================

``make signoff`` ran from a clean checkout of commit 77c51ae (the registers in the north of the west
column, under a partial blockage during global placement, ``closure-2.rst``), started at 05:55 UTC, with
the thread counts that ``flow/signoff.mk`` pins: 12 for placement and the tree, 15 for routing and the
ECO stage. Its stages are named ``place-14``, ``cts-23``, ``route-10``, ``eco-2`` and ``signoff-4`` in the
run table. Every timing figure rests on the SRAMs' typical-only views and is an estimate. Wall times are
read from the file times of each stage's database.

1 Stage times
=============

.. list-table:: Wall time by stage
   :header-rows: 1

   * - Stage
     - Wall time
     - Note
   * - Synthesis
     - 3 min 09 s
     - 
   * - Floorplan, pins, global placement
     - about 2 min
     - global placement itself 34 s
   * - Placement repair (``3_4_place_resized``)
     - 39 min 24 s
     - ``repair_design`` alone 2,347 s, at 240% CPU with 2,257 s of system time
   * - Detailed placement
     - 3 min 04 s
     - 
   * - Clock trees (``cts-23``)
     - 11 min 41 s
     - 
   * - Global routing with antenna repair
     - 24 min 36 s
     - pin access about 9 min, routing 8 min 33 s
   * - Detailed routing to no violation
     - about 65 min
     - 21 iterations; the antenna rounds follow

The whole routing stage took 2 h 08 min: the first detailed routing 55 min 33 s after 5 min 41 s of pin
access, and the two antenna rounds, each routing again from the router's first passes, 32 min and 22 min.
The run stopped at the ECO stage (section 5), so no sign-off run followed.

2 Placement and the tree
========================

Placement repair found 3,280 slew and 1,483 capacitance violations, resized 3,249 cells and inserted
6,270 buffers on 3,440 nets. It took 39 min, against 17 min in ``place-12`` at the same 12 threads, with
2,257 s of system time in 2,347 s of wall time. The same stage run on the same database at 3 threads
gave the identical database (same checksum) in 55 min, but it ran at the lowest priority beside detailed
routing, so the two times do not compare and the cause of the slow run is not found.

The tree stage took 11 min 41 s, repaired 87 setup endpoints and inserted 257 hold buffers, and ended at
-0.01 ns setup and +0.04 ns hold with placement parasitics (flow report). The clock report on its
database, with placement parasitics:

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      20154    3.515    3.818    4.009    0.494
   clk_smp   slow        318    3.701    3.784    3.868    0.167
   hclk      slow       1706    3.698    3.800    3.937    0.239
   clk_scan  slow      22178    3.515    3.816    4.009    0.494   (shift)
   clk_smp > clk_core   slow   321 captures   0.284
   clk_core > clk_smp   slow    37 captures   0.154
   CLOCK REPORT FAIL: 3 misses

The insertion misses 3.5 ns on every clock, by 0.37 to 0.51 ns, and is 0.06 to 0.14 ns later than
``cts-22``'s trial on ``place-12`` (3.866, 3.775 and 3.802 ns before repair). Skew and the crossings
stay within 0.6 ns.

3 Global routing
================

Global routing reached no overflow in its routing time of 8 min 33 s; ``route-9`` on ``place-12``'s tree
had needed 42 congestion iterations, and ``route-8b`` had left 74 overflow at the west end.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   met1     1049747   292359     27.85%    0
   met2     1145724   418720     36.55%    0
   met3     1233465   315784     25.60%    0
   met4      776910   164085     21.12%    0
   Total wirelength 11,293,692 um on 184,250 nets
   worst slack max -1.05, tns max -64.69, worst slack min 0.02
   clock clk_core latest 4.190 ns at ss (midpoint 3.991 ns)
   clock clk_smp  latest 4.100 ns at ss (midpoint 3.904 ns)
   clock hclk     latest 4.135 ns at ss (midpoint 3.938 ns)

The worst setup paths were lane 2's and lane 3's Farrow outputs into their weight multiplies (-1.05 and
-0.88 ns) and the readback word of ``acr_regs`` (-0.72 ns). The antenna repair found 2,224 violations
and put in 691 jumpers and 12,834 diodes over five iterations, as many as ``route-9`` (13,011); 10 nets
were left to detailed routing. The repair did not change with the floorplan, as its cause (long runs
that end at small gates, ``closure-1.rst``) predicts.

4 Detailed routing
==================

.. list-table:: Violations by iteration, ``route-10``
   :header-rows: 1

   * - Iterations
     - Violations
   * - 0 to 6
     - 111,634; 54,959; 50,998; 11,666; 2,951; 921; 468
   * - 7 to 13
     - 363; 189; 145; 122; 121; 100; 55
   * - 14 to 20
     - 51; 51; 7; 7; 5; 5; 0
   * - antenna round 1 (220 violations, 1,216 diodes)
     - 12,755 after iteration 0, 0 after 28 iterations
   * - antenna round 2 (71 violations, 674 diodes)
     - 2,273 after iteration 0, 0 after 10 iterations

Detailed routing converged for the first time since the fourth pass: no violation after 21 iterations in
55 min, against ``route-9b``'s 880 after 17 iterations in 3 h 15 min. The west-end stack that had held
``route-9b``'s last violations (``closure-2.rst``) is gone. 59 nets still broke the antenna rule after the
second round, which the stage allows no more of. The routed wirelength is 8,455,008 um with 1,444,959
vias.

5 Timing of the routed database and the ECO stage
=================================================

The ECO stage (``flow/eco.tcl``) extracted the routed database at the slow and fast corners and read it
at -3.47 ns setup (TNS -180.26 ns) and -0.07 ns hold. Its repair then found 468 slew, 3 fanout and 81
capacitance violations, resized 436 cells and inserted 84 buffers, took setup from -2.616 to -2.138 ns
with 18 endpoints left, and hold to +0.050 ns with 29 hold buffers. The incremental global routing of
the changed nets then stopped the stage:

.. code-block:: text

   eco: 2119 nets to route again
   [ERROR GRT-0029] Pin u_lane\[1\].u_correlator/load_slew7296/X does not have geometries below the max
   routing layer (met4).
   Error: eco.tcl, 143 GRT-0029

``make signoff`` ends when its build fails, so no sign-off run read this database (``eco-2``). Two more
tries of the stage on the same database ended with the same error on the same pin: with the router's
pin access run again before the incremental routing, and with the incremental routing started only
after the repair. The same error stopped the trial of repair with global-routing parasitics in global
routing (``grt-rep-1``), inside the repair's parasitic update. A probe that ran the stage's repair on the
same database and listed the new instances found the cause: ``load_slew7296`` is a
``sky130_fd_sc_hd__probe_p_8``, whose output pin lies on met5 alone, above the routing layers. The stage
reads the Liberty views itself and never applied the kit's list of cells not to use, which the flow's
own stages apply and which names the probe cells; the trial's script lacked it too. The probe's repair
also brought in ``a22o_2``, ``a41oi_2``, ``o41ai_2``, ``buf_1`` and ``clkbuf_1`` cells, which the flow
had not used before but which are allowed. ``flow/eco.tcl`` now applies the list.

The worst path of the routed database is the readback select, as in ``eco-1``:

.. code-block:: text

   u_regs/readback_index[3] (clk_core)                    5.25 ns
     8 repeaters along the band to lane 2's delay model   9.38
     lane 2's readback select (inv, a221oi, a31oi)        12.43
     4 repeaters back to acr_regs                         14.15
     u_regs/_1816_ nand3_1, 0.12 pF, slew 2.81 ns         16.66
     u_regs/readback_data[5]/D                            19.45  required 15.98  slack -3.47

The select leaves the register file at the west end, crosses the band to the lane's shadow words and
returns within one ``clk_core`` cycle. About 3 ns of the path is repeated wire across the band, so
repair alone cannot close it: the repair took the path to -2.138 ns, mostly by mending the slew at
``_1816_``. The fix belongs in the RTL (a register in each lane on the returning word, or on the
select) and is the next item for the timing work. Lane 2's and lane 3's Farrow outputs into their weight
multiplies follow at -1.6 to -1.2 ns before repair.

With the list applied, the stage ran again on the same database (``eco-3``): the same repair (setup
-2.138 ns, hold +0.050 ns), incremental global routing of the 2,119 changed nets without error, and then
detailed routing stopped on 160 non-orthogonal wires (DRT-1010), on nets that the stage's own check had
reported clean before and after global routing, for example ``net77`` on met4 at (3,901.13, 435.2) um and
``m_axis_cmb_tdata[15]`` on met2 at the south edge. The check reads each net's wire by its points and
misses these segments; their cause is not found, and the ECO stage stays open.
