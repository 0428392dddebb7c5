Kapiti-RDE design plan
======================

Kapiti-RDE reorders and duplicates packets for four 100GbE ports of a network
impairment emulator. An emulator carries two of these blocks for its eight
ports. The block sits in a strip between the MAC and parser block to the
north and the delay-line queue block to the south. Each port takes packets on
a 256-bit stream, writes them into its own packet buffer, asks the shared
flow tables for a decision, and sends the packet on at once, holds it behind
later packets of its flow, or sends it twice. The shared top level keeps the
per-flow profiles and random state, computes the draws for all four ports
and carries the register port.

The block is built in ASAP7 at 1 GHz (1.000 ns) at the SS corner, as one
hardened partition placed four times and a top level. What is visible at the
ports is specified in the Kapiti-RDE interface document. This plan gives the
structure, the sizes and their derivation, the clocks, resets and modes, and
the floorplan.

Levels
------

=========  ===============  ==========================  ========  ===========  ======================
Level      Module           Instances                   Estimate  Synthesized  SRAMs (256x64)
=========  ===============  ==========================  ========  ===========  ======================
partition  ``kapiti_port``  ``u_port0`` to ``u_port3``  26,000    36,006       8, packet buffer
top        ``kapiti_rde``   one                         12,000    15,944       8, flow tables
=========  ===============  ==========================  ========  ===========  ======================

The estimates are the specification's. The synthesized counts are those of
run ``closure-1.1``, whose netlists are those of release 1.0, without the
SRAMs and, at the top, the partitions. The block holds 159,968 cells against
the estimate of about 116,000, and 40 SRAMs. Layout adds clock-tree, repair
and hold cells, which bring the partition to 42,371 cells and the top to
23,448, taps and fill not counted.

The one sizing parameter is ``HELD_ENTRIES`` of ``kapiti_port``, the depth
of the held table, accepted between 16 and 48. It sets how far a port can
reorder and not how fast it runs. It is 16, the lowest accepted value, which
brings the partition nearest its estimate (see "Cell counts").

Partition
---------

Ingress
~~~~~~~

Ingress registers every accepted segment. A first segment takes a packet
descriptor and a decision credit, and a decision request with the flow ID
leaves the partition in the next cycle. The descriptor keeps the flow, the
head page, the page count, the byte count of the last segment, and whether
the last segment has been written. A packet longer than 288 segments is cut
at its 288th segment and the rest of it is dropped.

Packet buffer
~~~~~~~~~~~~~

The buffer holds 512 pages of one 32-byte segment. Pages 0 to 255 are in bank
0 and pages 256 to 511 in bank 1. A bank is four 256x64 SRAMs side by side,
one 256-bit word per page. Each bank has a free bitmap, and the pages of a
packet are chained by a next-page table of 512 9-bit pointers in flip-flops.
In every cycle egress reads from the bank that holds its next segment and
ingress writes into the other bank, choosing the page there. A write waits
only when that bank has no free page, so one segment in and one out per cycle
holds for every packet length and every mix of odd and even segment counts.

A page is freed only when egress has read it and has also taken its
successor pointer, or when it is the last page of the packet. This keeps a
page that egress has just read from being given out again while its next
pointer is still unknown, which happens when egress catches up with a slow
ingress and the output then stalls.

Decisions and the held table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Responses come back in request order into a four-entry buffer and are applied
one at a time. The held table has ``HELD_ENTRIES`` entries of flow, sequence
number, descriptor, gap count, age and duplicate flag, kept in insertion
order. In the cycle a decision for flow F is applied, every valid entry of
flow F counts its gap down, the entries that reach zero are picked for release
in insertion order, and a held packet is inserted. The whole update is done in
one cycle, so an insert and a release of one flow never see stale state. Held
pages are counted as they are allocated, including those of a held packet
that is still arriving.

No decision is applied while the held pages exceed HOLD_CAP. The oldest entry
is then released, one per cycle, until they no longer do. Because the next
decision waits, these early releases are queued ahead of the next packet, and
the room for one largest packet (288 pages) is always kept free behind the
held pages. Entries whose age reaches AGE_LIMIT are released the same way.

Egress
~~~~~~

The egress queue is the one order of output. A passed packet is appended when
its decision is applied, followed by the entries that its decision released,
oldest first. Egress sends the head of the queue. A packet sent once may
start before its last segment is written but never reads a page that is not
yet written. A duplicated packet starts only when complete, is sent twice back
to back with the copy bit set on the second, and frees its pages after the
copy. Egress reads a page two cycles before the output register, so the read
and the data register keep the SRAM's clock-to-output time off the output
path.

Registers and BIST
~~~~~~~~~~~~~~~~~~

Port registers and counters sit on a registered configuration bus from the
top. A March C- controller tests the partition's eight SRAMs through the BIST
multiplexers of their wrappers.

Top level
---------

Flow tables
~~~~~~~~~~~

The profile table and the draw-state table each hold 1,024 64-bit words in
four 256x64 SRAMs, banked by ``flow[1:0]`` and addressed by ``flow[9:2]``.
The random generator and sequence number are kept per flow, so the k-th
decision of a flow depends only on its profile and its own history, and the
reference model can predict every draw.

Request path
~~~~~~~~~~~~

Each port has a queue of four requests, matched by the partition's four
credits. The bank arbiter grants each bank at most every second cycle, since
the draw of one grant needs the state that the grant before it wrote. A
bank's pipeline is: grant and SRAM address register, SRAM read, read data
register, two stages of draw arithmetic, response register and write-back.
The write-back takes the SRAM pins five cycles after its grant. When a grant
falls in that cycle, the grant keeps the pins and the write-back goes in the
next cycle, which never holds a grant, so a write-back never delays a grant.
Every bank has the same fixed latency, and each port's requests are granted
in order, so responses return to each port in request order. A request for a
flow that is still in flight in its bank, or whose write-back is late, takes
the newer state from a forwarding path instead of the SRAM.

Among the requests for one bank the arbiter grants the most urgent first, and
breaks ties by round robin from the last winner. A request's urgency is 2 at
the outer ports and 0 elsewhere when it reaches the arbiter, and grows by one
each cycle that it waits, up to 15. The outer ports' round trip is two cycles
longer, so requests are granted in the order of their egress deadlines.
Register accesses to the tables are granted by the same arbiter with the
urgency of an inner port, so they are ordered with decisions.

Every wait is bounded. A request that reaches the arbiter later than another
is never more urgent than it, except an outer port's request that comes at
most two cycles after an inner port's. Each of the five requesters has one
request at a time, and the one granted in the cycle that a request arrives,
or in the cycle after, can come before it once more. At most five grants,
two cycles apart, therefore come before any request, which is granted within
11 cycles of reaching the arbiter (9 at the outer ports) and never reaches the
urgency limit. No bank grants during a table clear. The requests that then
reach the limit tie, and the round robin grants each of them within five
grants after the clear.

Register port
~~~~~~~~~~~~~

The four-phase handshake is captured on ``reg_clk``. The request crosses
into the core domain through a two-flop synchronizer, the address and data
are sampled by the core only while the synchronized request is high, and the
acknowledge returns through a second synchronizer. The core side keeps a
request that it has started and, if the request falls before the access is
done, finishes or drops it without an acknowledge. The core side's busy and
done flags return to the register side through synchronizers, and a new
access starts only while both read low, so an access that a register reset
withdrew is over on the core side before the next one starts.

Latency budget
~~~~~~~~~~~~~~

Cycles from a passed packet's first segment accepted to its first segment
presented, with no contention. The outer partitions have one more pipeline
stage in each direction of the corridor.

==============================================  ============  ============
Step                                            Inner ports   Outer ports
==============================================  ============  ============
ingress register, request leaves                2             2
request registered in the top                   3             4
bank grant, SRAM address register               4             5
SRAM read, read data register                   6             7
draw arithmetic, response register              8             9
response registered in the partition            9             11
held table update, egress queue                 10            12
queue head, first page read issued              12            14
page read, data register                        14            16
output register                                 15            17
==============================================  ============  ============

Egress starts a packet no earlier than 14 cycles after its first segment is
linked, which brings both kinds of port to 20 cycles, the specification's
limit. The five cycles that the inner ports wait (three at the outer ports)
absorb the decision delay of bank contention. A bank grants every second
cycle whatever the cycles of its earlier grants, so a request that loses to
one other waits two cycles and one that loses to two others waits four. With the most urgent request granted first,
every two- and three-way collision on one bank is absorbed at every port. Four
ports on one bank in one grant slot need six cycles, and one of them then
starts a cycle late. A decision later than its start would otherwise cost an
output cycle that a saturated input never gives back. A duplicated packet
waits for its last segment and is outside this figure.

Sizes and margins
-----------------

=========================  ==============  ===========================================================
Quantity                   Value           Derivation
=========================  ==============  ===========================================================
segment rate               1 per cycle     100 Gb/s is 0.39 segments of 256 bits in a 1 ns cycle
packet rate                1 per 5 cycles  a 64-byte packet with 20 bytes of preamble and gap takes
                                           6.72 ns, 6.7 cycles
buffer pages               512             two banks of 256 pages, one segment a page
largest packet             288 pages       9,216 bytes
held page cap              224             512 minus one largest packet
decision capacity          2.0 per cycle   four banks, one grant each every second cycle, against 0.8
                                           needed by four ports at one packet per five cycles
credits                    4               a round trip of 10 to 12 cycles at one request per five
                                           cycles needs three; the fourth covers the outer ports
descriptors                64              packets in flight are those held plus about three per
                                           round trip; 64 covers 48 held entries and the queue
table clear                256 cycles      one word per bank per cycle, 256 ns
held entries               16              32 planned; 16, the lowest accepted, brings the partition
                                           nearest its estimate
=========================  ==============  ===========================================================

Cell counts
~~~~~~~~~~~

The partition's 36,006 cells are 10,006 over the estimate, and no accepted
depth of the held table closes that gap. Its 12,672 registers alone are about
half the estimate, and most of them are tables that this plan keeps in
flip-flops: the next-page table (512 x 9 bits) and the free maps (512 bits)
of the buffer, the 64 descriptors of 51 bits, the two 256-bit ingress slots,
and the egress output register with three 256-bit slots behind it. Reading
these tables in every cycle takes wide multiplexers, which count with the
unit that reads them. Of the egress logic, 2,637 cells select a next-page
entry and 1,485 a descriptor. The held table takes 3,009 cells at 16
entries, and in the first synthesis 32 entries cost 2,416 cells more (runs,
"First synthesis and the held-table size").

The table gives the synthesized partition's cells by unit (run
``closure-1.1``) as ``scripts/cells_by_unit.py`` counts them, and its option
``--split u_egress`` splits the egress logic. Logic counts with the unit
whose registers it feeds, and logic that feeds several units is shared.

============================  =========  ======  ======
Unit                          Registers  Logic   Cells
============================  =========  ======  ======
egress                        1,553      8,558   10,111
packet buffer                 5,434      4,404   9,838
descriptors                   3,264      1,257   4,521
held table, 16 entries        693        2,316   3,009
ingress                       751        1,239   1,990
egress queue                  404        1,264   1,668
port registers and counters   314        1,330   1,644
decision buffer               225        419     644
memory BIST                   28         559     587
synchronizers, output ports   6          71      77
shared                        0          1,917   1,917
partition                     12,672     23,334  36,006
============================  =========  ======  ======

The top's 15,944 cells are 3,944 over its estimate. Its four bank pipelines
take 8,903 of them, with 600 registers each, about half of which hold the
64-bit profile and state words at the pipeline's stages. The BIST
multiplexers of its eight SRAM wrappers take 1,023 and the register decode
890.

Clocks
------

===========  ==========================  ========  ===========================
Clock        Source                      Period    Modes
===========  ==========================  ========  ===========================
core         ``clk``                     1.000 ns  func, mbist
reg          ``reg_clk``                 10 ns     func, mbist
shift_p0     ``scan_clk[0]``             4 ns      shift, rising at 0 ns
shift_p2     ``scan_clk[2]``             4 ns      shift, rising at 0.8 ns
shift_p3     ``scan_clk[3]``             4 ns      shift, rising at 1.6 ns
shift_top    ``scan_clk[4]``             4 ns      shift, rising at 2.4 ns
shift_p1     ``scan_clk[1]``             4 ns      shift, rising at 3.2 ns
capture      ``clk``                     4 ns      capture
===========  ==========================  ========  ===========================

``core`` and ``reg`` are asynchronous. Setup uncertainty is 35 ps for core and
reg and 120 ps for the test clocks, hold uncertainty 8 ps, and timing uses 5%
on-chip variation. Each clock domain root has a test clock multiplexer: the
functional clock with ``test_mode`` low, and with ``test_mode`` high the
group's ``scan_clk`` bit while ``scan_en`` is high and ``clk`` while it is
low. The five shift groups are the four partitions and the top's own flops
(the register domain included), so shift current is spread over the tester
cycle. Capture uses ``clk`` in every group, so paths between groups see no
shift offset at the capture edge.

The shift offsets are not in west-to-east order. The scan clocks enter on the
west edge and their latency grows toward the east by 260 to 540 ps. In
west-to-east order the whole spread would come out of the one gap between
``shift_p3`` and the next ``shift_p0`` edge and leave 260 ps against the 300 ps
required. In the order above, neighbours in time are also near in place, and
no gap loses more than their latency difference. On the final layouts (run
``closure-1.1``) the scan clocks reach the flops 251 ps (FF) to 791 ps (SS)
after their edges, and the narrowest gap, from ``shift_p3`` to ``shift_top``,
is 430 ps at SS.

In shift every scan flop loads its ``SI`` input and never samples ``D``, so
the functional paths, which between groups have only the 800 ps between
neighbouring edges, are not shift paths. The shift constraints of both levels
disable the scan flops' data checks for that reason, and the shift paths keep
their checks at ``SI``.

The top is timed through the partition's timing view, which is written from
the partition's functional constraints and knows only ``clk`` as a clock. In
shift the top's sign-off therefore leaves out the paths between the top and
the partitions' flops (``scan_in``, ``scan_out`` and the stream ports on the
scan clocks), and the flat timing check of both levels stands in for it. A
view written with ``clk`` and ``scan_clk`` as physically exclusive clocks,
and with ``test_mode`` and ``scan_en`` left free, does carry the scan clock's
arcs. It was tried in the top's sign-off timing checks (slack, constrained,
sdc, exceptions, clocks and electrical) on the layouts of the second whole
sign-off. Functional, capture and memory test slack stayed within 2 ps, but
shift failed for reasons that the view can't mend:

- The view checks the partition's data inputs against ``scan_clk`` as well.
  The view writer leaves out exceptions with ``-to`` or ``-through``, and a
  ``set_disable_timing`` would remove the checks against ``clk`` too, so the
  data checks that the partition's shift constraints disable return at the
  top. They missed setup by 116 ps and hold by 524 ps at SS. A slack run
  with these checks disabled in the top's shift constraints cleared them
  (shift setup 1,090 ps at SS).
- The port budgets of a shift group start at the mean clock arrival of its
  registers, and the sign-off counts no register inside a macro. The four
  partition groups have no register at the top, so their budgets start at
  the ideal edge. In that slack run ``scan_in`` missed hold at the
  partitions by up to 197 ps at SS and 159 ps at FF, while the flat check,
  which sees the partitions' flops, met shift hold with 38.7 ps at SS on
  those layouts (Second whole sign-off, "Before and after").
- The partitions' ``scan_clk`` pins become register clock pins, which the
  constrained check found without a clock in the functional, capture and
  memory test modes, since the top gives ``scan_clk`` no clock and no
  constant there.

With ``test_mode`` free the functional arcs of such a view also differ from
those of the functional view. At SS the clock-to-output, hold and insertion
arcs grow by up to 1.8 ps, those of ``in_tready`` and ``out_tvalid`` by up to
6.4 ps, and the setup arc of ``rst_n`` by 779 ps, which is the path through
the reset synchronizers' test-mode bypass.

``scan_en`` and ``test_mode`` change only while ``clk`` and every
``scan_clk`` bit are low, for at least one tester cycle, because ``scan_en``
selects the clock multiplexers. Each SRAM wrapper stops the SRAM clock while
``test_mode`` and ``scan_en`` are high, so that an SRAM draws only leakage in
shift.

Budgets from the period
-----------------------

The 1 GHz grade runs ``core`` at 1.000 ns at SS (release 1.2: 1.176 ns).
Each budget below is written once in the level's functional constraints as an
expression of the period (``core_period``), so that a change of the period
moves them all. The stream port budgets, the register port's 5 ns each way
and the test clocks are fixed in picoseconds by the specification and do not
follow the period. The 1.176 ns column gives release 1.2's figures, which its
constraints set in picoseconds. The rules give the same figures there, except
the decision and configuration split, which release 1.2 set at 61% of the
period less the uncertainty for every port, and the partition's test pins
(694 ps), which release 1.2 had rounded to the value shown. The minimum
delays and the SRAM derate do not follow the period.

==============================  =======================  =========  =========  ====================================
Budget                          Rule                     1.176 ns   1.000 ns   Where
==============================  =======================  =========  =========  ====================================
decision ports, top's side      53% in and 66% out of    700 ps     511 and    partition input and output delay on
                                the period less the 35              637 ps     ``dec_*``
                                ps uncertainty
configuration ports, top's      48% in and 69% out of    700 ps     463 and    partition input and output delay on
side                            the period less the 35              666 ps     ``cfg_*``
                                ps uncertainty
decision and configuration      the rest                 441 ps     454, 328,  partition registers to and from pins
ports, partition's side                                             502 and    (decision in, out, configuration in,
                                                                    299 ps     out)
decision and configuration      half the top's earliest  0 ps       25, 20 ps  partition input delay ``-min`` on
minimum input delay             arrival at FF                                  ``dec_*`` and ``cfg_*``
decision and configuration      about half way between   0 ps       -35, -25   partition output delay ``-min`` on
minimum output delay            the top's hold need and             ps         ``dec_*`` and ``cfg_*``
                                the partition's FF
                                clock-to-pin delay
top's test pins                 a quarter period         294 ps     250 ps     ``scan_in``, ``scan_out``,
                                                                               ``mbist_done``, ``mbist_fail``
partition's test pins           a quarter period and     700 ps     650 ps     partition ``scan_*``, ``mbist_done``,
                                400 ps of top route                            ``mbist_fail``
reset minimum length            16 core cycles           18.8 ns    16.0 ns    bound on ``rst_n`` and on the
                                                                               partitions' reset pins
register port crossings         one core period          1,176 ps   1,000 ps   ``reg`` to ``core`` and back
``mbist_en`` across the top     two core periods         2,352 ps   2,000 ps   its spread across the die is 944 ps
                                                                               at SS on release 1.2's layout
``mbist_en`` in a partition     one core period          1,176 ps   1,000 ps
SRAM typical-view derate        40% either way on        10%        40%        the kit's cells are 1.35 to 1.42
                                delays, 40% late on the                        times slower at SS than at TT
                                setup check
own simulation benches          the core period          1.176 ns   1.000 ns   ``+period_ns`` of the bench runs,
                                                                               ``CORE_PERIOD`` of the own benches
==============================  =======================  =========  =========  ====================================

The decision and configuration split was derived from closure-2.0c's
measured arrivals at SS and FF on both sides, with the sign-off's extracted
parasitics. For each direction of each interface the worst arrival at the
partition copies' pins from the top's registers (or the top's worst required
time for the partition's outputs) and the worst path between the pins and the
partition's registers were added, and the spare time left of the period less
the setup uncertainty was split about evenly between the two sides. Every
figure counts from the clock at the partition's reference register, as the
constraints do. The top's side is the wire from an inner partition's pins to
the center region, up to about 300 um, with a corridor register half way for
the outer partitions. Its outputs travel further than its inputs, because the
partition's requests and read data are captured in the outer partitions'
corridor registers and the top's queues. The measurements, the expected
margins and how to repeat them on a new layout are in the run record
(runs, "Decision and configuration split from measured arrivals"). The SRAM's functional power follows the clock:
the specification's 4 mW at 850 MHz is 4.71 mW at 1 GHz, 3.40 mW above the
Liberty's own 1.31 mW at the workload.

Hold repair
-----------

Hold is repaired at FF in every mode that a level repairs, and only at the
ends under the margin: the repair left to itself also padded ends that met
it, which in release 1.0 put about 3,500 delay cells on the top's output
ports (runs, "Hold buffers at the top"). The margins:

==============================  =========================  =================
Repair                          Partition                  Top
==============================  =========================  =================
after the clock tree            15 ps, func                15 ps, func, shift, capture
on global routes                15 ps, func                15 ps, func, shift, capture
routed, on extraction           13 ps, func and shift      18 ps, func, shift, capture
==============================  =========================  =================

The routed margins cover what sign-off reads below the flow's own
extraction on SRAM inputs (1.9 ps in the partition, 2.6 ps at the top) and,
in the partition, the 4 to 6 ps by which flat timing reads hold inside it
below the partition alone. The partition's routed repair keeps 65 ps of
setup slack where it can, since its configuration inputs bind setup and hold
at once. Its tree and global-route repairs see the functional mode only:
repaired in the test modes from the tree on, the functional session padded
those inputs and cost 50 ps of setup. Shift mode is repaired on the routed
layout, where the ``scan_in`` paths are found: their port budget counts from
the shift tree's mean arrival, and the first flop of a chain may sit on a
late leaf behind a clock gate (release 1.0 signed off at +2.6 ps there).

Modes
-----

=======  ==============================================
Mode     Case analysis
=======  ==============================================
func     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
shift    ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
capture  ``test_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0
mbist    ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` free
=======  ==============================================

``mbist_en`` has no fixed relation to ``clk``. Each of the five BIST
controllers, one in each partition and one in the top, takes it through a
two-flop synchronizer (the top's since release 1.2), and the mbist SDCs
leave it free with a bounded delay, so that the sign-off's crossings check
sees it.

Stream valids and readies, decision credits and ``reg_ack`` are held low while
``test_mode`` or ``mbist_en`` is high or the core is in reset. The block
returns to functional mode from scan or BIST with ``rst_n`` asserted, so no
stream valid rises before the logic is reset and the tables are cleared
again.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer in each level. The core logic uses synchronous resets
from the synchronizer's output, because the ASAP7 scan flops have no
asynchronous reset. In test mode the synchronizers are bypassed so that the
tester controls the reset directly.

=====================  ==========================================  =========================================
Reset                  Effect                                      Minimum length
=====================  ==========================================  =========================================
``rst_n`` alone        every level's core logic, the register      16 cycles of ``clk``
                       port's handshake in both domains; tables
                       cleared after release
``reg_rst_n`` alone    the ``reg_clk`` side of the register port;  2 cycles of ``reg_clk``
                       the core cancels the access in flight
both                   as ``rst_n``                                the longer of the two
=====================  ==========================================  =========================================

The core reset must reach every synchronous-reset flop through the
synchronizers and the corridor: the synchronizer keeps its output low for two
``clk`` edges after release, and the partitions and the corridor pipeline see
the same reset in the same cycle. Sixteen cycles leaves margin for the
assertion to pass the asynchronous clear of the synchronizer flops at any
phase of ``clk`` and to stop every transfer in flight, since every stream
ready and valid falls in the first cycle of reset. The register reset must
last long enough for the core to see the register side's request low:
two ``reg_clk`` cycles are 20 ns, more than the three ``clk`` cycles that the
request synchronizer and the core's sampling take.

Floorplan
---------

The block is a 5:1 strip. From west to east it holds a 6 um strip for the
register and test nets, partition 0, partition 1, the top's centre region,
partition 2 and partition 3, with channels of 11.9 um (at most 12 um)
between neighbours. Partitions 2 and 3 are mirrored, so that every
partition's decision, configuration and test pins face the centre. A
corridor of the top runs along the south edge with the decision and
configuration buses of the outer partitions and their pipeline registers,
and the test nets from the west edge. About 500 nets cross inside the
corridor at the mouths of the partition channels, and a 12 um corridor
(about 530 horizontal tracks after the router's reserve) overflowed there,
so the corridor is 18 um. A band of 8 um along the north edge holds the
top's input port buffers.

A partition's outline follows from 53% utilization, counting standard cells
(at their scan twins' area) and the eight SRAMs (5,618 um2) over the core
area. The specification's estimate of 26,000 cells gave about 145 x 125 um. The
synthesized partition had 35,538 cells (7,017 um2) at the first layout,
which gave a core of 166.32 x 143.37 um at the same aspect ratio and a strip
of 839.00 x 173.88 um. At the frozen RTL (36,006 cells, runs
``closure-clean`` and ``closure-1.1``) the partition's die is 168.97 x 146.07 um (24,681 um2,
against the outline goal of 24,700) and the strip 840.94 x 174.42 um
(146,677 um2, goal 146,800), the height being the partition, the corridor and the
band, and the width the partitions, the channels and a centre of 132.9 um
set by the two facing SRAM pairs. Its eight SRAMs stand in four columns
of two, each pair of columns facing a shared channel that carries the 256-bit
write and read buses. ASAP7 SRAM pins are on the left edge, so the west
column of each pair is mirrored and the east column is not. Bank 0 is on the
west side and bank 1 on the east. Ingress logic lies along the north edge
and egress along the south edge, with the held table and the queues between
them. The top's centre region holds its eight table SRAMs in the same facing
arrangement, one column pair for banks 0 and 1 and one for banks 2 and 3,
with each bank's draw pipeline in its channel and the register port logic on
the west side.

Ingress pins lie on the north edge and egress pins on the south edge, each
within the partition's span. The register port and the test pins enter on
the west edge, and ``clk`` and ``rst_n`` on the north edge at the centre.
Partitions route up to M6 with their supply pins on M6. The top routes up to
M7 and crosses the partitions on M7 only. M8 and M9 carry power from bumps at
a 50 um pitch. The M9 straps are the block's supply pins, one rail each and
25 um apart, so the bumps stand in rows with the rails alternating from row to
row and one bump on each M9 strap of the row's rail.

Power
-----

The functional workload is 64-byte packets at one per five cycles on every
port, 30% held and 10% duplicated, with 4.71 mW per SRAM. The shift workload
is continuous shift with 0.5 mW per SRAM. Static IR drop must stay within 3%
of the supply at 1.25 times either workload's peak power. Drop is linear in
current, so the limit at the measured power is 2.4%, shared as 0.5% inside a
partition (from its M6 pins to its cells) and 1.9% in the top (from the bumps
to the partition pins and the top's cells).

Test and hand-off
-----------------

Each partition has 16 scan chains and the top has 8, with lengths within 5%
inside a group and no chain ending on a synchronizer's first stage. The
block hands over GDS, LEF, Liberty, netlists, SPEF and an SDC for each mode,
the pin order for both neighbours, and IR maps for both workloads.
The Kapiti-RDE integration notes describe each of these and its limits.

ECO readiness
-------------

From release 2.1 each level is a base for changes made in the metal layers
alone, with every cell of the base left where it is. The grade, function,
die and pins stay those of release 2.0.

A spare group holds one each of NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1
and BUFx8, two INVx2 and two plain DFFHQNx1 flops (D, clock and output, not
the scan swap's type), with a TIEHI and a TIELO cell, all RVT. Its cells are
named ``spare_<n>_<cell>``. The groups take about 2% of each level's cell
area and are spread over the standard-cell area in proportion to its logic,
so that every register has a group within 25 um on its own clock.

=========================  ==============================================
Setting                    Value
=========================  ==============================================
mix                        the group above, 12 cells, 1.56 um2
share                      2% of the level's cell area after placement
reach                      25 um from every register to a group
=========================  ==============================================

The groups are inserted by a stage of their own after placement and scan
stitching and before the clock tree, so the stitcher never sees them. Gate
inputs and flop D pins are tied low, gate outputs stay unconnected, and gates
and ties are kept from optimization. The flops are left free, so the tree
builder takes each as a sink of the tree around it: the core tree, or the
``reg_clk`` tree in the top's register-port strip. Spare flops stay off the
chains, the full-scan rule names ``spare_*`` as its one exception, and the
spare flops are reported by clock beside the chains. A register that an ECO
builds from a spare flop takes its synchronous reset through a spare gate
and is not scanned.

REVISION (global register 0x0004) gives the release as major and minor
numbers in bits 15:8 and 7:0. Each of its sixteen bits comes from a tie cell
instantiated in the RTL, which synthesis keeps, so the constant is never
folded into the read logic. The spare stage places the opposite tie beside
each, next to the register port's read path, so a metal-only change can set
any value by moving the read pin from one tie to the other.

A metal-only ECO starts from a released routed database and reads a committed
patch. Existing cells keep their master, place and output nets, and only
their input pins may move to other nets. Spare and tie pins connect freely.
Because the router also moves neighbouring wires and clock trunks when it
routes a database, the ECO stage holds the wiring of every other net and
routes only the changed nets, then fills and streams out. Its sign-off keeps
the base layers, pins, pin order and outline against the released database,
and the frozen check's rerouted nets must equal the patch's nets. Every
metal-only release increments the minor number of REVISION.

Utilization at the floorplan is counted as before. The placed figure
includes the spares and is reported with and without them.
