.. ------------------------------------------------------------------
.. interface.rst
.. Ports, ring registers and ordering rules
.. ------------------------------------------------------------------

================================
Visibility Predictor Interface
================================

The visibility predictor takes its tables and commands on a credit-based load
port on the west edge and returns visibilities on a valid/ready port on the
east edge. Control and status pass through a register ring on the north edge in
``ring_clk``, which also carries scan and the two resets. ``core_clk`` enters at
mid-south. Data formats, latencies and reset lengths are defined in the
Visibility Predictor Specification and are cited here by section.

All outputs of the block come straight from registers. Datapath registers carry
no reset, so ``vis_data`` and ``ring_out_data`` are meaningful only while their
valid signals are high. Edges below are rising ``core_clk`` edges unless stated
otherwise.


1 Ports
=======

1.1 West edge
-------------

The load port is listed below. It runs in ``core_clk``.

===============  =====  =====  ==================================================
Port             Dir    Width  Function
===============  =====  =====  ==================================================
``load_valid``   in     1      A beat is on ``load_data`` in this cycle
``load_data``    in     128    Load beat (specification, section 4)
``load_credit``  out    1      Each cycle high grants one credit
===============  =====  =====  ==================================================

1.2 East edge
-------------

The visibility port is listed below. It runs in ``core_clk``.

===============  =====  =====  ==================================================
Port             Dir    Width  Function
===============  =====  =====  ==================================================
``vis_valid``    out    1      A beat is on ``vis_data``
``vis_ready``    in     1      The receiver takes the beat
``vis_data``     out    96     Visibility beat (specification, section 2.5)
``vis_last``     out    1      Beat 1 of baseline 495, the last of a snapshot
===============  =====  =====  ==================================================

1.3 North edge
--------------

The ring, scan and reset ports are listed below.

==================  =====  =====  =============  ====================================
Port                Dir    Width  Clock          Function
==================  =====  =====  =============  ====================================
``ring_clk``        in     1      none           200 MHz, asynchronous to
                                                 ``core_clk``
``ring_in_valid``   in     1      ``ring_clk``   A ring word is on ``ring_in_data``
``ring_in_data``    in     48     ``ring_clk``   Ring word (section 3.1)
``ring_out_valid``  out    1      ``ring_clk``   A ring word is on ``ring_out_data``
``ring_out_data``   out    48     ``ring_clk``   Ring word
``scan_en``         in     1      none           Shift enable, 0 in functional mode
``scan_in``         in     13     both           Chain inputs (specification,
                                                 section 11)
``scan_out``        out    13     both           Chain outputs in the same order,
                                                 tied 0 in RTL
``core_rst_n``      in     1      none           Asynchronous, active low,
                                                 synchronized in ``core_clk``
``ring_rst_n``      in     1      none           Asynchronous, active low,
                                                 synchronized in ``ring_clk``
==================  =====  =====  =============  ====================================

1.4 South edge
--------------

The clock pin is listed below.

===============  =====  =====  ==================================================
Port             Dir    Width  Function
===============  =====  =====  ==================================================
``core_clk``     in     1      1.125 GHz core clock, at the middle of the edge
===============  =====  =====  ==================================================


2 Load port
===========

A beat is transferred at every edge at which ``load_valid`` is high, and each
beat spends one credit. The sender must hold a credit for every beat it sends.
A beat sent without one is a protocol error, after which the block's behaviour
is undefined.

Credits are granted as follows. Let E0 be the first edge at which the first flop
of the ``core_clk`` reset synchronizer samples ``core_rst_n`` high.
``load_credit`` is high in the 8 cycles that begin at edges E0 + 16 to E0 + 23,
or E0 + 17 to E0 + 24 when that flop resolves late, and low before. After that
the block raises ``load_credit`` for one cycle for each beat that leaves its
8-entry FIFO. The sender never holds more than 8 credits. It must count a
credit in any cycle, including one in which it sends a beat.

The load unit executes beats in order. From the edge at which it issues a RUN
until the Jones unit's ``snapshot_done`` returns, it holds the next WRITE data
beat or RUN in its FIFO. Once 8 beats wait, the sender has no credits and
stops.


3 Register ring
===============

3.1 Ring word
-------------

The ring is a daisy chain of nodes, and each word carries its own target. The
48-bit ring word is laid out as follows.

=========  ==============  ======================================================
Bits       Field           Meaning
=========  ==============  ======================================================
[31:0]     data            Write data, or read data once served
[39:32]    address         Register address
[43:40]    hop             Nodes still to pass before the target
[45:44]    status          0 OK, 1 BUSY, 2 NO_REGISTER (3 is never returned)
[46]       write           1 for a write, 0 for a read
[47]       pending         1 until a node serves the word
=========  ==============  ======================================================

3.2 Node behaviour
------------------

The node takes one word per ``ring_clk`` cycle, with no back-pressure, through
an input register and an output register. A word that the node samples at
ring edge n leaves its output register at ring edge n + 1, so the next node
samples it at ring edge n + 2. ``ring_out_valid`` follows ``ring_in_valid``
with the same delay. A word is served at the edge at which it enters the output
register, n + 1 for a word sampled at n, and the bounds of section 3.4 count
from that edge. The node treats each valid word as shown in the following
table.

=========  =========  ===========================================================
pending    hop        Action
=========  =========  ===========================================================
1          0          Served here. Pending is cleared and status is set. An OK
                      read places the register's value in [31:0]. All other
                      fields pass unchanged.
1          not 0      Forwarded with hop reduced by one
0          any        Passed unchanged
=========  =========  ===========================================================

The outcome of a served access is listed below. "Core in reset" means the
core's reset state as seen through its synchronizer in ``ring_clk`` (section
3.4). A word returns [31:0] as it arrived unless the table says otherwise.

=========  ======  ===============================  ===========  ======================
Address    Access  Condition                        Status       Effect and data
=========  ======  ===============================  ===========  ======================
0x00       read    always                           OK           [31:0] = 32'h42505631
0x00       write   always                           OK           None
0x01       read    core out of reset                OK           [31:0] = last value
                                                                 written
0x01       write   core out of reset, no write      OK           Value stored, write
                   open                                          opened
0x01       write   a write open                     BUSY         None
0x02       read    core out of reset                OK           [31:0] = STATUS sample
0x02       write   core out of reset                OK           None
0x01       any     core in reset                    BUSY         None
0x02       any     core in reset                    BUSY         None
other      any     always                           NO_REGISTER  None
=========  ======  ===============================  ===========  ======================

3.3 Registers
-------------

The registers of the node are listed below.

=========  ==============  ======  ========  ==============================================
Address    Register        Access  Reset     Fields
=========  ==============  ======  ========  ==============================================
0x00       IDENTITY        RO      n/a       [31:0] 32'h42505631 ("BPV1")
0x01       CONTROL         RW      0         [0] SATURATION_CLEAR. [31:1] stored and read
                                             back, no function.
0x02       STATUS          RO      0 (core  See below
                                   reset)
=========  ==============  ======  ========  ==============================================

CONTROL is held in ``ring_clk`` and cleared only by ``ring_rst_n``. Only bit 0
crosses into ``core_clk``, as a clear request. Every OK write with bit 0 set
gives one ``saturation_clear`` pulse to the Jones unit and to every engine,
which clears their saturation flags. Every OK write opens a write (section
3.5). One with bit 0 clear sends no clear.

The STATUS fields are listed below. All of them clear on a core reset, and a
ring reset leaves them alone.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[3:0]      Engine saturation flags, bit e for ``u_engine<e>``
[4]        Jones saturation flag
[5]        Snapshot in progress, high from the issue of a RUN until the Jones
           unit's ``snapshot_done``
[7:6]      0
[15:8]     Snapshots broadcast modulo 256, counted at each ``snapshot_done``
[31:16]    0
=========  ===================================================================

At the ports, bit 5 is high from the second edge after its RUN beat is taken,
when no beat waits ahead of it and no snapshot runs. Bit 5, the count and the
flags that a snapshot sets have their new values before its first beat is on
``vis_data``, and an engine's flag before the first beat of that engine's
baselines.

3.4 Handshake into core_clk
---------------------------

The ring side runs four-phase request and acknowledge transfers one after
another, each synchronized by ``sync_2ff`` in its receiving clock. A transfer
carries the waiting CONTROL write, if there is one, as a clear request, and
returns a STATUS sample. The core takes the sample and applies the clear at the
edge after it sees the request, raises its acknowledge one edge later and holds
the sample while the acknowledge is high. At the specified clock rates the core
answers a change of the request within one ring cycle, so each half of a
transfer takes 3 ``ring_clk`` cycles. The bounds that follow, in ``ring_clk``
cycles, are listed below.

============  =================================================================
Bound         Quantity
============  =================================================================
6             One transfer
12            A CONTROL write open, from the edge at which it is served until
              a further write can be accepted
9             Age of a returned STATUS value, from its sampling in ``core_clk``
              to the serving edge
16            Cleared flags visible in STATUS, from the edge at which the
              clearing write is served
============  =================================================================

The last bound adds 6 cycles of waiting for the next transfer, 6 for the
transfer that carries the clear, whose sample is taken before the clear, and 4
until the sample of the following transfer is held in the node and returned.

A ring reset leaves the transfers and the STATUS sample running, so the age
bound holds for every read served from R0 + 4 on (section 6). It closes an
open write and drops a waiting one, and a write already in transfer still
reaches the core.

While the core is in reset, as seen in ``ring_clk``, the ring side abandons an
open transfer and clears its STATUS sample to 0, which is the value after
reset. An abandoned write may or may not have reached the core, with no visible
difference, since the reset clears the flags as well. Accesses to CONTROL and
STATUS get BUSY from at most 5 ring_clk cycles after ``core_rst_n`` falls until
at most 5 ring_clk cycles after it rises. CONTROL keeps its stored value across
a core reset.

3.5 Back-to-back accesses
-------------------------

Words may follow each other on the ring in consecutive cycles, and the node
serves or forwards each of them. Only a CONTROL write can be refused. It gets
BUSY and has no effect when it is served while an earlier write is still
open. The originator retries it until it returns OK. A retry served more than
12 ring_clk cycles after the last OK write returns OK unless the core is in
reset. A ring reset closes an open write, so the first CONTROL write from R0 +
4 on returns OK unless the core is in reset. Reads are never refused outside a
core reset.


4 Visibility port
=================

A beat is transferred at every edge at which ``vis_valid`` and ``vis_ready``
are both high. Once ``vis_valid`` is high, it stays high and ``vis_data`` and
``vis_last`` hold until the transfer. ``vis_ready`` may rise or fall in any
cycle and no beat is lost. The port sends at most one beat per cycle.

Snapshots leave in the order of their RUN commands. Each sends 992 beats,
baselines 0 to 495 in order (specification, section 3) with beat 0 before beat
1, so engine 0's baselines come first and engine 3's last. ``vis_last`` is high
only with beat 1 of baseline 495. An empty snapshot sends 992 beats of zeros.

The drain issues ``drain_read`` pulses at most one every second cycle. The
output FIFO (8 beats) and the east output register hold 9 beats, each read
reserves two of them until its beats have been transferred, and a read is issued
only while 7 or fewer are reserved. The latency without back-pressure is given
in the specification, section 9.


5 Scan
======

In scan shift ``scan_en`` is high and both clocks run at 100 MHz. Every clock
gate's SE pin is driven by ``scan_en``, so every chain shifts whatever the
functional enables. In functional mode ``scan_en`` must be low. In scan shift
``load_valid`` is held low, since a beat without a credit is a protocol error
in either mode. The other functional inputs are free. Chain mapping
and lengths are given in the specification, section 11.


6 Ports around reset
====================

No port accepts a transfer while the logic behind it is in reset. The behaviour
of each port around its reset is listed below. Ring edges are counted from R0,
the first ``ring_clk`` edge at which the first flop of the ring reset
synchronizer samples ``ring_rst_n`` high, and core edges from E0 (section 2).

==================  ===========================================================
Port                Behaviour
==================  ===========================================================
``load_credit``     Low from at most the 5th edge after ``core_rst_n`` falls
                    until the grant after E0 (section 2)
``load_valid``      Ignored during core reset. The sender is reset by the same
                    pin and holds no credit until the grant.
``vis_valid``       Low from at most the 5th edge after ``core_rst_n`` falls.
                    After the reset it stays low until a new snapshot drains.
``ring_out_valid``  Low from at most the 4th ring edge after ``ring_rst_n``
                    falls until words arrive after the reset
``ring_in_valid``   Words sampled before ring edge R0 + 4 may be dropped, or
                    are handled as section 3.2 says, except that CONTROL and
                    STATUS may answer BUSY. A CONTROL write handled before R0
                    is cleared by the reset, and its clear may or may not
                    reach the core. Every word from R0 + 4 on is handled.
CONTROL, STATUS     BUSY around a core reset (section 3.4)
==================  ===========================================================

The minimum reset lengths and the effect of each reset alone are given in the
specification, section 10.2.


7 Partition ports
=================

Every partition port is registered inside the partition, and every top-level
signal facing it is registered in the top, with no logic between the two
registers. The reset input is registered once inside the partition. Cycle
counts below are at the partition's pins.

7.1 Jones unit
--------------

The ports of ``jones_unit`` are listed below.

=========================  =====  =====  ============================================
Port                       Dir    Width  Function
=========================  =====  =====  ============================================
``core_clk``               in     1      Core clock
``core_reset``             in     1      Active high, synchronous, from the top's
                                         distribution register
``scan_en``                in     1      Shift enable
``scan_in``                in     2      Chain inputs
``scan_out``               out    2      Chain outputs, tied 0 in RTL
``table_write_valid``      in     1      One table word in this cycle
``table_write_address``    in     10     Table address (specification, section 4).
                                         Writes to 0x380 to 0x3FF have no effect.
``table_write_data``       in     128    Table word
``run_valid``              in     1      Pulse that starts a snapshot
``run_sources``            in     9      Number of sources, 0 to 256
``run_class_map``          in     32     Bit p gives the class of station p
``snapshot_done``          out    1      Pulse after the last word or the marker has
                                         left the output register
``table_credit``           in     1      Pulse for one buffer freed in all four
                                         engines
``bcast_valid``            out    1      A word is on ``bcast_data``
``bcast_data``             out    96     J_p or JC_p (specification, section 2.1)
``bcast_tag``              out    15     Tag (specification, section 5)
``saturation``             out    1      Sticky Jones saturation flag
``saturation_clear``       in     1      Pulse that clears the flag
=========================  =====  =====  ============================================

``run_valid`` comes only while no snapshot is running, between a
``snapshot_done`` and the next RUN, and table writes come only outside a
snapshot. The unit broadcasts the words of a source in the order J_0, JC_0 to
J_31, JC_31, not necessarily in consecutive cycles, and each word is on
``bcast_*`` for exactly one cycle. It never sends the first word of a source or
a marker without a credit (specification, section 7). ``snapshot_done`` is high
for one cycle, no earlier than the cycle after the last word was on
``bcast_*``.

7.2 Baseline engine
-------------------

The ports of ``baseline_engine`` are listed below.

=========================  =====  =====  ============================================
Port                       Dir    Width  Function
=========================  =====  =====  ============================================
``core_clk``               in     1      Core clock
``core_reset``             in     1      Active high, synchronous
``engine_index``           in     2      Engine number e, tied by the top
``scan_en``                in     1      Shift enable
``scan_in``                in     2      Chain inputs
``scan_out``               out    2      Chain outputs, tied 0 in RTL
``bcast_valid``            in     1      A broadcast word is on ``bcast_data``
``bcast_data``             in     96     Broadcast word
``bcast_tag``              in     15     Broadcast tag
``table_release``          out    1      Pulse for each station-table buffer freed
``result_ready``           out    1      Pulse when a snapshot's results can be
                                         drained
``drain_read``             in     1      Pulse that reads the next local baseline
``drain_valid``            out    1      A beat is on ``drain_data``
``drain_data``             out    96     Visibility beat
``saturation``             out    1      Sticky engine saturation flag
``saturation_clear``       in     1      Pulse that clears the flag
=========================  =====  =====  ============================================

A broadcast word sampled at the engine's pins at edge n is written into the
station table at edge n + 1. The engine pulses ``table_release`` once per buffer,
after that buffer's last read, or when it takes up a marker. It pulses
``result_ready`` once per snapshot, after the last accumulator write of the last
source or once it has taken up a marker. After each ``result_ready`` it expects
exactly 124 ``drain_read`` pulses, at least two cycles apart, which read local
baselines 0 to 123 in order. A ``drain_read`` sampled at the pins at edge n gives
beat 0 on ``drain_data`` from edge n + 2 and beat 1 from edge n + 3, with
``drain_valid`` high for each. A ``saturation_clear`` sampled at edge n clears
``saturation`` from edge n + 1, and a clamp sets it no later than its
snapshot's ``result_ready``. The first ``drain_read`` may be sampled at the
edge after ``result_ready``. Broadcast words and drain reads are taken from the
edge after the one at which ``core_reset`` is first sampled low.


8 Requests on a shared resource
===============================

The outcome wherever two requests can meet on one address or resource is
listed below, or it is stated that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Load WRITE to a Jones table while a snapshot reads the tables
     - Never happens. WRITE data beats and RUN wait in the load FIFO from the
       RUN's issue until ``snapshot_done``. The snapshot reads the tables as
       they were at its RUN.
   * - RUN while the previous snapshot still drains
     - Allowed. Each engine starts the new snapshot's first source only after
       serving the previous 124 drain reads, and snapshots drain in RUN order.
   * - Broadcast write and term read on the station tables
     - Never the same buffer. A buffer is written only against a credit and is
       released after its last read. A write and a read of different buffers
       in one cycle are normal.
   * - Empty snapshot marker
     - Takes one credit and is released exactly once by every engine.
       Consecutive empty snapshots each do the same.
   * - Credit take and credit return in one cycle
     - Both count, and the credit count is unchanged. The same holds for a
       release and a decrement in the tracker.
   * - Accumulate and drain on the accumulator macros
     - Never overlap. ``result_ready`` follows the last write, and the next
       snapshot's first source waits for the 124th drain read.
   * - Read and write of one accumulator address
     - Never in one cycle, because a baseline recurs once per source.
   * - Ring write and a STATUS update
     - Order free. A read returns a sample at most 9 ring_clk cycles old
       (section 3.4). A saturation in the cycle in which the clear reaches a
       flag may leave the flag set or clear.
   * - Two CONTROL writes back to back
     - The second gets BUSY and has no effect. The originator retries (section
       3.5).
   * - Core reset and load credits
     - The FIFO and credits clear. The sender, reset by the same pin, starts at
       zero and the grant restarts at E0 + 16, so no credit is lost or doubled.
   * - Ring reset and load credits
     - No effect on credits or on the core.
   * - Core reset during the drain
     - The drain FIFO clears, the partial snapshot is discarded and
       ``vis_valid`` falls. The receiver shares ``core_rst_n`` and discards its
       partial snapshot. The next beat is beat 0 of baseline 0 of a new
       snapshot.
   * - Core reset during a CONTROL write
     - The transfer is abandoned and the access gets BUSY. The flags end clear
       either way.
   * - Ring reset during a CONTROL write
     - A write waiting for its transfer is dropped, and one already in
       transfer reaches the core. CONTROL reads 0 afterwards.
   * - Ring reset and a STATUS read
     - No effect. The transfers run on, and every read from R0 + 4 on returns
       a sample at most 9 ring_clk cycles old (section 3.4).
   * - ``vis_ready`` falls with reads in flight
     - No loss. Every read reserves two of the 9 output places until its
       beats are transferred.
