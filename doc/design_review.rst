Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below has a failing case that was worked through the plan, and
the plan was changed. A second review of the revised plan added the cases S1
to S5. The last column names the testbench run, layout check or sign-off
check that covers the case. Figures on the final layouts come from run
``closure-1.2`` (release 1.2).

=====  ==========================================  ========  ===============================================  ==========================================
Case   Failing case                                Severity  Fix                                              Covered by
=====  ==========================================  ========  ===============================================  ==========================================
R1     A 9,000-byte packet drawn pass and          high      Packets cut at 9,216 bytes. Held pages counted   ``review``: 288-segment duplicated and
       duplicate with 120 pages held: egress                 as allocated, cap of at most 512 minus 288.      held packets, full held table, long
       starts it early, ingress runs out of                  Early release when held pages exceed the cap.    egress stalls, every packet out
       pages, the copy keeps its pages, and the              Single copies free pages as read, duplicates
       port stalls until reset                               start only when complete
R2     A held packet released by a later packet    high      One ordered egress queue; releases follow the    ``order``: exact order with a gap range
       of its flow left ahead of it, so a gap of             packet whose decision released them, oldest      of [1,1] and with long ``out_tready``
       g gave g-1 of reordering, and none under              first; age and cap releases go to the tail       backpressure
       backpressure
R3     Odd segment counts moved 0.75 segments a    medium    512 one-segment pages in two banks with a        ``throughput``: mixed odd and even
       cycle each way with 64-byte pages                     512-entry next-page table; egress reads one      segment counts, ``segment_cycles``
                                                             bank while ingress writes the other
R4     Register writes to the tables were          high      Table accesses granted through the bank          ``tables``: writes on a busy flow, a
       overwritten by a decision's write-back,               arbiter and seen by forwarding; 64-bit words     64-bit word never used half old and half
       used half old and half new, or erased by              staged and committed by one SRAM write; no       new, an access in the first cycle after
       the clear after reset                                 acknowledge until the clear is done              each reset (with ``resets``)
R5     ``out_tready`` low for 2 us released the    medium    Early release only while held pages exceed the   ``order``: no early release counted while
       whole held table early                                cap, one entry at a time, each counted           the held pages stay under the cap
R6     Traffic arriving as ``mbist_en`` rose was   medium    Stream readies and valids, credits and           ``mbist`` and ``modes``: BIST started in
       dropped, egress sent March data, and the              ``reg_ack`` held low in BIST; BIST left          mid-traffic with no transfer, traffic
       tables kept March patterns                            through a core reset, which clears the tables    resumed after ``rst_n``
R7     ``scan_en`` switching the clock muxes       medium    ``scan_en`` and ``test_mode`` change only while  shift simulation through every chain of
       mid-pulse gave extra shift edges                      every clock is low; shift constraints use the    the final netlists, across both
                                                             tester's pulses                                  ``scan_en`` edges: 72 chains pass
R8     East SRAM pairs faced away from their       high      The west column of each pair is mirrored, the    floorplan check in CI: each macro's pin
       channel                                               east column is not                               edge faces its pair's channel
R9     Shift offsets in west-to-east order left    medium    Offsets 0, 0.8, 1.6, 2.4 and 3.2 ns for p0, p2,  shift edge check at SS and FF: 430 and
       260 ps between two groups' edges                      p3, top and p1                                   594 ps apart on the final layouts
R10    SRAM clocks running in shift drew about     medium    Each SRAM wrapper gates the SRAM clock off       shift IR drop on the final layouts at
       0.8 mW per SRAM                                       while ``test_mode`` and ``scan_en`` are high     0.5 mW an SRAM: 0.32% and 1.11%
S1     Egress freed the newest page while its      high      A page is freed only once egress holds its       ``order``: slow input, ``out_tready``
       successor was unknown; a stalled output               successor pointer, or when it is the packet's    low for several cycles after egress
       let ingress take it again for the same                last page                                        catches up, every segment out intact
       packet, losing a segment and a page
S2     A hold admitted just under the cap, then a  high      No decision is applied while the held pages      ``review``: held pages over the cap with
       288-page pass and duplicate packet behind             exceed the cap, so every early release is        a 288-page pass and duplicate packet
       it, with early releases queued after it:              queued ahead of the next packet; responses       behind, no hang
       519 of 512 pages needed, the port hangs               wait in a four-entry buffer
S3     The table clear gave every flow the same    medium    The clear seeds each flow's generator from its   ``order``: two flows with one profile
       generator state, so flows with one profile            flow number and a programmable seed, never       draw different sequences after a clear
       drew identical decisions                              zero; the model uses the same function
S4     After a register-domain reset, a new        high      Both resets have a minimum length. The core      ``tables``: a register reset during a
       access received the acknowledge of the                cancels an access whose request was withdrawn    read that waits behind the clear, then a
       cancelled one                                         and gives it no acknowledge; a cancelled write   write elsewhere that must take effect
                                                             may or may not take effect
S5     A drawn gap of 0 had no agreed meaning,     medium    The top returns a gap of at least 1; a drawn     ``order``: a profile with gap range 0
       so a held packet waited for a wrapped                 0 becomes 1, in the RTL and the reference        to 3
       counter or the age limit                              model
=====  ==========================================  ========  ===============================================  ==========================================

The review also recomputed and found sound the latency table, the decision
rate against the bank capacity, forwarding between decisions of one flow,
the IR drop split, the strip's arithmetic and distances, the one-cycle held
table update at 48 entries, the SRAM's clock-to-output time and the 470 ps
output budget.

Review of the 1 GHz grade
-------------------------

The plan of release 2.0 (the core clock at 1.000 ns at SS, a drop-in for
release 1.2) was reviewed against the requirements and release 1.2's
figures before work on the grade began. The figures in the last column come
from the grade's timing baseline (``runs/baseline-1ghz.rst``) and its closure
runs (``runs/closure-2.0.rst``).

=====  ==========================================  ========  ===============================================  ==========================================
Case   Failing case                                Severity  Fix                                              Covered by
=====  ==========================================  ========  ===============================================  ==========================================
G1     The partition holds about 55 cells more at  high      Release 1.2's floorplan is kept. Speed comes     floorplan and scan check on the grade;
       53% in its 24,681 um2; synthesis for a 10%            first from threshold swaps, which keep each      the utilization row of the targets
       faster clock adds more, and one more row              cell's footprint; synthesis and repair work      table; the threshold policy in the
       breaks both outline goals                             within an area budget                            layout's setup repair
G2     A drop-in whose die, pins or pin order      high      Die, rows, pins (shapes, layers, supply pins)    the sign-off's ``frozen`` check (pins,
       moved was not checked                                 and pin order stay release 1.2's, judged         pin order, outline) at both levels
                                                             against a boundary view of release 1.2's         against the boundary views
                                                             routed layouts
G3     The top's own functional IR map scales to   high      Each partition copy's current enters the top's   own IR maps of both workloads, on
       2.000% at 1 GHz against 1.9%, because it              grid at its own M6 supply pins after the         release 1.2 (run ``ir-partition-pins``)
       puts each copy's current on one node at               partition's current map; the grid is changed     and on the grade
       its centre                                            at M8 and below only if a level still exceeds
                                                             its share
G4     The stream ports' shortfall is on the       high      The baseline splits stream data from             path classes of the baseline and the
       handshakes' fan-out (``out_tready`` to                handshakes; an RTL cure (a register slice or a   closure runs; port slack at SS and FF;
       about 1,200 egress flops, ``in_tvalid`` to            duplicated enable decode, the egress start       latency, collision runs and the seed
       546 ingress flops)                                    moved) only where the layout can't meet them     sweep
G5     SRAM paths were timed on a typical view     high      The typical-view derate is 40% either way        the sign-off's ``sdc`` and ``slack``
       with 10% derate, while the kit's cells are            (0.60 early, 1.40 late), and 40% late on the     checks at both levels
       1.35 to 1.42 times slower at SS than at TT            setup check; SRAM figures stay estimates
=====  ==========================================  ========  ===============================================  ==========================================

The review also asked that every budget that follows from the period be
derived again (the plan, "Budgets from the period"), that the SRAM's
functional power be scaled with the clock to 4.71 mW (3.40 mW over the
Liberty's own figure), and that the latency rule be the cycle figures
themselves, since the outer ports' decision arrives three cycles before the
egress start.

Review of the ECO-ready base
----------------------------

The plan of release 2.1 (spare cells at both levels, a metal-programmable
REVISION register and a metal-only ECO stage) was reviewed against the
requirements and release 2.0's figures and scripts before the work began. The
plan and the work were changed to take in each finding.

=====  ==========================================  ========  ===============================================  ==========================================
Case   Failing case                                Severity  Fix                                              Covered by
=====  ==========================================  ========  ===============================================  ==========================================
E1     Spare flops of the scan swap's type have    high      Spare flops are plain DFFHQNx1, inserted after   the floorplan and scan check with its
       no reset pin and are stitched into the                placement and before the clock tree; the         bad input; the netlist shift through
       chains, or, inserted after stitching,                 full-scan rule names ``spare_*`` as its one      every chain; the spare check and its
       break the shift count, the scan-input                 exception; an ECO register takes its reset       bad inputs
       proof and the full-scan rule                          through a spare gate
E2     A patch rule that lets only spare and tie   high      Existing cells keep master, place and output     the ECO stage's patch rule and its bad
       pins move rejects every functional change,            nets, and only their input pins may move;        patch; the trial ECO at both levels
       since the changed logic must reach an                 spare and tie pins connect freely
       existing flop's D pin
E3     The router moves neighbouring wires and     medium    The stage holds every other net's wiring and     the trial ECO's sign-off: rerouted nets
       clock trunks, which the frozen check's                routes only the changed nets; the frozen         against the patch's nets, slack in every
       base layers do not see                                check's rerouted nets equal the patch's nets     mode
E4     A core-clock spare flop in the register     medium    Spare flops hang on the tree of the registers    the spare check by clock; the sign-off's
       port's strip is an unlisted crossing if an            around them, ``reg_clk``'s in the strip; spare   ``crossings`` check
       ECO uses it on the ``reg_clk`` side                   flops and the reach are reported by clock
E5     REVISION at 0x0004 behind a decode of       medium    REVISION is decoded on the whole address and     the bench's register checks (0x0004,
       ``access_addr[15:2] == 0`` with a read arm            the other global registers keep their decode     and 0x0005 to 0x0007 read 0 and leave
       added makes 0x0005 to 0x0007 alias                                                                     SEED and CONTROL unchanged when
       CONTROL, SEED and STATUS                                                                               written); the mutants on the decode
=====  ==========================================  ========  ===============================================  ==========================================

The checks in the last column ran on release 2.1's candidate (run
``closure-2.1b`` and the checks run by hand on its build, in the run record
"Closure of the ECO-ready base"), the ECO stage's on the trial
``eco-2.1-trial`` ("Metal-only ECO stage and its trial on release 2.1"),
and E5's on the bench's tables test and three mutant draws held to the
decode, none of which reached REVISION's read arm.

The review also found sound the spare count (about 87 groups a partition and
37 at the top), the placed utilization with spares, the unchanged outlines,
the synthesized cell counts against the ceilings, the spare flops' clock
power against the top's IR headroom, the threshold and hold-buffer shares,
the shift edges, the chain balance with spares off the chains, and that the
reference model reads no global register.
