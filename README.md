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

The picture is the routed top of release 2.0 (commit `fce445b`, run
`closure-2.0c`), drawn by `make doc/images/kapiti_rde_routed.png`.

The head is release 2.0, the 1 GHz speed grade, a drop-in for release 1.2
with the same die, pins and pin order and a core clock of 1.000 ns at SS.
Release 2.0 is commit `fce445b`, signed off. One `make signoff` from a clean
checkout with an empty build folder (run `closure-2.0c`) gave SIGNOFF PASS at
`kapiti_port` and `kapiti_rde`, and every own check passed; `signoff run
--release` on that run's layouts gave SIGNOFF PASS at both levels (run
`release-2.0`). The release notes' "Release 2.0" gives what changed against
release 1.2 and why, and the figures of both side by side.

## Targets

Figures are release 2.0's (commit `fce445b`, run `closure-2.0c`) unless a
row says otherwise. The run record "Closure of the 1 GHz grade" and the
release notes give release 1.2's figures beside them.

| Target | Specification | Measured | State |
|---|---|---|---|
| segment rate per stream | at most 1.0 cycle per segment, lost cycles counted | 1.00000, 0 cycles lost in the window and in 19 collisions | met |
| decision rate per port | at most 5.0 cycles per packet | 3.839 | met |
| first segment in to out | at most 20 cycles without contention | 20 | met, no margin |
| mutants caught | 85% of 30, 70% of 20 in control | partition 100%, 100% ; top 93%, 95% (RTL as release 1.2) | met |
| line and branch coverage | 90% | 100%, 100% | met |
| partition cells | 26,000 estimated, 52,000 locked | 35,985 synthesized, 43,228 after layout | over estimate |
| top's own cells | 12,000 estimated, 24,000 locked | 15,431 synthesized, 24,502 after layout | over estimate |
| held entries per port | 32 planned, 16 to 48 accepted | 16 | met, at the lowest accepted |
| outline, partition | at most 24,700 um2 | 24,681 um2, release 1.2's (the sign-off's `frozen`) | met |
| outline, top | at most 146,800 um2 | 146,677 um2, release 1.2's | met |
| partition utilization | 53% | 53.0% at the floorplan, 54.6% placed and 56.4% routed with taps, port buffers and repair cells | met (sized at 53%) |
| channels, strip, pins, layers, bumps | as release 1.2 | release 1.2's die, rows, pins, pin order and supply pins (the sign-off's `frozen` against release 1.2's boundary views at both levels); the hand-off's pin order files equal release 1.2's byte for byte | met |
| clocks, as constrained | core 1 GHz at SS with 5% OCV, register port 100 MHz, shift 250 MHz; setup uncertainty 35 ps (core) and 120 ps (shift), hold 8 ps | 1,000 ps, 10 ns and 4 ns, the same uncertainties and 5% derates in every mode of both levels; SRAM typical view derated 40% | met |
| stream ports, as constrained | 530 ps in on the north streams, 470 ps out on the south streams | as specified, from the core clock's mean arrival, func and mbist | met (slack below) |
| register port, as constrained | 5 ns each way | 5,000 ps from `reg_clk`'s mean arrival | met (slack below) |
| partition slack, every mode and corner | not negative | setup +11.0 ps (func, SS), hold +12.2 ps (func, FF) | met |
| top slack, every mode and corner | not negative | setup +51.3 ps (func, SS), hold +14.6 ps (func, FF) | met |
| flat timing across the hierarchy | not negative | worst setup +32.3 ps (func, SS), worst hold +13.1 ps (func and capture, FF); shift +1,701.8 ps and +13.3 ps | met |
| detailed-route markers | none | 0 and 0 | met |
| hold buffers | under 10% of cell area (release 1.2: 2.48% and 3.57%) | partition 2.81% (2,823 cells), top 4.76% (2,320 cells) | met |
| SLVT share | at most 32% | partition 8.22%, top 14.85% | met |
| shift edges of five groups | 300 ps apart at SS and FF | 471.4 ps at SS, 617.7 ps at FF | met |
| static IR drop, partition | 0.5% at measured power | sign-off 0.190% func (51.3 mW); own maps 0.190% func, 0.326% shift | met (estimate) |
| static IR drop, top | 1.9% at measured power | sign-off 1.772% func (245.8 mW); own maps 1.053% func, 1.317% shift, with each partition's current at its supply pins | met (estimate) |
| scan chains | 16 per partition, 8 in the top, within 5% | 72 chains pass a shift through, 53,960 flops; 791 to 792 flops a chain in the partition, 412 in the top | met |
| memory BIST, 40 SRAMs | passes at core speed, each SRAM's fault seen | passes on the final netlists in 2,567 cycles at each of eight phases of `mbist_en`, all 40 first written in one cycle; a stuck bit in each of the 40 alone fails it (`make sim-mbist-faults-all`) | met |
| equivalence | final netlists equal to synthesis and RTL | both levels (the sign-off's `equiv` and `rtl`) | met |

## Building and testing

The flow needs the synthesis, place-and-route, simulation and equivalence
tools that the [Tools](tools/README.rst) document names, OpenROAD, Verilator,
KLayout and `signoff`, the project's sign-off command. Only SIGNOFF PASS
signs a level off.

| Command | Does |
|---|---|
| `make check` | the landing test, which the continuous integration's script `.ci/run` calls |
| `make signoff` | both levels from RTL to GDS, the hand-off, `signoff run` on the partition and then the top, and the project's own checks (`sim-netlist`, `own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make synth`, `make layout`, `make backend` | synthesis; floorplan, power grid, scan swap, placement and stitching; clock trees, routing, routed repair, fill, GDS and the partition's views |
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
| 2.0 | `fce445b` | 1 GHz (1.000 ns at SS) | signed off (runs `closure-2.0c`, `release-2.0`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `fce445b` with an empty build folder |
| 1.2 | `e743d11` | 850 MHz | signed off (runs `closure-1.2`, `release-1.2`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `e743d11` with an empty build folder |
| 1.1 | `732c6fc` | 850 MHz | signed off (runs `closure-1.1`, `release-1.1`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `732c6fc` with an empty build folder |
| 1.0 | `7398841` | 850 MHz | signed off (runs `closure-clean`, `release-1.0`) | `make signoff` from a clean checkout of `7398841` |

The [release notes](doc/releases.rst) give each release's changes, figures
and open points.
