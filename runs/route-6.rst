.. ============================================================================
.. route-6.rst : routing of the fourth pass and the first whole sign-off run
.. ============================================================================

===========================================================
Routing of the fourth pass and the first whole sign-off run
===========================================================

The fourth pass routes ``cts-9``, the clock trees of ``place-10`` with the committed flow of commit
1230f87 (RTL e080930, the outline of specification 12.1). Global and detailed routing ran at 12
threads with the settings of that commit. Every figure rests on the SRAMs' typical-only views and is an
estimate.

Global routing (``route-6``)
============================

Global routing converged with no overflow in 30 iterations and took 10 minutes, against 40 for
``route-5``. Antenna repair on the global routes inserted 13,190 diodes and 763 jumpers in five rounds
and left 60 violations to detailed routing. With global routing parasitics and no repair after the
tree, setup is further from closure than on ``route-5``:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 11155195 um
   worst slack max -3.69
   worst slack min -0.16
   tns max -219.47

The worst paths of ``route-5`` at this stage, timed again from its database with global routing
parasitics, fall into three groups. The readback select leaves ``acr_regs`` at the west end, crosses the
band to lane 3's ``acr_delay_model`` and comes back to ``readback_data`` in one ``clk_core`` cycle
(-2.83 ns). Inside the lanes, gates left at one drive strength carry nets of 0.05 to 0.12 pF with 1 to
3 ns slews (``u_weight``'s products, ``u_model``'s step delay, -1.2 to -2.1 ns). No repair runs at
global routing (``SKIP_INCREMENTAL_REPAIR``), so both wait for the ECO stage.

Detailed routing
================

Detailed routing reached no violations in 17 iterations and took 1 hour 57 minutes. The second
antenna round then inserted 1,029 diodes for 198 violations and routed the changed nets again.

.. table:: Detailed routing violations of ``route-6``, against ``route-5``

   =========  ===========  ===========  ==================
   Iteration  ``route-5``  ``route-6``  ``route-6`` minutes
   =========  ===========  ===========  ==================
   0          107,234      108,514      19
   1          51,700       51,977       21
   2          49,315       49,323       21
   3          11,081       11,017       19
   4          2,474        1,987        5
   5          1,152        665          2
   6          \-           307          2
   7          \-           161          2
   8          \-           103          3
   9          \-           95           3
   10 to 15   \-           25 to 1      6
   16         \-           0            1
   =========  ===========  ===========  ==================

The regions that start one halo inside the logic band (commit 1230f87) are the only change of the
placement from ``route-5``, and from iteration 4 on ``route-6`` has 20% to 42% fewer violations.
