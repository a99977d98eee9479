.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==============================
Chard-ACR Design Review
==============================

1 Method
========

The plan was read against the requirements by working concrete cases through it by reading and
arithmetic. Only faults that could be shown with a failing case were entered.
A second reading of the plan added three cases (rows 11 to 13). Each fault was checked against the plan,
and the plan was fixed. Rows 14 and 15 are cases simulated on the frozen RTL, where the runs named showed
no fault, so the RTL was left as it is. The testbench runs named below are the ``+test=`` runs of
``tb/acr_tb.sv``.

2 Findings
==========

The table lists each fault, its severity, the fix that went into the specification and the test or run
that covers it.

.. list-table:: Findings
   :header-rows: 1

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - High
     - The SRAMs' met4 ring stripes are walled in by met4 obstructions, so a grid that stops at met4 reaches none of the nine SRAMs (9 x 6 mW with no path).
     - The block carries the chip grid's horizontal met5 straps, met4 straps meet them and the SRAM rings are strapped from them. IR is fed at both ends of each met5 strap.
     - Power-grid stage and its unconnected-supply check in CI; ``signoff`` grid, macros and ir on the first full pass
   * - 2
     - High
     - ``rst_smp_n`` alone, released when the fabric's next beat is odd, swaps antennas 0 to 7 with 8 to 15 unseen.
     - ``rst_smp_n`` is also the fabric's stream reset; beat-slip command and a readback of parity and valid-beat count.
     - ``reset_smp`` and ``beat_slip`` runs
   * - 3
     - High
     - ``hresetn`` alone clears the commit toggle and the core takes reset values as a commit; ``rst_core_n`` alone leaves the toggles unequal and a commit can be lost.
     - Each side's reset reaches the other through a synchronizer; detectors copy toggles while either side is in reset; the core loads every shadow once after its reset.
     - ``reset_h`` and ``reset_core`` runs, each with an access in the first cycle after the release
   * - 4
     - High
     - Bank ``k`` is solved with weights that were not those it was accumulated under, so the own term is removed wrongly.
     - The solver keeps the weight set and requantizer shift of each bank and removes the own term with them.
     - ``acquire`` run, weights compared with the model every integration
   * - 5
     - High
     - Trims reach the delay one integration after the bank closes, so a full correction oscillates, and a trim measured before a load is added to the load.
     - The solver subtracts the trim applied since the bank closed, scales by a gain of at most 1/2, and discards trims around a load.
     - ``acquire`` run (0.3 sample residual) and ``load_during_int`` run
   * - 6
     - Medium
     - Holding registers taken at an integration boundary drain into the new bank, or the solver reads a bank that is still being drained.
     - The drain after a boundary goes to the completing bank, the ready bank switches when it ends, and the first drain into a new bank writes.
     - ``acquire`` and ``fullscale`` runs (bank readback against the model)
   * - 7
     - Medium
     - A new four-tap window needs up to six reads per SRAM against three slots, so the loaded frame uses a stale window or drops samples.
     - Loads take effect at a software epoch, read ahead in spare slots, one three-word prefetch window per SRAM, ``p = 0`` at ``E`` and ``p = 1`` at ``E + 3``.
     - ``delay_load`` run, all 16 antennas at full rate
   * - 8
     - Medium
     - The 32-bit power word wraps after 512 short periods and the integration length has no ceiling.
     - Power takes two words; ``INT_LEN`` is at most 4,095, below which no word can wrap (specification 7.2).
     - Model self-check of the word bound; ``fullscale`` run
   * - 9
     - High
     - A stock clock tree from the west edge reaches the east end of a 3.6 mm die in about 3.3 to 4.1 ns at ss, against 3.5.
     - Insertion is judged at ss; each tree is a designed trunk with at most three levels below it.
     - Trial tree on the placed floorplan with ``scripts/clock_report.tcl``
   * - 10
     - Medium
     - The 46% outline left out taps and scan, so the placed design reads above 47% before the tree and repair.
     - Utilization counts every standard cell and the macros, 46% within one point; the outline is fixed from the routed area.
     - Floorplan check in CI; utilization of the first full pass
   * - 11
     - Medium
     - The early-minus-late magnitude difference has no slope at zero error for a signal filling the band, so a 0.3 sample residual stalls near 0.13.
     - The error is the signed ``Re{(E - L) conj(P)} / |P|^2``, scaled by a software slope for the signal's bandwidth.
     - Model self-check (full band and narrow band); ``acquire`` run
   * - 12
     - High
     - The fabric's and the block's synchronizers release ``rst_smp_n`` a cycle apart and the first accepted beat is odd; beats dropped in a core reset and slipped beats were not told apart.
     - The fabric holds ``tvalid`` low for eight cycles after the reset and starts even; beats dropped in a core reset advance the parity and slipped beats do not.
     - ``reset_smp`` and ``reset_core`` runs; ``beat_slip`` run
   * - 13
     - High
     - After ``hresetn`` alone the cleared toggle can reach the core a cycle before the reset indication, which is taken as a commit of cleared settings; the readback pair can return a false acknowledge the same way.
     - Each toggle takes two destination cycles longer than the reset indication, and the indication is held four cycles after the release.
     - ``reset_h`` and ``reset_core`` runs at several release phases, ``reset_h`` with ``hresetn`` pulses of one and two cycles in a core read and after a commit; both runs with every synchronizer able to take a change one destination cycle late, eight seeds each (``make sync-jitter``, run ``jitter-1``)
   * - 14
     - Medium
     - ``rst_smp_n`` alone clears at once the beat parity and count, which the core reads with no synchronizer, and the registers behind the frame toggle. ``rst_core_n`` alone clears ``core_ready``, the slip request and the output toggle, which ``clk_smp`` samples. A fall next to a ``clk_core`` edge might leave the lanes at different write positions or take a frame twice.
     - None in the RTL. The frame is handed over by one toggle that the core reset alone clears, and the lanes take it from one register, so every lane takes the same frames whichever side of an edge the fall lands. The metastability that a fall inside a setup window can cause is not simulated.
     - ``reset_smp`` and ``reset_core`` runs, each pin falling 1 ns before, with and 1 ns after each of the four ``clk_core`` edges of a frame under a running stream, with the stream, ``FRAME`` and ``BEAT`` checked after the release (run ``bench-7``)
   * - 15
     - High
     - A trim measured in bank n is added to a delay that software loaded halfway through integration n + 1, so the loaded delay is wrong in integration n + 2.
     - None. The discard rule (specification 7.3) covers every switch from the first frame of the bank's integration up to the boundary where its trim would apply, which includes integration n + 1.
     - ``load_during_int`` run, antenna 3: bank n measures +0.0998 sample, and ``DELAY_NOW`` reads the loaded delay and ``TRIM_NOW`` zero at the start of integrations n + 2 and n + 3 (run ``bench-7``)

3 Register distribution, revision B
===================================

The change of specification 9.4 was read against the requirements and the specification in the same way,
once for function and crossings and once for physical and timing budgets. The readings worked the first
draft, whose fixes are in the table. The draft sent the solver's software
weight loads and the initial load to the lanes over a shared bus and acknowledged the initial load after
those writes. The cases that passed include shadow writes and reads in the first cycle after ``hresetn``,
commit copies, delay loads, core readback across each reset, trims over the bus, the cut counts, the new
``hclk`` and ``clk_core`` paths, hold, the ``hclk`` tree, scan and area. The runs named below pass on the
revised RTL. Rows B7 and B8 were found later in the timing of the routed design, row B9 in its
detailed routing, and row B10 in the port timing of the routed design; the change of row B10 was read
against the requirements and the specification once, and the three faults that reading found in the
documents are fixed.

.. list-table:: Findings on revision B
   :header-rows: 1

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - High
     - A commit with ``WEIGHT_MASK`` = 0xFFFF one cycle before a boundary: written one antenna a cycle, at
       least four antennas reach their lanes after the lane has taken them, and apply an old weight while
       ``WEIGHT_NOW`` shows the load. A commit just after a boundary applies a load one integration early.
     - Software loads stay in the solver's store and the boundary decision in the solver. After a boundary
       the solver sends each lane the applied weights on a 24-bit port of its own, antenna ``k`` at
       ``t + 1 + k``, five cycles ahead of the lane's take.
     - ``acquire`` (weights against the model every integration); ``load_during_int``, whose last phases
       commit weight loads that reach the core from 8 cycles before to 16 after a boundary
   * - B2
     - Medium
     - A software load written into a lane during the drain is overwritten by the engine's result for the
       same antenna, so the lane applies the solver weight while ``WEIGHT_NOW`` shows the load.
     - Removed by B1, since software loads no longer travel to the lanes ahead of the boundary.
     - As B1
   * - B3
     - High
     - After ``rst_core_n`` the initial weights written into the lanes' next registers are never applied,
       because no antenna is due at frame 0, so the lanes keep 1024 + 0j while ``WEIGHT_NOW`` reads the
       shadow.
     - The initial writes load the lanes' applied weights, four cycles a lane, before the first frame can
       start.
     - ``reset_core`` (first integration's bank words against weights computed in the testbench)
   * - B4
     - High
     - With the initial load acknowledged 17 cycles after the take, an ``hresetn`` pulse then a second
       initial commit give two acknowledge toggles 13 ns apart, which cancel or leave a stray one, so
       ``COMMIT`` hangs or a later commit is acknowledged at once.
     - The acknowledge stays at the take, as today.
     - ``reset_h`` and ``reset_core`` at several release phases
   * - B5
     - Low
     - An ``hclk`` reset copy built as a plain register sits in a scan chain, and a 0 shifted through it
       clears the moved shadow flops in the middle of a shift.
     - Each copy is an ``acr_reset_stage`` clocked by ``hclk``, which ``test_mode`` bypasses.
     - Scan shift simulation of the netlist (``scripts/scan_shift.sh``)
   * - B6
     - Low
     - The draft counted about 520 nets left at ``acr_regs`` and 45 between solver and lanes, leaving out
       the status and bank inputs and ``trim_now``.
     - Counts corrected to about 610 and 300 (specification 9.4).
     - Global routing of the next pass
   * - B7
     - High
     - The shadow read path from ``haddr`` through the decode to lane 3's shadow word takes the address
       phase across the die. It misses by 6.03 ns at ss before repair and by 0.996 ns after repair on the
       routed design.
     - The units take the read from the registered address one cycle after its address phase, which gives
       ``DELAY``, ``RATE`` and ``WEIGHT`` reads a wait state (specification 9.4).
     - Bench runs with shadow reads (``ahb_errors``, ``delay_load``, ``reset_h``) check the wait states of
       interface 3.1 and read-after-write; in the release pass these paths meet setup at ss (run ``signoff-6``)
   * - B8
     - High
     - The core readback path from ``readback_index`` in ``acr_regs`` to a lane's ``DELAY_NOW`` or
       ``TRIM_NOW`` mux and back to ``readback_data`` crosses the band twice in one ``clk_core`` cycle. On
       the routed database of run ``route-10`` it misses by 3.47 ns at ss (worst path through lane 2,
       about 3 ns of it repeated wire), and by 2.14 ns after the ECO repair.
     - Each lane and the solver register their readback word, and ``acr_regs`` takes it one cycle later
       (``readback_wait``), so the select and the returning word each cross the band in a cycle of their
       own (specification 9.4). A core read's acknowledge comes one ``clk_core`` cycle later.
     - Every bench run that reads ``DELAY_NOW``, ``TRIM_NOW`` or ``WEIGHT_NOW`` with a changing index
       checks the value (17 of 17 runs pass, run ``readback-1``). With the word taken one cycle early,
       10 of the 17 runs fail on a stale word (run ``readback-1``); in the release pass the readback paths
       meet setup at ss (run ``signoff-6``)
   * - B9
     - Medium
     - The register file's read multiplexer takes 128 lane shadow bits, 128 lane readback bits and 64 bits
       from the solver, each on its own repeater chain that ends in a cluster of antenna diodes at the
       multiplexer. In run ``route-15`` the cells there cover 82% of the area at x 250 to 325 um, y 1,275
       to 1,475 um, and detailed routing spent two hours of iterations on that spot alone.
     - A unit that a read does not name returns zero, and each lane and the solver join their word by OR
       to the words from the east, so ``acr_regs`` takes one 32-bit shadow word and one 32-bit readback
       word (specification 9.4). Wait states and the cycles in which words are taken do not change.
     - Bench runs that read ``DELAY``, ``RATE``, ``WEIGHT``, ``DELAY_NOW``, ``TRIM_NOW`` and
       ``WEIGHT_NOW`` across the lanes pass (17 of 17, run ``join-1``). With the clear of the delay
       model, the lane shadow or the solver removed, 10, 3 and 10 of the 17 runs fail (run ``join-1``).
       Layout of run ``route-16``
   * - B10
     - High
     - A read of ``DELAY[6]`` (0x130, lane 3 at the east end): in the cycle in which ``hreadyout`` rises,
       lane 3's registered word runs through the OR joins of the lanes and the solver and the AND-OR of
       ``acr_regs`` to ``hrdata``, with no register on the way. On the routed design of run ``route-16``
       setup at ss misses at 4 ``hrdata`` outputs by 0.333 ns (13.76 ns against 13.43 ns, run
       ``signoff-8``).
     - ``acr_regs`` registers the joined word one cycle later and drives ``hrdata`` from that register, so
       the read has two wait states; the reset values replace the word in that register when a reset of
       the shadows lands during the read (specification 9.4).
     - Bench runs ``ahb_errors``, ``delay_load`` and ``reset_h`` check two wait states and fail on the RTL
       before the change; ``acr_hazard_tb`` case ``shadow_clear`` reads ``DELAY[6]`` at eight offsets
       after a short ``hresetn`` pulse and fails on the first form of the change, which judged the reset
       before the register. Output setup at ss (run ``signoff-10``)

4 Faults found by directed simulation of the RTL
================================================

Directed simulations at the ports of ``acr`` on the frozen RTL and its revisions showed the faults C1 to C5
with legal input, and C6 was found by reading the crossings. Each was repaired at its cause. The runs named
``acr_hazard_tb`` and ``acr_settings_tb`` are the ``+case=`` runs of ``tb/acr_hazard_tb.sv`` and
``tb/acr_settings_tb.sv``, which fail on the RTL before the repair and pass after it.

.. list-table:: Findings in directed simulation
   :header-rows: 1

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - High
     - A second delay-load commit while the first load waits stays in flight until frame ``E + 3`` of the
       first load, and every shadow or ``COMMIT`` write meanwhile holds ``hreadyout`` low. With the stream
       stopped the AHB-Lite bus hangs, and at full rate it is held for up to 1.75 ms.
     - A ``COMMIT`` write while ``LOAD_MASK`` is not zero waits for the core's answer. The core refuses a
       load while an earlier one waits, takes nothing from that commit and returns the refusal with its
       acknowledge, and the write gets ERROR (interface 4.2, specification 9.3).
     - ``acr_hazard_tb`` ``load_stall``; the ``delay_load`` run commits the second load after the refusal
   * - C2
     - High
     - ``hresetn`` falling about three ``hclk`` cycles after a ``COMMIT`` write clears the shadow registers
       between the core's decision and the units' copy, so the core runs with reset values (``F0`` = 0,
       ``INT_LEN`` 16). The decision itself could split, since the reset indication reached it
       asynchronously.
     - ``hresetn`` clears the shadows and the commit flags six ``hclk`` edges after it falls, later than
       the last core edge that can take a commit before the core sees the reset. The indication reaches
       the core through a synchronizer (C6). A core without its initial load takes the reset values only
       once the clear has surely passed.
     - ``acr_hazard_tb`` ``hreset_commit``; ``reset_h`` run; ``make sync-jitter``
   * - C3
     - High
     - A ``BEAT`` write that a core reset meets gets ERROR although the slip was armed, and one made while
       ``rst_smp_n`` is low gets OKAY and arms nothing.
     - The ``hclk`` side asks the ``clk_smp`` logic for the slip with a request level and completes the
       write on its acknowledge level, so the core takes no part after the address phase. A ``BEAT``
       write around a reset of the ``clk_smp`` logic gets ERROR (interface 5.2). The ``clk_smp`` logic
       ignores a request for eight cycles after its reset, so a request that met the reset, which the
       ``hclk`` side withdraws, arms nothing, and a later one waits until then (interface 4.5). A first
       version acknowledged such a request unarmed, which gave OKAY with no slip for a write six or
       seven ``hclk`` cycles after the release. A mutant that survived the bench pointed at it.
     - ``acr_hazard_tb`` ``beat_reset``, with the write swept over the 24 cycles after a ``rst_smp_n``
       pulse; ``beat_slip`` run
   * - C4
     - Medium
     - ``REQUANT`` and ``INT_LEN`` committed within about 14 core cycles after the odd beat of an
       integration's first frame split: the ingress takes the new length when it hands the frame to the
       lanes, and the combiner takes the new ``g`` when the frame's partial sums reach it. The integration
       is requantized with one setting and closed with the other, so its ``BANK`` words fit neither.
     - The combiner takes the ``g`` that was pending in the cycle where the ingress decides the boundary,
       and the ingress takes the length in the same cycle. A commit reaches a boundary at frame ``n``
       when the core takes it while ``FRAME`` reads ``n`` or less (specification 7.4).
     - ``acr_settings_tb`` ``requant_boundary``; ``load_during_int`` run
   * - C5
     - Medium
     - A ``TRIM`` commit while the solver runs changes ``SLOPE_INV`` and ``TRIM_SHIFT`` in the middle of an
       antenna's trim, which reads ``SLOPE_INV`` two bits a cycle and ``TRIM_SHIFT`` at the end, so that
       antenna's trim matches no committed ``TRIM``. The carrier loop read its settings at two edges of
       one update in the same way.
     - The solver copies ``TRIM`` when it starts on a bank and every antenna of that solve uses the copy
       (specification 7.3). Each loop update reads every loop setting at one edge (specification 8).
     - ``acr_settings_tb`` ``trim_commit``; ``acquire`` and ``loop`` runs
   * - C6
     - High
     - The core-reset indication reached the ``hclk`` state machine, ``hreadyout`` and ``COMMIT[1]``
       asynchronously, and the ``hresetn`` indication reached the core's commit and readback detectors
       the same way. A fall inside a capture window can split a decision, give an OKAY that is neither
       answer, or let a shadow register take a torn word. An RTL simulation cannot show this.
     - Every reset indication that another domain uses as data passes a two-stage ``acr_sync`` of that
       domain and three more flops (specification 10.2). The constraints bound the path from each reset
       pin to the first stage as a synchronizer input. The core reset's clear of the egress toggle pair
       still reaches ``m_axis_cmb_tvalid`` within one ``clk_smp`` cycle, because interface 2.3 requires
       ``tvalid`` to fall at the next edge, and ``core_ready`` is sampled by a single flop in ``clk_smp``.
       A fall inside those flops' setup windows can leave them metastable for part of a cycle. This is
       not simulated and stays as it is.
     - Reading of the RTL and constraints; ``reset_core``, ``reset_smp`` and ``reset_h`` runs and
       ``make sync-jitter`` pass on the repaired RTL
