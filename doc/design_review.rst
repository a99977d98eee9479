.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==============================
Chard-ACR Design Review
==============================

1 Method
========

The plan was read against the requirements by reviewers who had no part in it. They worked concrete cases
through it by reading and arithmetic, and reported only faults that they could show with a failing case.
A second reading of the plan added three cases (rows 11 to 13). Each fault was checked against the plan,
and the plan was fixed. The testbench runs named below are the ``+test=`` runs of ``tb/acr_tb.sv``.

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
     - ``reset_h`` and ``reset_core`` runs at several release phases
