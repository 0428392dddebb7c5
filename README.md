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

The picture is the routed top of release 1.2 (run `closure-1.2`), drawn by
`make doc/images/kapiti_rde_routed.png`.

The head is moving to release 2.0, the 1 GHz speed grade, a drop-in for
release 1.2 with the same die, pins and pin order and a core clock of
1.000 ns at SS. Release 2.0 is in progress and not signed off, and the last
signed-off release is 1.2 at commit `e743d11`.

## Targets

Figures are release 1.2's (run `closure-1.2`, commit `e743d11`) unless a row
says otherwise. Release 2.0's figures will come with its release run.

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
| BIST start | the top's and the partitions' controllers start in one cycle from one edge of `mbist_en` | all 40 SRAMs take their first BIST write in one cycle at each of eight phases, in the bench and on the final netlists; in silicon the five synchronizers can start a cycle apart (release notes, "Noticed and not settled at release 1.2") | met in simulation |
| inputs with no fixed clock relation | a scheme for every use | listed at both levels and in every mode (run record "Inputs with no fixed clock relation, release 1.2"); the top's BIST start was the one use without one, now synchronized | met |
| ECO on release 1.1's layouts | pins, pin order, outline and placement kept | partition 1 cell added, 2 nets rerouted; top 4 cells added, 10 nets rerouted; none removed, resized or moved (the sign-off's `frozen`) | met |
| equivalence | final netlists equal to synthesis and RTL | partition equal to its synthesis and RTL; the ECO'd top equal to the top synthesized from release 1.2's RTL and to that RTL (the sign-off's `equiv` and `rtl`) | met |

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
| 2.0 | head of `main` | 1 GHz (1.000 ns at SS) | in progress, not signed off | `make signoff` |
| 1.2 | `e743d11` | 850 MHz | signed off (runs `closure-1.2`, `release-1.2`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `e743d11` with an empty build folder |
| 1.1 | `732c6fc` | 850 MHz | signed off (runs `closure-1.1`, `release-1.1`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `732c6fc` with an empty build folder |
| 1.0 | `7398841` | 850 MHz | signed off (runs `closure-clean`, `release-1.0`) | `make signoff` from a clean checkout of `7398841` |

The [release notes](doc/releases.rst) give each release's changes, figures
and open points.
