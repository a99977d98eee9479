.. ============================================================================
.. place-rtl-1.rst : first placement of the full design
.. ============================================================================

=======================================
First placement of the full design
=======================================

Run ``place-rtl-1`` placed the full RTL of commit 6c386d5 with the flow of commit c5aa11a, on a core of
4,200 x 2,100 um (now the default in ``flow/config.mk``), global placement without timing drive and with a
region for each lane, then the flow's electrical repair. Slack comes from ``make report-timing`` on the
repaired database, with placement parasitics, at ss, with the SRAMs' typical-only views, so it is an
estimate.

Figures
=======

.. list-table:: Placed figures
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 177,430
   * - Buffers inserted by repair, instances resized
     - 22,197 in 11,964 nets, 13,008
   * - Standard-cell area after repair
     - 1,788,737 um2 (+7.1% in repair)
   * - Utilization (cells and macros over the core)
     - 48.3%
   * - ``func`` setup, ``clk_core`` group
     - -0.18 ns (``u_regs/readback_data[14]``, then ``u_lane[0].u_model/step_delay``)
   * - ``func``, asynchronous group (recovery)
     - -10.41 ns, TNS of the mode -5,902.9 ns
   * - ``func``, ``hclk`` crossings (``set_max_delay``)
     - +2.09 ns
   * - ``shift`` setup
     - +19.91 ns
   * - Repair run time
     - 1 h 10 min at 8 threads

The tool's lines for the worst path::

   Startpoint: u_reset_core/sync_n$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_lane[3].u_model/rate[15]$_DFFE_PN0P_ (recovery check against rising-edge clock clk_core)
   ...
       13    0.069    0.184    0.353    1.450 ^ wire4596/X (sky130_fd_sc_hd__buf_8)
       12    0.061    0.166    0.320    1.770 ^ load_slew4595/X (sky130_fd_sc_hd__buf_8)
   ...   (about 60 buffers in one chain)

Diagnosis
=========

The register paths of ``clk_core`` are within 0.18 ns of the 13.333 ns period, 1.4% of it, so the RTL's
pipelining holds at placement. The recovery miss has one cause. The synchronized core reset leaves one flop
at the west end and reaches every core register across the 4.2 mm core, and electrical repair strings about
60 buffers along that net, one after another, to meet the slew limit. Placement runs no timing repair, so
nothing builds a tree for it.

Next
====

- Give each lane and the shared units a reset flop of their own, released from the synchronized reset, so
  that no reset net spans the die, and let timing repair build the rest after the clock tree.
- The repair step alone took 70 minutes on 177,000 cells. The synthesis setting with fast adders and the
  default ABC script gives 124,000 cells (``synthesis-first.rst``) and is the next one to place.
- Lane 3's column holds 94.3% of its cells, against the floorplan check's 95% (lane 0 holds 98.3%).
