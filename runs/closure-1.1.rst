Release 1.1: one sign-off of both levels at one commit
======================================================

Run ``closure-1.1``: ``make -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 THREADS=8`` in a clean clone of commit ``732c6fc`` with an
empty build folder, from 08:25 UTC (to 10:19 UTC). It synthesized both levels,
built them to GDS, wrote the hand-off, ran ``signoff run`` on the partition
and then the top, and ran the project's own checks (``sim-netlist`` and
``own-checks``). ``runs/signoff.csv`` was renewed by ``--record`` and is
committed beside this record. An attempt at commit ``4d7f914`` (the top's
routed repair on extraction at 15 ps) was stopped during the top's layout
once a partial sign-off of the same layouts (run ``hold-trial-g``) read the
top's hold at +12.5 ps, under release 1.0's +14.1 ps; its last simulation
went on after the stop and wrote four lines into the new run's log (a
workload simulation and a "FAIL activity" line for the deleted folder), ahead
of the new run's own lines. The new run's activity simulation passed.

The synthesized netlists of both levels are byte for byte those of release
1.0, and the RTL, constraints, floorplan and bench are unchanged.

Sign-off
--------

Partition, 28 minutes at 8 cores:

.. code-block:: text

   PASS  slack        81 of 81 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kapiti_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, 36 minutes at 8 cores, with the partition's run above:

.. code-block:: text

   PASS  slack        81 of 81 items passed
           note: timed by the project's Liberty views as given, not flat: kapiti_port
   PASS  clocks       26 of 26 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS kapiti_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of every mode and corner in ps, release 1.0 (run
``closure-clean``) and release 1.1, from the two runs' sign-off reports:

=======  ======  =================  =================  =================  =================
Level    Corner  func setup / hold  shift              capture            mbist
=======  ======  =================  =================  =================  =================
port     SS      64.3 / 27.6        1567.0 / 12.9      1417.4 / 27.6      64.3 / 27.6
         1.1     69.1 / 26.5        1579.4 / 26.5      1415.6 / 26.5      69.1 / 26.5
port     TT      179.5 / 18.7       1680.1 / 8.3       1557.9 / 18.7      179.5 / 18.7
         1.1     188.4 / 20.7       1684.5 / 20.7      1560.7 / 20.7      188.4 / 20.7
port     FF      236.9 / 9.1        1744.1 / 2.6       1631.3 / 9.1       236.9 / 9.1
         1.1     247.8 / 11.5       1743.5 / 13.2      1634.2 / 11.5      248.6 / 11.5
top      SS      34.1 / 40.4        2042.6 / 40.4      1748.2 / 40.4      34.1 / 40.4
         1.1     55.4 / 41.7        2098.3 / 41.7      1783.7 / 41.7      55.4 / 41.7
top      TT      237.2 / 24.2       2301.1 / 24.2      2098.9 / 24.2      237.2 / 24.2
         1.1     243.3 / 27.3       2345.6 / 27.3      2113.1 / 27.3      243.3 / 27.3
top      FF      317.0 / 14.1       2451.1 / 14.1      2282.4 / 14.1      317.0 / 14.1
         1.1     322.5 / 15.2       2474.4 / 16.6      2290.3 / 15.2      322.5 / 15.2
=======  ======  =================  =================  =================  =================

Each level's worst setup and worst hold rose: partition +64.3 to +69.1 ps
and +2.6 to +11.5 ps, top +34.1 to +55.4 ps and +14.1 to +15.2 ps. Three
of the partition's 24 figures fell, by less than 2 ps: hold at SS in func,
capture and mbist (27.6 to 26.5 ps), capture setup at SS (1,417.4 to
1,415.6 ps) and shift setup at FF (1,744.1 to 1,743.5 ps). Every figure of
the top rose.

=====================  ==================  =====================  ===================
Figure                 Partition           Top                    Limit
=====================  ==================  =====================  ===================
setup slack            +69.1 ps (func SS)  +55.4 ps (func SS)     not negative
hold slack             +11.5 ps (func FF)  +15.2 ps (func FF)     not negative
IR drop, functional    0.198%, 43.0 mW     1.488%, 206.5 mW       0.5%, 1.9%
outline                24,681 um2          146,677 um2            24,700, 146,800 um2
cells after synthesis  36,006              15,944                 52,000, 24,000
mutants caught         100%, 100%          93.3%, 95.0%           85%, 70%
segment cycles         1 (0 lost)          1 (0 lost)             1.0
decision cycles        3.839               3.839                  5.0
latency                20 cycles           20 cycles              20 cycles
=====================  ==================  =====================  ===================

Release
-------

Run ``release-1.1``: ``signoff run --release`` at both levels on the layouts
of this run, in the same clone, each with its own ``--out`` and 6 cores. The
partition's ran beside the top's record run and the top's beside the own
checks.

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_rde: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports equals this run's, apart from the RTL
simulation's own run time. The partition's release run took 33 minutes and the top's 46.

Own checks
----------

.. code-block:: text

   PASS slvt kapiti_port: 0.60% of 42371 cells (RVT 40379, LVT 1739, SLVT 253), limit 32%
   PASS slvt kapiti_rde: 4.52% of 23448 cells (RVT 19463, LVT 2925, SLVT 1060), limit 32%
   PASS hold-buffers kapiti_port: 2.48% of 7794.8 um2 (2477 buffers, 193.0 um2, of 42371 cells), limit under 10%
   PASS hold-buffers kapiti_rde: 3.57% of 3207.0 um2 (1671 buffers, 114.4 um2, of 23448 cells), limit under 10%
   SCAN PASS: 72 chains, 53960 flops, 2376 cycles
   MBIST PASS: 2567 cycles
   RESET X PASS: 11 control outputs known for 600 cycles after reset
   PASS shift-edges shift SS: smallest separation 430.0 ps, limit 300 ps
   PASS shift-edges shift FF: smallest separation 594.4 ps, limit 300 ps
   PASS flat-timing func SS: setup 43.9 ps, hold 27.4 ps
   PASS flat-timing func FF: setup 330.5 ps, hold 13.2 ps
   PASS flat-timing shift SS: setup 1773.1 ps, hold 42.0 ps
   PASS flat-timing shift FF: setup 2297.3 ps, hold 14.3 ps
   PASS flat-timing capture SS: setup 1777.5 ps, hold 27.4 ps
   PASS flat-timing capture FF: setup 2295.4 ps, hold 13.2 ps
   PASS flat-timing mbist SS: setup 43.9 ps, hold 27.4 ps
   PASS flat-timing mbist FF: setup 343.0 ps, hold 13.2 ps
   PASS ir-drop kapiti_port func: worst 0.200% of 0.7 V, limit 0.5%
   PASS ir-drop kapiti_port shift: worst 0.317% of 0.7 V, limit 0.5%
   PASS ir-drop kapiti_rde func: worst 1.700% of 0.7 V, limit 1.9%
   PASS ir-drop kapiti_rde shift: worst 1.114% of 0.7 V, limit 1.9%
   PASS pin-order north: 1206 pins as the floorplan places them
   PASS pin-order south: 1272 pins as the floorplan places them
   PASS handoff: the 33 files of doc/handoff_contents.txt, none else

The flat check's worst setup rose from +28.1 to +43.9 ps and its worst hold
from +11.9 to +13.2 ps. Three of its 16 figures fell: hold at SS in func,
capture and mbist (28.2 to 27.4 ps) and shift hold at FF (14.5 to 14.3 ps,
a scan hop inside partition 0).

The top's SLVT share rose from 3.82% to 4.52% with nearly the same SLVT
cells (1,035 and 1,060): the 3,693 hold cells that went were RVT. Its
margin to the limit of 32% is 0.7 points smaller than release 1.0's.

``make sim-mbist-faults-all`` ran afterwards on the run's netlists (42 s):
each of the 40 SRAMs with a stuck bit alone failed BIST in its own group and
lane.

Given back
----------

Release 1.0 (run ``closure-clean``) against release 1.1 (this run). Cells
and cell area are the sign-off's placement figures without macros, the
hold cells those that hold repair names ``hold<number>`` (own check),
functional power the sign-off's on its workload (the level's own standard
cells in brackets; the top's total counts the partitions and its SRAMs), and
shift power the project's own IR check, since the sign-off has no shift
workload.

==========================  =================  =================  =================  =================
Figure                      Partition 1.0      Partition 1.1      Top 1.0            Top 1.1
==========================  =================  =================  =================  =================
cells after layout          42,668             42,371             27,061             23,448
cell area                   7,815.9 um2        7,794.8 um2        3,422.4 um2        3,207.0 um2
hold cells                  2,774              2,477              5,364              1,671
hold-cell area              221.9 um2          193.0 um2          340.8 um2          114.4 um2
share of cell area          2.84%              2.48%              9.96%              3.57%
functional power            43.09 (11.12) mW   43.03 (11.07) mW   206.86 (4.78) mW   206.50 (4.63) mW
shift power                 22.10 (18.10) mW   21.98 (17.98) mW   115.21 (22.83) mW  114.95 (23.02) mW
==========================  =================  =================  =================  =================

The top gave back 3,613 cells and 215.4 um2 (6.3% of its cell area), the
partition 297 cells and 21.1 um2. Power moved little: the top's own cells
draw 0.15 mW less in the functional workload and 0.19 mW more in continuous
shift, and the partition's 0.05 and 0.12 mW less. Why the top's shift figure
rose was not looked into; its routed repair on extraction at 18 ps added 413
hold cells more than the same repair at 15 ps did (run ``hold-trial-g``).

Hand-off
--------

``make handoff`` in this run rebuilt the hand-off. The top's
pin order for the north and south neighbours is the same, file for file, as
release 1.0's.
