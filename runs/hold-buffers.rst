Hold buffers at the top
=======================

Release 1.0 (commit ``7398841``) met the hold-buffer target at the top with
almost nothing in hand: 5,364 hold cells, 9.96% of the top's cell area
against under 10%, where the layout of commit ``828e309`` had 6.33%. This
record finds where those cells went and why, and the fix of release 1.1.

Cause
-----

The hold repair of the layout flow, unless told otherwise, does not stop at
its margin. It also pads ends that already meet the margin "narrowly", and
it aims the ends that miss well past it. At the top's repair on global
routes in release 1.0 that put about 3,500 delay cells on some 1,250 of the
1,379 output ports, whose hold slack lay between 0 and 60 ps, and took them
to 73 to 94 ps: one to five cells in series on each port's path, behind the
partitions' stream outputs. The log's "257 endpoints, 4,461 buffers" counts
only the ends under the 15 ps margin; most of the cells went to ends that
were not on that list. The clock tree was not the cause: the tree builder
balanced the top's registers within 36 ps at FF (p10 to p90 within 7 ps),
and the 146 to 445 ps span in its report is the partitions' clock pins
(80 to 100 ps at FF, 134 to 156 ps at SS), whose views add their own tree
(130 to 176 ps at FF) behind the pin. Nor was the pessimism that the
router's skew report leaves out: the repair's timer removes the clock
reconvergence pessimism (22 to 33 ps on the top's paths, as sign-off does),
and the repair stopped each missed end at 15.0 ps by that timer.

The fix is the repair's own switch for it (``tools/README.rst``, "Hold
repair"), at every hold repair of both levels (``repair_hold`` in
``flow/corners.tcl`` and the routed repair on extraction in
``flow/eco.tcl``). On the same placement the routed repair then inserted 283
cells for 262 ends, not 4,372, and every scene still ended at 15.0 ps or
more.

How it was read
---------------

``scripts/hold_paths.tcl`` lists, in the flow's own session before and after
each hold repair, every endpoint under the margin in each scene: launch and
capture clock, the early latency at the launching clock pin, the late
latency at the capturing one, the data delay from the launching clock pin,
the pessimism removed, the kind of each end and the hold cells on the
endpoint's worst path; after the repair the same endpoints are timed again.
``HOLD_PATHS=1`` turns it on (``make backend HOLD_PATHS=1``);
``scripts/hold_paths_summary.py`` groups the lists. The listings in
``runs/hold-buffers/`` were made by these two scripts on the placement of
release 1.0 with release 1.0's repair (``flow/corners.tcl`` and
``flow/kapiti_rde.tcl`` of commit ``7398841``) and the partition's views of
that release. With the parasitic estimate that the listing needs refreshed
ahead of each repair, the tree stage inserted 830 cells (as in release 1.0)
and the routed repair 4,372 (release 1.0's log: 4,461).

Tree stage (release 1.0's repair, 678 endpoints, 830 cells). Latencies and
data delay are means over the class, in ps (launch early at the launching
clock pin, capture late at the capturing one); "After" is the least slack of
the same endpoints after the repair, "Cells" the hold cells added on their
worst paths. The tables are ``scripts/hold_paths_summary.py --rst`` of the
listings:

==========  =================================  ===================  ====  =====  ======  =======  =====  ====  =====  =====
Scene       Class                              Clocks               Ends  Worst  Launch  Capture   Data  CRPR  After  Cells
==========  =================================  ===================  ====  =====  ======  =======  =====  ====  =====  =====
capture_FF  scan hop (QN to SI)                capture>capture       353  -10.4   238.9    278.6   39.4  22.1   15.5    359
capture_FF  top flop QN to SRAM input          capture>capture       285   -4.3   238.1    272.3   76.7  24.1   17.6    305
capture_FF  top flop QN to flop D              capture>capture        36    4.9   240.7    274.4   47.1   8.9   21.1     36
capture_FF  partition cfg_rdata to top flop D  capture>capture         4   11.9   100.1    295.4  219.0   2.4   24.3      4
capture_SS  scan hop (QN to SI)                capture>capture         5   10.8   385.5    454.8   82.0  15.2   62.1      5
func_FF     scan hop (QN to SI)                core>core             307   -4.7   238.9    279.1   39.0  24.4   15.5    308
func_FF     top flop QN to SRAM input          core>core             285   -4.3   238.1    272.3   76.7  24.1   17.6    305
func_FF     top flop QN to flop D              core>core               7   11.3   237.9    280.5   44.4  20.3   23.3      7
func_FF     partition cfg_rdata to top flop D  core>core               4   11.9   100.1    295.4  219.0   2.4   24.3      4
func_SS     scan hop (QN to SI)                core>core               1   12.8   377.7    460.8   75.5  32.8   62.1      1
shift_FF    scan hop (QN to SI)                shift_top>shift_top   350  -17.2  2693.3   2739.0   39.4  27.9   15.5    356
shift_FF    top flop QN to flop D              shift_top>shift_top     2   -6.5  2699.6   2745.7   49.5  12.0   25.4      2
shift_SS    scan hop (QN to SI)                shift_top>shift_top    22   -5.2  2863.2   2954.2   85.7  19.9   61.5     26
shift_SS    top flop QN to flop D              shift_top>shift_top     2    6.7  2867.3   2955.0  105.2  18.9   77.6      2
==========  =================================  ===================  ====  =====  ======  =======  =====  ====  =====  =====

Here the repair did what it should: one cell an endpoint, each end left at
15.5 to 25 ps. The scan hops are half the ends: a QN to SI hop has 39 ps of
data at FF, and where the next flop of a chain hangs on a later leaf of the
tree (17 ps later on average once the shared part is credited) the 15 ps
margin is not left. The SRAM inputs follow the SRAM's own hold time behind
its clock gate. All scan ends at the top belong to the top's own group; the
partitions' groups have no endpoint at the top, since their chains lie
inside the partitions.

Routed repair on global routes (release 1.0's repair, 247 endpoints under
15 ps, 4,372 cells):

==========  =================================  ===================  ====  =====  ======  =======  =====  ====  =====  =====
Scene       Class                              Clocks               Ends  Worst  Launch  Capture   Data  CRPR  After  Cells
==========  =================================  ===================  ====  =====  ======  =======  =====  ====  =====  =====
capture_FF  partition output to port           capture>capture       145   -0.0    76.6    291.5  227.8   2.3   73.2    520
capture_FF  partition cfg_rdata to top flop D  capture>capture        45   -0.5    91.6    314.9  236.2   4.1   55.2    159
capture_FF  scan hop (QN to SI)                capture>capture        41    9.6   249.9    293.5   43.3  26.0   22.8     44
capture_FF  top flop QN to flop D              capture>capture        12    9.7   250.1    298.9   48.6  21.6   23.8     13
capture_FF  top flop QN to SRAM input          capture>capture         4    9.8   248.4    304.5  100.0  27.0   35.2     10
func_FF     partition output to port           core>core             124    2.4    75.6    289.1  227.8   2.3   75.7    447
func_FF     partition cfg_rdata to top flop D  core>core              45   -0.5    91.6    314.9  236.2   4.1   55.2    159
func_FF     scan hop (QN to SI)                core>core              40    9.6   249.8    293.5   42.9  26.5   22.8     42
func_FF     top flop QN to flop D              core>core              12    9.7   250.1    298.9   48.6  21.6   23.8     13
func_FF     top flop QN to SRAM input          core>core               4    9.8   248.4    304.5  100.0  27.0   35.2     10
shift_FF    scan hop (QN to SI)                shift_top>shift_top    40    9.6  2707.2   2757.3   42.9  33.0   22.8     42
==========  =================================  ===================  ====  =====  ======  =======  =====  ====  =====  =====

The output ports' budget counts from the mean clock arrival at the top's
registers (291 ps late at FF), and the data leave the partitions' registers
behind their clock pins (77 ps) and the partition's own tree. Their deficit
was at most 15 ps, and the repair took them to 73 ps and more. The listed
output ports were those of partitions 2 and 3 (240 and 29 lines). Counted on
the routed layout of release 1.0, 3,577 of its 5,348 hold cells fed output
ports, 739 SRAM inputs, 607 scan inputs, 320 other D pins and 105 other
cells; 3,817 were HB1xp67, 640 HB2xp67, 157 HB3xp67, 100 HB4xp67 and 634
BUFx2 or BUFx4. In the reproduction 1,250 of the 1,379 output ports had one
to five hold cells in series (3,503 cells). All 4,372 cells of the pass were
still in the routed layout (835 from the tree stage, 53 from three smaller
passes that the log shows ahead of it, 4,372 from this pass: 5,260), so setup and slew
repair took none back; and every scene ended the pass at 15.0 ps or more, so
no scene's fix undid another's.

Ideas judged and not taken
--------------------------

- A bound on the tree's skew (``clock_tree_synthesis -max_skew 30``), judged
  at the tree stage on the release 1.0 placement: the tree's own skew went
  to 25.5 ps, setup at SS after the tree from -82.5 to -108.0 ps, and the
  tree-stage hold repair from 703 to 910 cells (both repairing missed ends
  only). The builder was not spending skew on setup here.
- Repairing the partition in its shift and capture modes from the tree on
  (as the top is), judged after routing: the functional session then padded
  the configuration inputs of ``u_regs`` for hold (three cells on
  ``cfg_wdata``), which cost the partition's functional setup 50 ps (routed
  +15.4 ps, then +6.9 ps with shift alone, against +60.1 ps in release 1.0).
  The partition now repairs its shift mode only on its extracted layout, the
  repair that finds the ``scan_in`` paths (below).

Not tried: ordering the top's chains by tree branch after the tree. Scan
hops are about half of the ends that the tree stage repairs (353 of 678 in
the listing above), and the stage put 645 hold cells in release 1.1, 1.2%
of the top's cell area; restitching after the tree changes the chain order
that the hand-off, the netlist shift test and the chain balance read.

The cells the repairs may use are the kit's delay cells HB1xp67 to HB4xp67,
freed for hold repair alone at the top (``hold_delay_cells`` in
``flow/kapiti_rde.tcl``), and the buffers and inverters that the flow's
``set_dont_use`` list leaves.

The partition's scan_in hold
----------------------------

Release 1.0's thinnest figure, +2.6 ps in shift at FF, was ``scan_in[10]`` to
the first flop of its chain: the port budget counts from the shift tree's
mean arrival (196.2 ps at the reference pin), and the first flop is clocked
at 225.3 ps behind a clock gate on a deep leaf. The partition's repairs ran
in its functional mode alone, where that path's budget counts from the
functional tree and one BUFx2 met it; shift mode was never repaired. Release
1.1 repairs the partition's extracted layout in functional and shift mode
(``eco_repair_modes`` in ``flow/kapiti_port.tcl``) with its 10 ps margin: on
the routed layout the flow read -6.5 ps in shift at FF before that repair
and +12.7 ps after it, for 25 cells.

Trials
------

Each trial built both levels from the release 1.0 netlists with ``make
backend`` in a scratch folder (8 threads), and was judged at the tree stage,
at global route and on the flow's own extraction before any sign-off ran.

``hold-trial-a`` (work tree): the repair limited to missed ends at both
levels, the partition repaired in func, shift and capture from the tree on,
the top's routed repair on extraction at 5 ps. Top hold cells 2,024 (4.34%),
and +7.3 ps of hold after routing. The partition's functional setup fell to
+15.4 ps (flow, after routing; release 1.0 +60.1): the repair had padded the
configuration inputs. Not taken.

``hold-trial-b`` (work tree): the partition repaired in func and shift only,
from the tree on: +6.9 ps of setup (flow). Not taken: the same configuration
paths were padded in the functional scenes of that session.

``hold-trial-c`` (work tree): the partition's tree and global-route repairs
in the functional mode alone, as in release 1.0, and its routed repair on
extraction in func and shift with 10 ps. Shift hold on the routed layout
read -6.5 ps (the ``scan_in`` paths) and +12.7 ps after that repair; setup
+64.9 ps, hold +10.4 ps (flow). The top's routed repair on extraction went
to 15 ps. A partial sign-off (placement, power, parasitics, slack,
electrical, corners) then read the partition's worst functional hold at FF
as +8.5 ps (flow +10.4 ps, on SRAM write data), and failed the top's
electrical check on 19 scan enable pins at 386 ps of slew against 320: the
top's new placement had let setup repair take the scan enable's driver
(``rebuffer74``) from BUFx5 to BUFx2, on a net that no repair times because
the port is constant in every mode.

``hold-trial-g`` (work tree; the flow of commit ``4d7f914``): the partition's
routed repair on extraction at 13 ps, keeping 65 ps of setup where it can
(at 13 ps without that, setup fell to +45.6 ps), and the buffers of the test
ports' nets kept as sized once their design repair has run (217 cells at
the top). Flow figures after extraction: partition setup +64.8 ps, hold
+13.2 ps, 2,477 hold cells (2.48%); top setup +30.6 ps, hold +15.1 ps,
1,258 hold cells (2.56%). The partial sign-off passed placement, power,
parasitics, slack, electrical and corners at both levels, and the flat
timing, shift edges, hold-buffer and SLVT checks passed.
