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

The picture is the routed top of commit `07fed76` (run `closure-2.1c`),
drawn by `make doc/images/kapiti_rde_routed.png`.

The head is release 2.1's candidate, an ECO-ready base of the 1 GHz grade:
release 2.0's function, die, pins and pin order, with spare cells at both
levels and a `REVISION` register (0x0004, reads 0x00000201) whose bits are
set in the metal layers. Its design and flow are commit `07fed76`, which also
mends the bank scheduling (no lost cycle in two- and three-way collisions
after a same-bank grant, and a bound on every wait at the bank arbiter,
register accesses included), derates the SRAM's setup check, and feeds the
top's grid from bumps at a 50 um pitch. The run `closure-2.1c`, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `07fed76`
with an empty build folder, gave SIGNOFF PASS at both levels. Every own
check and netlist simulation passed, and `signoff run --release` passed at
both levels on the same layouts (run `release-2.1c`). Release 2.1 is still
open on two points: the metal-only ECO trial has not been repeated on these
layouts, and no mutant has reached REVISION's read arm. The release notes'
"Release 2.1" give what changed against release 2.0 and why, and the run
record "Bank scheduling, SRAM setup check, bump map and BIST enable" gives the
faults, their tests and the runs.

The metal-only ECO stage (`flow/metal_eco*`, `make metal-eco`) and its
trial's patches (`runs/eco-2.1/`) are outside the build and the continuous
integration. The patches apply to the layouts of commit `72a8c7c` (run
`closure-2.1`) and run with the stage as of commit `6673052`; the head's
layouts differ, and the trial was not repeated on them.

## Targets

Figures are those of the release run `closure-2.1c` (commit `07fed76`): its
sign-off reports at both levels, its own checks and netlist simulations.
`make sim-mbist-faults-all` ran on a working build whose layouts and
netlists equal that run's byte for byte.

| Target | Specification | Measured | State |
|---|---|---|---|
| segment rate per stream | at most 1.0 cycle per segment, lost cycles counted | 1.00000, 0 cycles lost in the window and in 19 collisions | met |
| collisions on one bank | two- and three-way collisions absorbed at every port; a four-way collision may cost one cycle | 0 cycles lost in 160 three- and two-way collisions after a same-bank request; 0 in 2,400 random slots without a four-way collision; 4 against 33 four-way collisions in 2,400 free random slots (the bench's `bank_slots`) | met |
| waits at the bank arbiter | every wait bounded, register accesses included | at most 11 cycles by the plan's rule; table reads acknowledged within 70 cycles with 1 to 4 ports on the bank; 3 ports on one bank take 500, 500 and 500 packets (`table_wait`, `bank_shares`) | met |
| decision rate per port | at most 5.0 cycles per packet | 3.478 | met |
| first segment in to out | at most 20 cycles without contention | 20 | met, no margin |
| REVISION and the global decode | 0x0004 reads 0x00000201 and ignores writes; 0x0005 to 0x0007 read 0 and leave SEED and CONTROL unchanged | the bench's tables test; fails on four bad RTL variants | met |
| mutants caught | 85% of 30, 70% of 20 in control | top 93.3% of 30, 95% of 20, three survivors that change nothing the specification fixes at the ports (run record); partition 100%, 100%; a draw held to the global register decode (`runs/mutants-2.1`, three seeds, on the RTL before the bank mends) never fell on REVISION's read arm | met; REVISION not reached by a mutant |
| line and branch coverage | 90% | partition 100% and 100%, top 99.8% and 99.8% | met |
| partition cells | 26,000 estimated, 52,000 locked | 35,879 synthesized, 43,914 after layout with 1,116 spare cells | over estimate |
| top's own cells | 12,000 estimated, 24,000 locked | 16,501 synthesized, 25,716 after layout with 648 spare cells | over estimate |
| held entries per port | 32 planned, 16 to 48 accepted | 16 | met, at the lowest accepted |
| outline, partition | at most 24,700 um2 | 24,681 um2, release 1.2's (the sign-off's `frozen`) | met |
| outline, top | at most 146,800 um2 | 146,677 um2, release 1.2's | met |
| partition utilization | 53% | 53.0% at the floorplan; 55.0% placed with spares and 54.3% without; 56.7% routed with spares and 56.1% without | met (sized at 53%) |
| spare cells | about 2% of cell area, a group within 25 um of every register on its clock | partition 93 groups, 1.87% of cell area, worst register 17.9 um; top 54 groups, 2.49%, worst 19.6 um on `clk` and 16.7 um on `reg_clk` (`make check-spares`) | met |
| REVISION ties | each bit's own tie, the opposite tie beside it | 16 pairs, each tie within 5 um of its read logic (`make check-revision-ties`) | met |
| channels, strip, pins, layers | as release 1.2 | release 1.2's die, rows, pins, pin order and supply pins (the sign-off's `frozen` against release 1.2's boundary views at both levels); the hand-off's pin order files equal release 1.2's byte for byte | met |
| bumps | 50 um pitch | a staggered array on release 1.2's M9 straps: rows 43.745 um apart with the rails alternating, 50 um apart in a row and 50.4 um across rows, 32 on `VDD` and 34 on `VSS`; the sign-off's IR check is fed at them | met |
| clocks, as constrained | core 1 GHz at SS with 5% OCV, register port 100 MHz, shift 250 MHz; setup uncertainty 35 ps (core) and 120 ps (shift), hold 8 ps | 1,000 ps, 10 ns and 4 ns, the same uncertainties and 5% derates in every mode of both levels; the SRAM's typical view derated 40% on its delays and 40% late on its setup check | met |
| stream ports, as constrained | 530 ps in on the north streams, 470 ps out on the south streams | as specified, from the core clock's mean arrival, func and mbist | met (slack below) |
| register port, as constrained | 5 ns each way | 5,000 ps from `reg_clk`'s mean arrival | met (slack below) |
| partition slack, every mode and corner | not negative | setup +32.0 ps (func and mbist, SS), hold +12.6 ps (every mode, FF) | met |
| top slack, every mode and corner | not negative | setup +37.2 ps (func and mbist, SS), hold +11.6 ps (capture, FF) | met |
| flat timing across the hierarchy | not negative | worst setup +30.6 ps (func and mbist, SS), worst hold +13.5 ps (every mode, FF); shift +1,680.0 ps | met |
| detailed-route markers | none | 0 and 0 | met |
| hold buffers | under 10% of cell area | partition 2.56% (2,664 cells), top 3.94% (2,072 cells) | met |
| SLVT share | at most 32% | partition 4.53%, top 14.12% | met |
| shift edges of five groups | 300 ps apart at SS and FF | 433.7 ps at SS, 600.3 ps at FF | met |
| static IR drop, partition | 0.5% at measured power | sign-off 0.206% func (51.0 mW); own maps 0.206% func, 0.295% shift | met (estimate) |
| static IR drop, top | 1.9% at measured power | sign-off 1.686% func (244.9 mW), fed at the bumps; own maps 1.512% func, 1.507% shift | met (estimate) |
| scan chains | 16 per partition, 8 in the top, within 5%, spare flops apart | 72 chains pass a shift through, 53,970 flops; spare flops off the chains: 186 in the partition, 108 at the top | met |
| memory BIST, 40 SRAMs | passes at core speed, each SRAM's fault seen | passes on the final netlists in 2,567 cycles at each of eight phases of `mbist_en`; `make sim-mbist-faults-all`: each of the 40 SRAMs fails BIST alone, in its own group and lane | met |
| equivalence | final netlists equal to synthesis and RTL | `equiv` and `rtl` passed at both levels | met |
| metal-only ECO stage | patch rule, other nets held, trial at both levels | rule seen to reject two bad patches; rerouted nets equal the patch's (8 and 12); trial on `closure-2.1`'s layouts, its sign-off left open by memory-killed runs (`runs/eco-2.1.rst`) | open |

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
| 2.1 | candidate `07fed76` (head) | 1 GHz (1.000 ns at SS) | both levels signed off (runs `closure-2.1c`, `release-2.1c`); open: the metal-only ECO trial on these layouts, REVISION's mutants (release notes) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder |
| 2.0 | `fce445b` | 1 GHz (1.000 ns at SS) | signed off (runs `closure-2.0c`, `release-2.0`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `fce445b` with an empty build folder |
| 1.2 | `e743d11` | 850 MHz | signed off (runs `closure-1.2`, `release-1.2`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `e743d11` with an empty build folder |
| 1.1 | `732c6fc` | 850 MHz | signed off (runs `closure-1.1`, `release-1.1`) | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `732c6fc` with an empty build folder |
| 1.0 | `7398841` | 850 MHz | signed off (runs `closure-clean`, `release-1.0`) | `make signoff` from a clean checkout of `7398841` |

The [release notes](doc/releases.rst) give each release's changes, figures
and open points.
