# Kapiti-RDE

Kapiti-RDE is the packet reorder and duplication engine of a network
impairment emulator. It serves four 100GbE ports: each port writes its
packets into a two-bank buffer, asks the shared flow tables for a per-flow
random decision, and sends each packet on at once, holds it behind later
packets of its flow, or sends it twice. The block is SystemVerilog RTL taken
to layout in the ASAP7 kit at 850 MHz, as one hardened partition
(`kapiti_port`, placed four times) and a top level (`kapiti_rde`) with the
flow tables, the draw pipelines and the register port, with staggered-clock
scan and memory BIST of its 40 SRAMs.

![The routed top level: four partitions, the centre region with the flow-table SRAMs, the south corridor and the north band](doc/images/kapiti_rde_routed.png)

The picture is the routed top of commit `e743d11` (run `closure-1.2`),
drawn by `make doc/images/kapiti_rde_routed.png`.

## Release 1.2

Release 1.2 is commit `e743d11`, signed off. It is a functional ECO on
release 1.1's signed-off layouts: the top's BIST start now passes the same
two-flop synchronizer as each partition's (`runs/eco-1.2.rst`). `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit with an empty
build folder (run `closure-1.2`) gave SIGNOFF PASS at `kapiti_port` (29
passed) and `kapiti_rde` (30 passed), and `signoff run --release` on those
layouts gave SIGNOFF PASS at both (30 and 31 passed, run `release-1.2`), with
nothing open and every figure but the RTL simulation's wall time equal to the
closure run's. The shift through
all 72 chains, the four-state reset, memory BIST of all 40 SRAMs at eight
phases of `mbist_en` and `make sim-mbist-faults-all` passed on that run's
netlists.

What changed against release 1.1, and why:

- Release 1.1's top took the `mbist_en` pin straight into two flops of its
  BIST controller (`active` and `bist_sel`), while each partition passes it
  through `u_mbist_sync` first. The pin has no fixed relation to `clk`, so
  the top's controller could start in another cycle than the partitions', or
  take the edge in one of its flops and not the other. The sign-off's
  crossings check could not see it, since every mode held `mbist_en`
  constant. The finding comes from a review of release 1.1.
- The RTL is frozen, so the change is an ECO: `eco/rtl_mbist_sync.patch`
  adds `u_mbist_sync` (`kapiti_sync`) in front of the top's controller, and
  make applies it to a copy of the sources. `rtl/`, `tb/` and the flow keep
  release 1.1's state and rebuild its layouts as the ECO's start.
- `eco/mbist_sync.tcl` changes release 1.1's routed top in place: two scan
  flops and two inverters in fill by the controller, clocked from an
  existing core leaf (the one nearby whose flops have the most hold slack),
  stitched into the nearest chain, the controller's start gate moved to the
  synchronizer, and only the changed nets routed again. The sign-off's
  `frozen` check keeps pins, pin order, outline and placement: 4 cells added,
  none removed, resized or moved, 10 nets rerouted.
- The mbist SDCs now leave `mbist_en` free, as the asynchronous input that
  it is, with its delay bounded, so that the crossings check reads the
  synchronizers at both levels. `runs/async-inputs.rst` lists every input
  that changes with no fixed relation to its clock, at both levels and in
  every mode, with the scheme of each use. The top's BIST start was the one
  use without a scheme.
- Free in mbist mode, the partition's `mbist_en` needed the input buffer
  that every other input has, or the sign-off's port-buffer rule fails.
  `eco/port_input_buffer.tcl` adds it to release 1.1's routed partition
  (1 cell added, 2 nets rerouted), so the partition's layout and GDS differ
  from release 1.1's by that buffer and those nets.
- The bench's BIST run also raises `mbist_en` at eight phases of the clock
  period and checks that all 40 SRAMs take their first BIST write in one
  cycle and that `mbist_done` comes after exactly 2,567 cycles. It fails on
  release 1.1's RTL and passes on release 1.2's (`runs/mbist-phase-test.rst`);
  the netlist BIST test sweeps the same phases.

The hand-off was rebuilt in the release run (33 files); the top's pin order
for the north and south neighbours is release 1.1's, file for file.

Release 1.2 is signed off by `signoff/kapiti_port_eco.toml` and
`signoff/kapiti_rde_eco.toml`. `signoff/kapiti_port.toml` and
`signoff/kapiti_rde.toml` describe release 1.1's layouts, the ECO's start,
and serve the landing checks' early sign-off of their placement. With
release 1.2's mbist constraints they would not pass a whole sign-off of
those layouts, which lack the synchronizer and the input buffer.

Release 1.2 against release 1.1 (sign-off and own checks of runs
`closure-1.1` and `closure-1.2`; `runs/eco-1.2.rst` gives all 78 figures):

| Figure | Partition 1.1 | Partition 1.2 | Top 1.1 | Top 1.2 |
|---|---|---|---|---|
| cells after layout | 42,371 | 42,372 (+1) | 23,448 | 23,452 (+4) |
| cell area | 7,794.8 um2 | 7,794.9 um2 | 3,207.0 um2 | 3,207.8 um2 |
| hold cells, share of cell area | 2,477, 2.48% | 2,477, 2.48% | 1,671, 3.57% | 1,671, 3.57% |
| worst setup / hold slack, sign-off | +69.1 / +11.5 ps | +69.1 / +11.5 ps | +55.4 / +15.2 ps | +55.4 / +15.2 ps |
| functional power, sign-off | 43.03 mW | 43.03 mW | 206.50 mW | 206.50 mW |
| static IR drop, sign-off functional | 0.198% | 0.198% | 1.488% | 1.488% |

Of the 78 figures with a margin, 68 kept release 1.1's and 10 lost 0.01 to
11.6 ps: port budgets that take their reference from a register that the new
flops moved, mbist figures that now equal the func figures because mbist
mode times the paths that a constant `mbist_en` cut, and 0.014 ps on one
partition input (listed under "Noticed and not settled").

## Release 1.1

Release 1.1 is commit `732c6fc`, signed off. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of that commit with an empty
build folder (run `closure-1.1`) built both levels from RTL to GDS and the
hand-off and gave SIGNOFF PASS at `kapiti_port` (28 passed) and `kapiti_rde`
(29 passed); `signoff run --release` then gave SIGNOFF PASS on those layouts
at `kapiti_port` (29 passed) and `kapiti_rde` (30 passed), with nothing open
and every figure equal to the closure run's (run `release-1.1`). The shift
simulation through all 72 chains, memory BIST of all 40 SRAMs, `make
sim-mbist-faults-all` and the four-state reset simulation passed on that
run's netlists. `runs/closure-1.1.rst` records both runs. Commits after
`732c6fc` change only documents, the sign-off record and the pictures.

What changed against release 1.0, and why (`runs/hold-buffers.rst`):

- Every hold repair of both levels now repairs only the ends under its
  margin. Left to itself the repair also padded ends that already met it:
  release 1.0's repair on global routes at the top put about 3,500 delay
  cells on some 1,250 output ports with 15 to 60 ps of hold slack, and left
  them at 73 ps and more. That was the cause of the top's 9.96%; the clock
  tree and the router's handling of clock reconvergence pessimism were not.
- The top's routed repair on extraction keeps 18 ps (was 5 ps): release
  1.0's +14.1 ps at sign-off came from the over-padding, and sign-off reads
  SRAM inputs 2.6 ps below the flow's extraction.
- The partition's routed repair on extraction also repairs shift mode, at
  13 ps (was 10 ps, functional only), and its hold cells keep 65 ps of setup
  slack where they can. Release 1.0 never repaired the partition's shift
  paths, and its thinnest figure, +2.6 ps from `scan_in` to the first flop of
  a chain, is now +13.2 ps.
- The buffers of the test ports' nets (constant in every mode, so no repair
  times them) are kept as sized once their design repair has run: in a trial
  setup repair had taken the scan enable's driver down to BUFx2, which broke
  the slew limit on 19 pins.

The RTL, constraints, floorplan, bench and netlists from synthesis are those
of release 1.0; the top's pin order for both neighbours is unchanged.

What release 1.1 gave back (sign-off and own checks of runs `closure-clean`
and `closure-1.1`; power at the typical corner, SRAMs at their specified
power):

| Figure | Partition 1.0 | Partition 1.1 | Top 1.0 | Top 1.1 |
|---|---|---|---|---|
| cells after layout | 42,668 | 42,371 (-297) | 27,061 | 23,448 (-3,613) |
| cell area | 7,815.9 um2 | 7,794.8 um2 (-0.3%) | 3,422.4 um2 | 3,207.0 um2 (-6.3%) |
| hold cells | 2,774 | 2,477 | 5,364 | 1,671 |
| hold-cell area, share of cell area | 221.9 um2, 2.84% | 193.0 um2, 2.48% | 340.8 um2, 9.96% | 114.4 um2, 3.57% |
| functional power, sign-off (level's own cells) | 43.09 mW (11.12) | 43.03 mW (11.07) | 206.86 mW (4.78) | 206.50 mW (4.63) |
| shift power, own IR check (level's own cells) | 22.10 mW (18.10) | 21.98 mW (17.98) | 115.21 mW (22.83) | 114.95 mW (23.02) |

The sign-off measures power on the functional workload only; shift power is
the project's own estimate (every flop toggling each cycle, SRAMs at
0.5 mW). The top's figures count the four partitions and the SRAMs; the
bracketed figure is the level's own standard cells.

## Release 1.0

Release 1.0 is commit `7398841`, signed off, and stays buildable from that
commit. Its layouts were built by `make signoff` from a clean checkout of
that commit (run `closure-clean`), and `signoff run --release` then gave
SIGNOFF PASS on those layouts at `kapiti_port` (29 passed) and `kapiti_rde`
(30 passed), with nothing open and every figure equal to the closure run's
(run `release-1.0`). Its top met the hold-buffer limit with 9.96% of its
cell area.

## Status

Release 1.2 is signed off at one commit. `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `e743d11`, with an empty build folder (run
`closure-1.2`), rebuilt release 1.1's layouts of both levels byte for byte as
the ECO's start, applied the ECO, wrote the hand-off and gave SIGNOFF PASS at
`kapiti_port` and at `kapiti_rde` (configurations `kapiti_port_eco` and
`kapiti_rde_eco`), with the outline goals in, then passed every one of the
project's own checks. Every figure below comes from that run unless its row
says otherwise; `runs/eco-1.2.rst` records it, with release 1.1's figures
beside.

The RTL is frozen at commit `2ffec61` (most urgent decision request first,
egress start 14 cycles after link). Release 1.2's one RTL change, the top's
BIST start through a synchronizer, comes from a review of release 1.1 and is
a patch in `eco/` on that RTL (`runs/eco-1.2.rst`). An RTL change needs a
reason from a report, a review or a failing test, and is named in `runs/`.

| Target | Specification | Measured | State |
|---|---|---|---|
| segment rate per stream | at most 1.0 cycle per segment, lost cycles counted | 1.00000, 0 cycles lost in the window and in 19 collisions | met |
| decision rate per port | at most 5.0 cycles per packet | 3.839 | met |
| first segment in to out | at most 20 cycles without contention | 20 | met, no margin |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 95% (partition 100%, 100%) | met |
| line and branch coverage | 90% | 100%, 100% | met |
| partition cells | 26,000 estimated, 52,000 locked | 36,006 | over estimate |
| top's own cells | 12,000 estimated, 24,000 locked | 15,944 in release 1.1's synthesis, which the ECO keeps (23,452 after layout); 15,834 synthesized from release 1.2's RTL as the equivalence reference | over estimate |
| held entries per port | 32 planned, 16 to 48 accepted | 16 | met, at the lowest accepted |
| outline, partition | at most 24,700 um2 | 24,681 um2 | met |
| outline, top | at most 146,800 um2 | 146,677 um2 | met |
| partition utilization | 53% | 53.0% at the floorplan, 54.5% placed and 56.1% routed with taps, port buffers and repair cells | met (sized at 53%) |
| channels between partitions | at most 12 um | 11.946 um (partitions 0 and 1, 2 and 3) | met |
| strip | 5:1 | 4.82:1 (840.94 x 174.42 um) | met within 4% |
| ingress and egress pins | north and south edges, each within its partition's span | 4 x 301 pins north and 4 x 318 south, each group within its partition's span | met |
| register port and test pins | west edge | 85 register-port and 154 test pins, all on the west edge | met |
| routing layers | partitions to M6, top to M7 | no net above M6 in the partition or above M7 in the top | met |
| power bumps | M8 and M9 fed from bumps at 50 um pitch | 68 bumps a rail at 50 um, on M9 and M8 straps | met |
| clocks, as constrained | core 850 MHz at SS with 5% OCV, register port 100 MHz, shift 250 MHz; setup uncertainty 35 ps (core) and 120 ps (shift), hold 8 ps | 1,176 ps, 10 ns and 4 ns, the same uncertainties and 5% derates in every mode of both levels | met |
| north streams, as constrained | input delay 530 ps | 530 ps on the 1,200 stream inputs (470 ps out on `inN_tready`) from the core clock's mean arrival, func and mbist; worst slack +97.0 ps setup (SS), +26.8 ps hold (FF) | met |
| south streams, as constrained | output delay 470 ps | 470 ps on the 1,268 stream outputs (530 ps in on `outN_tready`); worst slack +95.5 ps setup (SS), +28.0 ps hold (FF) | met |
| register port, as constrained | 5 ns each way | 5,000 ps on its 50 inputs and 33 outputs from `reg_clk`'s mean arrival; worst setup +4,147.8 ps (SS), output hold +179.3 ps (FF); in mbist `mbist_en` reaches `reg_ack` with +3,985.1 ps within its bound of 10 ns | met |
| partition slack, every mode and corner | not negative | setup +69.1 ps (func, SS), hold +11.5 ps (func, FF); shift hold +13.2 ps (FF) | met |
| top slack, every mode and corner | not negative | setup +55.4 ps (func, SS), hold +15.2 ps (func, FF) | met |
| flat timing across the hierarchy | not negative | worst setup +43.9 ps (func, SS), worst hold +13.2 ps (func, FF); shift +1,773.1 ps and +14.3 ps | met |
| detailed-route markers | none | 0 and 0 | met |
| hold buffers | under 10% of cell area (release 1.2: top under 5%, partition at most 2.48%) | partition 2.48% (2,477 cells), top 3.57% (1,671 cells) | met |
| SLVT share | at most 32% | partition 0.60%, top 4.52% | met |
| shift edges of five groups | 300 ps apart at SS and FF | 430 ps at SS, 594 ps at FF | met |
| static IR drop, partition | 0.5% at measured power | sign-off 0.198% func (43.0 mW); own maps 0.200% func, 0.317% shift | met (estimate) |
| static IR drop, top | 1.9% at measured power | sign-off 1.488% func (206.5 mW); own maps 1.700% func, 1.114% shift | met (estimate) |
| scan chains | 16 per partition, 8 in the top, within 5% | 72 chains pass a shift through, 53,962 flops; 791 to 792 flops a chain in the partition, 412 to 414 in the top | met |
| memory BIST, 40 SRAMs | passes at core speed, each SRAM's fault seen | passes on the final netlists in 2,567 cycles at each of eight phases of `mbist_en`; a stuck bit in each of the 40 alone fails it (`make sim-mbist-faults-all` on the run's netlists) | met |
| BIST start | the top's and the partitions' controllers start in one cycle from one edge of `mbist_en` | all 40 SRAMs take their first BIST write in one cycle at each of eight phases, in the bench and on the final netlists; in silicon the five synchronizers can start a cycle apart (see below) | met in simulation |
| inputs with no fixed clock relation | a scheme for every use | listed at both levels and in every mode (`runs/async-inputs.rst`); the top's BIST start was the one use without one, now synchronized | met |
| ECO on release 1.1's layouts | pins, pin order, outline and placement kept | partition 1 cell added, 2 nets rerouted; top 4 cells added, 10 nets rerouted; none removed, resized or moved (the sign-off's `frozen`) | met |
| equivalence | final netlists equal to synthesis and RTL | partition equal to its synthesis and RTL; the ECO'd top equal to the top synthesized from release 1.2's RTL and to that RTL (the sign-off's `equiv` and `rtl`) | met |

The landing checks (`make check` through the continuous integration's
script, with an empty home folder) passed on clean clones of commit
`e743d11` and of commit `7743f00` (17 minutes, beside the release run's
sign-off), 11 passed and none failed; commits after `e743d11` change only
documents, the sign-off record and the picture.

Nothing is open in `signoff/pending`, which lists the sign-off's open items
under their keys and the project's own checks under keys without a colon.

Noticed and not settled:

- The five BIST synchronizers lie across the die. At SS a rising edge of
  `mbist_en` reaches `u_port0`'s first stage about 0.24 ns after the pin and
  `u_port3`'s about 1.18 ns after it, so from an asynchronous edge the
  controllers can start one cycle apart in silicon. Each tests its own
  SRAMs and `mbist_done` is the AND of the five, so the result holds and
  `mbist_done` can rise a cycle later. The bench's same-cycle check holds in
  simulation only (`runs/async-inputs.rst`).
- The top's two new synchronizer flops are scan flops in a chain, as the
  release asked, while the other synchronizer flops of both levels (the
  register port's, the reset synchronizers' and each partition's
  `u_mbist_sync`) stay plain flops outside the chains, as the scan swap
  keeps them.
- Two more flops at the top moved the register nearest the mean arrival of
  the core and shift clocks, which the SDCs' port budgets take as their
  reference. The top's setup in func and mbist at FF (322.5 to 321.9 ps)
  and TT (243.3 to 243.2 ps) and in shift at FF (2,474.4 to 2,472.7 ps), the
  flat check's capture setup (1,777.5 to 1,775.7 ps at SS, 2,295.4 to
  2,294.8 ps at FF) and the stream ports' hold (27.3 to 26.8 ps and 28.5 to
  28.0 ps) fell for that reason, on port paths whose cells and wires did not
  change. The partition's setup in func at FF fell by 0.014 ps (247.800 to
  247.786 ps, from `dec_credit`), which was not looked into. The mbist figures of the
  partition (setup at FF, 248.6 to 247.8 ps) and of the flat check (setup at
  FF, 343.0 to 331.4 ps) fell because mbist mode now also times the paths
  that a constant `mbist_en` used to cut; they equal the func figures.
- The partition's layout differs from release 1.1's by the input buffer on
  `mbist_en` and its two nets: an XOR of the two GDS files finds every
  difference within x 165.3 to 168.9 um, y 20.8 to 21.3 um of the partition.
- `flow/eco.tcl` calls the router's own routed-repair command outside
  `tools/`, as it did in releases 1.0 and 1.1. It stays as it is, since
  release 1.1's scripts build the ECO's start.
- Synthesis of release 1.2's RTL gives 15,834 cells at the top against
  15,944 for release 1.1's; the layout keeps release 1.1's netlist, and the
  sign-off proves it equal to the new one.
- Four ports asking one bank in one grant slot still cost one output cycle
  at the port granted last: the fourth grant comes six cycles after the
  first, and the inner ports' egress start holds five. `+test=collide4`
  shows it (2 cycles lost in its two collisions) and is not in the bench's
  list. Over 200 seeds of the throughput and collision runs (`make
  bench-seeds`, commit `61746a4`) no cycle was lost. The uncontended latency
  is now exactly the limit of 20 cycles.
- Sign-off reads hold on SRAM inputs 1.9 ps (partition) and 2.6 ps (top)
  below the flow's own extraction; the routed repairs' margins (13 and 18 ps)
  cover that gap, whose cause was not looked into.
- At the top's tree stage about half of the ends that hold repair works on
  are scan hops whose next flop hangs on a later leaf of the tree (353 of
  678 in release 1.0's listing; the stage put 645 hold cells in release
  1.1). Ordering the top's chains by tree branch after the tree was not
  tried (`runs/hold-buffers.rst`).
- The top's SLVT share rose from 3.82% to 4.52% with nearly the same SLVT
  cells, because 3,693 RVT hold cells went; its margin to 32% is 0.7 points
  smaller than release 1.0's. Three of the partition's 24 slack figures fell
  by less than 2 ps against release 1.0 (hold at SS in func, capture and
  mbist, 27.6 to 26.5 ps; capture setup at SS; shift setup at FF), three
  of the flat check's 16 fell by less than 1 ps (hold at SS in func, capture
  and mbist, 28.2 to 27.4 ps; shift hold at FF, 14.5 to 14.3 ps), and the
  top's own cells draw 0.19 mW more in continuous shift
  (`runs/closure-1.1.rst`).
- The partition's tree and global-route repairs see only its functional
  mode: repaired in the test modes from the tree on, the functional session
  padded the configuration inputs and cost 50 ps of setup, which was not
  explained further.
- The top's sign-off times the partitions by their functional Liberty views,
  so the shift paths between the top and the partitions' flops are timed only
  by the flat timing check. A view with both clocks was tried and failed in
  shift for reasons that the plan's clocking section gives. For the same
  reason the landing checks run the placement gate on the partition only.
- The partition is 38% over its planned 26,000 cells (36,006), and its
  outline is 24,681 um2 against the goal of 24,700. The top's south corridor
  is 18 um, since 12 um overflowed.
- The partition's functional drop depends on where the SRAM halo edge falls
  against the rows: a loaded VSS rail above the SRAM stacks had no via stack
  on the layout of `d1062f9` (0.406%), and has one now. The grid does not
  guarantee it ("Partition functional IR drop" in `runs/`).
- The top's own IR map models each partition copy as one node at its centre,
  and its functional worst point lies on that node, so the top's own
  functional figure rests on that simplification.
- The register clock's test multiplexer is a plain AO22 cell, so `reg_clk`
  should be low when `test_mode` changes; the integration notes say so.
- The SRAMs have a typical timing view only and no layout; their paths,
  power and IR drop are estimates.
- The top's IR check takes its bump rows on every fourth M8 strap. Its
  strap check fails on bumps 30 um apart, but the choice of M8 rows itself
  has not been seen to fail.
- `make signoff` runs the four drop analyses twice, once for the hand-off and
  once in `own-checks`, which adds about ten minutes.
- The project's simulator and the sign-off's bench runs give different
  decision figures for the same seed (3.876 and 3.839), most likely from
  different random streams. It was not looked into.
- Three mutants survive at the top, for reasons given in
  `runs/mutant-build.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `port/` the partition, `top/` the top level |
| `models/` | simulation models of the SRAM and of the kit cells that the wrappers use |
| `tb/` | the testbench and its reference model; `tests/cases/` holds hand-worked draw and order cases |
| `constraints/` | SDC for each mode (`func`, `shift`, `capture`, `mbist`) at each level |
| `flow/` | the layout flow, one Tcl script per stage, and `layout.mk` |
| `scripts/` | the floorplan and scan check, and the landing checks |
| `tools/` | everything that names the team's tools: see `tools/README.rst` |
| `eco/` | release 1.2's functional ECO: the RTL and test patches, their design files, the make rules and the layout ECO scripts |
| `signoff/` | sign-off configurations (release 1.2's `*_eco.toml`, release 1.1's beside them), the specification's locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the hand-off's contents list |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and checking

Required: the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, Verilator, KLayout, and the sign-off
command `signoff`, which is the project's sign-off. Only SIGNOFF PASS signs a
level off.

| Command | Does |
|---|---|
| `make check` | the landing checks (the test command of the continuous integration) |
| `make synth` | synthesis of both levels |
| `make layout` | floorplan, power grid, scan swap, placement and stitching of both levels |
| `make backend` | clock trees, routing, routed repair, fill, GDS and the partition's views |
| `make handoff` | the hand-off under `build/handoff`, a folder for each level: GDS, netlists, LEF, Liberty and SPEF at three corners, an SDC for each mode, the static IR drop maps of both workloads, and the top's pin order for the north and south neighbours (`doc/handoff_contents.txt` lists every file) |
| `make signoff` | both levels to GDS as release 1.1, the ECO of release 1.2 on them, the hand-off, `signoff run` on the partition and the top (`kapiti_port_eco`, `kapiti_rde_eco`), then the project's own checks (`sim-netlist`, `own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco-src`, `make eco-layout` | the sources with the ECO's patches under `build/eco/src`, and the layout ECO of both levels |
| `make async-inputs` | the first cells behind every input that changes with no fixed relation to its clock, into `runs/async-inputs/` |
| `make equiv` | the scan-stitched partition against its RTL |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
| `make sim-netlist` | shift through every chain, four-state reset and memory BIST on the final netlists |
| `make own-checks` | flat timing, shift edges, SLVT share, hold buffers, IR maps (the functional map runs `make sim-activity` first), the pin order against the floorplan and the hand-off against its contents list |
| `make bench-seeds` | the throughput and collision runs over 200 seeds, failing on any lost cycle (not in `make check`) |
| `make sim-mbist-faults-all` | a stuck bit in each of the 40 SRAMs alone, where BIST must fail in that SRAM's group and lane (not in `make check`) |
| `make sim-faults own-checks-fail sim-activity-fails` | each own check on its bad input, where it must fail |

`make check` runs, and prints one line per step and a count at the end:
the patched sources, then `signoff run signoff/kapiti_rde_eco.toml --only lock,design,bench,coverage,mutants`;
synthesis and placement of both levels (the top is placed against the
routed partition's views, so the partition is routed too); the placement gate of the partition
in every mode, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an open supply pin, and is seen to fail
on a constraint that names a missing port; equivalence of the placed
partition with its RTL; the floorplan and scan check, seen to fail on a
partition with one SRAM turned back; and `signoff run --early` on both
placed levels.
