.. ============================================================================
.. route-1.rst : global routing of the first pass
.. ============================================================================

====================================
Global routing of the first pass
====================================

Run ``route-1`` started global routing on the database of ``cts-2`` with the flow of commit 8742e09: the
layer adjustments of ``flow/global_route_pre.tcl`` (met1 0.45, met2 0.35, met3 0.15, met4 0.10), no
incremental repair, antenna repair afterwards. A second run, ``route-1b``, started from the same database
with lighter adjustments (met1 0.25, met2 0.20, met3 0.10, met4 0.10) as a comparison, from a script that
is not in the repository.

What happened
=============

.. code-block:: text

   met1       Horizontal    1931538        988335          48.83%
   met2       Vertical      1759792       1083028          38.46%
   met3       Horizontal    1299114       1025495          21.06%
   met4       Vertical       868957        733876          15.55%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_trunk_1_out

``route-1`` spent three rounds of 30 extra iterations on overflow, taking the double-width rule off the
clock trunks and taps between rounds, and had not converged after 90 minutes. ``route-1b`` was in its
first round of extra iterations when this record was written. Neither run reached detailed routing, so the
first pass has no routed database, GDS or whole sign-off run.

Cause
=====

Standard-cell area per 100 x 100 um tile of ``cts-2``'s database shows where the cells stand:

.. code-block:: text

   density 60-70%: 54 tiles
   density 70-80%: 15 tiles
   density 80-90%: 13 tiles
   density 90-100%: 25 tiles
   density 100-110%: 3 tiles
   tile 23,10 (x100um): 102%
   tile 18,10 (x100um): 99%

The 41 tiles above 80% lie between x = 1,700 and 2,500 um in the middle of the logic band, around the
central channel column. The shared units (solver, registers, carrier loop, combiner and accumulator
control, about 25,000 cells) are confined by their placement region to the five band columns over the
channels, 293 um wide each, and global placement gathers the connected ones into the central column, so
that column and the inner edges of lanes 1 and 2 are filled solid. The lanes themselves stand at about
35% over their even SRAMs, and the columns over the outer channels are nearly empty (layout picture).

Fix, judged at global placement
===============================

The solver, combiner and accumulator control now have a central region as wide as the accumulator SRAM
above them, cut from the inner edges of the lane 1 and lane 2 columns, and ``acr_regs`` the column over
the westernmost channel (``flow/macros.tcl``). Global placement of the same netlist with these regions
(``place-3-gp``, flow of the commit that carries this record) gives, per 100 x 100 um tile:

.. list-table:: Tiles by standard-cell density after global placement
   :header-rows: 1

   * - Density
     - Old regions (``place-2``)
     - New regions (``place-3-gp``)
   * - 60 to 70%
     - 20
     - 1
   * - 70 to 80%
     - 12
     - 1
   * - 80 to 100%
     - 15
     - 0
   * - over 100%
     - 9
     - 0
   * - highest tile
     - 105%
     - 75%

The floorplan check passes on it, with 99.9% of each lane's cells over its even SRAM. The repair,
clock tree and routing of this placement are the next pass, and global routing is judged before
detailed routing starts.
