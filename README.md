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

The picture is the routed top of commit `828e309` (run `routed-second-pass`),
drawn by `make doc/images/kapiti_rde_routed.png`.

## Status

Both levels are routed at full size, with scan chains stitched, filled and
streamed to GDS, and both have had a second whole `signoff run`. The
partition `kapiti_port` is signed off: SIGNOFF PASS with `--record` on the
routed layout of commit `f7c166c` (run `signoff-second-pass`). The top `kapiti_rde` is signed off too: SIGNOFF PASS with `--record` on the
routed layout of commit `828e309` (29 checks passed, none pending), so the
block is signed off at these two layouts.

The RTL is frozen at commit `156e708`, the last RTL change (the egress start
rule). From here an RTL change needs a reason from a report, a review or a
failing test, and is named in `runs/`.

Figures come from the run that each row names; the runs are described in
`runs/`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| segment rate per stream | at most 1.0 cycle per segment | 1.000 | bench `throughput`, commit `156e708` | met |
| decision rate per port | at most 5.0 cycles per packet | 3.854 | bench `decisions`, commit `156e708` | met |
| first segment in to out | at most 20 cycles | 18 | bench `latency`, commit `156e708` | met |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 95% | `signoff-second-pass`, and the check in CI | met |
| line and branch coverage | 90% | 100%, 100% | `signoff-second-pass` | met |
| partition cells | 26,000 planned, 52,000 locked | 35,927 | `signoff-second-pass` | over plan |
| top's own cells | 12,000 planned, 24,000 locked | 15,781 (25,191 after layout) | `signoff-second-pass` | over plan |
| partition utilization | 53% | 53.0% at floorplan, 54.7% placed | `placement-gated` | met |
| channels between partitions | at most 12 um | 11.93 um | `placement-gated` | met |
| partition slack, every mode and corner | not negative | setup +23.7 ps, hold +14.6 ps | `signoff-second-pass` | met |
| top slack, every mode and corner | not negative | setup +51.2 ps, hold +14.4 ps | `signoff-second-pass` | met |
| flat timing across the hierarchy | not negative | func setup +43.7 ps at SS, hold +14.7 ps at FF | `signoff-second-pass` | met |
| detailed-route markers | none | 0 and 0 | `routed-second-pass` | met |
| hold buffers | under 10% of cell area | partition 4.83%, top 6.33% | `signoff-second-pass` | met |
| SLVT share | at most 32% | partition 0.97%, top 5.14% | `signoff-second-pass` | met |
| shift edges of five groups | 300 ps apart at SS and FF | 588 ps at SS, 657 ps at FF | `signoff-second-pass` | met |
| static IR drop, partition | 0.5% at measured power | 0.151% func with 4 mW per SRAM, 0.323% shift | `signoff-second-pass` | met (estimate) |
| static IR drop, top | 1.9% at measured power | 1.483% func (sign-off), own maps with bumps: 1.70% func, 1.18% shift | `signoff-second-pass` | met (estimate) |
| scan chains | 16 per partition, 8 in the top, within 5% | 72 chains pass a shift through, 53,894 flops | `signoff-second-pass` | met |
| memory BIST, 40 SRAMs | passes at core speed | passes on the final netlists, 2,567 cycles | `signoff-second-pass` | met |
| equivalence, stitched partition | equal to RTL | equivalent | `make equiv` and the sign-off's `equiv` | met |

Nothing is open in `signoff/pending`, which lists the sign-off's open items
under their keys and the project's own checks under keys without a colon.

Noticed and not settled:

- The partition is 38% over its planned 26,000 cells. The plan's flop tables
  alone hold about 13,000 bits, and the smallest accepted held table (16
  entries) was chosen. The partition's outline grew to 168.48 x 145.53 um and
  the strip to 839.00 x 173.88 um, against 145 x 125 and 725 x 145 um; the
  top's south corridor is 18 um, since 12 um overflowed.
- The egress start of 12 cycles absorbs three cycles of bank contention at
  the inner ports and one at the outer ports. Contention beyond that still
  costs an output cycle: over 40 seeds of the bench, two lost one cycle each,
  which the bench's three decimals round away.
- In shift the top's constraints disable the scan flops' data checks. The
  partition's own shift constraints keep them.
- At the top the placement gate finds unconstrained endpoints (the
  partitions' `rst_n` pins, and in shift the stream ports that the partitions
  drive, since the partition's timing view is written from its func SDC
  alone), so the landing checks run the gate on the partition only. The
  sign-off at the top times the partitions by that view, so the paths
  between the top and the partitions' flops in shift are timed only by the
  flat timing check.
- Three mutants survive, for reasons given in `runs/mutant-build.rst`.
- The SRAMs have a typical timing view only and no layout; their paths,
  power and IR drop are estimates. The partition's functional drop fell from
  0.410% to 0.151% between two layouts of the same grid. The SRAMs' power
  does reach the grid (at 100 mW an SRAM the shift drop is 3.77%), and the
  cause of the change was not looked into.
- The top's IR check takes its bump rows on every fourth M8 strap. Its
  strap check fails on bumps 30 um apart (at M9, `check-ir-bumps-fails`),
  but the choice of M8 rows itself has not been seen to fail.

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
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the plan, the interface specification and the design review |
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
| `make handoff` | the hand-off files under `build/handoff`: GDS, netlists, LEF, Liberty and SPEF at three corners, and an SDC for each mode |
| `make signoff` | both levels to GDS and the hand-off, `signoff run` on the partition and the top, then the project's own checks (`sim-netlist`, `own-checks`) |
| `make equiv` | the scan-stitched partition against its RTL |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | the placed levels against the floorplan and scan targets |
| `make sim-netlist` | shift through every chain, four-state reset and memory BIST on the final netlists |
| `make own-checks` | flat timing, shift edges, SLVT share, hold buffers and IR maps (the functional map runs `make sim-activity` first) |
| `make sim-faults own-checks-fail sim-activity-fails` | each own check on its bad input, where it must fail |

`make check` runs, and prints one line per step and a count at the end:
`signoff run signoff/kapiti_rde.toml --only lock,design,bench,coverage,mutants`;
synthesis and placement of both levels (the top is placed against the
routed partition's views, so the partition is routed too); the placement gate of the partition
in every mode, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an open supply pin, and is seen to fail
on a constraint that names a missing port; equivalence of the placed
partition with its RTL; the floorplan and scan check, seen to fail on a
partition with one SRAM turned back; and `signoff run --early` on both
placed levels.
