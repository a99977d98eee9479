.. ============================================================================
.. integration.rst : placing the Chard-ACR block in the chip top
.. ============================================================================

=======================================================
Chard-ACR Array Combining Receiver: Integration Notes
=======================================================

Chard-ACR (``acr``) combines the sample streams of 16 antennas into one delay-aligned, weighted and
derotated stream. It is one flat block in sky130hd with nine SRAM macros and a 75 MHz core clock. The
sample bus and the combined stream use the south edge, and the AHB-Lite slave, clocks, resets and test
pins the west edge. The function is defined in the Chard-ACR Specification.

1 Outline and placement
=======================

The core measures 4,264.2 x 2,162.4 um (9.221 mm2, aspect 1.97) and is placed with its long side facing
south, toward the sample fabric. The die adds a core margin of at least 10 um on each side, rounded up
to the placement grid, and its exact size is that of the LEF abstract (section 7). Each SRAM keeps a
halo of 6 um, and the SRAMs form two rows with the logic band between them, as listed below.

.. table:: Macro rows

   ===========  ======================================================================  ==================
   Row          Macros, west to east                                                    Orientation
   ===========  ======================================================================  ==================
   North        Lane 0 and 1 odd SRAMs, accumulator SRAM, lane 2 and 3 odd SRAMs,       R0, port 0 south
                equal gaps, flush with the top edge of the core
   Logic band   Lane logic, shared units at the centre, ``acr_regs`` at the west end
   South        Lane 0 to 3 even SRAMs, a channel west of each and one east of the      MX, port 0 north
                last, flush with the bottom edge of the core
   ===========  ======================================================================  ==================

The pins lie on two edges, as listed below. The north and east edges carry no pin.

.. table:: Pin edges

   ======  =====  ==============  ==========  ================================================
   Edge    Layer  Pin size (um)   Pitch (um)  Pins
   ======  =====  ==============  ==========  ================================================
   South   met2   0.28 x 2.0      3.68        Sample bus and combined stream
   West    met3   2.0 x 0.3       5.44        AHB-Lite, clocks, resets and test
   ======  =====  ==============  ==========  ================================================

The south-edge order is fixed by the sample fabric and must be kept. West to east it reads slot 0 I[7]
to I[0], slot 0 Q[7] to Q[0], and so on to slot 7, then ``s_axis_smp_tvalid``, then the combined I[15]
to I[0], Q[15] to Q[0] and ``m_axis_cmb_tvalid`` (Chard-ACR Specification, section 11). Slot ``s`` is
``s_axis_smp_tdata[16s+15:16s]`` with I in the low byte. The 32 pins of lane ``L`` (slots ``2L`` and
``2L + 1``) are centred on the mouth of the channel west of the lane's even SRAM, and the easternmost
channel carries ``s_axis_smp_tvalid`` and the combined stream.

On the west edge ``clk_core`` sits at the middle of the logic band, with ``clk_smp`` four pin pitches
below and ``hclk`` four above. From eight pitches above the middle the AHB-Lite pins run north in the
order ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``haddr``, ``hwdata``,
``hreadyout``, ``hresp`` and ``hrdata``. From eight pitches below it ``rst_core_n``, ``rst_smp_n``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` run south. Buses start at their MSB.

2 Power
=======

The block has no supply ring. Its supply pins (``VDD`` and ``VSS``) are horizontal met5 straps, which
run the full width of the die from the west edge to the east edge and carry the chip grid across the
block. The chip grid must continue each of these straps at both ends, because the static IR
analysis feeds each met5 strap at both ends. The grid layers are given below.

.. table:: Power grid

   =====  ===========  ==========  ==========  ================================================
   Layer  Direction    Width (um)  Pitch (um)  Use
   =====  ===========  ==========  ==========  ================================================
   met1   East-west    0.48        Row         Standard-cell rails
   met4   North-south  1.6         27.2        Straps over the standard cells
   met5   East-west    3.2         54.4        Supply pins, chip grid across the block
   =====  ===========  ==========  ==========  ================================================

The pitch is that between straps of one net, and ``VDD`` and ``VSS`` straps alternate at half of it.
In the feed-point table of the sign-off configuration, written from the routed database, the first
``VSS`` strap is centred at y = 32.64 um and the first ``VDD`` strap at y = 59.84 um, with 40 straps of
each net. The met4 ring of each SRAM is walled in by the met4 obstructions of the macro and is reached only by
vias from the met5 straps that cross it.

The workload of the testbench draws 292.8 mW on the routed database of run ``route-14`` (run
``signoff-6``, release 1.0), and the static IR drop there is 17.3 mV (0.96%) on ``VDD`` and 17.7 mV (0.98%)
on ``VSS``,
fed at both ends of every met5 strap. Both figures rest on the SRAMs' typical-only views and on 6 mW for
each SRAM, and are estimates.

Signals are routed on met1 to met4 only. Over the block, met5 carries supply only, and the chip must
route no signal there. Static IR drop is analysed with each SRAM taken as 6 mW, against the
specification's limit of 3% per rail.

3 Clocks
========

The block has three functional clocks and one scan clock, listed below. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps.

.. table:: Clocks

   ============  ===============  ===========  ======================  =====================  ===========================
   Clock         Frequency (MHz)  Period (ns)  Setup uncertainty (ns)  Hold uncertainty (ns)  Relation
   ============  ===============  ===========  ======================  =====================  ===========================
   ``clk_core``  75               13.333       0.40                    0.05                   One PLL with ``clk_smp``
   ``clk_smp``   37.5             26.666       0.80                    0.05                   Half of ``clk_core``
   ``hclk``      50               20.0         0.60                    0.05                   Asynchronous
   ``clk_scan``  20               50.0         1.50                    0.05                   Shift, all three clock pins
   ============  ===============  ===========  ======================  =====================  ===========================

``clk_core`` and ``clk_smp`` must come from one PLL with their rising edges aligned. Every path between
them is timed both ways with no synchronizer. ``hclk`` is asynchronous to both, and its crossings are
synchronized and bounded inside the block. In scan shift the clock multiplexers of the chip drive one 20 MHz
scan clock onto all three clock pins.

The three trees are built to one common insertion target. The latency of each tree at each corner is
given below as the mean and the latest arrival at its registers and SRAM clock pins, on the routed
database of run ``route-14`` with the parasitics that its sign-off run extracted (run ``checks-5``). The
figures rest on the SRAMs' typical-only views and are estimates, and the timing models of the hand-off
give the same latency as their clock tree paths.

.. list-table:: Clock latency by corner, mean and latest arrival, route-14
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - ``clk_core``
     - 3.786, 4.097
     - 2.107, 2.281
     - 1.374, 1.489
   * - ``clk_smp``
     - 3.888, 3.953
     - 2.138, 2.177
     - 1.389, 1.417
   * - ``hclk``
     - 3.935, 4.157
     - 2.177, 2.297
     - 1.413, 1.469

The specification limits insertion to 3.5 ns at ss, skew within a domain to 0.6 ns, and the arrival of
``clk_smp`` and ``clk_core`` at their crossing registers to within 0.6 ns of each other. On ``route-14``
the crossings differ by at most 0.269 ns, and the skew is 0.132 ns in ``clk_smp`` and 0.384 ns in
``hclk`` at ss, while the skew of ``clk_core`` (0.620 ns), the spread of the three trees in ``shift``
(0.680 ns) and the insertion miss their limits and stay open items. The chip
must balance its clock roots against the insertion delay of the block as the timing model gives it
(section 7).

4 Resets and the sample stream
==============================

Each clock domain has an active-low reset. The effect of each reset alone is given below (Chard-ACR
Specification, section 10.2).

.. table:: Resets

   ==============  ============  ==================================================================================
   Reset           Domain        Effect
   ==============  ============  ==================================================================================
   ``rst_core_n``  ``clk_core``  Asserted asynchronously, released at the third rising edge of ``clk_core``. Clears
                                 the lanes, combiner, accumulators, solver and carrier loop, and beats are dropped.
                                 After the release the core loads all shadow registers once
   ``rst_smp_n``   ``clk_smp``   Asserted asynchronously, released at the second rising edge of ``clk_smp``. Clears
                                 the beat parity and count, the frame being assembled and the output register
   ``hresetn``     ``hclk``      Released synchronously to ``hclk`` and used directly. Clears the shadow registers
                                 and the AHB-Lite slave, and the core keeps its settings
   ==============  ============  ==================================================================================

The AHB system must release ``hresetn`` synchronously to ``hclk``, as AMBA requires.

``rst_smp_n`` is also the stream reset of the sample fabric. The fabric must restart its antenna
rotation with ``rst_smp_n``. After ``rst_smp_n`` rises, the fabric must hold ``s_axis_smp_tvalid`` low
for at least eight ``clk_smp`` cycles and then send an even beat first, in which slot ``s`` carries
antenna ``s``. A fabric that cannot meet this leaves the beat parity to be found and corrected by software
through the ``BEAT`` register. Neither stream has back-pressure.

5 Modes and test
================

The block has two modes, set by two pins as listed below.

.. table:: Modes

   =========  ===========  =============  ==========================================  ================
   Mode       ``scan_en``  ``test_mode``  Clocks                                      Use
   =========  ===========  =============  ==========================================  ================
   ``func``   0            0              ``clk_core``, ``clk_smp``, ``hclk``         Normal operation
   ``shift``  1            1              ``clk_scan`` on all three clock pins        Scan shift
   =========  ===========  =============  ==========================================  ================

The chip must hold ``scan_en`` and ``test_mode`` low in normal operation. In ``test_mode`` each domain's
internal reset comes straight from its pin, and the three resets must be held inactive through a shift.
Outside ``shift``, ``test_mode`` is not a specified mode.

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. They are stitched by location after
global placement, and each chain starts and ends near the scan pins on the west edge. The chains are cut
into eight strips of equal flop count, and the specification limits the spread of their lengths to 10%.
Where a chain passes from one clock tree to the next, it goes through a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, named ``lockup_<chain>_<n>``). The chains of run ``route-14`` are listed
below.

.. table:: Scan chains of run route-14

   =====  ===============  ================  =====  ===============
   Chain  Input            Output            Flops  Lockup latches
   =====  ===============  ================  =====  ===============
   0      ``scan_in[0]``   ``scan_out[0]``   2,785  2
   1      ``scan_in[1]``   ``scan_out[1]``   2,786  2
   2      ``scan_in[2]``   ``scan_out[2]``   2,785  2
   3      ``scan_in[3]``   ``scan_out[3]``   2,786  2
   4      ``scan_in[4]``   ``scan_out[4]``   2,786  2
   5      ``scan_in[5]``   ``scan_out[5]``   2,785  1
   6      ``scan_in[6]``   ``scan_out[6]``   2,786  1
   7      ``scan_in[7]``   ``scan_out[7]``   2,786  1
   =====  ===============  ================  =====  ===============

A lockup latch is open in the low phase of the tree that launches into it, so its output changes half a
scan period after the launching edge, and the next tree's flop holds its bit whatever the difference in
insertion delay between the trees. A latch drives only the scan-data input of the next chain's first
flop, so the ``func`` constraints, and the hand-off SDCs of ``func``, bound its path to 25 ns with no hold
check. The SRAMs and the flops of the
synchronizers are outside the chains. Each ``scan_out`` is gated by ``scan_en`` and stays low in
``func``.

In ``shift`` all data inputs have an input delay of 10.0 ns maximum and 0.5 ns minimum, and all outputs
an output delay of the same values, against ``clk_scan``. The three resets count from the edge of
``clk_scan`` with the same input delays and are bounded to one scan period after the latest arrival.

6 Port budgets
==============

The functional port budgets are given below (Chard-ACR Specification, section 11). They count from the
mean arrival of the clock at the registers of the block, not from the clock pin. All inputs are driven
by ``sky130_fd_sc_hd__buf_4`` and all outputs drive 20 fF. Transitions are held to 1.5 ns in the block.

.. table:: Port budgets in func

   ================  ===============================================  ============  ================  =================
   Interface         Ports                                            Clock         Input max, min    Output max, min
                                                                                    (ns)              (ns)
   ================  ===============================================  ============  ================  =================
   Samples           ``s_axis_smp_tdata[127:0]``,                     ``clk_smp``   12.0, 1.0
                     ``s_axis_smp_tvalid``
   Combined stream   ``m_axis_cmb_tdata[31:0]``,                      ``clk_smp``                     12.0, -1.0
                     ``m_axis_cmb_tvalid``
   AHB-Lite inputs   ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,      ``hclk``      10.0, 0.5
                     ``hwrite``, ``hsize[2:0]``, ``hready``,
                     ``hwdata[31:0]``, ``hresetn``
   AHB-Lite outputs  ``hrdata[31:0]``, ``hreadyout``, ``hresp``       ``hclk``                        10.0, 0.5
   Core reset        ``rst_core_n``                                   ``clk_core``  10.0, 0.5
   Sample reset      ``rst_smp_n``                                    ``clk_smp``   10.0, 0.5
   Test inputs       ``scan_en``, ``test_mode``, ``scan_in[7:0]``     ``clk_core``  10.0, 0.5
   Test outputs      ``scan_out[7:0]``                                ``clk_core``                    10.0, 0.5
   ================  ===============================================  ============  ================  =================

The output minimum of -1.0 ns on the combined stream gives the fabric 1.0 ns of hold. ``rst_core_n`` and
``rst_smp_n`` count from the clock edge itself, because they are asynchronous, and each is bounded to one
period of its domain after the latest arrival at the pin. ``hresetn`` is timed like the other AHB-Lite
inputs, and its path into the core is bounded to one core period after the latest arrival.

6.1 Hold at the ports
---------------------

The hold that each input needs is given below after the rising edge at the block's clock pin, as the
largest value of the timing model's hold tables of run ``route-14`` (``handoff-4``, release 1.0). The values include
the block's own clock insertion, so a chip that balances its clock roots against that insertion (section
3) meets them with the input minimums of section 6. They rest on the SRAMs' typical-only views and are
estimates.

.. table:: Hold after the clock pin's edge, route-14

   ===============================  ===========  =======  =======  =======
   Inputs                           Clock        ss (ns)  tt (ns)  ff (ns)
   ===============================  ===========  =======  =======  =======
   ``s_axis_smp_tdata[127:0]``      ``clk_smp``  3.039    1.687    1.100
   ``s_axis_smp_tvalid``            ``clk_smp``  0.335    0.104    0.091
   AHB-Lite inputs but ``hresetn``  ``hclk``     3.250    1.841    1.177
   ``hresetn``                      ``hclk``     4.024    2.160    1.344
   ===============================  ===========  =======  =======  =======

7 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff/`` from the database and parasitics of the
last sign-off run, and stops when no sign-off run exists. The sign-off run reads the layout flat, so the
netlists, the SPEF and the constraints share its names.

.. table:: Hand-off views

   ===========================  ========================================================  ===========================
   File                         Content                                                   Source
   ===========================  ========================================================  ===========================
   ``acr.gds``                  Layout                                                    Signed-off database
   ``acr.v``                    Routed netlist without supplies, taps and fill            Sign-off database
   ``acr.pg.v``                 Routed netlist with supply pins and every cell            Sign-off database
   ``acr_<corner>.spef``        Parasitics, one file per corner                           Sign-off run
   ``acr.lef``                  Abstract with pins, obstructions and supply pins          Sign-off database
   ``acr_<corner>.lib``         Timing model of cell ``acr`` in ``func``, one per corner  Sign-off database and SPEF
   ``acr_<mode>_<corner>.sdc``  Stand-alone constraints, one file per mode and corner     Mode constraints
   ``acr_pins.txt``             South-edge pin order, with the x position and layer       Sign-off database
   ===========================  ========================================================  ===========================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, and the modes ``func`` and
``shift``.

The LEF abstract gives the die size, each signal pin on its layer, and ``VDD`` and ``VSS`` as ``USE
POWER`` and ``USE GROUND`` pins made of their met5 straps (section 2). met1 to met4 are obstructed over
the whole block. met5 is obstructed only between the straps, so the chip grid can join the straps while no
chip signal crosses the block on met5. The abstract has no antenna values.

Each SDC stands alone and sources no tool helper. The port budgets of section 6 count from the mean clock
arrival at the registers, and in the hand-off SDC each port delay is a plain number against the clock
pin: the budget plus that arrival for an input, and the budget less it for an output. The arrival differs
between corners, so each file holds at its own corner only.

Each timing model is written in a session that loads its corner alone. With several corners loaded, the
fast model would take the slow corner's clock to output. The models are written from the functional
constraints without the driving cell and the output load, and with the clock source latency at zero. A
driving cell at the clock pin would be counted into every arc, and the output load would be counted twice
in the clock to output, once in the arrival and again through the load axis of the model's tables. The
arcs include the clock insertion delay of the block. The model carries no timing derate, so the chip must
derate the ``acr`` instance as it derates its own cells, which also covers the 5% of the block's own
constraints. The 10% that those constraints give the SRAMs is not in the model. ``VDD`` and ``VSS`` are
supply pins of the model.

The SRAM macros have timing views at the typical corner only, and the hand-off models read the flow's
copies of those views (section 8) at all three corners. The timing figures of all views are therefore
estimates. The design is not signed off, and its open items are kept in the Targets table of the
repository overview.

7.1 Checks of the views
-----------------------

Three checks read the views in ``build/handoff/`` and the database they came from, as listed below.
``make handoff-check`` runs all three, and each has a ``-fault`` target that shows it failing on a broken
copy of its view.

.. table:: Checks of the hand-off views

   ======================  ===============================================================================
   Target                  Rule
   ======================  ===============================================================================
   ``handoff-abstract``    The LEF size equals the GDS boundary, and every pin shape of the LEF equals a
                           pin shape of the GDS on the same layer and with the same label, and the
                           reverse. ``VDD`` and ``VSS`` are met5 supply pins.
   ``handoff-liberty``     At each corner, the setup and hold of each input, the clock to output of each
                           output at its SDC load, and the insertion delay of each clock agree with the
                           block's own timing of the database without derates, within 10 ps or 2%. Every
                           arc of the model must have a path in the database, and the reverse.
   ``handoff-pins``        The south-edge pins follow the fabric's order of section 1, all on met2.
   ======================  ===============================================================================

8 SRAM macros
=============

The block uses two SRAM macros from the ``sky130_sram_macros`` library of the kit, listed below.

.. table:: SRAM macros

   ======================================  =====  ===============  ======================================
   Macro                                   Count  Size (um)        Use
   ======================================  =====  ===============  ======================================
   ``sky130_sram_2kbyte_1rw1r_32x512_8``   8      683.1 x 416.54   Delay SRAMs, even and odd per lane
   ``sky130_sram_1kbyte_1rw1r_32x256_8``   1      479.78 x 397.5   Long accumulators
   ======================================  =====  ===============  ======================================

Only typical views (``TT_1p8V_25C``) exist for both macros, and their cell delays carry a derate of 10%
in the constraints. Port 0 is used on ``clk_core`` and port 1 is deselected. The flow reads copies of
the LEF and Liberty views of the kit, in which all inputs carry an antenna gate area and the input
transition limit is 0.5 ns instead of 0.04 ns. The GDS of the macros is taken from the kit unchanged.
