# Kapiti-RDE

Kapiti-RDE is the packet reorder and duplication engine of a network
impairment emulator. Each of its four 100GbE ports writes packets into a
two-bank buffer, asks the shared flow tables for a per-flow random decision,
and sends each packet on at once, holds it behind later packets of its flow,
or sends it twice. The SystemVerilog RTL is taken to GDS in the ASAP7 kit as
one partition (`kapiti_port`, placed four times) and a top level
(`kapiti_rde`) with the flow tables, the draw pipelines and the register
port. Both levels have staggered-clock scan, and memory BIST covers the 40
SRAMs.

<img src="doc/images/kapiti_rde_routed.png" width="560" alt="The routed top level: four partitions, the centre region with the flow-table SRAMs, the south corridor and the north band">

The picture is the routed top of release 2.1's candidate (commit `8141ed3`,
run `closure-2.1b`), drawn by `make doc/images/kapiti_rde_routed.png`.

The head is release 2.1, an ECO-ready base of the 1 GHz grade: release 2.0's
function, die, pins and pin order, with spare cells at both levels and a
`REVISION` register (0x0004, reads 0x00000201) whose bits are set in the
metal layers. Release 2.1 is not signed off yet. Its candidate's design and
flow are commit `8141ed3`. Later commits add the metal-only ECO stage and
the records and change the top's list of crossings; none changes the
layouts. The release run `closure-2.1b` built both
levels and the hand-off, but its partition sign-off stopped on one check
that could not run (`rtl` timed out reading the RTL on an overloaded
machine), so the top's sign-off, the netlist simulations and the own checks
were run by hand on that run's build. A clean `make signoff` of the
candidate is still to run. The release notes' "Release 2.1" gives the state
of each check, what changed against release 2.0 and why.

## Targets

Figures are release 2.1's candidate: commit `8141ed3`'s layouts from the
release run `closure-2.1b`, with the top's sign-off, the netlist simulations
and the own checks run by hand on that run's build (the release notes,
"Release 2.1", give why). The run record "Closure of the ECO-ready base"
and the release notes set release 2.0's figures beside them.

| Target | Specification | Measured | State |
|---|---|---|---|
| segment rate per stream | at most 1.0 cycle per segment, lost cycles counted | 1.00000, 0 cycles lost in the window and in 19 collisions | met |
| decision rate per port | at most 5.0 cycles per packet | 3.839 | met |
| first segment in to out | at most 20 cycles without contention | 20 | met, no margin |
| REVISION and the global decode | 0x0004 reads 0x00000201 and ignores writes; 0x0005 to 0x0007 read 0 and leave SEED and CONTROL unchanged | the bench's tables test; fails on four bad RTL variants | met |
| mutants caught | 85% of 30, 70% of 20 in control | top 93.3% of 30, 95% of 20 (`closure-2.1b-top`); partition 100%, 100% (`closure-2.1b`); a draw held to the global register decode (`runs/mutants-2.1`, three seeds) never fell on REVISION's read arm, and left 9 survivors elsewhere in that module each time | met; REVISION not reached by a mutant |
| line and branch coverage | 90% | 100%, 100% | met |
| partition cells | 26,000 estimated, 52,000 locked | 35,876 synthesized, 44,308 after layout with 1,116 spare cells | over estimate |
| top's own cells | 12,000 estimated, 24,000 locked | 15,498 synthesized, 25,150 after layout with 564 spare cells | over estimate |
| held entries per port | 32 planned, 16 to 48 accepted | 16 | met, at the lowest accepted |
| outline, partition | at most 24,700 um2 | 24,681 um2, release 1.2's (the sign-off's `frozen`) | met |
| outline, top | at most 146,800 um2 | 146,677 um2, release 1.2's | met |
| partition utilization | 53% | 53.0% at the floorplan; 55.0% placed with spares and 54.3% without; 57.1% routed with spares and 56.4% without | met (sized at 53%) |
| spare cells | about 2% of cell area, a group within 25 um of every register on its clock | partition 93 groups, 1.86% of cell area, worst register 19.6 um; top 47 groups, 2.21%, worst 19.5 um on `clk` and 18.4 um on `reg_clk` (`make check-spares`) | met |
| REVISION ties | each bit's own tie, the opposite tie beside it | 16 pairs, each tie beside its read logic (`make check-revision-ties`) | met |
| channels, strip, pins, layers, bumps | as release 1.2 | release 1.2's die, rows, pins, pin order and supply pins (the sign-off's `frozen` against release 1.2's boundary views at both levels); the hand-off's pin order files equal release 1.2's byte for byte | met |
| clocks, as constrained | core 1 GHz at SS with 5% OCV, register port 100 MHz, shift 250 MHz; setup uncertainty 35 ps (core) and 120 ps (shift), hold 8 ps | 1,000 ps, 10 ns and 4 ns, the same uncertainties and 5% derates in every mode of both levels; SRAM typical view derated 40% | met |
| stream ports, as constrained | 530 ps in on the north streams, 470 ps out on the south streams | as specified, from the core clock's mean arrival, func and mbist | met (slack below) |
| register port, as constrained | 5 ns each way | 5,000 ps from `reg_clk`'s mean arrival | met (slack below) |
| partition slack, every mode and corner | not negative | setup +39.1 ps (func, SS), hold +6.8 ps (func and capture, FF) | met |
| top slack, every mode and corner | not negative | setup +16.1 ps (func, SS), hold +16.5 ps (capture, FF) | met |
| flat timing across the hierarchy | not negative | worst setup +4.2 ps (func and mbist, SS), worst hold +13.4 ps (func, capture and mbist, FF); shift +1,690.1 ps and +13.8 ps | met |
| detailed-route markers | none | 0 and 0 | met |
| hold buffers | under 10% of cell area | partition 2.69% (2,767 cells), top 4.80% (2,394 cells) | met |
| SLVT share | at most 32% | partition 2.72%, top 16.46% | met |
| shift edges of five groups | 300 ps apart at SS and FF | 609.0 ps at SS, 671.8 ps at FF | met |
| static IR drop, partition | 0.5% at measured power | sign-off 0.189% func (51.4 mW); own maps 0.189% func, 0.238% shift | met (estimate) |
| static IR drop, top | 1.9% at measured power | sign-off 1.775% func (246.3 mW); own maps 1.590% func, 1.256% shift | met (estimate) |
| scan chains | 16 per partition, 8 in the top, within 5%, spare flops apart | 72 chains pass a shift through, 53,960 flops; spare flops off the chains: 186 in the partition, 94 at the top | met |
| memory BIST, 40 SRAMs | passes at core speed, each SRAM's fault seen | passes on the final netlists in 2,567 cycles at each of eight phases of `mbist_en`; `make sim-mbist-faults-all` not run on these netlists | met in part |
| equivalence | final netlists equal to synthesis and RTL | partition `equiv` passed and `rtl` could not run in the make (a time-out under load) but passed in the partition's release sign-off; top `equiv` and `rtl` passed | met |
| metal-only ECO stage | patch rule, other nets held, trial at both levels | rule seen to reject two bad patches; rerouted nets equal the patch's (8 and 12); trial on `closure-2.1`'s layouts, sign-off left open by memory-killed runs (`runs/eco-2.1.rst`) | open |

## Building and testing

The flow needs the synthesis, place-and-route, simulation and equivalence
tools that the [Tools](tools/README.rst) document names, OpenROAD, Verilator,
KLayout and `signoff`, the project's sign-off command. Only SIGNOFF PASS
signs a level off.

| Command | Does |
|---|---|
| `make check` | the landing test, which the continuous integration's script `.ci/run` calls |
| `make signoff` | both levels from RTL to GDS, the hand-off, `signoff run` on the partition and then the top, and the project's own checks (`sim-netlist`, `own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make synth`, `make layout`, `make backend` | synthesis; floorplan, power grid, scan swap, placement and stitching, spare cells; clock trees, routing, routed repair, fill, GDS and the partition's views |
| `make metal-eco ECO_BASE=... ECO_BUILD=...` | the metal-only ECO stage on released routed layouts, with the patches in `runs/eco-2.1/` (`make metal-eco-fails` shows the patch rule rejecting bad patches) |
| `make handoff` | the hand-off in the build folder, one folder a level (`doc/handoff_contents.txt` lists every file) |
| `make sim-netlist`, `make own-checks` | shift, four-state reset and memory BIST on the final netlists, and the checks that the sign-off does not make |
| `make bench-seeds`, `make sim-mbist-faults-all` | 200 seeds of the throughput and collision runs, and a stuck bit in each SRAM alone (not in `make check`) |

`make check` runs
`signoff run signoff/kapiti_rde.toml --only lock,design,bench,coverage,mutants`
beside synthesis and placement of both levels, the partition's placement gate
and equivalence, the floorplan check and `signoff run --early`. The gate and
the floorplan check must also fail on a bad input. Single steps have their
own targets (`make equiv`, `make early`, `make check-floorplan`,
`make validate`, `make design-check`, `make async-inputs`), and
`make sim-faults own-checks-fail sim-activity-fails` runs each own check on
its bad input, where it must fail.

## Sign-off configurations

| Level | Configuration | `[frozen]` start |
|---|---|---|
| partition | `signoff/kapiti_port.toml` | `signoff/boundary/kapiti_port.def` |
| top | `signoff/kapiti_rde.toml` | `signoff/boundary/kapiti_rde.def` |

Each level has one configuration, for the grade that the head builds. Its
`[frozen]` table keeps `pins`, `pin_order` and `outline` of the boundary view
that `scripts/boundary_view.py` wrote from release 1.2's routed layout.

## Releases

| Release | Commit | Core clock | State | How to build |
|---|---|---|---|---|
| 2.1 | candidate `8141ed3` (head) | 1 GHz (1.000 ns at SS) | not signed off: release run `closure-2.1b` incomplete, checks run by hand (release notes) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder |
| 2.0 | `fce445b` | 1 GHz (1.000 ns at SS) | signed off (runs `closure-2.0c`, `release-2.0`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `fce445b` with an empty build folder |
| 1.2 | `e743d11` | 850 MHz | signed off (runs `closure-1.2`, `release-1.2`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `e743d11` with an empty build folder |
| 1.1 | `732c6fc` | 850 MHz | signed off (runs `closure-1.1`, `release-1.1`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `732c6fc` with an empty build folder |
| 1.0 | `7398841` | 850 MHz | signed off (runs `closure-clean`, `release-1.0`) | `make signoff` from a clean checkout of `7398841` |

The [release notes](doc/releases.rst) give each release's changes, figures
and open points.
