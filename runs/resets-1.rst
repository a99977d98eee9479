.. ============================================================================
.. resets-1.rst : resets alone at every phase and random synchronizer latency
.. ============================================================================

=====================================================
Resets Alone at Every Phase, Stale Trims and Latency
=====================================================

Three cases were simulated on the frozen RTL, and none of them needed a change to it. Each reset pin that
one functional domain owns was dropped at every phase of a frame, a trim of bank n was set against a
delay load halfway through integration n + 1, and the reset runs were repeated with synchronizers whose
latency varies. The bench and the vectors gained the runs below, and the sweep is ``make sync-jitter``.

1 Runs
======

The runs are those of ``signoff --only lock,design,bench``, ``--only coverage`` and ``--only mutants``
(run ``bench-7``) and of the sweep with eight seeds (run ``jitter-1``), all on commit b77a3a8. Coverage
reads 98.75% of lines and 98.76% of branches, and the mutants 30 of 30 and 18 of 20 in control, with the
two survivors of ``mutants-9``.

.. list-table:: Runs
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - ``rst_smp_n`` at 12 points of a frame
     - ``reset_smp``
     - pass, with the stream, ``FRAME`` and ``BEAT`` in step after the release
   * - ``rst_core_n`` at 12 points of a frame
     - ``reset_core``
     - pass, with the first frame from the next even beat
   * - Trim of bank n, load in integration n + 1
     - ``load_during_int``
     - pass, ``DELAY_NOW`` equals the load
   * - Short ``hresetn`` pulses, 32 cases
     - ``reset_h``
     - pass
   * - Random synchronizer latency, 8 seeds
     - ``reset_h``
     - 8 of 8 pass
   * - Random synchronizer latency, 8 seeds
     - ``reset_core``
     - 8 of 8 pass

The 12 points are 1 ns before, with and 1 ns after each of the four ``clk_core`` edges of a frame. In the
stale-trim case bank n of antenna 3 measured +0.0998 sample, and ``TRIM_NOW`` read zero at the start of
integrations n + 2 and n + 3.

2 Bench corrections
===================

A pin that fell in the same instant as the ``clk_smp`` edge was judged by the monitor before the edge,
while the design took it after, so ``m_axis_cmb_tvalid`` was reported high in reset. Such a fall now
counts from the next edge, as either order is legal. The coverage build ran the processes of that
instant in another order and failed the same way until the fall time was set ahead of the pin.

With random latency, ``reset_core`` failed in 4 of 6 seeds, because it compared the wait states of a
``WEIGHT`` write with a ``COMMIT`` read made in another release. Each release then takes its own number
of cycles, so with ``+sync_jitter`` each write is judged by its own wait states alone.

A first model that could hold even a steady input for an extra cycle failed ``reset_h`` in 3 of 6 seeds
with a false acknowledge (``read 240: expected 02210362, actual 00000000``). After ``hresetn`` the bus
side copies the returning toggles for five cycles, and a four-stage acknowledge synchronizer delivers in
four, so the margin is one cycle. ``hresetn`` is released synchronously to ``hclk`` and the acknowledge
is steady across the release, so the models take an extra cycle only for a change since the last edge.
An ``hresetn`` that is not released synchronously would remove that margin.

3 Broken copies
===============

Each new case was run once on a copy of the RTL under ``build/`` with one fault, and failed.

.. list-table:: Failing lines
   :header-rows: 1

   * - Fault
     - First failing line of the new case
   * - Frame toggle also cleared by ``rst_smp_n``
     - ``rst_smp_n falls 1 ns after clk_core edge 2 of a frame``: sample 1885 expected fd00007f, actual
       fbc0fec0
   * - Output copy ``out_seen`` cleared by ``rst_smp_n`` instead of the core reset
     - ``rst_core_n falls with clk_core edge 2 of a frame``: ``m_axis_cmb_tvalid`` high while the core logic
       is in reset
   * - Discard without a switch in integration n + 1
     - script line 373: read 20c expected 19644952, actual 19569d52
   * - Reset indications without their hold (``make sync-jitter-fault``)
     - ``reset_core`` seed 1, script line 500: 40001 wait states at address 004

The frame-toggle fault is caught by the new phases alone. The other three are caught earlier in the same
runs too, the discard fault first by antenna 5, which the run already loaded halfway through an
integration. With fixed latency the indication fault fails on a wait-state count instead of a hang.

4 Not covered
=============

No simulation shows metastability. A pin that falls inside the setup window of a register that the other
domain samples (the beat parity and count, the frame toggle's inputs, ``core_ready``, the slip request
and the output toggle) can leave that register unresolved for part of a cycle. The frame toggle is the
only path into the lanes, and it has one ``clk_core`` period to resolve. Resets in ``test_mode`` outside
``shift`` remain unsimulated at random latency.
