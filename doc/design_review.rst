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

.. table:: Findings

   ===  ========  ===========================================================  ==============================================================  ==========================================
   #    Severity  Failing case                                                 Fix                                                             Covered by
   ===  ========  ===========================================================  ==============================================================  ==========================================
   1    High      The SRAMs' met4 ring stripes are walled in by met4           The block carries the chip grid's horizontal met5 straps,       Power-grid stage and its unconnected-supply
                  obstructions, so a grid that stops at met4 reaches none of   met4 straps meet them and the SRAM rings are strapped from      check in CI; ``signoff`` grid, macros
                  the nine SRAMs (9 x 6 mW with no path).                      them. IR is fed at both ends of each met5 strap.                and ir on the first full pass
   2    High      ``rst_smp_n`` alone, released when the fabric's next beat    ``rst_smp_n`` is also the fabric's stream reset; beat-slip      ``reset_smp`` and ``beat_slip`` runs
                  is odd, swaps antennas 0 to 7 with 8 to 15 unseen.           command and a readback of parity and valid-beat count.
   3    High      ``hresetn`` alone clears the commit toggle and the core      Each side's reset reaches the other through a synchronizer;     ``reset_h`` and ``reset_core`` runs, each
                  takes reset values as a commit; ``rst_core_n`` alone leaves  detectors copy toggles while either side is in reset; the      with an access in the first cycle after
                  the toggles unequal and a commit can be lost.                core loads every shadow once after its reset.                   the release
   4    High      Bank ``k`` is solved with weights that were not those it     The solver keeps the weight set and requantizer shift of each   ``acquire`` run, weights compared with the
                  was accumulated under, so the own term is removed wrongly.   bank and removes the own term with them.                        model every integration
   5    High      Trims reach the delay one integration after the bank         The solver subtracts the trim applied since the bank closed,    ``acquire`` run (0.3 sample residual) and
                  closes, so a full correction oscillates, and a trim          scales by a gain of at most 1/2, and discards trims around a    ``load_during_int`` run
                  measured before a load is added to the load.                 load.
   6    Medium    Holding registers taken at an integration boundary drain     The drain after a boundary goes to the completing bank, the     ``acquire`` and ``fullscale`` runs (bank
                  into the new bank, or the solver reads a bank that is        ready bank switches when it ends, and the first drain into a   readback against the model)
                  still being drained.                                         bank writes.
   7    Medium    A new four-tap window needs up to six reads per SRAM         Loads take effect at a software epoch, read ahead in spare      ``delay_load`` run, all 16 antennas at
                  against three slots, so the loaded frame uses a stale        slots, one three-word prefetch window per SRAM, ``p = 0`` at    full rate
                  window or drops samples.                                     ``E`` and ``p = 1`` at ``E + 3``.
   8    Medium    The 32-bit power word wraps after 512 short periods and      Power takes two words; ``INT_LEN`` is at most 4,095, below      Model self-check of the word bound;
                  the integration length has no ceiling.                       which no word can wrap (specification 7.2).                     ``fullscale`` run
   9    High      A stock clock tree from the west edge reaches the east end   Insertion is judged at ss; each tree is a designed trunk with   Trial tree on the placed floorplan with
                  of a 3.6 mm die in about 3.3 to 4.1 ns at ss, against 3.5.   at most three levels below it.                                  ``scripts/clock_report.tcl``
   10   Medium    The 46% outline left out taps and scan, so the placed        Utilization counts every standard cell and the macros, 46%      Floorplan check in CI; utilization of the
                  design reads above 47% before the tree and repair.           within one point; the outline is fixed from the routed area.    first full pass
   11   Medium    The early-minus-late magnitude difference has no slope at    The error is the signed ``Re{(E - L) conj(P)} / |P|^2``,        Model self-check (full band and narrow
                  zero error for a signal filling the band, so a 0.3 sample    scaled by a software slope for the signal's bandwidth.          band); ``acquire`` run
                  residual stalls near 0.13.
   12   High      The fabric's and the block's synchronizers release           The fabric holds ``tvalid`` low for eight cycles after the      ``reset_smp`` and ``reset_core`` runs;
                  ``rst_smp_n`` a cycle apart and the first accepted beat is   reset and starts even; beats dropped in a core reset advance    ``beat_slip`` run
                  odd; beats dropped in a core reset and slipped beats were    the parity and slipped beats do not.
                  not told apart.
   13   High      After ``hresetn`` alone the cleared toggle can reach the     Each toggle takes two destination cycles longer than the        ``reset_h`` and ``reset_core`` runs at
                  core a cycle before the reset indication, which is taken     reset indication, and the indication is held four cycles       several release phases
                  as a commit of cleared settings; the readback pair can       after the release.
                  return a false acknowledge the same way.
   ===  ========  ===========================================================  ==============================================================  ==========================================
