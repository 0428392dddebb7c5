Partition functional IR drop
============================

The partition's functional drop read 0.406% on the layout of commit
``d1062f9`` and 0.151% on that of commit ``f7c166c``. Both figures are
correct for their own layouts. The grid scripts are the same for the
partition in both commits (``git diff d1062f9 f7c166c -- flow/pdn.tcl`` only
touches the top's M7 to M9 straps), and the cause lies in where the outline
put the SRAM stacks against the row grid.

Cause
-----

The old figure is a VSS drop. Its worst point is a cell at (153.7, 118.8) um,
and every pin above 1.2 mV sits on the one VSS follow-pin rail at
y = 118.8 um between x = 120 and 167 um. The VDD drop of the same run is
0.140%, at the SRAMs.

The east SRAMs' upper stack ends at 116.784 um, and its 2 um halo at
118.784 um. Row 436 starts 16 nm above that edge, so its VSS rail at 118.8 um
runs the full width of the core. The core grid's M5 straps over the SRAM
columns are cut at the halo, and their first via with the follow-pins is at
the next VSS rail (straps start at y = 119.317 um). The rail at 118.8 um
therefore has no M2 to M5 stack west of x = 20 um, from 115 to 139 um and
from 147 um to the east edge, and there it is fed only along its 18 nm wide
M1 and M2 lines. The cells on the rail east of x = 117 um draw about 29 uW,
among them a BUFx12f clock buffer, an ICG and a row of hold buffers near
x = 148 to 154 um.

The new outline is 0.54 um taller, so the stacks moved up by 0.24 to 0.29 um
against the rows. The upper halo edge is now 119.072 um, row 437 is cut short
by it, and the first full row starts at 119.34 um on a VSS rail that the
straps reach. The new layout still has one unjoined rail, VSS at y = 27.0 um
below the stacks, but the cells on it east of x = 117 um draw only about
3 uW, and its worst drop is 0.33 mV. The old layout had the same kind of
rail on VDD at 26.73 um (0.58 mV).

The rail was found by listing, for every M2 rail in each run's current file,
the largest distance from a rail node to the nearest M2 to M3 via:

========  ======================  ====================
Run       Rails over 2.6 um       Largest distance
========  ======================  ====================
old       VSS 118.80, VDD 26.73   20.3 um, 20.1 um
new       VSS 27.00               20.5 um
========  ======================  ====================

Every other rail has a via within 2.6 um.

Evidence
--------

The two runs draw the same power and place it alike. Every instance carries
its own power in the solver set-up, and each SRAM carries 3.96 to 4.03 mW in
both. The largest M5 to M6 via currents, 0.27 mA, are on the SRAMs' own
straps in both runs, and the drop at the SRAMs is about 1.0 mV on either rail
in both. The solver set-up differs only in the instance names and in the
source strips, which follow the 0.324 um wider outline. The worst drop of the
old layout did not move when the SRAMs' power was raised from their Liberty
figure to 4 mW (Partition sign-off with the SRAMs' specified power), which
fits a cell rail far from the SRAMs.

=====================  =======================  =======================
Figure                 ``d1062f9``              ``f7c166c``
=====================  =======================  =======================
die                    168.48 x 145.53 um       168.80 x 146.07 um
power                  42.95 mW                 43.31 mW
SRAM power             31.97 mW                 31.97 mW
VDD worst drop         0.98 mV (0.140%), SRAM   1.04 mV (0.149%), SRAM
VSS worst drop         2.84 mV (0.406%),        1.06 mV (0.151%), SRAM
                       (153.7, 118.8) um
upper halo edge        118.784 um               119.072 um
first full row above   118.80 um (VSS rail)     119.34 um (VSS rail)
=====================  =======================  =======================

All figures are read from the two sign-off runs' ``ir``, ``power`` and
``layout`` folders. The old layout's DEF is kept in its run, so it was not
rebuilt.

Which figure holds
------------------

For the specification's workload both figures are right, each for its own
layout, and both meet the partition's 0.5% share. The grid of
``f7c166c`` needs no change for the limit. The margin depends on the rows,
however. The first rail next to an SRAM halo is joined to the straps only when
the halo edge falls so that the strap's first via reaches it, and a later
outline can again leave a loaded rail unjoined. The old layout's 0.406% shows
the size of that effect. Joining that rail, for example by placing the stacks
on the row grid, or by running the core straps down to the halo edge, would
bring the old layout down to the SRAMs' 1.0 mV (about 0.15%). The grid was
not changed.

Peak against the workload window
--------------------------------

The sign-off averages the workload over 3,485 to 7,836 ns, which is the
steady state of the bench's traffic (one 64-byte packet every five cycles on
every port). The window was cut into 25 windows of 148 cycles (174.04 ns),
and the run from 0 to 13,547 ns into 79 such windows.

Method: one zero-delay simulation of the final netlists of the top and the
partitions with the workload test, dumping the partition of port 0 to a VCD
(927 MB). A script turned each window of the VCD into a SAIF, and OpenROAD
read the partition's final DEF and TT parasitics, with the functional
constraints and propagated clocks, and reported the power of each window at
the typical corner.

=======================  =========  ============  ============
Power                    Window     Highest       Ratio
                         average    148 cycles
=======================  =========  ============  ============
cells                    11.17 mW   11.35 mW      1.016
cells and 8 x 4 mW SRAM  43.17 mW   43.35 mW      1.004
cells and Liberty SRAM   19.77 mW   20.50 mW      1.037
=======================  =========  ============  ============

The highest cell window is 5,573 to 5,747 ns, inside the sign-off window.
Power was computed for windows 0 to 47 (0 to 8,184 ns). The later 31
windows were not, because their toggle counts (1.14 to 1.43 million) stay
near the idle level (1.40 million) and far below the workload's (3.46 to
3.78 million). The ramp and tail windows (3,137 to
3,485 ns and 7,836 to 8,010 ns) are lower, and with no traffic the partition
draws 7.88 mW in its cells. With the SRAMs at the specification's 4 mW, the
peak of full-rate traffic is 0.4% above the window used, so the drop scales
by the same ratio (0.151% becomes 0.152%, and the old 0.406% would have been
0.408%).

Limits of the method: 1,839 of 188,602 pins took no activity, because the
script reads only one-bit signals of the VCD. These are the SRAMs' data and
address pins and the partition's bus ports, so the SRAMs' Liberty power is
low by about 3% against the sign-off's (8.59 against 8.85 mW on average).
``report_power`` gives three digits, about 0.01 mW on the cell figures. The
simulation is zero-delay, so glitches are not counted, and it covers one seed
and port 0 only. The script was run from a scratch folder and is not part of
the repository.

Not checked
-----------

The solver was not rerun on either layout with the unjoined rail joined, so
the 0.15% estimate for a joined old layout rests on the SRAMs' drop in both
runs. Shift mode was not examined. The top's drop and the other partitions'
copies were not looked at.
