.. ============================================================================
.. handoff-1.rst : hand-off views of the clock-tree database
.. ============================================================================

=========================================
Hand-off views of the clock-tree database
=========================================

No routed database of the current RTL exists, so run ``handoff-1`` wrote the hand-off views from the
clock-tree database of ``cts-11`` (``4_cts.odb``), with parasitics estimated from placement and no SPEF.
The GDS was streamed from the same database by the flow's own GDS step, as the flow variant ``ctsview``.
The three checks of the views and their fault cases were run on the result. Timing figures rest on
placement parasitics and the SRAMs' typical-only views, so they are estimates. The commands were:

.. code-block:: text

   make handoff NUM_CORES=2 HANDOFF_ODB=.../4_cts.odb HANDOFF_GDS=.../ctsview/6_final.gds HANDOFF_SPEF=
   make handoff-check NUM_CORES=2 HANDOFF_ODB=.../4_cts.odb HANDOFF_SPEF=
   make handoff-abstract-fault handoff-pins-fault
   make handoff-liberty-fault NUM_CORES=2 HANDOFF_ODB=.../4_cts.odb HANDOFF_SPEF=

Causes and fixes
================

The earlier target wrote each mode's SDC with ``write_sdc`` at tt only. That keeps every port delay as a
budget against a register's clock pin (``-reference_pin``), so the file was neither plain numbers nor
right at ss or ff. The hand-off SDCs now add the pin's clock arrival at the corner to each input delay
and take it from each output delay, one file per mode and corner. With the project's SDC and the hand-off
SDC read on the same database, every port's worst slack agreed as follows.

.. code-block:: text

   mode   corner         port paths  largest slack difference
   func   tt_025C_1v80   508         0.1 ps
   shift  tt_025C_1v80   529         0.1 ps
   func   ss_100C_1v60   508         0.1 ps
   shift  ff_n40C_1v95   529         0.1 ps

The mean arrival is measured when the SDC is read. With the parasitics estimated after the SDC, the
SDC chose another reference register than with them estimated first, and ``shift`` at tt then
differed by up to 38 ps, so the views read the parasitics first.

The timing model counted the SDC's 20 fF output load twice in clock to output, once in the arrival and
again along the load axis of its tables. The error is largest on the outputs driven by
``clkdlybuf4s15_1`` (all of ``hrdata``, ``hreadyout`` and ``hresp``). The models are now written without
``set_load`` as well as without ``set_driving_cell``.

``write_abstract_lef -bloat_occupied_layers`` covered met5 with one obstruction over the whole block, the
supply straps included. The met5 obstruction is now the 81 bands between the 80 straps.
``write_timing_model`` wrote ``VDD`` and ``VSS`` as signal inputs, which are now ``pg_pin``. It applies
no timing derate, so the model's arcs match the database without derates.

The table gives each change at tt, on the same database. The model's figures before the change come from
the same session with ``set_load`` kept.

.. table:: Before and after

   ================================  =================================================  ==========================================
   View                              Before                                             After
   ================================  =================================================  ==========================================
   SDC port delays                   Reference pins, tt only                            Numbers, each mode at each corner
   Clock to output at 20 fF          Up to 133.4 ps over the database, 68 of 904 arcs   Within 17.0 ps, every arc within 10 ps
                                     beyond 10 ps or 2%                                 or 2%
   LEF met5 obstruction              Whole block, straps included                       81 bands between the straps
   Model supplies                    Signal inputs                                      ``pg_pin``
   Netlists                          Without supplies                                   With and without supplies
   ================================  =================================================  ==========================================

Checks
======

.. code-block:: text

   PASS abstract: size 4284.44 x 2200.48 um and 274 pins (512 shapes on met2, met3, met5) match the GDS,
        VDD and VSS are met5 supply pins
   PASS liberty ss_100C_1v60: every arc within 10 ps or 2%; 904 arcs of acr_ss_100C_1v60.lib, 904 measured,
        parasitics estimated from placement, largest difference 34.0 ps (m_axis_cmb_tvalid rising_edge clk_smp fall)
   PASS liberty tt_025C_1v80: every arc within 10 ps or 2%; 904 arcs of acr_tt_025C_1v80.lib, 904 measured,
        parasitics estimated from placement, largest difference 17.0 ps (m_axis_cmb_tvalid rising_edge clk_smp fall)
   PASS liberty ff_n40C_1v95: every arc within 10 ps or 2%; 904 arcs of acr_ff_n40C_1v95.lib, 904 measured,
        parasitics estimated from placement, largest difference 11.2 ps (m_axis_cmb_tvalid rising_edge clk_smp fall)
   PASS pin order: 162 south-edge pins on met2 in the fabric's order, s_axis_smp_tdata[7] at x 106.030 um to
        m_axis_cmb_tvalid at x 4181.630 um
   make handoff-check: PASS

The largest model differences are on the clock to output of ``m_axis_cmb_tvalid`` and pass on the 2%
rule, not on the 10 ps rule (34.0 ps of about 4 ns at ss).

Each fault target shows its check failing on a broken copy of its view:

.. code-block:: text

   FAIL abstract: s_axis_smp_tdata[5] on met2 at (116.93, 0.0, 117.21, 2.0) um is in the LEF and not in the GDS
   FAIL abstract: s_axis_smp_tdata[5] on met2 at (113.25, 0.0, 113.53, 2.0) um is in the GDS and not in the LEF
   FAIL liberty ss_100C_1v60: haddr[3] hold_rising hclk rise is 2.324 ns in the model and 2.474 ns in the database
   FAIL liberty ss_100C_1v60: haddr[3] hold_rising hclk fall is 2.254 ns in the model and 2.404 ns in the database
   FAIL pin order: position 52 holds s_axis_smp_tdata[50], the fabric's order has s_axis_smp_tdata[51] there

Not checked
===========

The routed database, its SPEF files and the GDS of the flow variant ``eco`` were not available, so the
reading of the sign-off run's SPEF and the abstract of a routed database are not exercised. The Liberty
check measures the database with the same OpenSTA delay calculation that writes the model, so it shows
that the model was extracted at the right corner and conditions, not that the delay calculation is right.
The models cover ``func`` only, and give no minimum clock to output. The LEF abstract has no antenna
values. ``scripts/load_design.tcl`` also reads the constraints before the parasitics, so the clock and
hold-cell reports take their port budgets from a reference register chosen without wires. The effect on
those reports was not measured.
