.. ============================================================================
.. synthesis-first.rst : first full-size synthesis and the lane count
.. ============================================================================

=====================================
First full-size synthesis, 4 lanes
=====================================

Run ``synth-first``, on the RTL of commit 6c386d5, ORFS synthesis of the full RTL with the lanes kept as modules
(``SYNTH_HIERARCHICAL = 1``). The same RTL was synthesized with four mapping settings to see what the cell
count rests on. Cells are counted in ``1_2_yosys.v``, and "logic" leaves out buffers and tie cells.

.. table:: Cell count by mapping setting

   =====  ===============================================  =========  =========  ==================
   Run    Setting                                          Cells      Logic      Area (mm2, incl.
                                                                                 SRAMs)
   =====  ===============================================  =========  =========  ==================
   1      ``-noabc``, no adder map, ABC area script         177,430    170,651    3.73
   2      adder map (full-adder cells), ABC area script     112,382    106,152    3.58
   3      adder map, ABC default script                      95,973     89,426    3.59
   4      no adder map, ABC default script                  123,813    114,322    3.69
   =====  ===============================================  =========  =========  ==================

Run 1 maps every full adder into about nine two-input cells, which triples the count of the arithmetic
units without saving area. Run 3 has the fewest cells, but its adders are ripple chains of full-adder cells,
and an unplaced timing report of it shows the solver's 43-bit paths at about 24 ns at ss against 13.3 ns.
Run 4 keeps fast adders, and its count is the one used below.

.. table:: Cells per unit, run 4

   ===========================  =======  =====================
   Unit                         Cells    Count in the block
   ===========================  =======  =====================
   ``acr_farrow``               7,591    4
   ``acr_correlator``           6,480    4
   ``acr_delay_model``          4,363    4
   ``acr_weight``               3,753    4
   ``acr_delay_buffer``         2,500    4
   ``acr_solver``               12,013   1
   ``acr_regs``                 5,961    1
   ``acr_carrier_loop``         3,578    1
   Other shared units           2,865    1
   ===========================  =======  =====================

Lane count. One lane is 24,687 cells and the shared units 24,417, so 4 lanes give about 123,800 cells and
3 lanes about 98,500. Both lie far above the planned 37,000, and 3 lanes would lie nearer to it. The
3-lane variant is still not built, because it cannot hold the coarse delay as specified: two 512x32 SRAMs a
lane give six delay SRAMs of 1,024 samples each, 6,144 samples in all, against 16 x 512 = 8,192 needed.
``N_LANES`` stays 4. The block is about 3.3 times the planned size, and the item stays open until the
size is agreed.

Sign-off holds synthesis to 1.5 times the locked 74,000 cells, that is 111,000 logic cells. Runs 2 and 3
are within it, with ripple adders. Run 4 is 3% above it, and run 1, which the flow uses today, is 54% above
it, so the size check stays open.
