.. ============================================================================
.. clock-model.rst : clock arrival under global routing against the tree
.. ============================================================================

====================================
Clock arrival under global routing
====================================

After the tree of ``cts-11`` the clock report gave an insertion of 4.13 to 4.20 ns at ss, while global
routing of the same tree (``grt-it100``) printed latest arrivals of 4.81 to 5.02 ns. The tree is built
and balanced on placement parasitics, and global routing times the same nets on its own routes. This
record traces the difference net by net and gives the fix. Every timing figure rests on the SRAMs'
typical-only views and is an estimate. Runs used 3 threads or fewer.

1 Runs
======

The runs below were made for this record. ``clkdiag-2`` is a diagnostic session, outside the flow, that
reads ``cts-11``, writes placement parasitics, runs the stage's pin access and global routing with the
stage's settings, and writes the routing parasitics and global routes. Its routes equal ``grt-it100``'s
(11,172,597 um, the same slack and clock arrival).

.. table:: Runs of this record

   ==================  ===============================================================================
   Run                 Content
   ==================  ===============================================================================
   ``clkdiag-2``       ``cts-11``, the stage's global routing, both parasitics for every clock net
   ``grt-clkfree``     ``clkdiag-2``'s routes with the 395 non-leaf clock nets routed alone
   ``grt-ra``          ``cts-11``, the stage's global routing with ``-resistance_aware``
   ``cts-21``          ``place-12``'s placement, the tree of commit 2e5cc0a (every clock net marked)
   ``grt-ra-21``       ``cts-21``, the global routing stage of commit 7334edb (resistance-aware)
   ==================  ===============================================================================

2 What the two figures measure
==============================

The clock report's insertion is the latest sink's midpoint of early and late arrival, while the stage
printed the latest late arrival. The flow's constraints carry a late derate of 1.05, so the stage's
figure is about 0.21 ns higher than the midpoint for the same arrival. Measured on ``cts-11`` with
placement parasitics and the flow's constraints, the two read as follows.

.. table:: Latest sink of ``cts-11`` with placement parasitics (ns at ss)

   ============  ========  ========  ========
   Figure        clk_core  clk_smp   hclk
   ============  ========  ========  ========
   Midpoint      4.130     4.153     4.204
   Late          4.336     4.361     4.414
   ============  ========  ========  ========

The midpoints equal the clock report's insertion of ``cts-11``. Compared like for like, global routing
was 0.45 to 0.67 ns later than the tree (late against late), and not 0.7 to 0.9 ns. The stage now prints
both figures, and its midpoint compares with the clock report.

3 Net by net
============

The table below lists every net of the ``clk_core`` trunk and taps, and three tree nets at each level
(the largest, the median and the smallest change of stage delay), from ``clkdiag-2``. ``est`` is the
length that the placement estimate charged, its wire capacitance over the model's capacitance per um.
``route`` is the sum of the global route segments, followed by its length on each layer and its vias.
R and C are the nets' totals in ohm and fF, ``d`` the driver's delay, ``s`` its output slew and ``a``
the latest arrival at the net's loads, in ns at ss (late), with placement (``pl``) and global routing
(``gr``) parasitics. Names are shortened: ``r1c0`` is the tap of row 1, column 0, and ``n_`` stands for
``clknet_``.

.. code-block:: text

   net                              drv  ld   est route routed layers (um)     via  R pl  R gr  C pl  C gr  d pl  d gr  s pl  s gr  a pl  a gr
   clk_core                        port   1    11     7 3:7                      3    22    28     2     2 0.000 0.000 0.000 0.000 0.045 0.047
   trunk_0                        ckb16   5  1081  1449 3:1076 4:373            27   538   268   186   288 0.426 0.548 0.320 0.472 0.527 0.621
   trunk_1                        ckb16  16  1204  1753 1:124 2:448 3:1152 4:28  53  1232  1180   207   340 0.549 0.718 0.362 0.585 1.218 1.502
   tap_gate_3                     ckb16   2  2884  2884 3:2429 4:455            15  1315   313   497   591 0.659 0.844 0.706 0.899 2.004 2.150
   tap_gate_0                     ckb16   2   601   600 3:193 4:407             16   296   133   104   103 0.349 0.359 0.192 0.192 2.266 2.580
   tap_gate_2                     ckb16   2  2031  2236 3:1484 4:752            15   934   263   350   432 0.561 0.697 0.529 0.666 2.279 2.506
   tap_row0_3                     ckb16   1  1834  2153 1:435 2:759 3:959       16   322  1314   394   385 0.654 0.505 0.619 0.590 2.322 2.761
   tap_row0_0                     ckb16   1  1925  2098 1:41 3:1615 4:442       10   336   419   414   420 0.670 0.653 0.647 0.661 2.341 2.712
   tap_row1_2                     ckb16   1   501   531 3:497 4:34              12   113   147   108   113 0.366 0.379 0.207 0.216 2.365 2.808
   tap_row1_3                     ckb16   1  1342  1566 1:7 2:228 3:1332        16   245   515   288   319 0.553 0.557 0.465 0.514 2.383 2.808
   tap_gate_1                     ckb16   2  1154  1152 3:690 4:462             13   543   176   199   218 0.442 0.477 0.324 0.354 2.384 2.720
   tap_row0_2                     ckb16   1   966  1035 3:531 4:504             10   186   221   208   189 0.469 0.447 0.348 0.322 2.421 2.771
   tap_row1_0                     ckb16   1  1592  1980 2:7 3:1587 4:386        24   284   386   342   400 0.605 0.649 0.543 0.631 2.426 2.872
   tap_row2_3                     ckb16   1  1720  1760 3:1297 4:462            12   304   336   370   348 0.632 0.605 0.583 0.555 2.462 2.807
   tap_row2_1                     ckb16   1   873  1152 3:704 4:448             10   171   242   188   218 0.459 0.493 0.318 0.365 2.469 2.918
   tap_row1_1                     ckb16   1   446   483 1:7 3:435 4:41          16   104   162    96   102 0.357 0.370 0.190 0.201 2.482 2.900
   tap_row2_0                     ckb16   1  1982  2077 1:7 2:21 3:1552 4:497   22   345   424   426   412 0.685 0.645 0.665 0.650 2.540 2.896
   tap_row2_2                     ckb16   1   755   745 3:317 4:428             12   152   180   162   132 0.431 0.404 0.286 0.244 2.610 3.012
   tap_row0_1                     ckb16   1   900  1056 1:7 3:607 4:442          8   175   232   193   198 0.459 0.465 0.327 0.336 2.615 3.049
   tap_sram_3                     ckb16   1  1456  1594 3:1449 4:145            10   262   312   313   334 0.580 0.601 0.500 0.533 2.945 3.389
   tap_sram_0                     ckb16   1  1564  2139 1:559 2:428 3:1138 4:14  28   279  1205   336   402 0.603 0.549 0.534 0.629 2.950 3.516
   tap_sram_2                     ckb16   1   449   497 3:448 4:48              10   105   142    97   105 0.359 0.375 0.191 0.204 3.281 3.789
   tap_sram_1                     ckb16   1   557   904 1:7 3:621 4:276         16   122   227   120   176 0.388 0.456 0.224 0.304 3.338 3.939
   n_0_r1c0                         b16   8   896  1083 3:752 4:331             47   294   442   193   213 0.674 0.729 0.467 0.501 3.110 3.613
   n_0_r2c3                         b16   4   609   711 3:400 4:310             27   181   262   131   133 0.564 0.559 0.300 0.306 3.032 3.372
   n_0_tap_sram_2                   b16   2   717   718 2:104 3:90 4:524        24   164   300   154   112 0.419 0.380 0.292 0.235 3.707 4.179
   n_3_2_0_r1c0                     b16   9   540   856 3:462 4:393             62   256   449   116   161 0.595 0.652 0.395 0.469 3.713 4.287
   n_3_2_0_r0c1                     b16  10   486   511 3:221 4:290             55   264   421   105    95 0.597 0.586 0.419 0.412 3.801 4.221
   n_1_0_0_tap_sram_0               b16   3  1419  1670 1:7 2:138 3:794 4:731   13  1614   437   305   300 0.583 0.574 0.499 0.498 4.175 4.679
   n_1_0__leaf_gated_clock_1        b16  10   577   690 3:352 4:338             50   279   454   124   131 0.511 0.515 0.447 0.465 3.596 3.905
   n_3_2__leaf_r1c2                 b16  10   700   745 3:290 4:455             48   298   463   150   135 0.546 0.530 0.487 0.472 3.693 4.120
   n_2_0__leaf_r2c2                 b16  12   868   856 3:331 4:524             56   359   524   187   153 0.676 0.636 0.579 0.537 3.778 4.108
   n_leaf_3_r1c0                    b16  23   265  1290 1:262 2:324 3:559 4:145  96   517  1390    57   239 0.440 0.636 0.223 0.495 4.154 5.005
   n_leaf_41_r2c1                   b16  16   191   255 1:117 2:131 3:7         36   370   687    41    46 0.493 0.499 0.189 0.205 4.196 4.634
   n_leaf_40_r2c2                   b16   9   149   179 1:90 2:90               18   259   412    32    31 0.451 0.439 0.159 0.162 4.228 4.548

Summed over each kind of net, the other two clocks behave the same way. Their trunk nets gain 31 to 85%
of wire capacitance and their taps 7 to 18% on average, while the tree builder's own levels stay within
about 15% either way. Global routing places the leaf nets on met1 and met2 (195 of 199 mm for
``clk_core``'s 846 leaf nets), which costs a few ps at each leaf.

4 Where the difference comes from
=================================

Three causes add up to the difference at the latest sink. Each share is the difference of the latest
sink between two of the runs of section 1, late at ss.

.. table:: Share of each cause in the latest sink's arrival (ns, late at ss)

   ============================================  ========  ========  ========
   Cause                                         clk_core  clk_smp   hclk
   ============================================  ========  ========  ========
   Tree's estimate (``cts-11``)                  4.336     4.361     4.414
   Trunk, gate taps and delay buffers timed      +0.113    +0.116    +0.147
   with the signal wire model
   Non-leaf clock nets around congested tiles    +0.460    +0.155    +0.439
   and on met1 and met2
   Rest: pin access and vias of short nets,      +0.096    +0.180    +0.010
   mostly in the delay chains
   Global routing (``grt-it100``)                5.005     4.812     5.010
   ============================================  ========  ========  ========

The nets that the trunk script and the tap balance make with ``insert_buffer`` are signal nets until
global routing marks every clock net as a clock net. ``estimate_parasitics -placement`` therefore took
the trunk, the gate taps and the 200 or so delay buffers' nets with the signal wire model, met1 at
0.893 ohm/um and 0.172 fF/um (halved resistance on the double-width rule), and not with the clock model,
met3 at 0.157 ohm/um and 0.215 fF/um. At least one branch net of the tree builder
(``clknet_1_0_0_clk_core_tap_sram_0_out``) was taken the same way. The first row is the difference between placement parasitics of the same placement with the nets as
the tree left them and with every clock net marked.

The second row is the difference between ``clkdiag-2`` and ``grt-clkfree``, in which the 395 non-leaf
clock nets were routed on their own and the other nets kept their routes. Alone, they take nearly
straight routes, almost all on met3 and met4. Among all nets, congestion at the west end and around the
taps stacked at the core's centre pushed ``clk_core``'s trunk wires 180 to 200 um south and back
(``trunk_1`` routed 1,753 um for 1,204 um estimated), and parts of taps and branches onto met1 and met2, at 5.7 times
met3's resistance (``tap_row0_3`` has 435 um on met1 and 759 um on met2, and its wire delay grows from
0.070 to 0.293 ns). Larger loads slow the trunk repeaters (0.43 and 0.55 ns grow to 0.55 and 0.72 ns)
and their slew carries into every later stage.

The rest is what global routing charges to short nets. Every pin connects to its tile's centre on met1,
with a via stack, so a delay buffer's net of about 12 um gains a quarter of its capacitance and half of
its resistance again. In chains of up to twelve ``clkbuf_2`` in series, each stage adds 0.01 to 0.03 ns.
Apart from these, one leaf net of ``clk_core`` (``clknet_leaf_3_clk_core_tap_row1_0_out``) was routed
1,290 um for 265 um estimated, through the congestion at the west end. One of its sinks is the latest
of ``clk_core`` in ``clkdiag-2``, 0.07 ns after the next sink.

Resistance of vias, capacitance per um and the layers' own values do not add to the difference. On met3
and met4 global routing charges the same resistance per um as the tree's model and less capacitance
(met4 has 0.148 fF/um), and the via stacks of a path add less than 10 ohm at each pin.

5 Fix
=====

Two changes of the flow remove the first two causes:

* The tap balance marks every net of the trees as a clock net before each estimate
  (``flow/balance_taps.tcl``), so the tree, the balance and the clock report time the trunk, the gate
  taps and the delay buffers with the clock wire model, as global routing will.
* Global routing runs with ``-resistance_aware`` (``flow/global_route.tcl``). In ``grt-ra`` on
  ``cts-11``, the clock trunks and taps stayed on met3 and met4 and took shorter routes (``clk_core``'s
  ``trunk_1`` 1,325 um instead of 1,753 um, its taps 1,307 um on average instead of 1,432 um). The
  latest arrival fell to 4.634, 4.725 and 4.674 ns (late), and the data paths gained too: worst setup
  -1.44 ns and TNS -106.31 ns against -2.97 and -182.66 ns, with no overflow and 11,132,280 um of wire.

The stage also prints the midpoint arrival. From commit 8b6c1cc it writes its global routes
(``5_1_grt.segments``), and ``make clock-nets`` reads them with the routed database to list every clock
net under both parasitics, as in section 3. On ``clkdiag-2``'s database and routes it gives the same
routing figures as the diagnostic session, and with a missing routes file it stops:

.. code-block:: text

   MISS global routes /nonexistent/5_1_grt.segments: GRT-0257
   CLOCK NETS FAIL: cannot read the design

The tree and global routing were run again with both changes (``cts-21``, ``grt-ra-21``). The tap
balance reached a target of 3.869 ns in eight rounds, the last adding none (3.863 ns in ``cts-11``). The stage printed:

.. code-block:: text

   worst slack max -1.22
   worst slack min -0.10
   tns max -106.18
   clock clk_core  20154 sinks  earliest 3.852  latest 4.646 ns at ss, midpoint latest 4.425 ns
   clock clk_smp     318 sinks  earliest 4.140  latest 4.466 ns at ss, midpoint latest 4.253 ns
   clock hclk       1705 sinks  earliest 4.014  latest 4.554 ns at ss, midpoint latest 4.337 ns

The table below sets the two estimates of each tree side by side. The tree's figures are the latest
sink with placement parasitics and the flow's constraints, and its midpoints equal the clock report's
insertion of each tree.

.. table:: Tree against global routing, before and after the fix (ns at ss)

   =====================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                 clk_core    clk_smp     hclk        clk_core    clk_smp     hclk
                          before      before      before      after       after       after
   =====================  ==========  ==========  ==========  ==========  ==========  ==========
   Tree, midpoint         4.130       4.153       4.204       4.237       4.078       4.229
   Global routing,        4.767       4.583       4.772       4.425       4.253       4.337
   midpoint
   Difference             +0.637      +0.430      +0.568      +0.188      +0.175      +0.108
   Tree, late             4.336       4.361       4.414       4.449       4.282       4.440
   Global routing, late   5.005       4.812       5.010       4.646       4.466       4.554
   Difference             +0.669      +0.451      +0.596      +0.197      +0.184      +0.114
   =====================  ==========  ==========  ==========  ==========  ==========  ==========

Both estimates now agree within 0.2 ns on every clock, with ``clk_core`` closest to the bound (0.197 ns
late). The flow's results at global routing are better or equal except the antenna repair:

.. table:: Global routing results before and after the fix

   =================================  ===============  ===============
   Figure                             ``grt-it100``    ``grt-ra-21``
   =================================  ===============  ===============
   Overflow                           0                0
   Wire length                        11,172,597 um    11,129,368 um
   Worst setup                        -2.97 ns         -1.22 ns
   TNS                                -182.66 ns       -106.18 ns
   Worst hold                         -0.10 ns         -0.10 ns
   =================================  ===============  ===============

The antenna repair is the exception: after its five rounds ``grt-ra-21`` leaves 31 nets and 34 pins
over the ratio, against 20 nets and 21 pins on ``cts-11`` with the stage of commit f838927.

After the tree, with placement parasitics, ``cts-21`` ends at -0.21 ns worst setup, -0.46 ns TNS and
-0.05 ns worst hold, against -0.08, -0.08 and -0.02 ns for ``cts-11``, because its estimate now carries
the trunk's met3 capacitance. The clock report of ``cts-21`` fails on insertion as every pass has, and
its skew and crossings pass, though skew grew in two domains:

.. code-block:: text

   clk_core  slow      20154    3.674    3.912    4.237    0.563
   clk_smp   slow        318    3.872    3.971    4.078    0.206
   hclk      slow       1705    3.693    4.018    4.229    0.535
   clk_smp > clk_core   slow          321      579      0.270
   clk_core > clk_smp   slow           37       71      0.215

6 Open items
============

* The antenna repair leaves 11 more nets over the ratio than before (31 against 20). Detailed routing
  repairs antennas too, and was not run.
* ``clk_core`` agrees within 0.197 ns late, 3 ps inside the bound. The delay chains of ``clkbuf_2``
  are the largest part of what is left, and fewer, slower delay cells would shrink it.
* ``cts-21`` was not set against an unchanged second run of the tree, so the tree's own variation from
  run to run is not known.
* With every clock net marked, the placement estimate ignores the double-width rule of the trunk and
  the gate taps and charges met3's own resistance. Global routing charged the gate taps about half of
  it (``tap_gate_3``: 313 ohm over 2,884 um). How far this offsets the trunk's own figures was not
  worked out.
* ``grt-clkfree`` is a bound, not a flow: the clock nets' routes in it ignored the other nets' usage,
  and its overflow was not counted. No command of the router was found that routes the clock nets
  first and keeps those routes while the other nets are routed.
* Detailed routing, the clock arrival with extracted parasitics and the hold-cell report were not run
  on ``cts-21``. The skew of ``clk_core`` (0.563 ns) and ``hclk`` (0.535 ns) is closer to the 0.6 ns
  limit than in ``cts-11`` (0.510 and 0.407 ns).
* The figures after the fix come from the stage's summary lines only, because ``grt-ra-21`` ran the
  stage of commit 7334edb, before it wrote its routes. The stage of commit 8b6c1cc, which also writes
  the routes and takes the sink list from ``flow/clock_latency.tcl``, was not run. The clock report with
  that sink list gave the same lines on ``cts-21`` as before.
