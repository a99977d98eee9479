.. ============================================================================
.. closure-2.rst : the west-end stack and the floorplan that removes it
.. ============================================================================

=============================================
Closure, second round: the west-end stack
=============================================

``route-9b`` (``closure-1.rst``, section 5) was stopped after iteration 17 of detailed routing with 880
violations. This record finds where those violations stood and why, and gives the floorplan change that
removes their cause. Global placement trials ran from ``place-12``'s pin-placed database (the flow's
``3_2_place_iop.odb``) at 3 to 4 threads. Densities are the share of a 60 x 60 um bin that standard
cells cover, by overlap, in the west end (x 0 to 720 um, y 960 to 1,440 um); "registers" is
``u_regs`` and "ingress" is ``u_ingress``.

1 Where the violations stood
============================

The detailed router's report after iteration 15 of ``route-9b`` (``5_route_drc.rpt-15.rpt``) listed 492
violations, and every one lay inside one box of 80 x 90 um, x 245 to 323 um and y 1,143 to 1,231 um. The
nets it named were those of the register file (511 references) and of the ingress (213). After iteration
17 the count rose to 880, metal 1 and metal 2 shorts and spacing in the same box. Global routing had
overflowed at the same place in every pass since the sixth (``route-8b``: 74 overflow in the register
column at the west end).

2 Cause
=======

The global placer spreads each region by its own cells, with fillers, to the target density of 0.55.
The register file's region (the west column, 1,518 instances, 17,237 um2 on 403,574 um2, a utilization of
0.043) and the shared region of the band (the ingress with the reset copies, 1,086 instances over the whole
band of 5,617,316 um2) overlap in the west column. Each was spread to full density by itself, so both
reached it in the same bins: in ``place-12``'s global placement, about 51% registers and 29% ingress,
81% in all, at x 240 to 300 um and y 1,140 um. Lane 0's sample pins enter on the south edge at x 106 to
220 um, the mouth of the west column, so the ingress gathers there; the registers are pulled to the same
corner by their settings, which all run east along the band. The box of section 1 is this stack.

3 Trials
========

Each trial changed the floorplan hook of a scratch copy and ran global placement, then, where the table
gives it, global routing with 30 iterations (regions and blockages released, cells legalized). "North"
keeps the register region to the north 40% of the band's height. A partial blockage with a maximum
density of m% caps a region's own cells at about 0.55 - (1 - m/100) of a bin, by these trials.

.. list-table:: Global placement trials at the west end
   :header-rows: 1

   * - Run
     - Change
     - Peak bin: all / registers / ingress (%)
     - Global routing overflow
     - Wirelength after global routing (um)
   * - ``gp-2``
     - none (``place-12``'s floorplan)
     - 75 / 53 / 50
     - 0
     - 9,586,970
   * - ``gp-3``
     - north
     - 71 / 56 / 33
     - 18
     - 9,683,529
   * - ``gp-4``
     - target density 0.45
     - 108 / 46 / 64
     - \-
     - \-
   * - ``gp-5``
     - north, target density 0.45
     - 95 / 46 / 49
     - \-
     - \-
   * - ``gp-6``
     - blockage x 180 to 420, y 1,020 to 1,400 um at 30%
     - 76 / 50 / 29 (registers pushed west)
     - \-
     - \-
   * - ``gp-7``
     - blockage over the west column at 80%
     - 76 / 45 / 44
     - \-
     - \-
   * - ``gp-8``
     - north, blockage over the west column at 80%
     - 61 / 31 / 27
     - 0
     - 9,813,842 (+2.4%)
   * - ``gp-9``
     - north, blockage over the west column at 70%
     - 54 / 28 / 26
     - 0
     - 9,985,893 (+4.2%)
   * - ``gp-10``
     - blockage at 25% over the register region only
     - global placement diverged (``GPL-0305``)
     - \-
     - \-

A lower target density spreads each region further but lets the other region fill the bins it leaves
(``gp-4``, ``gp-5``). Moving the registers north alone moves the ingress with them (``gp-3``). Only the
two together stop both regions from filling the same bins (``gp-8``, ``gp-9``). The legalizer fails
(``DPL-0036``) while the partial blockage stands, so ``flow/release_regions.tcl`` removes it with the
regions after global placement. Removing a region's box in place (``dbBox_destroy``) did not change the
placement; the hook creates the region with its final box instead.

Commit 77c51ae took the north region and the 80% blockage (``WEST_REGION_SHARE``,
``WEST_COLUMN_MAX_DENSITY``). Its first whole run (``place-13``, a clean checkout) reached global
placement before the machine was shut down, and there, with the port buffers that the trials left out,
the ingress followed the registers north and stacked again: 69% (registers 27, ingress 39) at x 240 to
300 um, y 1,320 to 1,380 um, against 81% in ``place-12``.

4 The stack that remains
========================

Global placement of 77c51ae ran twice more from clean checkouts (``make place-gp`` at 7
threads, about 12 minutes each): ``gp-11`` as committed, and ``gp-12`` with ``WEST_COLUMN_MAX_DENSITY``
at 70. Cell area by the instance's origin in the densest bins (% of a 60 um bin):

.. list-table:: Densest bins at the west end, ``gp-11`` and ``gp-12``
   :header-rows: 1

   * - Run
     - Densest bin, by overlap (%)
     - Next bin (%)
     - Registers / ingress peak (%)
     - Wirelength at the end of global placement (um)
   * - ``gp-11`` (80%)
     - 69.5 at x 240 to 300, y 1,320 to 1,380 (ingress 36, registers 24)
     - 63.5 at x 300 to 360, y 1,260 to 1,320
     - 31.2 / 36.7
     - 5,497,582
   * - ``gp-12`` (70%)
     - 70.7 at x 300 to 360, y 1,260 to 1,320 (ingress 27, lane 0's shadow 22, registers 10, lane 0's delay
       model 9)
     - 61.3 at x 180 to 240, y 1,320 to 1,380
     - 19.9 / 38.8
     - 5,592,566 (+1.7%)

The lower cap spread the registers further but not the peak: the ingress took the bins they left, and at
the column's north-east corner, where the odd SRAM of lane 0 starts (x 185 um) and the band turns east,
the ingress, lane 0's shadow registers and delay model and the registers meet. The peak stands about 11
points under ``place-12``'s with either cap, so the whole run went on with 77c51ae as committed, which
costs less wire.
