.. ============================================================================
.. specification.rst : Chard-ACR array combining receiver specification
.. ============================================================================

=====================================================
Chard-ACR Array Combining Receiver: Specification
=====================================================

1 Design
========

Chard-ACR combines the streams of 16 antennas of a deep-space ground station into one. Every antenna is
delayed by a coarse sample buffer and a cubic Farrow interpolator, multiplied by a complex weight and
added to the others. Each antenna is correlated against the requantized sum, and once per integration a
weight solver turns the correlations into new weights and delay trims. A second-order carrier loop
derotates the sum, which leaves the block on a 32-bit AXI4-Stream bus.

The block is one flat level named ``acr`` in sky130hd. Four identical lanes do the per-antenna work, one
antenna sample per core cycle each, so one combined sample is produced every four core cycles. At
``clk_core`` = 75 MHz every antenna runs at 18.75 MS/s. The size parameter ``N_LANES`` in ``acr_pkg`` is 4.
A 3-lane variant (14.06 MS/s per antenna) is described by the same parameter. The first synthesis
decides between the two (section 12.1).

1.1 Conventions
---------------

A frame is four core cycles, which is one sample period of all 16 antennas. Frames are counted from the
release of ``rst_core_n`` by the frame index ``n``, which advances once for every frame that the ingress
delivers. Input gaps therefore do not advance ``n``. ``x_a[n]`` is the sample of antenna ``a`` in frame
``n``. Every sample and product is complex, with I the real and Q the imaginary part. ``>>>`` is an
arithmetic shift to the right (rounding toward minus infinity), ``sat_k(v)`` clamps ``v`` to the range of
a ``k``-bit two's complement number, and ``conj`` negates Q.

1.2 Antennas and lanes
----------------------

Lane ``L`` (0 to 3) owns four antennas. Its local antenna index ``k`` (0 to 3) selects
``a = 2L + (k mod 2) + 8 * (k div 2)``, so lane ``L`` processes antennas ``2L``, ``2L + 1``, ``2L + 8`` and
``2L + 9`` in that order in every frame. Local antennas 0 and 1 are held in the lane's even delay SRAM and
2 and 3 in its odd delay SRAM. The position of an antenna inside its SRAM is ``p = k mod 2``.

2 Data flow
===========

The units and their clocks are listed below. Each is one module in ``rtl/``.

.. table:: Units

   ======================  ========================  =====  ===========================================================
   Unit                    Module                    Count  Function
   ======================  ========================  =====  ===========================================================
   Ingress                 ``acr_ingress``           1      Beat capture and parity (``clk_smp``), frame hand-over to the core
   Coarse delay            ``acr_delay_buffer``      4      Two 512x32 SRAMs, write assembly, port schedule, tap window
   Delay model             ``acr_delay_model``       4      Delay accumulators, rate, loads and trims of four antennas
   Interpolator            ``acr_farrow``            4      Cubic Farrow, one antenna per cycle
   Weighting               ``acr_weight``            4      Complex multiply by the antenna weight, lane partial sum
   Correlators             ``acr_correlator``        4      Early, prompt, late and power, short accumulators
   Combiner                ``acr_combine``           1      16-antenna sum, requantizer, broadcast to the lanes
   Long accumulators       ``acr_accumulator``       1      Double-banked accumulators in the 256x32 SRAM, drain, readback
   Weight solver           ``acr_solver``            1      Own-term removal, CORDIC weight, delay trim
   Carrier loop            ``acr_carrier_loop``      1      Derotation, phase detector, PI loop filter, NCO
   Egress                  ``acr_egress``            1      Combined stream register and ``tvalid`` (``clk_smp``)
   Registers               ``acr_regs``              1      AHB-Lite slave, shadow registers, commit and readback (``hclk``)
   ======================  ========================  =====  ===========================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper: ``acr_sram_512x32``, ``acr_sram_256x32``,
``acr_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1``, test enable on ``scan_en``), ``acr_sync`` and
``acr_reset_sync``. The wrappers hold the kit cell or macro as instance ``u_macro``. The lanes are the
generate block ``u_lane[L]`` of ``acr``, holding ``u_delay``, ``u_model``, ``u_farrow``, ``u_weight`` and
``u_correlator``.

2.1 Pipeline and latencies
--------------------------

Two latencies are fixed maximums. The cycle plan below, counted in core cycles from the interpolator
output of local antenna 0 of a frame, meets both.

.. table:: Cycle plan

   ===========================================================  ========  ========
   Step                                                         Cycle     Budget
   ===========================================================  ========  ========
   Interpolator output, local antennas 0 to 3                   0 to 3
   Weighted product of local antenna 3                          5
   Lane partial sum registered                                  6
   Partial sums registered at the combiner                      7
   16-antenna sum ``S``                                         8
   Requantized sum ``q``                                        9
   Requantized sum registered in every lane                     10        12
   Derotated Q, then derotated I                                10, 11
   Phase detector, loop filter, NCO phase, sine and cosine      11 to 14  17
   ===========================================================  ========  ========

The second budget is 9 cycles after the sum (cycle 8), that is cycle 17.

3 Ingress and beat parity
=========================

The sample bus carries slots 0 to 7. Slot ``s`` occupies ``s_axis_smp_tdata[16s+15:16s]`` with I in the low
byte and Q in the high byte, both signed. On an even beat slot ``s`` holds antenna ``s``, and on an odd
beat antenna ``s + 8``. A frame is an even beat followed by the next odd beat.

A beat is valid when ``s_axis_smp_tvalid`` is high at a rising edge of ``clk_smp`` while the ``clk_smp``
logic is out of reset. The beat parity starts even at the release of ``rst_smp_n`` and advances on every
valid beat, with two rules:

* A valid beat that arrives while the core logic is in reset is dropped, and it still advances the parity.
* A beat-slip command (``BEAT`` register) drops the next valid beat, and that beat does not advance the
  parity. The parity and the count of valid beats can be read back (``BEAT``), so that a misaligned start
  can be found and corrected.

A frame is delivered to the core when an odd beat is accepted and the even beat before it was accepted
too. The frame is then handed to the lanes, lane ``L`` taking slots ``2L`` and ``2L + 1`` of both beats.
At full rate a frame arrives every two ``clk_smp`` cycles, which is every four core cycles.

The Chard-ACR Integration Notes (section 4) require the fabric to restart its rotation with ``rst_smp_n``:
after ``rst_smp_n`` rises, the fabric holds ``tvalid`` low for at least eight ``clk_smp`` cycles and then
starts with an even beat. This covers the case where the fabric's and the block's synchronizers release one
cycle apart.

4 Coarse delay and tap window
=============================

4.1 Delay model
---------------

Each antenna has a delay accumulator ``D`` of 40 bits, unsigned, with 9 integer and 31 fraction bits, and
a rate ``R`` of 26 bits, signed, in units of ``2^-31`` sample per sample (so ``|R|`` is below ``2^-6``). The
delay used in frame ``n`` is ``D(n)``. Its integer part is ``Di = D >> 31`` and the interpolation
fraction is ``mu = (D >> 21) mod 1024``. After frame ``n``::

   D(n+1) = clamp(D(n) + R, DMIN, DMAX)

where ``DMIN = 16 * 2^31`` and ``DMAX = 500 * 2^31 - 1``. The legal delay is therefore 16 to 500 samples.
A software load, a trim at an integration boundary (section 7.4) and the reset value
(``DMIN``, ``R = 0``) are the other ways that ``D`` changes. A loaded value is clamped the same way.

4.2 Taps and interpolation
--------------------------

The interpolator of antenna ``a`` in frame ``n`` uses four samples::

   zA = x[n - Di + 1]    zB = x[n - Di]    zC = x[n - Di - 1]    zD = x[n - Di - 2]

A sample with a negative index (older than the first frame after the release of ``rst_core_n``) reads as
zero, so the output does not depend on the SRAM contents left from before the reset. With the fraction
``mu`` (0 to 1023) the output ``y`` is the cubic Lagrange interpolation at delay ``Di + mu/1024``, computed
in the Farrow form for I and Q alike::

   d3 = -zA + 3 zB - 3 zC + zD
   d2 = 3 zA - 6 zB + 3 zC
   d1 = -2 zA - 3 zB + 6 zC - zD
   h2 = d2 + ((mu * d3) >>> 10)
   h1 = d1 + ((mu * h2) >>> 10)
   h0 = (mu * h1) >>> 10
   y  = sat_8((64 zB + ((683 h0) >>> 6) + 32) >>> 6)

``y`` is 8 bits for I and Q. When ``y`` is clamped, the sticky status bit ``INTERP_CLIP`` is set.

4.3 Delay SRAMs
---------------

A delay word holds two consecutive samples of one antenna: sample ``2j`` in bits 15:0 and sample ``2j + 1``
in bits 31:16, each as ``{Q[7:0], I[7:0]}``. The word address is ``{p, j mod 256}``, so each antenna has
exactly 512 samples. Only port 0 is used, on ``clk_core``. Port 1 is tied off (``csb1`` high), because its
pins lie on the far edge of the macro.

Every frame gives each delay SRAM one write slot and three read slots. A word is written when its second
sample has arrived, so the word of the antenna at ``p = 0`` is written in the frame of its odd sample and
that of ``p = 1`` one frame later. Each antenna keeps a window of four words, ``W0`` to ``W3``, which hold
samples ``c`` to ``c + 7`` for an even ``c`` with ``c <= n - Di - 2 <= c + 1``. Taps come from ``W0`` to
``W2``, and ``W3`` is read ahead. When the window base moves by one word, the words shift down and ``W3``
is read again in a read slot. Steady operation reads one word per antenna every two frames, which leaves
the other slots for delay loads.

4.4 Delay loads
---------------

A software load takes effect at a frame that software chooses, so that every antenna switches without a
bubble and without a stale sample. A commit with a non-zero ``LOAD_MASK`` carries the frame number
``E = LOAD_EPOCH``. Each loaded antenna at ``p = 0`` switches at the frame whose index has its low 16 bits
equal to ``E``, and each loaded antenna at ``p = 1`` three frames later. In its switch frame the antenna
uses the loaded ``D`` and ``R``, and any trim for that antenna at the same boundary is discarded.

The new window is read ahead in the spare read slots while the antenna runs on at its old delay. Each
delay SRAM has one prefetch window of three words, filled for the ``p = 0`` antenna in the three frames
before ``E`` and for the ``p = 1`` antenna in the three frames before ``E + 3``. In any three frames each antenna shifts its window at most twice, and
the antenna that has just switched needs one more read for ``W3``, so at most five of the nine read slots
are taken and three are always free. All 16 antennas can load in one commit and complete within six frames.

The commit must reach the core at least three frames before ``E``. In 16-bit arithmetic ``E - FRAME`` must
be 3 to 32,767, with ``FRAME`` (section 9.2) as it reads when the core takes the commit. A load outside
that range is late. It then switches at ``FRAME + 3`` and ``FRAME + 6`` of that moment, as if ``E`` were
``FRAME + 3``, and sets the sticky status bit ``LOAD_LATE``. A commit with a non-zero ``LOAD_MASK`` is
refused while an earlier load is still waiting, and its ``COMMIT`` write gets ERROR (section 9.3). The
smallest legal delay of 16 samples keeps every read away from the word being assembled or written.
With ``Di >= 16`` the newest tap is ``x[n - 15]``, the read-ahead word reaches ``x[n - 11]`` and a
prefetch in the three frames before its switch reaches ``x[f - 10]`` in frame ``f``, while every sample up
to ``x[n - 3]`` is already in the SRAM.
The largest legal delay of 500 samples keeps the oldest tap clear of the word being overwritten.

5 Weighting and the sum
=======================

The weight ``w`` of each antenna is 12 bits signed for I and Q, with 10 fraction bits (1.0 is 1024). The
weighted product is::

   pI = (yI wI - yQ wQ) >>> 8
   pQ = (yI wQ + yQ wI) >>> 8

and the sum is ``S = sum over all 16 antennas of p``, 17 bits signed for I and Q. Weights change only at
integration boundaries (section 7.4).

The requantized sum is 4 bits signed for I and Q::

   q = sat_4(S >>> g)

with ``g`` from ``REQUANT`` (0 to 15). When ``q`` is clamped, the sticky status bit ``REQUANT_CLIP`` is set.

6 Correlators
=============

Each lane correlates its four antennas against ``q``. For antenna ``a`` and frame ``n``::

   P += y[n]     * conj(q[n])
   E += y[n + 1] * conj(q[n])
   L += y[n - 1] * conj(q[n])
   W += yI[n]^2 + yQ[n]^2

where ``u * conj(q)`` is ``(uI qI + uQ qQ, uQ qI - uI qQ)``. ``y[-1]`` is zero. A short period is 256
frames, starting at ``n = 0``. The short accumulators hold 21 bits signed for the correlations and 24 bits
unsigned for the power, so none can wrap in a short period. At the end of each short period they are
copied to holding registers and restart from zero.

7 Long accumulators and the solver
==================================

7.1 Banks
---------

The 256x32 SRAM holds two banks of 128 words. Word ``i = 8a + w`` of a bank belongs to antenna ``a``.

.. table:: Bank word layout

   =====  ============================================
   ``w``  Contents
   =====  ============================================
   0, 1   ``E`` (I, Q), 32 bits signed
   2, 3   ``P`` (I, Q), 32 bits signed
   4, 5   ``L`` (I, Q), 32 bits signed
   6, 7   ``W`` (bits 31:0, bits 63:32), 64 bits unsigned
   =====  ============================================

An integration is ``INT_LEN`` short periods (2 to 4,095; a smaller value acts as 2). The holding registers
are drained into the active bank during the following short period by read-modify-write on port 0, two
slots per word. The first drain into a bank after it becomes active writes instead of adding.

The drain that follows an integration boundary still goes to the bank being completed. When that drain
ends, the bank becomes the ready bank: the solver and the ``BANK`` readback switch to it, and the
integration count in ``STATUS`` advances. The next drain goes to the other bank, which becomes active.

7.2 Longest integration
-----------------------

A correlation term is at most ``2 * 128 * 8 = 2,048`` in magnitude, so a short period adds at most
``2^19`` to a correlation word and ``256 * 2 * 128^2 = 2^23`` to a power word. At the longest integration
of 4,095 short periods a correlation word stays below ``4,095 * 2^19 < 2^31`` and a power word below
``2^35``. No long accumulator can wrap, so none saturates.

7.3 Solver
----------

The solver runs once per integration on the ready bank, one antenna at a time, and must finish within one
integration. It uses, for antenna ``a``, the weight ``wb`` under which that bank was accumulated, which it
keeps for both banks.

Own-term removal. The sum contains ``p`` of the antenna itself, so ``P`` contains
``conj(wb) * W / 2^(8 + g)``, with ``g`` as set during that bank. The sum-of-others correlation is::

   RI = PI - ((wbI * W) >>> (8 + g))
   RQ = PQ + ((wbQ * W) >>> (8 + g))

New weight. ``R`` is shifted right by the smallest ``s`` that brings both parts within ``-2^15`` to
``2^15 - 1``. A vectoring CORDIC gives its angle ``theta`` as a 16-bit binary angle (``2^16`` is a full
turn), and a rotating CORDIC gives the weight at angle ``-theta`` with a magnitude of about 1024, so that
``w = conj(R) / |R|``. Both CORDICs use the table ``atan_i = round(atan(2^-i) * 2^16 / (2 pi))`` for
``i = 0`` to 13.

* Vectoring: if ``x < 0``, ``(x, y) = (-x, -y)`` and ``theta = 2^15``, otherwise ``theta = 0``. Then for
  ``i = 0`` to 13: if ``y >= 0``, ``(x, y) = (x + (y >>> i), y - (x >>> i))`` and ``theta += atan_i``,
  otherwise ``(x, y) = (x - (y >>> i), y + (x >>> i))`` and ``theta -= atan_i``. ``theta`` wraps at 16 bits.
* Rotation: ``phi = -theta`` (16 bits). If ``phi`` lies in ``[2^14, 3 * 2^14)``, start from ``x = -622`` and
  ``phi -= 2^15``, otherwise from ``x = 622``, with ``y = 0``. Then for ``i = 0`` to 13: if ``phi`` (signed)
  is not negative, ``(x, y) = (x - (y >>> i), y + (x >>> i))`` and ``phi -= atan_i``, otherwise
  ``(x, y) = (x + (y >>> i), y - (x >>> i))`` and ``phi += atan_i``. The weight is ``(sat_12(x), sat_12(y))``.
* If ``R`` is zero, the weight of that antenna does not change.

Delay error. ``P`` and ``F = E - L`` are shifted right by the smallest common ``s`` that brings all four
parts within ``-2^15`` to ``2^15 - 1``. Then::

   num = FI PI + FQ PQ
   den = PI^2 + PQ^2
   e   = clamp(trunc(num * 2^14 / den), -2^16, 2^16)     (0 when den is 0)
   r   = clamp((e * SLOPE_INV) >>> 12, -2^16, 2^16)

``trunc`` rounds toward zero. ``e`` and ``r`` are in units of ``2^-14`` sample. ``e`` is the signed
early-minus-late measure, which for a signal filling the band reads about twice the delay error near zero,
and ``SLOPE_INV`` (``TRIM``, 4.12 unsigned) scales it to samples for the signal's bandwidth (0.5 for a
signal filling the band). ``r`` is positive when the antenna lags the sum.

Trim. A bank's trim reaches the delay one integration after the bank closes, so the loop has two
integrations of latency. The solver subtracts the trim ``t_prev`` that was applied at the boundary that
closed the bank, and scales by ``2^-TRIM_SHIFT`` (``TRIM_SHIFT`` of 1 to 7; 0 acts as 1, so the gain is at
most 1/2)::

   t = clamp((r - t_prev) >>> TRIM_SHIFT, -2^13, 2^13)

The solver copies ``SLOPE_INV`` and ``TRIM_SHIFT`` when it starts on a bank, a few core cycles after the
integration count in ``STATUS`` advances, and every antenna of that solve uses this copy. A commit taken
while the solver runs changes ``TRIM`` from the next solve.

The trim of an antenna is discarded (taken as zero, and zero becomes its ``t_prev``) when its delay
switched to a load in any frame from the first frame of the bank's integration up to and including the
boundary where the trim would apply. A trim measured before a load is therefore never added to it.
With ``SLOPE_INV`` matching the signal and a gain of 1/2, a residual of 0.3 sample is halved every
integration after the second: about 0.3, 0.3, 0.15 and 0.075 sample in four successive integrations. The
reference model's self-check, with the antennas starting at a whole-sample delay, measures this within
0.03 sample for a signal filling the band and for one filling half of it. At a fractional delay the cubic
interpolator lowers the slope of ``e`` and biases it, and the readings hold within 0.06 sample of these
values for either signal at any fractional delay. For a signal filling the band the bias is about
0.04 sample, so the residual settles near 0.04 sample rather than at zero.

7.4 Integration boundary
------------------------

At the first frame of each integration, in this order:

1. The short accumulators are copied to the holding registers (as at every short boundary).
2. Weights: an antenna in a pending software weight load takes the software weight; otherwise, with
   ``SOLVER_EN`` set and a solver result pending, it takes the solver's weight.
3. Trims: with ``TRIM_EN`` set and a solver result pending, ``D -= t << 17`` (then clamped), except for
   antennas whose trim is discarded.
4. The weight set applied here is recorded for the bank that starts accumulating.
5. ``INT_LEN`` and ``REQUANT`` take the values of the last commit that reaches this boundary.

Steps 2 to 5 use the settings that the core holds in one cycle, the cycle after the ingress hands the
first frame of the integration to the lanes, so every setting of a commit reaches the same boundary.
Counted by ``FRAME``, which names the next frame that the ingress will deliver, a commit reaches the
boundary at frame ``n`` when the core takes it while ``FRAME`` reads ``n`` or less (in 16-bit frame
arithmetic). A commit taken once ``FRAME`` reads ``n + 1`` waits for the next boundary. A ``FRAME`` read
made after ``COMMIT[0]`` has returned to 0 reads that value or a later one, so a read of ``n`` or less
there shows that the commit reaches the boundary at frame ``n``.

A solver result is pending when the solver has finished before the ingress delivers the first frame of
the integration. The drain ends about 300 core cycles after a boundary and the solver needs at most about
1,200, against at least 2,048 in the shortest integration, so a result is always pending at the next
boundary once a bank has been solved. A solve that has not finished at a boundary is abandoned, and the
sticky status bit ``SOLVER_LATE`` is set, which the timing above rules out at every legal setting. Every step above applies to the whole of that frame, in every lane.
The first frame after a core reset (``n = 0``) is a boundary too. ``TRIM_NOW`` is written at every
boundary with the trim applied there, or zero when none is, and that value is ``t_prev`` for the bank that
the boundary closes.

8 Carrier loop and egress
=========================

The loop runs once per combined sample ``k``. The NCO phase ``phi`` is 32 bits. Its top 8 bits index a
sine table built from the quarter table ``T[i] = round(2047 sin(2 pi i / 256))``, ``i = 0`` to 64::

   quadrant 0: s =  T[r],      c =  T[64 - r]
   quadrant 1: s =  T[64 - r], c = -T[r]
   quadrant 2: s = -T[r],      c = -T[64 - r]
   quadrant 3: s = -T[64 - r], c =  T[r]

where the quadrant is bits 31:30 of ``phi`` and ``r`` is bits 29:24. The derotated sample and the phase
detector are::

   zI = sat_16((SI c + SQ s) >>> 11)
   zQ = sat_16((SQ c - SI s) >>> 11)
   pd = sat_12(zQ >>> 4)

With ``LOOP_EN`` set, the PI loop filter updates ``acc = acc + (pd << KI)`` and gives
``f = F0 + acc + (pd << KP)`` with the updated ``acc``, all modulo ``2^32``. With ``LOOP_EN`` clear,
``acc`` is zero and ``f = F0``. The phase is ``phi(0) = 0``, ``phi(1)`` = the ``F0`` of the core's
initial load after a reset, and ``phi(k + 2) = phi(k + 1) + f(k)``. The loop delay of one sample lets the
phase, sine and cosine of sample ``k + 2`` be ready when its sum arrives. Each update of ``acc`` and ``f``
reads ``LOOP_EN``, ``KP``, ``KI`` and ``F0`` in the same core cycle, so it uses the settings of one
commit. A commit takes effect from the first update after the core takes it.

The combined stream carries ``zI`` in ``m_axis_cmb_tdata[15:0]`` and ``zQ`` in bits 31:16. Each sample is
presented for one ``clk_smp`` cycle with ``m_axis_cmb_tvalid`` high. At full rate ``tvalid`` is high every
other ``clk_smp`` cycle.

9 Registers
===========

9.1 AHB-Lite port
-----------------

The port accepts 32-bit word transfers (``hsize`` = 2) at word addresses. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are high. An ERROR response (two cycles) is given for an unmapped
address, another ``hsize``, a write to a read-only register, and an access that needs the core while the
core logic is in reset, a refused delay load (section 9.3) and a ``BEAT`` write around a reset of the
``clk_smp`` logic (Interface Behaviour, section 5.2). Wait states (``hreadyout`` low) stretch a read that
needs the core, a ``BEAT`` write, a ``COMMIT`` write while ``LOAD_MASK`` is not zero, and a shadow write
while a commit is in flight. A read of ``DELAY``, ``RATE`` or ``WEIGHT`` has two wait states, and reads of
the other shadow registers have none.

9.2 Register map
----------------

Settings are written into shadow registers in the ``hclk`` domain. A commit copies them into the core.
Registers marked "core" are read through the core.

.. table:: Register map

   ==========  =================  =======  =========================================================================================================
   Address     Name               Access   Fields
   ==========  =================  =======  =========================================================================================================
   0x000       ``ID``             R        0x41435231
   0x004       ``CONTROL``        RW       [0] ``SOLVER_EN``, [1] ``TRIM_EN``, [2] ``LOOP_EN``
   0x008       ``COMMIT``         RW       W: [0] commit, [1] clear sticky status. R: [0] commit in flight, [1] core in reset
   0x00C       ``STATUS``         R core   [0] ``INTERP_CLIP``, [1] ``REQUANT_CLIP``, [2] ``LOAD_LATE``, [3] ``SOLVER_LATE``, [4] load waiting, [31:16] integration count
   0x010       ``INT_LEN``        RW       [11:0] short periods per integration
   0x014       ``REQUANT``        RW       [3:0] ``g``
   0x018       ``TRIM``           RW       [2:0] ``TRIM_SHIFT``, [31:16] ``SLOPE_INV``
   0x01C       ``LOOP``           RW       [3:0] ``KP``, [11:8] ``KI``
   0x020       ``LOOP_F0``        RW       [31:0] ``F0``
   0x024       ``LOAD_MASK``      RW       [15:0] antennas loaded by the next commit
   0x028       ``LOAD_EPOCH``     RW       [15:0] ``E``
   0x02C       ``WEIGHT_MASK``    RW       [15:0] antennas whose weight is loaded by the next commit
   0x030       ``BEAT``           RW core  W: [0] beat slip. R: [0] parity of the next beat, [31:16] valid-beat count
   0x034       ``FRAME``          R core   [15:0] index ``n`` of the next frame
   0x100 + 8a  ``DELAY[a]``       RW       [31:23] integer, [22:0] fraction (``D = DELAY << 8``)
   0x104 + 8a  ``RATE[a]``        RW       [25:0] ``R`` (reads back sign-extended)
   0x180 + 4a  ``WEIGHT[a]``      RW       [11:0] I, [27:16] Q
   0x200 + 4a  ``DELAY_NOW[a]``   R core   ``D >> 8`` of the next frame in the ``DELAY`` format, before a trim or switch in it
   0x240 + 4a  ``WEIGHT_NOW[a]``  R core   current weight in the ``WEIGHT`` format
   0x280 + 4a  ``TRIM_NOW[a]``    R core   [31:0] trim ``t`` applied at the last boundary, sign-extended (zero if none)
   0x800 + 4i  ``BANK[i]``        R core   word ``i`` (0 to 127) of the ready bank, zero until the first integration ends
   ==========  =================  =======  =========================================================================================================

Reset values are zero except ``INT_LEN`` (16), ``TRIM`` (``TRIM_SHIFT`` 1, ``SLOPE_INV`` 0x0800),
``DELAY[a]`` (16.0 samples) and ``WEIGHT[a]`` (1024 + 0j). A read returns the defined fields and zero
elsewhere, except ``RATE``, which reads back sign-extended. ``LOAD_MASK`` and ``WEIGHT_MASK`` are plain
registers, so every commit loads the antennas they name until software clears them. ``STATUS[4]`` reads 1
from the core's take of a load until the frame of its second switch (``E + 3``, or ``FRAME + 6`` for a
late load, section 4.4), whatever the mask. It also reads 1 for two core cycles while the core takes its
initial load after ``rst_core_n``.

9.3 Commit
----------

Writing ``COMMIT[0]`` sends the shadow registers to the core. The core takes ``CONTROL``, ``INT_LEN``,
``REQUANT``, ``TRIM``, ``LOOP`` and ``LOOP_F0`` at once, the delays, rates and epoch of the antennas in
``LOAD_MASK`` as a pending load (section 4.4), and the weights in ``WEIGHT_MASK`` as a pending weight load.
``SOLVER_EN``, ``TRIM_EN``, ``INT_LEN``, ``REQUANT`` and the weight load apply from the integration
boundary that the commit reaches (section 7.4), and ``TRIM`` from the next solve that starts (section 7.3).
A later weight load replaces a pending one for the same antennas. The core copies what it takes and then
acknowledges, so the commit is in flight for a few cycles of each clock. A commit with ``COMMIT[0]`` set
and a non-zero ``LOAD_MASK`` that reaches the core while an earlier load is still waiting (``STATUS[4]``
reads 1) is refused whole. The core takes nothing from it and clears no status, and the ``COMMIT`` write,
which waits for the core's answer whenever ``LOAD_MASK`` is not zero, gets ERROR.

Writing ``COMMIT[1]`` clears the sticky bits of ``STATUS`` when the core takes the write. A write with
bit 1 alone is sent and acknowledged like a commit, and the core takes no setting from it. With both bits
written the clear acts first, so a ``LOAD_LATE`` that the commit itself causes stays set.

9.4 Register distribution, revision B
-------------------------------------

The first full pass could not be routed (run ``route-2``). Global routing overflowed in the logic band
west of the centre, because the SRAM rows close the band above and below and leave a vertical cut about
3,600 horizontal tracks on met1 and met3, while ``acr_regs`` at the west end sends about 1,450 setting
bits to the lanes and the solver and takes about 1,230 readback bits back, and the solver broadcasts 624
bits of weights and trims to the lanes. Revision B moves storage into the units that use it. It changes no
port, register, commit rule or reset rule, and the only latency seen at the ports that it changes is the
wait states of a ``DELAY``, ``RATE`` or ``WEIGHT`` read. The crossing scheme of 10.1 stays. The RTL has
revision B, which has been reviewed (design review, section 3).

.. table:: Revision B

   ===========================  ================================================================================
   Item                         Revision B
   ===========================  ================================================================================
   Shadow registers             ``DELAY[a]`` and ``RATE[a]`` in the lane that owns antenna ``a``, ``WEIGHT[a]``
                                in the solver, still clocked by ``hclk``. Each of these units gets its own
                                ``hclk`` reset copy, built as ``acr_reset_stage`` so that ``test_mode`` bypasses it
   Shadow writes                A write bus from ``acr_regs`` in the ``hclk`` domain (strobe, antenna, register,
                                32 data bits), taken in the cycle of today's write, so wait states and responses
                                stay as they are
   Shadow reads                 Each unit registers one 32-bit word in the cycle after the read's address
                                phase, selected by the antenna and register that ``acr_regs`` has registered
                                for the write bus, and a unit that the read does not name registers zero. The
                                words are joined by OR on their way west in the next cycle, at whose end
                                ``acr_regs`` registers the joined word, so the read has two wait states and
                                ``hrdata`` comes from a register. No write is in its data phase when the word
                                is taken, and nothing is forwarded into it
   Commit                       Each unit's core side copies from its own shadows on the take pulses, which are
                                broadcast as today. The acknowledge stays at the take
   Core readback                A core-side read index and a unit select, held from the request to the
                                acknowledge, pick one 32-bit word. The selected lane or the solver registers
                                the word one cycle later, every other unit registers zero, and the words are
                                joined on their way west as the shadow words are. ``acr_regs`` captures the
                                joined word one cycle after that and then acknowledges
   Weights to the lanes         Software loads stay in the solver's next-weight store and the boundary decision
                                stays in the solver. After a boundary the solver sends each lane the weights that
                                the boundary applied, local antenna ``k`` in cycle ``t + 1 + k`` on the lane's own
                                24-bit port, at least five cycles before the lane takes it
   Initial weight load          After ``rst_core_n`` the solver writes the lanes' applied weights directly over
                                the same ports, all lanes at once in the four cycles after the take, before the
                                first frame can start (six cycles after the take)
   Trims to the lanes           One shared bus (strobe, antenna, 15 bits), written during a solve, which starts
                                only after the 32-cycle hold
   ===========================  ================================================================================

About 610 nets then remain between ``acr_regs`` and the other units, against about 2,680, and about 370
between the solver and the lanes, against about 880 (``trim_now`` stays as it is). The 1,312 shadow flops
move, the lanes gain 624 flops for the weights and trims they receive, the solver drops the 240 that drove
the trims, and about 12 word multiplexers are added. The ``hclk`` tree then spans the logic band and is
built to the common insertion target. A shadow read that selected its word in the data phase went from
``acr_regs`` to lane 3 and back to ``hrdata`` in one cycle and missed by 0.43 ns after the tree (run
``cts-4``). Registering the word at the end of the address phase instead left the ``haddr`` decode and the
path east to lane 3 in the second half of the address phase, since ``haddr`` arrives 10 ns into the
``hclk`` cycle. That path missed by 6.03 ns at ss after the tree and before its repair (run ``cts-7``),
and by 0.996 ns on the routed design after every repair (run ``eco-1``). The unit therefore takes the read one cycle after its
address phase, from the antenna and register that ``acr_regs`` registers for the write bus. The decode of
``haddr`` ends in flops of ``acr_regs``, and the word goes east and comes back in cycles of its own. The
joined word is registered in ``acr_regs`` before ``hrdata``, because the port's output delay of 10.0 ns
leaves less than half of the ``hclk`` cycle for it, so the read has two wait states. The core readback is built the same way: its select left
``readback_index`` in ``acr_regs``, went east to lane 2's word multiplexer and came back to
``readback_data`` in one ``clk_core`` cycle, and missed by 3.47 ns at ss on the routed database (run
``route-10``). Each lane and the solver now register the selected word, and ``acr_regs`` takes it one
cycle later, which adds one ``clk_core`` cycle to a core read's wait states.

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

.. table:: Clocks

   ============  ==========================  ===========  ===========================================================
   Clock         Port                        Period (ns)  Domain
   ============  ==========================  ===========  ===========================================================
   ``clk_core``  ``clk_core``                13.333       Lanes, combiner, accumulators, solver, carrier loop, SRAMs
   ``clk_smp``   ``clk_smp``                 26.666       Sample capture and combined output registers
   ``hclk``      ``hclk``                    20.0         AHB-Lite slave and shadow registers
   ``clk_scan``  all three clock ports       50.0         Scan shift only
   ============  ==========================  ===========  ===========================================================

``clk_core`` and ``clk_smp`` come from one PLL with rising edges aligned. Every path between them is timed
both ways with no synchronizer. The core finds the phase of ``clk_smp`` by sampling a toggle register of
the ``clk_smp`` domain. ``hclk`` is asynchronous to both. Settings cross into the core through the shadow
registers and a commit toggle, and readback crosses back by a request and acknowledge toggle pair. The
data in both directions is held stable while its toggle is in flight, and the toggles pass through
``acr_sync``. ``hresetn`` clears the shadow registers six ``hclk`` edges after it falls, later than the last
core edge that can take a commit before the core sees the reset, so the data is held stable across a take
in that case too. A beat slip passes from ``hclk`` to ``clk_smp`` as a request level and back as an
acknowledge level, each through a two-stage ``acr_sync``, and ``clk_smp`` arms the slip itself. These
crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one destination period with
``set_false_path -hold``.

10.2 Resets
-----------

Each domain has its own active-low reset with asynchronous assertion and synchronous release:
``rst_core_n``, ``rst_smp_n`` and ``hresetn``. ``rst_smp_n`` is released inside the block by
``acr_reset_sync``, two flops deep, so the ``clk_smp`` logic leaves reset at the second rising edge of
``clk_smp`` after the pin rises. ``rst_core_n`` passes the same synchronizer and then one registered copy
(``acr_reset_stage``) for each lane and each shared unit, so the core leaves reset at the third rising edge
of ``clk_core`` after the pin rises, every unit in the same cycle. The copies keep each reset net inside
its unit, so that its recovery path is short. ``hresetn`` is released synchronously to ``hclk`` by the AHB
system, as AMBA requires, and is used directly, so that a transfer in the first cycle after the release is
taken. ``rst_core_n`` and ``rst_smp_n`` also reach the ``hclk`` logic, and ``hresetn`` the core, as reset
indications. Each passes an ``acr_reset_sync`` clocked by the receiving domain, which asserts at once and
holds a short pulse, and the receiving domain samples its output with a two-stage ``acr_sync`` and three
more flops. An indication therefore changes only at the receiving domain's clock edges, two to four edges
after the reset falls, and stays active until the seventh edge after the release. Every toggle takes four
destination edges, so a toggle moved by a reset never arrives while the indication still looks inactive.
While either side of a toggle pair is in reset, its detector copies the incoming toggle without acting on
it, so no reset alone creates or loses a commit or a readback.

.. table:: What each reset does alone

   ==============  ==========================================================================================
   Reset           Effect
   ==============  ==========================================================================================
   ``rst_core_n``  Clears the lanes, combiner, accumulators, solver and loop. ``n`` restarts at 0, taps older
                   than the release read zero, no bank is ready. Beats are dropped (parity still advances)
                   and ``m_axis_cmb_tvalid`` stays low. AHB accesses that need the core get ERROR. After the
                   release the core loads every shadow register once, all 16 delays and weights at once, and
                   shadow writes wait until that load is acknowledged. Beats are dropped until the load is
                   done, and the first frame is formed from the next even beat.
   ``rst_smp_n``   Clears the beat parity (even), the valid-beat count, a beat slip that is armed and has
                   not yet taken a beat, the frame being assembled and the output register. Beats are
                   dropped and ``m_axis_cmb_tvalid`` is low. Combined samples that the core produces
                   meanwhile are lost. The core keeps running and sees a gap. ``BEAT`` writes get ERROR
                   as the Interface Behaviour states in section 5.2.
   ``hresetn``     Clears the AHB-Lite slave at once, and the shadow registers to their reset values six
                   ``hclk`` edges later. The core keeps its settings and goes on. A commit or readback in
                   flight is dropped on the ``hclk`` side, and the core takes a commit whole or not at all.
   ==============  ==========================================================================================

10.3 Modes
----------

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode``
= 1). In ``test_mode`` each domain's internal reset comes straight from its pin, so that the reset
synchronizers cannot disturb a shift.

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) are stitched by location after global placement
(``flow/scan_stitch.tcl``). ``scan_out`` is tied low in the RTL, and the stitch replaces the tie by the
chain's last register, gated by ``scan_en`` so that the port stays low in ``func``. The scan flops are cut by height into eight strips of equal count, so the chain lengths differ by one
flop at most. Inside its strip a chain visits the ``hclk`` registers, then the ``clk_smp`` registers, then
the ``clk_core`` registers, each group east along its lower half and back west along its upper half, so that
it starts and ends near the scan pins on the west edge. Where a chain passes from one clock tree to another
it goes through a lockup latch (``sky130_fd_sc_hd__dlxtn_1``, named ``lockup_<chain>_<n>``) that is open
while the earlier register's clock is low. A latch drives only the scan-data input of the next chain's first
register, so its path serves ``shift`` alone, where ``clk_scan`` times it. The ``func`` constraints bound it
to 25 ns, half the scan period, with no hold check, since the latch and that register are clocked by
different clocks there. The flops of ``acr_sync`` and ``acr_reset_sync`` stay out of the
chains with their scan inputs tied low, because a scan path into a synchronizer's first stage would be a
second input from another domain there. The SRAMs are outside the chains. The stitch writes the chain
lengths to ``scan_chains.txt`` and the order to ``scan_order.txt`` in the flow's report folder.

11 Ports
========

.. table:: Ports

   ================  ==========================================================  =====  ==========  =====================================
   Interface         Ports                                                       Edge   Clock       Budget
   ================  ==========================================================  =====  ==========  =====================================
   Samples           ``s_axis_smp_tdata[127:0]``, ``s_axis_smp_tvalid``          South  clk_smp     Input 12.0 ns max, 1.0 ns min
   Combined stream   ``m_axis_cmb_tdata[31:0]``, ``m_axis_cmb_tvalid``           South  clk_smp     Output 12.0 ns max, hold 1.0 ns
   AHB-Lite          ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,     West   hclk        10.0 ns max, 0.5 ns min
                     ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``,
                     ``hrdata[31:0]``, ``hreadyout``, ``hresp``
   Clocks, resets    ``clk_core``, ``clk_smp``, ``hclk``, ``rst_core_n``,        West               Resets asynchronous
                     ``rst_smp_n``, ``hresetn``
   Test              ``scan_en``, ``test_mode``, ``scan_in[7:0]``,               West   clk_scan    10.0 ns max, 0.5 ns min in ``shift``
                     ``scan_out[7:0]``
   ================  ==========================================================  =====  ==========  =====================================

West to east, the south edge reads slot 0 I[7] to I[0], slot 0 Q[7] to Q[0], and so on to slot 7, then
``s_axis_smp_tvalid``, then the combined I[15] to I[0], Q[15] to Q[0] and ``m_axis_cmb_tvalid``. Every
input is driven by ``sky130_fd_sc_hd__buf_4`` and every output loads 20 fF. Port budgets count from the
mean clock arrival at the registers.

12 Floorplan and sizing
=======================

12.1 Size
---------

The nine SRAMs cover 2.47 mm2: eight 683.1 x 416.54 um delay macros and one 479.78 x 397.5 um accumulator
macro. The plan first put the logic at about 37,000 cells and 0.6 mm2. That estimate was corrected to the
first full-size synthesis at four lanes with fast adders (run ``synth-first``, no adder map and the default
mapping script), which the table below gives unit by unit. The planned size is 124,000 cells, and
sign-off holds synthesis to 1.5 times that.

.. table:: Planned size by unit, run ``synth-first``

   ===========================  =============  =======  ===========
   Unit                         Cells each     Count    Cells
   ===========================  =============  =======  ===========
   ``acr_farrow``               7,591          4        30,364
   ``acr_correlator``           6,480          4        25,920
   ``acr_delay_model``          4,363          4        17,452
   ``acr_weight``               3,753          4        15,012
   ``acr_delay_buffer``         2,500          4        10,000
   Lane total                   24,687         4        98,748
   ``acr_solver``               12,013         1        12,013
   ``acr_regs``                 5,961          1        5,961
   ``acr_carrier_loop``         3,578          1        3,578
   Other shared units           2,865          1        2,865
   Top-level ties and glue                              648
   Block                                                123,813
   ===========================  =============  =======  ===========

The interpolator and the correlators dominate, since every lane carries a cubic Farrow with its four
multiplies and twelve correlators with their short accumulators. The lane count stays 4. Four lanes are
the fewest that hold the coarse delay in the nine SRAMs: two 512x32 SRAMs in each of 3 lanes hold 6,144
samples, against the 8,192 that 16 antennas of 512 samples need.

Clock trees, hold repair and routing add to the cells, so the outline is fixed at RTL freeze from the
routed cell area of the first full pass, at 46% within one point. For a core of width W = 2H, the outline
follows from

.. math::

   W \cdot H = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.46}, \qquad H = \sqrt{\frac{W \cdot H}{2}}

With revision B's cell area after the clock trees, 1.712 mm2 (run ``cts-4``), and the macros' 2.467 mm2,
this gives 9.086 mm2 and 4,263 x 2,131 um. The flow asks for a core of 4,264 x 2,132 um from then on. The
floorplan keeps the SRAMs' top edges about 0.8 um above a multiple of 6.9 um, where the router reaches
their pins, and the nearest row count that does so makes the core 4,264.2 x 2,162.4 um (9.221 mm2, aspect
1.97). The utilization of the routed design is checked against 46% within one point on that core.

The third full pass gives the routed cell area. Its database after global routing and antenna repair
holds every standard cell of the routed design (detailed routing adds none, and fill is not counted), and
reads 1.770 mm2 (run ``route-4``, an estimate, since its timing repair rests on the SRAMs' typical-only
views):

.. math::

   W \cdot H = \frac{1.770 + 2.467}{0.46} = 9.211\ \mathrm{mm^2}, \qquad H = 2{,}146\ \mathrm{um}, \qquad W = 4{,}292\ \mathrm{um}

The core built from the requested 4,264 x 2,132 um covers 9.221 mm2, within 0.1% of that area, and the
routed design reads 45.95% on it. The outline is therefore fixed at a requested 4,264 x 2,132 um (core
4,264.2 x 2,162.4 um) from RTL freeze on.

The RTL is frozen at commit e080930, the RTL of the third full pass. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and its commit names that reason. One change has been
made since the freeze, at commit 55a96b4: the shadow read of ``DELAY``, ``RATE`` and ``WEIGHT`` first gave
the read one wait state (9.4), because the routed timing at ss failed on the path from ``haddr`` to lane 3's shadow
word (run ``eco-1``). It adds one state to ``acr_regs`` and removes logic from the units, so the outline
stands. A second change registers the core readback word in each lane and in the solver and takes it one
``clk_core`` cycle later in ``acr_regs`` (9.4, design review row B8), because the routed timing at ss
failed by 3.47 ns on the readback select, which crossed the band and returned in one cycle (run
``route-10``). It adds 160 flops and one state bit, so the outline stands. The repairs of the faults
found by directed simulation (design review rows C1 to C6) change ``acr_regs``, the ingress, the
combiner, the solver and the carrier loop. The synthesized netlist has 182,530 cells after them (run
``route-15``) against 182,078 before (run ``route-14``), so the outline stands. A further change, at
commits c4f0841 and 21249d7, joins the read words of the lanes and the solver on their way west (9.4,
design review row B9), because detailed routing of run ``route-15`` stalled for two hours at the
register file's read multiplexer, where 320 read bits ended. The synthesized netlist then has 179,400
cells, and 348 nets join ``acr_regs`` to the other units against 599 (run ``route-16``), so the outline
stands. The last change registers the joined shadow word in ``acr_regs``, which gives a ``DELAY``,
``RATE`` or ``WEIGHT`` read a second wait state (9.4, design review row B10), because setup at ss missed
by 0.333 ns at ``hrdata`` on the path from lane 3's shadow word through the joins (run ``signoff-8``). It
adds 32 flops and one state, so the outline stands.

12.2 Bands
----------

The core has three horizontal bands.

.. table:: Bands

   ================  ===========  ====================================================================================
   Band              Height (um)  Contents
   ================  ===========  ====================================================================================
   North macro row   about 420    Lane 0 and 1 odd SRAMs, accumulator SRAM, lane 2 and 3 odd SRAMs, west to east, R0
   Logic band        about 1,330  Lane logic under each lane's SRAMs, combiner, accumulators and solver at the centre,
                                  carrier loop and egress east of it, ``acr_regs`` at the west end
   South macro row   about 420    Lane even SRAMs, MX, pins facing north
   ================  ===========  ====================================================================================

Five vertical channels separate the south SRAMs (about 306 um each on the 4,264 um core). Lane ``L``'s 32 sample pins sit at the
mouth of the channel west of its even SRAM, so each lane's write path stays above its own part of the
south edge, and the easternmost channel carries ``s_axis_smp_tvalid`` and the combined stream.

Global placement works inside regions of the logic band, which are released before repair. Each lane
has the column over its even SRAM. The solver, the combiner and the accumulator control share a central
column as wide as the accumulator SRAM, which cuts into the inner edges of the lane 1 and lane 2 columns.
``acr_regs`` has the column over the westernmost channel, and the carrier loop and the egress the
column over the first channel east of the centre. The ingress and the reset copies serve every lane, so
their region is the whole band. The global placer keeps each region to one rectangle and spreads it by
its own cells alone, so regions that hold many cells do not overlap.

12.3 Power grid
---------------

Signals route on met1 to met4. Rails are on met1, and VDD and VSS straps run north and south on met4 over
the logic. The SRAMs' met4 ring stripes are walled in by met4 obstructions and can only be reached from
met5, so the block carries the chip grid's horizontal met5 straps across its area, at the pitch and width
given in the Chard-ACR Integration Notes, section 2. The met4 straps meet them, the SRAM rings are strapped
from them, and they are the block's supply pins. Static IR drop is judged with sources at both ends of each
met5 strap, with each SRAM taken as 6 mW, against 3% per rail. On the database of release 1.0 (run
``route-14``, sign-off run ``signoff-6``) the testbench's workload draws 292.8 mW and the static drop is
17.3 mV (0.96%) on ``VDD`` and 17.7 mV (0.98%) on ``VSS``. Both figures rest on the SRAMs' typical-only
views and on 6 mW for each SRAM, and are estimates.

12.4 Clock trees
----------------

Each clock enters at the middle of the west edge. A ``clkbuf_16`` at the pin drives the trunk to a second
one at the quarter point, which drives a tap for each region of the logic band at the core's centre. A
region is one of four columns and three rows of registers, or one column's SRAM clock pins. Each tap
drives its own wire to its region, and the tree builder builds up to three levels of ``buf_16`` below
it, with leaves of 30 sinks within 100 um. Clock gates get taps of their own one repeater earlier,
because a gate delays its registers by about one repeater. After the tree, delay buffers ahead of the
early taps bring every tap's mean arrival at ss to that of the latest tap that has no delay buffer, over
all three clocks, so that the trees share one insertion and ``shift`` sees little difference between
them.

The latency at ss is budgeted stage by stage below. A stage's delay follows from its cell's table in the
ss library and the capacitance of its wire at the flow's layer values (met3: 0.215 fF/um, 0.157 ohm/um).
The wire's own RC delay is under 20 ps for 1 mm of met3, so the driver and its load set each stage. A
``clkbuf_16`` takes 0.33 ns into 0.10 pF and 0.44 ns into 0.20 pF at an input slew of 0.1 ns, and
0.08 ns more at 0.5 ns. The budget adds up to 3.1 ns after the tree and leaves 0.4 ns for the growth of
the routed wires. The measured column gives the stages of the two latest large taps of run ``cts-17``
(early delays, with placement parasitics) and the clock report's latest sinks, all estimates.

.. list-table:: Insertion delay budget at ss
   :header-rows: 1

   * - Stage
     - Cell and load
     - Budget (ns)
     - cts-17 (ns)
   * - Clock port
     - Input wire to the first repeater
     - 0.05
     - 0.05
   * - Trunk at the pin
     - ``clkbuf_16``, 1,066 um to the quarter point, 0.20 pF
     - 0.45
     - 0.39
   * - Trunk at the quarter point
     - ``clkbuf_16``, 1,066 um to the taps, 0.24 pF
     - 0.55
     - 0.55
   * - Tap
     - ``clkbuf_16``, up to 1,900 um to its region, 0.43 pF
     - 0.60
     - 0.50 to 0.90
   * - Levels below the tap
     - Two levels of ``buf_16``
     - 0.80
     - 1.17 to 1.23
   * - Leaf
     - ``buf_16``, 30 sinks within 100 um, 0.10 pF
     - 0.40
     - 0.43 to 0.47
   * - Spread of the latest tap
     - Latest sink above the tap's mean
     - 0.25
     - 0.25
   * - After the tree
     - \-
     - 3.10
     - 3.78 to 3.87 (``cts-22``)
   * - Growth with routed wires
     - \-
     - 0.40
     - 0.11 to 0.19 (``grt-ra-21``)
   * - Insertion
     - \-
     - 3.50
     - \-

The levels below the taps take most of the excess. The tree builder's lowest branch of a large region
drives 15 or 16 leaves, whose ``buf_16`` inputs alone load it with 0.2 pF, so that level takes about
0.65 ns with a slow output slew, and the tap that drives 1,900 um to the west column takes 0.90 ns. The
growth with routed wires is within its allowance since the tree's nets are timed as clock nets and
global routing is resistance-aware. The insertion limit stands open (section 13).

13 Budgets
==========

.. table:: Budgets

   ======================  =====================================================================================
   Budget                  Value
   ======================  =====================================================================================
   Setup, ``func``, ss     13.333 ns less 0.40 ns uncertainty, 5% derate, 10% on the SRAMs' typical-only views
   SRAM read               About 6.7 ns from the falling edge to the flop at the pins
   Hold                    0.05 ns uncertainty, both modes, ss, tt and ff
   Clock trees             Insertion 3.5 ns or less at ss, skew 0.6 ns within a domain, ``clk_smp`` and
                           ``clk_core`` within 0.6 ns at crossing registers
   Hold cells              Under 8% of standard-cell area, by cause
   Scan                    Eight chains, lengths within 10%
   IR drop                 3% per rail
   Throughput              ``FIGURE cycles_per_output`` of the workload, at most 4.0
   ======================  =====================================================================================
