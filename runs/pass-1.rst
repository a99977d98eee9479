.. ============================================================================
.. pass-1.rst : first full pass, placement to global routing
.. ============================================================================

==========================================
First full pass, placement to global routing
==========================================

The pass ran the flow of commit 93b2a47 (RTL as of 937ec1f, regions of adcb6ff) on the global placement
``place-3-gp``, through placement repair and the clock trees to global routing, which overflowed. It ran at
8 threads to the tree and at 10 for global routing. Slack figures rest on the SRAMs' typical-only views and
are estimates. The pass has no detailed routing, GDS or whole sign-off run.

Placement repair (``place-3``)
==============================

.. code-block:: text

   [INFO RSZ-0034] Found 4770 slew violations.
   [INFO RSZ-0036] Found 3333 capacitance violations.
   [INFO RSZ-0038] Inserted 12226 buffers in 4962 nets.
   Took 5329 seconds: repair_design -verbose -match_cell_footprint
   Instance count before 254349, after 266575

The repair took twice as long as in ``place-2`` and inserted twice the buffers. A count of the nets of the
global placement with a half-perimeter over 1 mm gives the cause. About 2,600 such nets remain, 1,200 of
them driven by ``acr_regs`` (370 over 2.5 mm), 640 by the delay models and 400 by the solver. With the
registers confined to the column at the west end, every shadow setting runs from there to its lane and
every readback value back, over up to 4 mm. The ports of ``acr_regs`` carry about 1,460 setting bits out
(``sh_delay``, ``sh_rate``, ``sh_weight`` and the rest) and 1,240 readback bits in.

The floorplan check on ``3_place.odb`` passed outline, macro rows, halos, lanes (95.1 to 99.6% of each
lane's cells over its even SRAM), pins, routing layers and 8 chains of 2,703 to 2,704 flops. It failed on
seven ``u_ingress`` sample flops that legalization put into a channel between the south SRAMs, 10 to 25 um
below the band's edge. Cells cover 1.755 mm2, so utilization reads 47.9% before the clock trees.

A trial legalization of ``3_4_place_resized.odb`` with hard placement blockages 40 um deep at every channel
mouth (a hook that is not committed) moved those flops into the band, but then failed its placement check
(``[WARNING DPL-0004] Placed in rows check failed (1312)``), because the tap cells of the rows under the
blockages stand inside them. The finding stays open.

Clock trees and repair (``cts-3``)
==================================

The trees of ``flow/clock_trunk.tcl`` with the tap balance of commit c801894 put 21,672 sinks under 29 taps.
The balance took seven rounds (138 delay buffers) to a target of 3.80 ns at ss and delayed 59 early
registers. Repair after the tree, with the constraints read again, then gave:

.. code-block:: text

   [INFO RSZ-0094] Found 171 endpoints with setup violations.
   WNS -2.034 ns at the start, -0.012 ns at the end of setup repair
   [INFO RSZ-0046] Found 190 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 249 hold buffers.
   worst slack max -0.04
   worst slack min -0.02

The stage took 13 minutes, against a miss of 3.07 ns after ``cts-2``, whose overshooting balance had
delayed the launch clocks. The paths that ``cts-2`` left worst, the solver's product and the delay
model's step, were repaired by sizing. The project's reports on ``4_cts.odb`` (placement parasitics):

.. code-block:: text

   clock     corner    sinks      min     mean      max     skew
   clk_core  slow      19771    3.481    3.837    4.134    0.654
   clk_smp   slow        317    3.916    3.979    4.044    0.128
   hclk      slow       1584    3.785    3.845    3.888    0.102
   clk_smp > clk_core   slow   321 captures   0.372
   clk_core > clk_smp   slow    37 captures   0.325
   CLOCK REPORT FAIL: 5 misses

   cause         cells   area (um2)    share
   crossing         20        200.2    0.01%
   sram              0          0.0    0.00%
   scan            132       1321.3    0.07%
   port             97       1531.5    0.09%
   total           249       3052.9    0.17%
   HOLD CELLS PASS

Every clock misses the 3.5 ns insertion limit at ss, by 0.39 to 0.63 ns, and ``clk_core`` misses the skew
limit by 0.05 ns between a lane 2 interpolator register (3.48 ns) and lane 2's even SRAM (4.13 ns). Skew
at the fast and typical corners (0.27 and 0.37 ns) and both crossing figures pass. The hold report first
left two cells unclassified, each on the output of a reset synchronizer in ``acr_regs``. Such a path is
part of its crossing, and ``scripts/hold_cells.tcl`` now charges it there (commit 98371ab).

Global routing (``route-2``)
============================

Global routing on ``4_cts.odb`` with the layer adjustments of ``flow/global_route_pre.tcl`` did not
converge. The congestion reports after 5, 10 and 15 extra iterations read:

.. code-block:: text

   iteration   overflow   horizontal   vertical
   5             93,017       70,731     22,286
   10            88,317       66,052     22,265
   15            88,277       66,238     22,039

The run was stopped at iteration 15. The overflow lies in the logic band between x = 0 and 2,500 um, and
three quarters of it is on the horizontal layers. A global routing of the global placement alone (no
repair buffers or clock trees, three extra iterations, ``-allow_congestion``) shows the same picture, so it
serves to judge placements quickly:

.. code-block:: text

   layer   resource    demand   usage   overflow
   met1      990071    528282   53.4%      54123
   met2     1083028    525359   48.5%      16257
   met3     1025487    545311   53.2%      21135
   met4      733866    240097   32.7%       4001
   total    3832452   1839049   48.0%      95516

   overflow by x (500 um columns): 0: 20322  500: 11559  1000: 6849  1500: 5741  2000: 1045  2500 on: 23

The overflow falls from the west edge to the centre and the east half is nearly free, which is the shape
of the ``acr_regs`` buses running east from the west column. A trial placement with the registers in the two
channel columns beside the centre (``place-4-gp``, a change to ``flow/macros.tcl`` that is not committed)
cut the total demand by 26%, to 1,354,586, but put 107,518 of overflow into the columns between x = 1,500
and 2,500 um, where the registers' two halves, the solver and the readback of every lane now meet. Nets of
``acr_regs`` and of the solver head the congestion report there.

Neither placement can route. The SRAM rows above and below the logic band are closed to signal routing,
so any vertical cut of the band offers only its height, about 1,260 um, or some 3,600 horizontal tracks on
met1 and met3 after the layer adjustments. The 2,700 setting and readback bits of ``acr_regs`` cross such
cuts on top of each lane's own traffic. The remedy lies in the RTL,
not in the floorplan: settings reach the lanes and the solver over a narrow write bus into shadow registers
kept in each unit, and readback comes back through a word multiplexer in each unit, so that about 300 nets
remain between ``acr_regs`` and the rest. That changes the architecture's register and crossing structure,
so it was reviewed before it was built (specification 9.4 and the design review's section 3), and the RTL
freeze waits for its routed pass.

Routing anyway
==============

A second global routing kept the routes with their overflow (``-allow_congestion``, five extra iterations).
While the band overflowed, the router took the wide rule off the trunk nets ten at a time and ran its five
iterations again for every ten, which was stopped after 40 minutes. With the rule taken off beforehand it
ended after five iterations with 166,840 of overflow (met1 52,187, met2 48,704, met3 49,025, met4 16,924),
and then the stage stopped:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stock stage routes incrementally once more after its power recovery, and that call refuses overflow
whatever the first one allowed. Carrying the overflow to detailed routing would take a global routing stage
of the project's own, for a layout whose detailed routing cannot converge, and the settings were withdrawn
(commit 08b9a04). Routing waits for the register change above.

Revision B at global placement (``place-5-gp``)
===============================================

The first step of revision B (commit ed567ec: shadow registers and readback words in the units, solver
broadcasts unchanged) was synthesized and globally placed with the regions of the pass, and routed
globally from the global placement in the same way as above:

.. code-block:: text

   layer   resource    demand   usage   overflow
   met1      989946    252440   25.5%         15
   met2     1083028    367362   33.9%         52
   met3     1025487    317761   31.0%         27
   met4      733866    143368   19.5%         14
   total    3832327   1080931   28.2%        108

   Total wirelength: 10102428 um (15854544 um for place-3-gp)

The ports of ``acr_regs`` fell from 2,772 to 683 bits, the wire length by 36% and the overflow from 95,516
to 108, spread thinly over the band. The floorplan check passed on this placement, with 8 chains of 2,695
to 2,696 flops. Synthesis gives 178,732 cells, about as before.

With the second step as well (commit 01800b7: per-lane weight ports and a trim bus from the solver), the
same global routing reads 191 of overflow (met1 33, met2 71, met3 54, met4 33) and 9.85 m of wire
(``place-6-gp``), synthesis 178,958 cells, and the floorplan check passes with 8 chains of 2,748 to 2,749
flops and 99.9% of each lane's cells over its even SRAM.

What was not run
================

Detailed routing, the GDS, the routed netlist, the whole sign-off run, the scan shift and four-state
simulations of a routed netlist, the utilization of a routed design, power, IR drop, DRC and LVS.
