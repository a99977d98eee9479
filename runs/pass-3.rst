.. ============================================================================
.. pass-3.rst : third full pass, revision C on the final outline
.. ============================================================================

================================================
Third full pass, revision C on the final outline
================================================

Revision C (commit e080930) registers the shadow read words in their units at the end of the address
phase, so that the data phase holds only the unit's register and the AND-OR of ``acr_regs`` before
``hrdata`` (specification 9.4). The pass places it on the core of 4,264 x 2,132 um that 46% utilization
gives from revision B's cell area after the tree (specification 12.1). Figures rest on the SRAMs'
typical-only views and are estimates.

First placement (``place-7``)
=============================

The first placement of revision C set the outline on the make command line over the flow of commit
80e77fb. Synthesis gave 180,327 cells, and placement repair inserted 6,146 buffers in 2,303 s. The
placement check passed, and the floorplan check failed on its keep-out rule, with one ``u_ingress`` sample
flop legalized into a south channel between SRAMs. Its clock tree was started but not finished, and the database was lost before it was recorded further.
The outline then went into ``flow/config.mk`` (commit 4a39e81), so that every later run builds on it from
committed files.

Release-window probe on the testbench
=====================================

For a few ``hclk`` cycles after ``rst_core_n`` rises the bus side still sees the core in reset
(``COMMIT[1]`` reads 1), and a shadow write there takes no wait state and joins the initial load
(interface 4.7 and 5.1). The ``reset_core`` run writes shadow registers in that window and sweeps the
release offset from 0 to 8 ``hclk`` cycles. Each of the faults below was made by hand in a scratch copy of
``acr_regs`` and run on ``reset_core`` alone, to learn whether the run sees it.

.. table:: Faults in the release window

   ===========================================================  ========  ========================================
   Fault                                                        Result    First failing line
   ===========================================================  ========  ========================================
   Shadow writes wait in the window                             caught    ``transfer at 194: 14 wait states,
                                                                          none expected``
   A write in the window does not reach the shadows             caught    ``read 254: expected 015e0d44,
                                                                          actual 0c300133``
   A write in the window is lost from ``acr_regs``'s own        missed    the run passed
   shadows only (``CONTROL``, ``INT_LEN``, ``LOOP_F0``)
   The wait for the initial load is skipped                     caught    ``transfer at 020: 0 wait states, at
                                                                          least 1 expected``
   ===========================================================  ========  ========================================

The window phases wrote only a weight and a delay, both held in the units. The phase that writes the delay
now also writes ``LOOP_F0`` in the same back-to-back group (commit 222d807), and the loop's frequency
reaches the combined stream, so the third fault is caught:

.. code-block:: text

   run reset_core, phase 'shadow writes after the core release while COMMIT[1] reads 1', script line 640:
   sample 4614: expected fffdfffa (I -6 Q -3), actual fffdfff9 (I -7 Q -3)
