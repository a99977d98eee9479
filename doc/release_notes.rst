.. ============================================================================
.. release_notes.rst : release notes of the Chard-ACR block
.. ============================================================================

=======================================================
Chard-ACR Array Combining Receiver: Release Notes
=======================================================

1 Release 1.0
=============

Release 1.0 hands the ``acr`` block to chip integration as the views below, built from the routed
database of run ``route-14``, a ``make signoff`` of commit 9b34cd3 from a clean clone. The commits after
9b34cd3 on the release branch change records and documents only, so the views rebuild from the release
commit as they are listed here.

The design is not signed off. The sign-off run of the release pass (``signoff-6``) ended with
``SIGNOFF OPEN``: 23 checks pass, among them DRC, LVS, routing, IR drop, the constraints, the bench on
the RTL and the simulation of the routed netlist, and five stay open (section 4). The pass's ECO stage
did not finish, so the views come from the routed database before it, which ``make signoff`` signed off
in its place.

Every timing, power and IR figure below rests on the SRAMs' typical-only timing views, so it is an
estimate. Chapter 8 of the Chard-ACR Integration Notes describes how the views treat those macros.

2 Views
=======

``make handoff`` writes the views into ``build/handoff/`` from the database and parasitics of the
sign-off run, and ``make handoff-check`` checks them (Chard-ACR Integration Notes, chapter 7).

.. list-table:: Views of release 1.0
   :header-rows: 1

   * - File
     - Content
     - Check (run ``handoff-4``)
   * - ``acr.gds``
     - Layout of the routed database, the file that ``signoff-6`` read
     - DRC 3 of 3 and LVS 11 of 11 in ``signoff-6``; ``handoff-abstract``
   * - ``acr.v``, ``acr.pg.v``
     - Routed netlist without and with supply pins, written from the database of ``signoff-6``
     - none reads these files; the database they come from passed LVS and the netlist simulation of ``signoff-6``
   * - ``acr_<corner>.spef``
     - Parasitics at ss, tt and ff, copied from ``signoff-6``
     - ``parasitics`` of ``signoff-6`` (3 of 3); ``handoff-liberty`` reads them
   * - ``acr.lef``
     - Abstract: size, pins, obstructions, met5 supply straps
     - ``handoff-abstract``: pass, size 4,284.44 x 2,200.48 um and 274 pins (512 shapes on met2, met3 and met5) match the GDS
   * - ``acr_<corner>.lib``
     - Timing model of ``func``, one per corner, each written alone
     - ``handoff-liberty``: pass at ss, tt and ff, 904 arcs each within 10 ps or 2%, largest differences 14.5, 11.7 and 9.0 ps
   * - ``acr_<mode>_<corner>.sdc``
     - Stand-alone constraints of ``func`` and ``shift`` per corner
     - ``handoff-liberty`` reads the ``func`` files; no check reads the ``shift`` files
   * - ``acr_pins.txt``
     - South-edge pin order
     - ``handoff-pins``: pass, 162 south-edge pins on met2 in the fabric's order

3 Figures
=========

.. list-table:: Figures of release 1.0
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Function
     - every run passes
     - bench 17 of 17, routed netlist 24 of 24 (``signoff-6``)
   * - Setup at ss
     - 0 ns or better
     - ``func`` -0.129 ns at 5 endpoints (open); ``shift`` met
   * - Hold at ss, tt, ff
     - 0 ns or better
     - met; removal at ss in ``func`` -0.090 ns at 29 endpoints (open)
   * - Clock insertion at ss
     - 3.5 ns or less
     - 4.097, 3.953 and 4.157 ns (open, ``checks-5``)
   * - Skew
     - 0.6 ns or less
     - 0.620 ns ``clk_core``, 0.680 ns in ``shift`` (open, ``checks-5``)
   * - Crossings
     - within 0.6 ns
     - 0.269 and 0.138 ns (``checks-5``)
   * - Clock-pin slew at tt
     - 150 ps or less
     - 182.17 ps at 20 pins (open)
   * - Slew and capacitance
     - Liberty's and the SDC's limits
     - 461 and 31 pins at ss (open)
   * - Antennas
     - none over the rule
     - 45 nets (open)
   * - Hold cells
     - under 8%, every one classified
     - 214 cells, 0.15%, one unclassified (open, ``checks-5``)
   * - Utilization
     - 46% within one point
     - 46.29% (``checks-5``)
   * - Scan chains
     - eight, within 10%
     - 2,785 to 2,786 flops; shift passes (``checks-5``)
   * - Static IR drop
     - 3% per rail
     - 0.96% ``VDD``, 0.98% ``VSS``
   * - Power at the workload
     - \-
     - 292.8 mW
   * - DRC, LVS
     - clean
     - pass
   * - Build time of ``make signoff``
     - 5 hours
     - 5 h 30 min to the summary (open)

Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates.

4 Open items
============

Each open item below stands in ``signoff/pending`` with its figure and cause.

- ECO stage: its detailed routing did not converge after the incremental global routing removed the wires
  of about 480 nets that the repair did not change (``eco-10``). Without it, setup, removal, slew and
  capacitance stay open.
- Setup at ss in ``func``: -0.129 ns at 5 endpoints in the delay models of lanes 0, 1 and 3.
- Removal at ss in ``func``: -0.090 ns at 29 register-file endpoints behind ``hresetn``'s buffer tree.
- Slew and capacitance: 461 and 31 pins at ss, the worst in the register file; two SRAM outputs at ff.
- Clock trees: insertion at ss about 4.1 ns against 3.5 ns after four attempts; skew 0.620 ns in
  ``clk_core`` and 0.680 ns in ``shift``; clock-pin slew at tt 182.17 ps at 20 register-file pins.
- Antennas: 45 nets, most at SRAM data inputs on met4.
- Hold cells: one removal path of the register file's reset has none of the four causes.
- Netlist against RTL: a ``tool:`` row; the check's random simulation reports 45 differences in one
  lane's ``b_power``, where ``make power-cone`` proves the netlist equal to the RTL.
- Build time: ``make signoff`` reached its summary in 5 h 30 min against 5 hours, of which the ECO stage took 58 minutes to a stop by hand.

The chip must derate the ``acr`` instance as it derates its own cells, balance its clock roots against
the insertion delay that the timing models give, and meet the hold at the ports of the Chard-ACR
Integration Notes, section 6.1.
