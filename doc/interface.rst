.. ============================================================================
.. interface.rst : behaviour at the ports and registers of Chard-ACR
.. ============================================================================

===========================================
Chard-ACR Interface Behaviour
===========================================

1 Scope
=======

This document states what is seen at the ports and registers of ``acr`` in enough detail to verify the
block from outside. The arithmetic is defined in the Chard-ACR Specification, and the numbering of
sections there is used below. Where two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

2 Sample bus
============

2.1 Beats and frames
--------------------

Every rising edge of ``clk_smp`` with ``s_axis_smp_tvalid`` high is a valid beat. There is no
back-pressure. The block accepts a valid beat unless one of the following holds at that edge, in which case
the beat is dropped.

.. table:: Dropped beats

   ==========================================================  ===================  =========================
   Condition                                                   Parity advances      Counted in ``BEAT``
   ==========================================================  ===================  =========================
   ``clk_smp`` logic in reset                                  No (parity cleared)  No (count cleared)
   Core logic in reset, or its initial load not yet done       Yes                  Yes
   Beat consumed by a beat slip                                No                   Yes
   ==========================================================  ===================  =========================

The ``clk_smp`` logic is in reset from the fall of ``rst_smp_n`` up to and including the second rising
edge of ``clk_smp`` after it rises. The ingress sees the state of the core one edge late, so a valid beat
at the third rising edge is always dropped as in the second row of the table. It is counted in ``BEAT``
and advances the parity. From the fourth edge on, a valid beat is accepted while the core logic is out of
reset and its initial load is done.

A frame is delivered when an odd beat is accepted right after an accepted even beat. An odd beat whose
even beat was dropped is dropped too. After ``rst_smp_n`` rises, the first frame can therefore start with
an even beat at the fourth edge if the third edge has no valid beat. Valid beats at both the third and the
fourth edge form no frame, and the first frame then starts at the fifth edge at the earliest. A fabric that
keeps the eight idle cycles of section 2.2 sends its first beat at the ninth edge or later, and with the
core ready that beat starts the first frame. One combined sample leaves the block for every frame
delivered, in the order of the frames.

2.2 Fabric obligations
----------------------

The fabric restarts its antenna rotation with ``rst_smp_n``. After ``rst_smp_n`` rises it holds ``tvalid``
low for at least eight ``clk_smp`` cycles and then sends an even beat first. A fabric that cannot meet this
leaves the parity to be found by software (section 4.5).

2.3 Combined stream
-------------------

``m_axis_cmb_tvalid`` is high for exactly one ``clk_smp`` cycle per combined sample. At full rate it is
high every other cycle, and the stream has no back-pressure. ``tvalid`` is low while the ``clk_smp``
logic or the core logic is in reset, except that a sample presented at a rising edge of ``clk_smp`` before
``rst_core_n`` falls completes its cycle, so ``tvalid`` falls at the next rising edge. A combined sample that the core produces while the ``clk_smp`` logic
is in reset is lost. The latency from the last beat of a frame to its combined sample is fixed and does
not depend on the settings.

3 AHB-Lite port
===============

3.1 Transfers
-------------

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY
transfers get a zero-wait OKAY response. The responses are listed below.

.. list-table:: Responses
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - ``hsize`` other than 2 (word)
     - ERROR, no effect
   * - Address not in the register map
     - ERROR, no effect
   * - Write to a read-only register
     - ERROR, no effect
   * - Access to a "core" register, or a ``COMMIT`` or ``BEAT`` write, while ``COMMIT[1]`` (core in reset)
       reads 1
     - ERROR, no effect
   * - ``BEAT`` write around a reset of the ``clk_smp`` logic (section 5.2)
     - ERROR, no effect
   * - Read of ``DELAY``, ``RATE`` or ``WEIGHT``
     - OKAY after two wait states
   * - Read of another shadow register, ``ID`` or ``COMMIT``
     - OKAY, no wait state
   * - Shadow write with no commit in flight
     - OKAY, no wait state
   * - ``COMMIT`` write with no commit in flight and ``LOAD_MASK`` zero
     - OKAY, no wait state
   * - ``COMMIT`` write with no commit in flight and ``LOAD_MASK`` not zero
     - OKAY after wait states, once the core has acknowledged the commit, or ERROR, no effect, when bit 0
       is set and an earlier load is waiting (section 4.2)
   * - Shadow write or ``COMMIT`` write with a commit in flight
     - After wait states, written once the commit is acknowledged, then as above
   * - Read of a "core" register
     - OKAY after wait states
   * - ``BEAT`` write
     - OKAY after wait states, once a slip is armed when bit 0 is set (section 4.5)

An ERROR response takes two cycles, ``hresp`` high in both and ``hreadyout`` low in the first. The byte
lanes of ``hwdata`` and ``hrdata`` are the little-endian word.

At the clock periods of the Specification, section 10.1, a read of a "core" register other than ``BANK``
takes about 10 to 12 wait states, as the synchronizers of the request and the acknowledge resolve. A
``BANK`` read takes about 13 to 18, because it must also get a slot on port 0 of the accumulator SRAM,
which it shares with the drain and the solver's reads (section 4.6). A ``COMMIT`` write that waits for the
core's answer takes about 8 to 10 wait states, and a ``BEAT`` write with bit 0 set about 6 to 9.

Transfers may follow each other with no idle cycle, so that the address phase of one overlaps the data
phase of the one before. A read whose address phase overlaps the data phase of a write to the same
register returns the value written. When the write has wait states, the read's address phase is extended
with them, and the same holds. A ``DELAY``, ``RATE`` or ``WEIGHT`` read is taken in its first wait state,
when the write before it has completed. A write that follows the read starts its data phase after the read has
returned its word.

3.2 Reset of the port
---------------------

``hresetn`` is released synchronously to ``hclk`` by the AHB system. A transfer in the first ``hclk``
cycle after the release is taken. While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` low.
After the release, reads of the shadow registers return their reset values with the wait states of section
3.1, and shadow and ``COMMIT`` writes are held with wait states as section 5.3 gives.

4 Requests that meet
====================

4.1 Shadow write against a pending commit
-----------------------------------------

A commit is in flight from the ``COMMIT`` write until the core acknowledges it. A shadow write during that
time is held with wait states and lands after the acknowledgement, so it belongs to the next commit and
never to the one in flight. A second ``COMMIT`` write is held the same way and starts a new commit. A
``COMMIT`` write with bit 1 alone is in flight in the same way, so ``COMMIT[0]`` reads 1 and shadow writes
are held until the core acknowledges it.

4.2 Delay load against a delay load
-----------------------------------

A ``COMMIT`` write made while ``LOAD_MASK`` is not zero waits for the core's answer. With bit 0 set, the
core refuses the commit when an earlier load is still waiting (``STATUS[4]`` reads 1 as the core receives
it). The write then gets ERROR and has no effect: no setting is taken, and bit 1 does not clear
``STATUS``. Otherwise the core takes the commit and the write gets OKAY. Software therefore waits for
``STATUS[4]`` to read 0 before it commits the next load.

4.3 Software delay load against a solver trim
---------------------------------------------

A trim is discarded for every antenna that switches to a load in any frame from the first frame of the
bank's integration up to and including the boundary where the trim would apply. ``TRIM_NOW`` of that
antenna then reads zero, and the loaded delay is used unchanged.

4.4 Software weight load against the solver
-------------------------------------------

At an integration boundary an antenna in a pending software weight load takes the software weight, and
the solver's weight for it is dropped. A later commit replaces the pending software weight of the same
antenna.

4.5 Beat slip against the stream
--------------------------------

A ``BEAT`` write with bit 0 set arms a slip in the ``clk_smp`` logic, and the write completes with OKAY
once the slip is armed. The next valid beat that would be accepted is dropped instead and does not advance
the parity. Frames after it take the other parity, so a stream that started on an odd beat is realigned.
The frame that contained the dropped beat is lost, and no other frame is lost. A second slip written
before the first has taken effect is merged with it.

The write gets ERROR and arms nothing when the ``clk_smp`` logic is in reset at its address phase, or
enters reset before the ``hclk`` side sees the slip armed. A reset of the ``clk_smp`` logic after that
clears the armed slip (section 5.2). The core takes no part in a ``BEAT`` write after its address phase,
so a reset of the core during the data phase does not change the outcome.

4.6 Readback against the accumulator drain
------------------------------------------

``BANK`` reads and the drain share port 0 of the accumulator SRAM. The drain writes only the active bank
and never the ready bank, so a read returns a word of a completed integration. The ready bank changes
once per integration, when the drain after the boundary ends. A group of ``BANK`` reads that must come
from one integration is framed by two reads of ``STATUS[31:16]``, and is repeated if the count changed.
Reading the 128 words of a bank takes about 36 us or more at the wait states of section 3.1, which is
longer than an integration of ``INT_LEN`` 2 at full rate (27.3 us). A framed read of the whole bank must
therefore use a longer integration, or be split into smaller groups.
The order of a read and a drain access on port 0 is free. Before the first integration completes,
``BANK`` reads return zero.

4.7 Access while the core is in reset
-------------------------------------

``COMMIT[1]`` reads 1 from two to four ``hclk`` edges after the fall of ``rst_core_n`` until a few
``hclk`` cycles after the core logic leaves reset, and ``COMMIT[0]`` then reads 1 until the core has
acknowledged its initial load. Accesses that need the core get ERROR while ``COMMIT[1]`` reads 1, and so
does a ``COMMIT`` write or a core read during whose wait states ``COMMIT[1]`` rises. Shadow writes are accepted with no wait state
while ``COMMIT[1]`` reads 1, including the few cycles after the release of ``rst_core_n`` that the
``hclk`` side needs to see it, and they are part of the initial load. Once ``COMMIT[1]`` reads 0 they are
held with wait states until the initial load is acknowledged, then land and belong to the next commit.

5 Each reset alone
==================

5.1 Reset of the core
---------------------

While ``rst_core_n`` is low the stream output is idle and beats are dropped with parity kept. After its
release the core loads every shadow register once and then accepts the next even beat. The frame index
restarts at 0, every tap older than that frame reads zero, the carrier loop restarts at phase 0 and no
bank is ready. The first bank to become ready holds only frames that the core took after the release.
The settings are those of the shadow registers, so the block resumes with the settings it
had if no shadow register was written meanwhile. An access in the first ``hclk`` cycle after the release
gets ERROR if it needs the core. A shadow write there lands at once and is part of the initial load.

5.2 Reset of the sample clock logic
-----------------------------------

While ``rst_smp_n`` is low, beats are dropped, the parity and the valid-beat count are cleared, a beat
slip that is armed and has not yet taken a beat is cleared, and the output is idle. The core keeps its
delays, weights, accumulators and loop, and sees a gap. Combined samples of frames delivered before the
reset that leave the core during it are lost. After the fabric's eight idle cycles the first even beat
starts a frame. A ``BEAT`` write gets ERROR from two to four rising edges of ``hclk`` after ``rst_smp_n``
falls up to the seventh rising edge after its release.

5.3 Reset of the AHB-Lite logic
-------------------------------

While ``hresetn`` is low the slave is idle, and from the release on the shadow registers read their reset
values. The registers themselves are cleared six ``hclk`` edges after ``hresetn`` falls, so that a commit
that the core takes before it sees the reset finds them unchanged. A commit or a readback in flight is
dropped on the ``hclk`` side. The core takes a commit whole or not at all, and neither takes nor loses one
because of the reset. When ``hresetn`` falls while the core's initial load after ``rst_core_n`` is in
flight, the core takes the shadow values from before the reset or the reset values, whole, and which one is
free. A ``BEAT`` write that ``hresetn`` meets may or may not arm its slip. The stream and the core are not
affected. The settings in the core stay those of the last commit, while the shadow registers read their
reset values, so software commits again only after it has written every shadow register it needs.

After the release ``COMMIT[0]`` reads 1, and shadow and ``COMMIT`` writes are held with wait states, until
the shadow registers have left reset and, with the core out of reset, until the core has acknowledged the
load that the ``hclk`` side sends after its own reset. A shadow write in the first cycle after the release
is held for about 16 ``hclk`` cycles.
