Second whole sign-off
=====================

The first whole run (``signoff-first-pass.rst``) left the top with hold
misses in shift and capture, ten slew misses, 2.1% of IR drop, a flat shift
timing miss of 512 ps and shift edges 170 ps apart. The layout flow, the
top's shift constraints and the egress start rule were changed, and both
levels were rebuilt and signed off again: the partition on the layout of
commit ``f7c166c``, the top on that of commit ``828e309``.

Causes and fixes
----------------

Hold and slew in the test modes
   The flow repaired in func mode only. The top's flow now loads func, shift
   and capture as modes, one scene a mode and corner, so each repair sees
   the scan paths between the register and core domains, which share
   ``shift_top`` but sit on different trees. Hold repair may use the kit's
   delay cells: on a trial layout, buffers alone took 10.1% of the cell area,
   against the limit of 10%, and the final top has 6.3%.

Slew behind the test ports
   The ten slew misses were one net: an ``INVx1`` drove 27 fF from the SRAM
   clock gate enables, which ``test_mode`` and ``scan_en`` hold constant in
   every mode, so the flow never computed its slew. One design repair now runs
   with the test ports' case analysis taken off.

Scan clocks
   Placement repair had buffered the scan clocks as data nets, with chains of
   ``BUFx2`` cells that took 900 ps to partition 3. They are taken out before
   the tree, and the tree builder drives each scan clock as a clock. The
   latency to partition 3's scan clock pin fell from 904 to 394 ps at SS.

Functional paths in shift
   With the scan clocks fixed, functional paths from partition 3 into the
   top (``mbist_fail``, the decision request) and from the top into
   partition 1 (configuration reads) still missed the 800 ps between
   neighbouring edges by up to 156 ps. Delay cells on the top's and
   partition 1's scan clocks met both on one layout and missed by 93 ps on
   the next, so the window is too narrow for balancing. These paths end at D
   inputs, which a scan flop never samples while ``scan_en`` holds its SE
   high. The top's shift constraints disable the scan flops' data checks,
   and the netlist shift test, in which every bit of every chain leaves it as
   shifted in, bears the exception out.

IR drop at the top
   Each crossing of a rail's M9 and M8 straps fed about 6 mA of a partition.
   M8 and M9 are now 2 um wide, M8 stands every 12.5 um and M7 every 2.7 um.

Throughput
   Egress trailed ingress by the first decision's latency, and a later
   decision that bank contention made slower than every earlier one cost an
   output cycle that a saturated input never gave back (1.001 cycles per
   segment). Egress now starts a packet 12 cycles after its first segment is
   linked: 1.000 cycles per segment, 18 cycles of latency (goal 20).

Partition
---------

``signoff run signoff/kapiti_port.toml --record``, 5 cores, 46 minutes:

.. code-block:: text

   PASS  slack        81 of 81 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kapiti_port: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

The plain run just before it failed only ``record``, because setup slack had
moved from +48.0 to +23.7 ps with the new egress logic.

Top
---

``signoff run signoff/kapiti_rde.toml --record``, 5 cores, 53 minutes, on the
routed layout of ``828e309`` with the partition's passing run above:

.. code-block:: text

   PASS  crossings    14 of 14 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        81 of 81 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
           note: paths through the arcs disabled at constraints/kapiti_rde/shift.sdc:28 are not timed
   PASS  mutants      2 of 2 items passed
           note: survivor 20 (all): rtl/common/kapiti_reset_sync.sv:11: u_port2.u_reset_sync.stage is never reset
           note: survivor 23 (all): rtl/common/kapiti_clock_mux.sv:11: u_core_clock_mux.select stuck at 0 ...
           note: survivor 92 (control): rtl/port/port_held.sv:139: ... stuck at 1, in the logic of u_port2.u_held.decide_grant
   PASS  drc          3 of 3 items passed
           note: the deck ran on 306 of the die's 1530 windows; --seed draws others
           note: 520402 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kapiti_rde: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

Setup slack is +51.2 ps at SS and hold +14.4 ps at FF in every mode. The IR
drop is 1.483% against 1.9%, with 207.8 mW, the partitions drawing their own
run's power. The three surviving mutants are those of ``mutant-build.rst``
(there numbered 21, 24 and 92). The DRC deck ran on a fifth of the die's
windows, and the SRAMs are black boxes, so DRC and LVS do not cover their
insides.

Before and after
----------------

======================  ===================  =====================
Figure                  First whole run      This run
======================  ===================  =====================
partition setup, hold   +48.0, +9.5 ps       +23.7, +14.6 ps
partition IR drop       0.406%               0.151%
top hold, shift         -61.5 ps             +14.4 ps (FF)
top hold, capture FF    -7.2 ps              +14.4 ps
top slew misses         10                   0
top IR drop             2.13%                1.48%
flat shift, SS          -512.5 / -58.3 ps    +1,789.3 / +38.7 ps
flat capture, FF        +2,318.7 / -6.1 ps   +2,305.8 / +14.7 ps
shift edges, SS         170 ps               588 ps
shift edges, FF         483 ps               657 ps
top shift drop (own)    2.97%                1.18%
top func drop (own)     not made             1.70%
segment_cycles          1.001                1.000
latency_cycles          17                   18
======================  ===================  =====================

The top's figures in the right column come from its whole run. An earlier
``--only`` run of the same layout had read 0.50% of IR drop, with the
partitions at their Liberty views' power; the whole run reads the
partitions' power from their own sign-off.

Own checks
----------

====================  ==============================  ==============================  ======
Check                 Partition                       Top                             Limit
====================  ==============================  ==============================  ======
SLVT share            0.97%                           5.14%                           32%
hold buffers          4.83%                           6.33%                           10%
shift drop            0.323%                          1.177%                          0.5%, 1.9%
functional drop       0.151%                          1.696%                          0.5%, 1.9%
shift edges, SS       --                              588 ps (p3 to top)              300 ps
shift edges, FF       --                              657 ps (p3 to top)              300 ps
====================  ==============================  ==============================  ======

Flat timing across the hierarchy (worst setup / hold in ps):

=======  ==================  ==================
Mode     SS                  FF
=======  ==================  ==================
func     +43.7 / +32.1       +308.2 / +14.7
mbist    +46.2 / +32.1       +381.7 / +14.7
capture  +1788.3 / +32.1     +2305.8 / +14.7
shift    +1789.3 / +38.7     +2310.7 / +15.2
=======  ==================  ==================

The functional map draws on the workload's gate-level activity
(``sim-activity``): every pin of both levels found its activity, and the
partition drew 43.16 mW with 4 mW per SRAM, the top 208.95 mW. The
partition's functional drop (0.151%) is well below the 0.410% that the same
check read on the partition of ``d1062f9``. The SRAMs' power does reach the
grid: with 100 mW an SRAM, the check's bad input, the partition's shift drop
is 3.77%. The cause of the change was not looked into.

Every own check failed again on its bad input on these layouts
(``make sim-faults own-checks-fail sim-activity-fails``).
