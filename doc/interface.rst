Kapiti-RDE interface
====================

Kapiti-RDE is the packet reorder and duplication engine of a network
impairment emulator. It serves four 100GbE ports. Each port takes packets
from the parser block on a 256-bit stream, decides per packet whether to pass
it, hold it back behind later packets of its flow, or send it twice, and
delivers the result to the delay-line queue block on a second 256-bit stream.
The shared flow tables and the register port sit in the top level.

This document gives everything that is visible at the ports of the block
(``kapiti_rde``) and of its partition (``kapiti_port``), including the
outcome wherever two requests meet on one address or resource.

Conventions
-----------

Every transfer on a stream happens in a cycle of ``clk`` in which both
``tvalid`` and ``tready`` are high. Widths are in bits. Counters wrap at
their width. Register addresses are word addresses.

Block ports
-----------

Streams (``p`` is 0 to 3)

=====================  =====  =====  ============================================================
Port                   Dir    Width  Function
=====================  =====  =====  ============================================================
``in<p>_tdata``        in     256    segment data, byte 0 in bits 7:0
``in<p>_tkeep``        in     32     byte enables, only read on the last segment
``in<p>_tlast``        in     1      last segment of a packet
``in<p>_tuser``        in     10     flow ID, only read on the first segment
``in<p>_tvalid``       in     1      segment valid
``in<p>_tready``       out    1      segment accepted
``out<p>_tdata``       out    256    segment data
``out<p>_tkeep``       out    32     all ones except on the last segment
``out<p>_tlast``       out    1      last segment of a packet
``out<p>_tuser``       out    27     ``[9:0]`` flow, ``[25:10]`` sequence number, ``[26]`` copy
``out<p>_tvalid``      out    1      segment valid
``out<p>_tready``      in     1      segment taken by the delay-line queue
=====================  =====  =====  ============================================================

Register port, clocks, resets and test

=====================  =====  =====  ============================================================
Port                   Dir    Width  Function
=====================  =====  =====  ============================================================
``clk``                in     1      core clock, 850 MHz
``rst_n``              in     1      core reset, active low, asynchronous assertion
``reg_clk``            in     1      register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``          in     1      register port reset, active low, asynchronous assertion
``reg_req``            in     1      access request (four-phase handshake)
``reg_write``          in     1      1 for a write, 0 for a read
``reg_addr``           in     16     word address
``reg_wdata``          in     32     write data
``reg_ack``            out    1      access acknowledge
``reg_rdata``          out    32     read data, valid while ``reg_ack`` is high
``test_mode``          in     1      scan test mode
``scan_en``            in     1      scan shift enable
``scan_clk``           in     5      shift clocks: bit 0 port 0, 1 port 1, 2 port 2, 3 port 3, 4 top
``scan_in``            in     72     scan chain inputs, bits 16p to 16p+15 port p, 64 to 71 top
``scan_out``           out    72     scan chain outputs, numbered as ``scan_in``
``mbist_en``           in     1      memory BIST enable
``mbist_done``         out    1      every memory BIST controller has finished
``mbist_fail``         out    1      some SRAM failed, valid while ``mbist_done`` is high
=====================  =====  =====  ============================================================

Packets
-------

A packet is a sequence of 32-byte segments ending with ``tlast``. The flow ID
is taken from ``tuser`` of the first segment. Segments other than the last
carry 32 bytes and their ``tkeep`` is not read. On the last segment ``tkeep``
must be contiguous from bit 0 with at least one bit set. The block keeps the
number of valid bytes of the last segment and presents a contiguous
``tkeep`` with the same count. ``tvalid`` may fall between segments of a
packet.

The largest packet is 288 segments (9,216 bytes). A longer packet is cut: its
288th segment is presented with ``tlast`` and ``tkeep`` all ones, the segments
after it up to its ``tlast`` are accepted and discarded, and the port's CUT
counter counts it.

On the output, ``out<p>_tuser`` carries the flow, the sequence number that
the decision gave the packet, and the copy bit. All three are constant over
the segments of a packet. ``tvalid`` may fall between segments of a packet
and ``out<p>_tdata`` is then undefined.

Decisions
---------

Every packet gets one decision from the flow tables in the order in which its
port accepted the first segments. A decision holds four values:

==========  =====  ================================================
Field       Width  Meaning
==========  =====  ================================================
hold        1      keep the packet back behind later packets
dup         1      send the packet twice
gap         8      later packets of the flow to wait for, 1 to 255
sequence    16     the flow's sequence number for this packet
==========  =====  ================================================

Flow tables
~~~~~~~~~~~

The top keeps two 64-bit words for each of the 1,024 flows.

Profile word

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
15:0     ``hold_prob``   probability of a hold, in units of 1/65,536
31:16    ``dup_prob``    probability of a duplicate, in units of 1/65,536
39:32    ``corr``        correlation with the last value, in units of 1/256
47:40    ``gap_min``     smallest gap
55:48    ``gap_max``     largest gap
63:56    reserved        stored and read back, no effect
=======  ==============  ======================================================

Draw-state word

=======  ===============  =====================================================
Bits     Field            Meaning
=======  ===============  =====================================================
15:0     ``next_seq``     sequence number of the flow's next decision
47:16    ``rng``          the flow's random generator
55:48    ``last_hold``    bits 15:8 of the last correlated hold value
63:56    ``last_dup``     bits 15:8 of the last correlated duplicate value
=======  ===============  =====================================================

Draw
~~~~

A decision for flow ``f`` reads the flow's profile ``P`` and state ``S`` and
computes, in 32-bit, 16-bit or 8-bit unsigned arithmetic as shown:

1. ``r = S.rng``, then ``r ^= r << 13``, ``r ^= r >> 17``, ``r ^= r << 5``
   (32 bits, xorshift32).
2. ``u_hold = r[15:0]``, ``u_dup = r[31:16]``, ``u_gap = r[7:0] ^ r[31:24]``.
3. ``c = P.corr``. ``v_hold = (u_hold * (256 - c) + (S.last_hold << 8) * c) >> 8``
   and ``v_dup = (u_dup * (256 - c) + (S.last_dup << 8) * c) >> 8``, each
   16 bits wide after the shift.
4. ``hold = v_hold < P.hold_prob`` and ``dup = v_dup < P.dup_prob``.
5. If ``P.gap_max < P.gap_min`` then ``g = P.gap_min``, otherwise
   ``g = P.gap_min + ((u_gap * (P.gap_max - P.gap_min + 1)) >> 8)``, with the
   span ``P.gap_max - P.gap_min + 1`` taken in 9 bits so that the range 0 to
   255 stays uniform. A ``g`` of 0 is returned as 1, so every decision carries
   a gap of 1 to 255.
6. The decision's sequence number is ``S.next_seq``.
7. The new state is ``next_seq = S.next_seq + 1``, ``rng = r``,
   ``last_hold = v_hold[15:8]``, ``last_dup = v_dup[15:8]``.

The k-th decision of a flow therefore depends only on the flow's profile,
the state that the clear or a register write left, and the flow's own
earlier decisions.

Table clear
~~~~~~~~~~~

After a core reset, and whenever CONTROL.CLEAR is written with 1, the top
writes every flow's words: the profile becomes 0 (every packet passes) and the
draw state becomes ``next_seq = 0``, ``last_hold = 0``, ``last_dup = 0`` and
``rng = seed(f)``, where ``seed(f) = SEED ^ (f * 32'h9E3779B1)`` in 32-bit
arithmetic, replaced by ``32'h00000001`` when it is zero. Distinct flows
therefore draw distinct sequences, and no generator starts at zero. A clear
starts once the decisions already granted have finished. It then takes 256
cycles of ``clk`` and writes flows 4r to 4r + 3 in its r-th cycle, from flow 0
up. SEED keeps its value over a clear but not over a core reset.

Requests of one flow from two ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ports share the flow tables. Requests for one flow from several ports are
served in an order that is free, each by one decision, so each gets its own
sequence number and the flow's state advances once per request. Where every
flow is used by one port alone, every decision is exactly predictable.

Decision order and flow-table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write of a table word is ordered with the decisions of its flow:
decisions granted before the write's commit use the old word and decisions
granted after it use the new word. The grant order of a register access and
a decision that wait at the same time is free. A register write is
acknowledged only after its commit, so a decision requested after the
acknowledge uses the new word.

Port behaviour
--------------

Hold, pass and release
~~~~~~~~~~~~~~~~~~~~~~

Each port keeps a held table of ``HELD_ENTRIES`` entries (16 in this
design) and an egress queue that is the one order of output. Decisions are
applied one at a time, in request order. When the decision for packet ``N``
of flow ``F`` is applied:

1. Every held entry of flow ``F`` counts its gap down by one. Entries that
   reach zero are released.
2. The hold is granted when the decision says hold, a held entry is free and
   the held pages are below HOLD_CAP. A hold that is drawn but not granted
   is counted in HOLD_REFUSED and the packet passes.
3. A passed packet is appended to the egress queue, then the entries
   released in step 1 follow it, oldest first, ahead of any later packet. A
   held packet takes a free entry, with its gap as the count, and the entries
   released in step 1 are appended to the egress queue, oldest first.

A packet held with gap ``g`` therefore leaves right after the g-th later
packet of its flow that the port accepts, and packets of one flow leave a
port in the order of their decisions, apart from the reordering that holds
make. The sequence numbers make the reordering visible downstream.

Held pages count every page allocated to a held packet, including pages of a
held packet whose segments are still arriving. While the held pages exceed
HOLD_CAP, no decision is applied, and the oldest held entry is released to
the tail of the egress queue, one at a time, until the held pages are at or
below HOLD_CAP. The oldest held entry is released to the tail of the egress
queue once its age is at least AGE_LIMIT, so a limit lowered below the age of
an entry releases it at once. An entry's age counts the ticks of a
free-running timer of 256 cycles, modulo 512 ticks, so an entry held for 512
ticks or more (with AGE_LIMIT at 0) reads younger than it is. An entry that
is the oldest is released (AGE_LIMIT - 1) x 256 + 2 to AGE_LIMIT x 256 + 1
cycles after it was held, unless a cap release or a decision goes first.
Each of these early releases is counted. Their place in
the output order depends on timing and is free, so a test that checks the
exact order sets AGE_LIMIT to 0 and keeps the held pages at or below HOLD_CAP.

Duplicates
~~~~~~~~~~

A packet with ``dup`` set, passed or held, is sent twice when it reaches the
head of the egress queue, first with copy 0 and then with copy 1. It starts
only once its last stored segment has been written, which for a cut packet is
its 288th segment. While ``out<p>_tready`` is high, copy 1 starts in the cycle
after the last segment of copy 0. A packet without ``dup`` starts 14 cycles
after its first segment is linked into the egress queue, or later if its
decision or an earlier packet keeps it. The fixed start gives a decision that
bank contention delays by up to five cycles (three at the outer ports) room
to arrive without an idle output cycle, which a saturated input would never
let egress make up.

Flow control
~~~~~~~~~~~~

A port sustains one segment in and one segment out per cycle for every
packet length, and one decision every five cycles with flows spread over
the four table banks. ``in<p>_tready`` is low:

- while the core is in reset, until the top's tables are cleared;
- while ``test_mode`` or ``mbist_en`` is high;
- on a first segment, while no packet descriptor or decision credit is free;
- on any segment, while the bank that the segment would be written to has no
  free page. Ingress has a two-segment input buffer, so ``in<p>_tready``
  follows the free pages with a lag of up to two segments and no segment is
  lost.

Each port has 64 packet descriptors. A descriptor is taken by a first segment
and given back when the packet's last copy has been sent, or when the packet
is discarded.

``out<p>_tvalid`` is low while ``test_mode`` or ``mbist_en`` is high or the
core is in reset. A segment that is presented stays presented, with the same
data, until it is taken.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holds
them until ``reg_ack`` rises, then lowers ``reg_req``. ``reg_ack`` falls after
``reg_req`` is seen low, and the next access may start once ``reg_ack`` is
low. ``reg_rdata`` is valid while ``reg_ack`` is high. An access takes about
six ``reg_clk`` cycles, plus the time the core side waits for a table clear,
the bank arbiter or a port's configuration bus. Outside a table clear the bank
arbiter grants a table access within 11 ``clk`` cycles, however busy the
ports keep its bank.

``reg_ack`` stays low while either domain is in reset, while ``test_mode`` or
``mbist_en`` is high, and until the table clear after a core reset is done.

Address map
~~~~~~~~~~~

=================  ============================================================================
Address            Target
=================  ============================================================================
``0x0000-0x0004``  global registers
``0x1000-0x1FFF``  port registers: bits 11:10 the port, bits 9:8 ignored, bits 7:0 the register
``0x8000-0x87FF``  profile table: bits 10:1 the flow, bit 0 the half
``0xC000-0xC7FF``  draw-state table: bits 10:1 the flow, bit 0 the half
=================  ============================================================================

Other addresses read 0 and ignore writes, and are acknowledged.

Global registers

======  ===========  ====  ============  =====================================================
Addr    Name         Type  Reset         Function
======  ===========  ====  ============  =====================================================
0x0000  ID           RO    0x4B524445    block identifier
0x0001  CONTROL      RW    0             bit 0 CLEAR: writing 1 starts a table clear, reads 1 while it runs
0x0002  SEED         RW    0x00000001    global seed of the table clear
0x0003  STATUS       RO    0             bit 0 clear running, bits 7:4 one per port (below)
0x0004  REVISION     RO    0x00000201    bits 15:8 major and bits 7:0 minor number of the release
======  ===========  ====  ============  =====================================================

STATUS bits 7:4 hold one bit per port, set once the top has sent the port its
four decision credits after a core reset, and kept until the next core reset.
Each global register is decoded on the whole address, so ``0x0005`` to
``0x0007`` read 0 and ignore writes like any other unmapped address.
REVISION reads 0x00000201 in release 2.1, and a later revision made in the
metal layers alone increments its minor number.

Port registers (``0x1000 + 0x400 * p + register``)

========  ==============  ====  =====  ==========================================================
Register  Name            Type  Reset  Function
========  ==============  ====  =====  ==========================================================
0x00      HOLD_CAP        RW    224    9 bits, held-page cap, at most 224 (below)
0x01      AGE_LIMIT       RW    0      8 bits, age release in units of 256 cycles, 0 turns it off
0x02      HELD_PAGES      RO    0      pages now held
0x03      HELD_COUNT      RO    0      held entries in use
0x04      PARAMETERS      RO    --     bits 7:0 ``HELD_ENTRIES``, bits 15:8 descriptors
0x10      PACKETS_IN      RC    0      packets accepted
0x11      PACKETS_OUT     RC    0      packets sent, each copy counted
0x12      HOLDS           RC    0      holds granted
0x13      DUPLICATES      RC    0      duplicate decisions applied
0x14      HOLD_REFUSED    RC    0      holds drawn but not granted
0x15      CAP_RELEASES    RC    0      early releases by the page cap
0x16      AGE_RELEASES    RC    0      early releases by age
0x17      CUT             RC    0      packets cut at 288 segments
========  ==============  ====  =====  ==========================================================

A written HOLD_CAP value above 224, compared on all 32 bits, is stored as 224
(0x264 reads back 224, not 100). RC counters are 32 bits, read normally and
cleared by any write.

Table words
~~~~~~~~~~~

A 64-bit table word is written as two accesses: a write to the low half
(bit 0 = 0) stages bits 31:0 in the table's write stage, and a write to the
high half (bit 0 = 1) commits the staged low bits and the written high bits
to the flow's word in one SRAM write. The acknowledge of the high-half write
comes after the commit. A read of the low half reads the whole word through
the bank arbiter, returns bits 31:0 and keeps bits 63:32 in the table's read
stage. A read of the high half returns the read stage and reaches no SRAM.
Each table has its own write and read stage. The write stages are not reset,
and a clear leaves them as they are.

A register access to a table, including a write to a stage, that arrives
during a table clear waits for the clear to end, and so do decision requests
not yet granted. Accesses to the global and port registers go ahead during a
clear. Writing CONTROL.CLEAR with 1 while a clear runs starts it again from
flow 0, and a SEED written during a clear applies to the flows not yet
cleared.

Resets
------

========================  ==============================================================================
Reset                     Effect
========================  ==============================================================================
``rst_n`` alone           resets the core logic of every level and the register port's handshake in both
                          domains. Packets in the block are lost, counters and registers return to their
                          reset values, and the top clears its tables after the release. An access in
                          flight is cancelled. A cancelled write may or may not take effect. A cancelled
                          read has no effect, except that a read of a table's low half may load that
                          table's read stage.
``reg_rst_n`` alone       resets the ``reg_clk`` side of the register port. Traffic goes on. An access in
                          flight is cancelled as above. The core side finishes or drops the cancelled
                          access and gives it no acknowledge, and a new access starts only after that.
both                      as ``rst_n``
========================  ==============================================================================

Both resets are asserted asynchronously and released through a synchronizer
in each level. ``rst_n`` must be held low for at least 16 cycles of ``clk``
and ``reg_rst_n`` for at least 2 cycles of ``reg_clk``. Both clocks must run
during a reset and at its release. ``reg_clk`` may stop between accesses,
while ``reg_req`` and ``reg_ack`` are low. After ``rst_n`` rises,
``in<p>_tready`` stays low until the table clear is done, about 265 cycles.
An access whose ``reg_req`` is high when a reset ends is taken as a new
access once the core is ready.

Test and memory BIST
--------------------

With ``test_mode`` high the block is in scan test. ``scan_en`` high selects
shift, in which each of the five groups (the four ports and the top) shifts
on its own ``scan_clk`` bit. ``scan_en`` low with ``test_mode`` high is
capture, on ``clk``. ``scan_en`` and ``test_mode`` change only while ``clk``
and every ``scan_clk`` bit are low. Stream valids and readies and
``reg_ack`` stay low through scan test, and the block is returned to
functional mode with ``rst_n`` low.

``mbist_en`` high starts the March C- test of every SRAM at core speed: the
eight in each port and the eight in the top. ``mbist_done`` rises two cycles
after the last of the five controllers has finished, and ``mbist_fail`` then
shows whether any SRAM failed. The controllers can start a cycle apart, so a
partition's ``mbist_done`` rises two or three cycles before the block's. While ``mbist_en`` is high no stream transfer takes place and the
register port gives no acknowledge. ``mbist_en`` rises only while every
``in<p>_tvalid`` and ``out<p>_tvalid`` is low and no register access is in
flight. BIST is left with ``rst_n`` low, after which the tables are cleared
again.

Partition ports
---------------

The partition ``kapiti_port`` has the stream ports of one port without the
port number (``in_tdata`` to ``out_tready``), ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``, ``mbist_fail``, and
the following. The top drives the partition's ``rst_n`` from the block's
``rst_n``, and the partition has its own reset synchronizer.

=====================  =====  =====  ============================================================
Port                   Dir    Width  Function
=====================  =====  =====  ============================================================
``dec_req_valid``      out    1      decision request, one cycle a request
``dec_req_flow``       out    10     flow of the request
``dec_credit``         in     1      one cycle a credit; the top gives four after the table clear
``dec_rsp_valid``      in     1      decision response, one cycle a response, in request order
``dec_rsp_hold``       in     1      hold
``dec_rsp_dup``        in     1      duplicate
``dec_rsp_gap``        in     8      gap, 1 to 255
``dec_rsp_seq``        in     16     sequence number
``cfg_valid``          in     1      configuration access, one cycle an access
``cfg_write``          in     1      1 for a write
``cfg_addr``           in     8      port register
``cfg_wdata``          in     32     write data
``cfg_ack``            out    1      one cycle, the access is done
``cfg_rdata``          out    32     read data, valid with ``cfg_ack``
``scan_clk``           in     1      the partition's shift clock
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ============================================================

A request takes one of the partition's decision credits, and applying its
response gives the credit back, so at most four requests of a port are
outstanding. The top's request queue of four entries and the partition's
response buffer of four entries therefore never overflow. The credit count is
zero after reset. The top sends the four credit pulses once its tables are
cleared, and never while ``test_mode`` or ``mbist_en`` is high.

The top sends a configuration access only after the previous one to the same
port has been acknowledged. The partition answers within 8 cycles.
