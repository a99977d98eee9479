.. ============================================================================
.. cts-trial.rst : trial clock trunk on an early netlist
.. ============================================================================

==============================
Trial clock trunk
==============================

Run ``cts-trial`` built the designed trunks of ``flow/clock_trunk.tcl`` on the floorplan, with an early
stand-in netlist that had the block's ports, the nine SRAMs and about 2,800 flops, before the full RTL
existed. The stand-in is not in the repository, and no tree of the full design has been built.
``scripts/clock_report.tcl`` read, at the two corners::

   clock     corner  sinks      min     mean      max     skew
   clk_core  slow    2050    2.730    3.249    3.405    0.675
   MISS clk_core skew 0.675 ns at slow exceeds 0.6 ns
   clk_core  fast    2050    1.149    1.338    1.406    0.257
   clk_smp   slow     165    3.143    3.238    3.414    0.271
   hclk      slow     330    3.162    3.228    3.328    0.166
   clk_smp > clk_core   slow     130      0.147
   clk_core > clk_smp   slow      32      0.100

Insertion stayed under 3.5 ns at ss on every clock, and the two related trees arrived within 0.15 ns of each
other at their crossings. The skew of ``clk_core`` missed by 75 ps, between a register of lane 3 and the
clock pin of lane 1's even SRAM. The full design has about 21,900 registers, so these figures only
show that a trunk from the west edge reaches the east end within the insertion limit.
