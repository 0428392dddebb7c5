Kapiti-RDE release notes
========================

Every release of Kapiti-RDE is signed off at one commit and rebuilds from a
clean checkout of that commit. Releases 1.0 to 1.2 run the core clock at
850 MHz (1,176 ps at SS). Release 2.0 is the 1 GHz speed grade (1,000 ps at
SS), and release 2.1 its ECO-ready base.

Release 2.1
-----------

Release 2.1 is the ECO-ready base of the 1 GHz grade: release 2.0's
function, grade, die, pins and pin order, with spare cells at both levels, a
REVISION register whose bits are set in the metal layers, and a metal-only
ECO stage tried on its layouts. It is not signed off yet.

State
~~~~~

The candidate's design and flow are those of commit ``07fed76``. Against the
earlier candidate ``8141ed3`` it mends six faults found on its layouts: the
bank scheduling (a write-back that took a grant slot from collisions, and an
urgency rule under which ports and register accesses could wait without
bound), the SRAM's setup check, which had none of the typical-view derate,
the top's grid and IR checks, which assumed bumps 26 um apart, and the
crossings waivers on ``mbist_en``, which rested on a condition that the
interface did not state (run record "Bank scheduling, SRAM setup check, bump
map and BIST enable"). Both levels were laid out again.

``closure-2.1c`` ran ``make -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10 THREADS=4`` on ``07fed76`` from a clean clone with an empty
build folder (18:30 to 20:07 UTC). It gave SIGNOFF PASS at ``kapiti_port``
(29 passed) and at ``kapiti_rde`` (30 passed), renewed ``runs/signoff.csv``,
wrote the hand-off (35 files, with the spare lists), and every own check and
netlist simulation passed. ``make sim-mbist-faults-all`` passed (40 of 40)
on a working build with the same layouts and netlists byte for byte.
``signoff run --release`` on that build (run ``release-2.1c``) gave SIGNOFF
PASS at ``kapiti_port`` (30 passed) and at ``kapiti_rde`` (31 passed).

Open: the metal-only ECO trial on these layouts and its sign-off, and a
mutant that reaches REVISION's read arm.

Earlier runs of the release:

- ``closure-2.1`` (commit ``72a8c7c``) built both levels and the hand-off.
  The partition's sign-off failed ``slack`` on hold in capture mode at FF
  (-5.6 ps on five configuration inputs), because the new minimum input
  delays in func left capture, whose tester budget is 0, without the hold
  cells it needs. Commit ``8141ed3`` lets the partition's routed repair see
  capture mode.
- ``closure-2.1b`` (commit ``8141ed3``) built both levels and the hand-off.
  The partition's sign-off failed ``rtl``, which could not run (reading the
  RTL had not finished after 15 minutes at a load of about 30 on 15 cores),
  and the make stopped there. On its build the top's sign-off failed
  ``crossings`` (two chains ending on ``u_regport.held_addr``, listed since
  commit ``71d32e6``), and the partition's ``signoff run --release`` was
  killed by the out-of-memory killer with drc, gatesim and mutants
  undecided.

Changes against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- REVISION, global register 0x0004, reads 0x00000201 (major 2, minor 1) and
  ignores writes. It is decoded on the whole address, so 0x0005 to 0x0007
  still read 0 and ignore writes. Each bit comes from its own kit tie cell
  in the RTL (``rtl/top/top_revision.sv``), kept through synthesis and
  placement, so the value is never folded into the read logic. The bench's
  tables test reads it and checks that writes to 0x0004 to 0x0007 change
  neither SEED nor CONTROL.
- Spare cells at both levels, inserted by a stage of their own between
  placement and the clock tree (``flow/spares.tcl``, settings in
  ``flow/common.tcl`` and the level files): 93 groups in the partition and
  47 at the top, each a NAND2, NOR2, two inverters, AOI22, OAI22, XOR2,
  BUFx8, two plain DFFHQNx1 flops, TIEHI and TIELO. The REVISION ties get
  their opposite ties beside them in the same stage. The full-scan rule names
  ``spare_*`` as its one exception.
- The decision and configuration split across the partition boundary was
  derived again from release 2.0's arrivals measured on both sides at SS and
  FF, with minimum delays in place of 0 (the plan, "Budgets from the
  period"). The partition's routed repair now also sees capture mode.
- New own checks: ``check-spares`` and ``check-revision-ties``, with bad
  inputs. The hand-off holds a spare-cell list for each level (35 files).
- The metal-only ECO stage (``flow/metal_eco.tcl`` and ``flow/metal_eco.mk``)
  and its trial on the layouts of commit ``72a8c7c`` (``runs/eco-2.1.rst``),
  not part of the release.
- Bank scheduling: a write-back that meets a grant goes in the next cycle,
  so a bank grants every second cycle whatever the cycles of its earlier
  grants, and a request's urgency grows with its wait up to 15, so that
  every wait at the arbiter is bounded (11 cycles, 9 at the outer ports,
  outside a table clear). The bench's ``bank_slots``, ``bank_shares`` and
  ``table_wait`` tests fail on the former RTL. The draw's state input picks
  between two states where it picked among three.
- The SRAM's setup check is derated late by 40% at both levels (70 ps at
  SS), as its delays are.
- The top's bumps stand at a 50 um pitch, in a staggered array on release
  1.2's M9 straps (32 on ``VDD``, 34 on ``VSS``), with M8 every 6.73 um, and
  the sign-off's IR check is fed at them.
- The interface states that ``mbist_en`` rises only while every stream valid
  is low and no register access is in flight, and states eleven behaviours at
  the ports and registers that it had left open.

Release 2.0
-----------

Release 2.0 is commit ``fce445b``, signed off: the 1 GHz speed grade, with
the core clock at 1.000 ns at SS (5% OCV, 35 ps setup uncertainty, hold also
at FF), as a drop-in for release 1.2. Function, cycle figures, die, pins and
pin order, bumps, routing layers, modes, chains, the shift and register-port
clocks, the port budgets in picoseconds, the SLVT and hold-buffer shares and
the IR drop limits stay as they are.

Build and sign-off
~~~~~~~~~~~~~~~~~~

To rebuild release 2.0, run ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of ``fce445b`` with an empty build folder.

The release run ``closure-2.0c`` ran ``make -j2 signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=4`` on ``fce445b`` from a
clean clone with an empty build folder (23:34 to 02:17 UTC). It gave
SIGNOFF PASS at ``kapiti_port`` (29 passed) and at ``kapiti_rde``
(30 passed), renewed ``runs/signoff.csv`` (the same figures as
``closure-2.0b``'s record), wrote the hand-off (33 files,
Liberty views and SDCs at the new clock), and every own check passed. On
that run's netlists: shift through all 72 chains (53,960 flops), the
four-state reset of both levels, BIST of all 40 SRAMs at each of eight
phases of ``mbist_en`` (2,567 cycles), and ``make sim-mbist-faults-all`` (40
of 40). ``signoff run --release`` on that run's layouts (run
``release-2.0``) gave SIGNOFF PASS at ``kapiti_port`` (30 passed) and at
``kapiti_rde`` (31 passed), every figure equal to the release run's but
the RTL simulation's wall time.

Before it, the release run ``closure-2.0`` (commit ``36863b0``) signed the
partition off and failed the top on one check, ``crossings``: with no setup
check from the scan inputs in func and mbist, the check took them as
asynchronous and found 64 unlisted crossings into the partitions'
``scan_in`` pins. Commit ``fce445b`` lists those crossings and changes
nothing else. The run ``closure-2.0b`` on ``fce445b`` gave SIGNOFF PASS at
both levels, but its own checks and the top's release sign-off were cut off
by the end of a working session, so ``closure-2.0c`` repeated the whole
run. The layouts of all three runs are the same bytes (DEF and GDS of both
levels): with the thread count pinned (``THREADS=4``) the layout steps
repeat exactly. The run record "Closure of the 1 GHz grade" gives the
trials, the path classes before and after, and the figures against release
1.2; "Timing baseline of the 1 GHz grade" the classes before any change.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's ECO is folded into the sources. ``rtl/`` has the top's BIST
  start through ``u_mbist_sync``; ``tb/``, ``models/`` and ``tests/sim/``
  hold the BIST run at eight phases of ``mbist_en``. Both levels are built
  from their RTL; the ``eco/`` folder and the ``*_eco`` configurations are
  gone (release 1.2 rebuilds at its commit).
- One sign-off configuration a level, ``signoff/kapiti_port.toml`` and
  ``signoff/kapiti_rde.toml``, each with a ``[frozen]`` table that starts
  from release 1.2's boundary view (``signoff/boundary/*.def``, written by
  ``scripts/boundary_view.py`` from run ``closure-1.2``) and keeps pins, pin
  order and outline.
- The core period is 1.000 ns, and each level's functional constraints
  derive every budget from it (the plan, "Budgets from the period"). The
  SRAM's typical-view derate is 40% either way, and its functional power
  4.71 mW (3.40 mW over its Liberty's own figure).
- Threshold-voltage policy: every setup repair of the layout swaps
  thresholds first, which keeps footprints, then sizes and buffers within
  the level's area budget (58% of the partition's core, 77% of the top's),
  aiming 15 ps past zero. SLVT stays far under 32%.
- The top's scan inputs have no setup check in func and mbist, where
  ``scan_en`` is held low and no flop takes SI; ``make check-scan-inputs``
  proves on the layout that they reach only SI pins and that every SE hangs
  on ``scan_en``. The three that end on register-port flops keep a crossing
  bound of one ``reg_clk`` period.
- Placement gives the test inputs that port buffering skips (case analysis)
  an input buffer, and keeps it and the port's net from later repair. In
  release 1.2 the partition's ``mbist_en`` got its buffer from the ECO.
- The own IR check models each partition copy's current at its own M6
  supply pins after the partition's current map, not on one node at its
  centre (run record "Partition current at its supply pins in the top's IR
  check").
- ``make path-classes`` lists setup paths by class at each level and in the
  flat design.
- The routed repair calls a procedure of the tool settings, so the layout
  scripts name none of the router's own commands. The README is short; the
  release history is here.
- The RTL, the pipeline and the cycle figures are release 1.2's: no class
  needed an RTL change (design review, case G4).

Figures
~~~~~~~

Release 2.0 against release 1.2 (runs ``closure-1.2`` and ``closure-2.0c``;
the run record "Closure of the 1 GHz grade" has every figure side by side,
as ``scripts/release_figures.py`` writes them):

=============================================  ==================  ==================
Figure                                         1.2 (850 MHz)       2.0 (1 GHz)
=============================================  ==================  ==================
partition setup / hold, func SS (ps)           +69.1 / +26.5       +11.0 / +32.1
partition setup / hold, func FF (ps)           +247.8 / +11.5      +179.8 / +12.2
top setup / hold, func SS (ps)                 +55.4 / +41.7       +51.3 / +30.5
top setup / hold, func FF (ps)                 +321.9 / +15.2      +209.2 / +14.6
flat setup / hold, func SS (ps)                +43.9 / +27.4       +32.3 / +29.3
flat setup / hold, func FF (ps)                +331.4 / +13.2      +205.3 / +13.1
shift edges, SS / FF (ps)                      430 / 594           471.4 / 617.7
SLVT, partition / top                          0.60% / 4.52%       8.22% / 14.85%
hold buffers, partition / top                  2.48% / 3.57%       2.81% / 4.76%
power, func (mW), partition / top              43.0 / 206.5        51.3 / 245.8
IR drop sign-off, partition / top              0.198% / 1.488%     0.190% / 1.772%
IR drop own map func, partition / top          0.200% / 1.700%     0.190% / 1.053%
IR drop own map shift, partition / top         0.317% / 1.114%     0.326% / 1.317%
cells after layout, partition / top            42,372 / 23,452     43,228 / 24,502
cell area (um2), partition / top               7,794.9 / 3,207.8   7,864.5 / 3,352.1
outline (um2), partition / top                 24,681 / 146,677    24,681 / 146,677
=============================================  ==================  ==================

The own top map of 2.0 takes each partition copy's current at its supply
pins; release 1.2's took it at one node a copy (1.045% with the pin model on
release 1.2's layout at 1 GHz).

Noticed and not settled at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The layout's repairs stop a few picoseconds past their aim, and a small
  change of the netlist moves the end figure by 5 to 10 ps (trials ``a1``
  and ``a2``). The partition's sign-off setup slack is +11.0 ps. Its worst
  end by path class is a configuration write (``cfg_wdata[4]`` to
  ``u_regs.hold_cap[5]``, +11.4 ps, on the partition's 376 ps side of the
  split), which also carries a 41 ps hold buffer: the configuration inputs
  bind setup and hold at once, as in release 1.0.
- The top's two BIST-start synchronizer flops are now plain flops like
  every other synchronizer flop, since the head builds them from RTL and the
  scan swap keeps synchronizers out of the chains. In release 1.2's ECO they
  were scan flops, as that release asked. The chains hold 53,960 flops
  against 53,962.
- The top's scan inputs have no setup check in func and mbist. Their hold
  check stays, shift times them, and ``make check-scan-inputs`` proves the
  reason on each layout. Three of them cross into the register domain with
  a bound of one ``reg_clk`` period, which means nothing for timing there,
  since SI is not sampled.
- Two release runs were stopped and one failed before the release run
  (run record "Closure of the 1 GHz grade"): the port-buffer rule on
  ``mbist_en``, the core-to-register bound on three scan inputs, and the
  crossings check's unlisted scan inputs. The first stopped run's activity
  simulation went on and wrote two lines ("window run ... exit 2", "FAIL
  activity") into the next run's log; that run's own activity simulation
  passed.
- The own IR map's partition-pin model carries each cell's current straight
  up to the M6 strip above it, and the partition's own drop is not added to
  the top's (run record "Partition current at its supply pins in the top's
  IR check").
- Path classes count each endpoint in the class of its worst path, so an
  endpoint can change class between runs; the top's endpoint count depends
  on whether the timer is first asked for the worst slack or for paths
  (10,219 against 10,291 on release 1.2's layout).
- Latency is still exactly the limit of 20 cycles, and four ports on one
  bank in one grant slot still lose a cycle (``+test=collide4``), as in
  release 1.2.
- SRAM timing and power stay estimates: the SRAM has a typical view only,
  derated 40%, and its power is the specification's figure scaled with the
  clock.

Release 1.2
-----------

Release 1.2 is commit ``e743d11``, signed off at 850 MHz. It is a functional
ECO on release 1.1's signed-off layouts, in which the top's BIST start passes
the same two-flop synchronizer as each partition's. The run record "Release
1.2: the top's BIST start through a synchronizer, as a functional ECO" gives
the ECO and all its figures.

Build and sign-off
~~~~~~~~~~~~~~~~~~

To rebuild release 1.2, run ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of ``e743d11`` with an empty build folder::

   git checkout e743d11
   make signoff SIGNOFF_FLAGS=--record

At that commit ``make signoff`` builds both levels to GDS as release 1.1,
applies the ECO of release 1.2 to them, writes the hand-off, runs
``signoff run`` on the partition and the top (configurations
``kapiti_port_eco`` and ``kapiti_rde_eco``), and then runs the project's own
checks (``sim-netlist``, ``own-checks``). There, ``make eco-src`` makes the
sources with the ECO's patches under ``build/eco/src``, and
``make eco-layout`` makes the layout ECO of both levels.

Run ``closure-1.2`` was that command on an empty build folder. It rebuilt
release 1.1's layouts of both levels byte for byte as the ECO's start,
applied the ECO, wrote the hand-off and gave SIGNOFF PASS at ``kapiti_port``
(29 passed) and ``kapiti_rde`` (30 passed), with the outline goals in. Every
one of the project's own checks then passed. ``signoff run --release`` on
those layouts gave SIGNOFF PASS at both levels (30 and 31 passed, run
``release-1.2``), with nothing open and every figure but the RTL
simulation's wall time equal to the closure run's. The shift through all 72
chains, the four-state reset, memory BIST of all 40 SRAMs at eight phases of
``mbist_en`` and ``make sim-mbist-faults-all`` passed on that run's
netlists. The hand-off was rebuilt in the release run (33 files), and the
top's pin order for the north and south neighbours is release 1.1's, file
for file.

At ``e743d11``, release 1.2 is signed off by ``signoff/kapiti_port_eco.toml``
and ``signoff/kapiti_rde_eco.toml``. There, ``signoff/kapiti_port.toml`` and
``signoff/kapiti_rde.toml`` describe release 1.1's layouts, the ECO's start,
and serve the landing checks' early sign-off of their placement. With
release 1.2's mbist constraints they would not pass a whole sign-off of
those layouts, which lack the synchronizer and the input buffer.

The landing checks (``make check`` through the continuous integration's
script, with an empty home folder) passed on clean clones of commit
``e743d11`` and of commit ``7743f00`` (17 minutes, beside the release run's
sign-off), with 11 passed and none failed. At release 1.2 they made the
patched sources first and ran the function checks on
``signoff/kapiti_rde_eco.toml``. Commits after ``e743d11`` up to
``991e535`` change only documents, the sign-off record and the picture.
Nothing was open in ``signoff/pending``, which lists the sign-off's open
items under their keys and the project's own checks under keys without a
colon.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1's top took the ``mbist_en`` pin straight into two flops of its
  BIST controller (``active`` and ``bist_sel``), while each partition passes
  it through ``u_mbist_sync`` first. The pin has no fixed relation to
  ``clk``, so the top's controller could start in another cycle than the
  partitions', or take the edge in one of its flops and not the other. The
  sign-off's crossings check could not see it, since every mode held
  ``mbist_en`` constant. The finding comes from a review of release 1.1.
- The RTL was frozen at commit ``2ffec61`` (most urgent decision request
  first, egress start 14 cycles after link), so the change is an ECO. At
  commit ``e743d11``, ``eco/rtl_mbist_sync.patch`` adds ``u_mbist_sync``
  (``kapiti_sync``) in front of the top's controller, and make applies it to
  a copy of the sources. ``rtl/``, ``tb/`` and the flow keep release 1.1's
  state there and rebuild its layouts as the ECO's start.
- At commit ``e743d11``, ``eco/mbist_sync.tcl`` changes release 1.1's routed
  top in place. It adds two scan flops and two inverters in fill by the
  controller, clocked from an existing core leaf (the one nearby whose flops
  have the most hold slack), stitches them into the nearest chain, moves the
  controller's start gate to the synchronizer, and routes only the changed
  nets again. The sign-off's ``frozen`` check keeps pins, pin order, outline
  and placement: 4 cells added, none removed, resized or moved, 10 nets
  rerouted.
- The mbist SDCs now leave ``mbist_en`` free, as the asynchronous input that
  it is, with its delay bounded, so that the crossings check reads the
  synchronizers at both levels. The run record "Inputs with no fixed clock
  relation, release 1.2" lists every input that changes with no fixed
  relation to its clock, at both levels and in every mode, with the scheme
  of each use. The top's BIST start was the one use without a scheme.
- Free in mbist mode, the partition's ``mbist_en`` needed the input buffer
  that every other input has, or the sign-off's port-buffer rule fails. At
  commit ``e743d11``, ``eco/port_input_buffer.tcl`` adds it to release 1.1's
  routed partition (1 cell added, 2 nets rerouted), so the partition's
  layout and GDS differ from release 1.1's by that buffer and those nets.
- The bench's BIST run also raises ``mbist_en`` at eight phases of the clock
  period and checks that all 40 SRAMs take their first BIST write in one
  cycle and that ``mbist_done`` comes after exactly 2,567 cycles. It fails on
  release 1.1's RTL and passes on release 1.2's (run record "BIST start at
  eight phases of mbist_en"). The netlist BIST test sweeps the same phases.

An RTL change needs a reason from a report, a review or a failing test, and
is named in ``runs/``. The synchronizer is release 1.2's one RTL change.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off and own checks of runs ``closure-1.1`` and ``closure-1.2``. The
ECO's run record gives all 78 figures.

===================================  ================  ================  ================  ================
Figure                               Partition 1.1     Partition 1.2     Top 1.1           Top 1.2
===================================  ================  ================  ================  ================
cells after layout                   42,371            42,372 (+1)       23,448            23,452 (+4)
cell area                            7,794.8 um2       7,794.9 um2       3,207.0 um2       3,207.8 um2
hold cells, share of cell area       2,477, 2.48%      2,477, 2.48%      1,671, 3.57%      1,671, 3.57%
worst setup / hold slack, sign-off   +69.1 / +11.5 ps  +69.1 / +11.5 ps  +55.4 / +15.2 ps  +55.4 / +15.2 ps
functional power, sign-off           43.03 mW          43.03 mW          206.50 mW         206.50 mW
static IR drop, sign-off functional  0.198%            0.198%            1.488%            1.488%
===================================  ================  ================  ================  ================

Of the 78 figures with a margin, 68 kept release 1.1's and 10 lost 0.01 to
11.6 ps. These are port budgets that take their reference from a register
that the new flops moved, mbist figures that now equal the func figures
because mbist mode times the paths that a constant ``mbist_en`` cut, and
0.014 ps on one partition input (listed below).

Noticed and not settled at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The five BIST synchronizers lie across the die. At SS a rising edge of
  ``mbist_en`` reaches ``u_port0``'s first stage about 0.24 ns after the pin
  and ``u_port3``'s about 1.18 ns after it, so from an asynchronous edge the
  controllers can start one cycle apart in silicon. Each tests its own SRAMs
  and ``mbist_done`` is the AND of the five, so the result holds and
  ``mbist_done`` can rise a cycle later. The bench's same-cycle check holds
  in simulation only (run record "Inputs with no fixed clock relation,
  release 1.2").
- The top's two new synchronizer flops are scan flops in a chain, as the
  release asked, while the other synchronizer flops of both levels (the
  register port's, the reset synchronizers' and each partition's
  ``u_mbist_sync``) stay plain flops outside the chains, as the scan swap
  keeps them.
- Two more flops at the top moved the register nearest the mean arrival of
  the core and shift clocks, which the SDCs' port budgets take as their
  reference. The top's setup in func and mbist at FF (322.5 to 321.9 ps) and
  TT (243.3 to 243.2 ps) and in shift at FF (2,474.4 to 2,472.7 ps), the
  flat check's capture setup (1,777.5 to 1,775.7 ps at SS, 2,295.4 to
  2,294.8 ps at FF) and the stream ports' hold (27.3 to 26.8 ps and 28.5 to
  28.0 ps) fell for that reason, on port paths whose cells and wires did not
  change. The partition's setup in func at FF fell by 0.014 ps (247.800 to
  247.786 ps, from ``dec_credit``), which was not looked into. The mbist
  figures of the partition (setup at FF, 248.6 to 247.8 ps) and of the flat
  check (setup at FF, 343.0 to 331.4 ps) fell because mbist mode now also
  times the paths that a constant ``mbist_en`` used to cut. They equal the
  func figures.
- The partition's layout differs from release 1.1's by the input buffer on
  ``mbist_en`` and its two nets. An XOR of the two GDS files finds every
  difference within x 165.3 to 168.9 um, y 20.8 to 21.3 um of the
  partition.
- At release 1.2, ``flow/eco.tcl`` called the router's own routed-repair
  command outside ``tools/``, as it did in releases 1.0 and 1.1. It was left
  as it was, since release 1.1's scripts built the ECO's start. The head
  calls a procedure of the tool settings instead.
- Synthesis of release 1.2's RTL gives 15,834 cells at the top against
  15,944 for release 1.1's. The layout keeps release 1.1's netlist, and the
  sign-off proves it equal to the new one.
- Four ports asking one bank in one grant slot still cost one output cycle
  at the port granted last. The fourth grant comes six cycles after the
  first, and the inner ports' egress start holds five. ``+test=collide4``
  shows it (2 cycles lost in its two collisions) and is not in the bench's
  list. Over 200 seeds of the throughput and collision runs
  (``make bench-seeds``, commit ``61746a4``) no cycle was lost. The
  uncontended latency is now exactly the limit of 20 cycles.
- Sign-off reads hold on SRAM inputs 1.9 ps (partition) and 2.6 ps (top)
  below the flow's own extraction. The routed repairs' margins (13 and
  18 ps) cover that gap, whose cause was not looked into.
- At the top's tree stage about half of the ends that hold repair works on
  are scan hops whose next flop hangs on a later leaf of the tree (353 of
  678 in release 1.0's listing, and the stage put 645 hold cells in release
  1.1). Ordering the top's chains by tree branch after the tree was not
  tried (run record "Hold buffers at the top").
- The top's SLVT share rose from 3.82% to 4.52% with nearly the same SLVT
  cells, because 3,693 RVT hold cells went, and its margin to 32% is 0.7
  points smaller than release 1.0's. Three of the partition's 24 slack
  figures fell by less than 2 ps against release 1.0 (hold at SS in func,
  capture and mbist, 27.6 to 26.5 ps, capture setup at SS, and shift setup
  at FF). Three of the flat check's 16 fell by less than 1 ps (hold at SS in
  func, capture and mbist, 28.2 to 27.4 ps, and shift hold at FF, 14.5 to
  14.3 ps), and the top's own cells draw 0.19 mW more in continuous shift
  (run record "Release 1.1: one sign-off of both levels at one commit").
- The partition's tree and global-route repairs see only its functional
  mode. Repaired in the test modes from the tree on, the functional session
  padded the configuration inputs and cost 50 ps of setup, which was not
  explained further.
- The top's sign-off times the partitions by their functional Liberty
  views, so the shift paths between the top and the partitions' flops are
  timed only by the flat timing check. A view with both clocks was tried and
  failed in shift for reasons that the plan's clocking section gives. For
  the same reason the landing checks run the placement gate on the
  partition only.
- The partition is 38% over its planned 26,000 cells (36,006), and its
  outline is 24,681 um2 against the goal of 24,700. The top's south corridor
  is 18 um, since 12 um overflowed.
- The partition's functional drop depends on where the SRAM halo edge falls
  against the rows. A loaded VSS rail above the SRAM stacks had no via stack
  on the layout of ``d1062f9`` (0.406%), and has one now. The grid does not
  guarantee it (run record "Partition functional IR drop").
- The top's own IR map models each partition copy as one node at its
  centre, and its functional worst point lies on that node, so the top's own
  functional figure rests on that simplification.
- The register clock's test multiplexer is a plain AO22 cell, so ``reg_clk``
  should be low when ``test_mode`` changes. The integration notes say so.
- The SRAMs have a typical timing view only and no layout. Their paths,
  power and IR drop are estimates.
- The top's IR check takes its bump rows on every fourth M8 strap. Its strap
  check fails on bumps 30 um apart, but the choice of M8 rows itself has not
  been seen to fail.
- ``make signoff`` runs the four drop analyses twice, once for the hand-off
  and once in ``own-checks``, which adds about ten minutes.
- The project's simulator and the sign-off's bench runs give different
  decision figures for the same seed (3.876 and 3.839), most likely from
  different random streams. It was not looked into.
- Three mutants survive at the top, for reasons given in the run record
  "Mutants and the next-page table".

Release 1.1
-----------

Release 1.1 is commit ``732c6fc``, signed off at 850 MHz. To rebuild it, run
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of that commit
with an empty build folder::

   git checkout 732c6fc
   make signoff SIGNOFF_FLAGS=--record

Run ``closure-1.1`` was that command. It built both levels from RTL to GDS
and the hand-off and gave SIGNOFF PASS at ``kapiti_port`` (28 passed) and
``kapiti_rde`` (29 passed). ``signoff run --release`` then gave SIGNOFF PASS
on those layouts at ``kapiti_port`` (29 passed) and ``kapiti_rde``
(30 passed), with nothing open and every figure equal to the closure run's
(run ``release-1.1``). The shift simulation through all 72 chains, memory
BIST of all 40 SRAMs, ``make sim-mbist-faults-all`` and the four-state reset
simulation passed on that run's netlists. The run record "Release 1.1: one
sign-off of both levels at one commit" records both runs. Commits after
``732c6fc`` change only documents, the sign-off record and the pictures.

Changes against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run record "Hold buffers at the top" gives the reasons in full.

- Every hold repair of both levels now repairs only the ends under its
  margin. Left to itself the repair also padded ends that already met it.
  Release 1.0's repair on global routes at the top put about 3,500 delay
  cells on some 1,250 output ports with 15 to 60 ps of hold slack, and left
  them at 73 ps and more. That was the cause of the top's 9.96%, and the
  clock tree and the router's handling of clock reconvergence pessimism were
  not.
- The top's routed repair on extraction keeps 18 ps (was 5 ps). Release
  1.0's +14.1 ps at sign-off came from the over-padding, and sign-off reads
  SRAM inputs 2.6 ps below the flow's extraction.
- The partition's routed repair on extraction also repairs shift mode, at
  13 ps (was 10 ps, functional only), and its hold cells keep 65 ps of setup
  slack where they can. Release 1.0 never repaired the partition's shift
  paths, and its thinnest figure, +2.6 ps from ``scan_in`` to the first flop
  of a chain, is now +13.2 ps.
- The buffers of the test ports' nets (constant in every mode, so no repair
  times them) are kept as sized once their design repair has run. In a
  trial, setup repair had taken the scan enable's driver down to BUFx2,
  which broke the slew limit on 19 pins.

The RTL, constraints, floorplan, bench and netlists from synthesis are those
of release 1.0, and the top's pin order for both neighbours is unchanged.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off and own checks of runs ``closure-clean`` and ``closure-1.1``, with
power at the typical corner and the SRAMs at their specified power.

==============================================  ================  ===================  =================  ===================
Figure                                          Partition 1.0     Partition 1.1        Top 1.0            Top 1.1
==============================================  ================  ===================  =================  ===================
cells after layout                              42,668            42,371 (-297)        27,061             23,448 (-3,613)
cell area                                       7,815.9 um2       7,794.8 um2 (-0.3%)  3,422.4 um2        3,207.0 um2 (-6.3%)
hold cells                                      2,774             2,477                5,364              1,671
hold-cell area, share of cell area              221.9 um2, 2.84%  193.0 um2, 2.48%     340.8 um2, 9.96%   114.4 um2, 3.57%
functional power, sign-off (level's own cells)  43.09 mW (11.12)  43.03 mW (11.07)     206.86 mW (4.78)   206.50 mW (4.63)
shift power, own IR check (level's own cells)   22.10 mW (18.10)  21.98 mW (17.98)     115.21 mW (22.83)  114.95 mW (23.02)
==============================================  ================  ===================  =================  ===================

The sign-off measures power on the functional workload only. Shift power is
the project's own estimate, with every flop toggling each cycle and the
SRAMs at 0.5 mW. The top's figures count the four partitions and the SRAMs,
and the bracketed figure is the level's own standard cells.

Release 1.0
-----------

Release 1.0 is commit ``7398841``, signed off at 850 MHz, and stays
buildable from that commit. Its layouts were built by ``make signoff`` from a
clean checkout of that commit (run ``closure-clean``)::

   git checkout 7398841
   make signoff

``signoff run --release`` then gave SIGNOFF PASS on those layouts at
``kapiti_port`` (29 passed) and ``kapiti_rde`` (30 passed), with nothing open
and every figure equal to the closure run's (run ``release-1.0``). Its top
met the hold-buffer limit with 9.96% of its cell area.
