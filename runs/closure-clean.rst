Closure: one sign-off of both levels at one commit
==================================================

Run ``closure-clean``: ``make -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 THREADS=6`` in a clean clone of commit ``7398841`` with an
empty build folder, from 01:32 to 03:38 UTC. It synthesized both levels,
built them to GDS, wrote the hand-off, ran ``signoff run`` on the partition
and then the top, and ran the project's own checks (``sim-netlist`` and
``own-checks``). ``runs/signoff.csv`` was renewed by ``--record`` and is
committed beside this record. Two earlier attempts at commits ``4af7889``
and ``a38b50f`` were stopped: the first because the top's ``design`` check
counted 13 bench runs against its limit of 12 (the collision run had its own
entry), the second because the hand-off's drop maps had no rule for the
SPEF and simulated the workload before the netlists existed. The partition of
``4af7889`` had passed, and the layouts of all three commits are the same.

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
   SIGNOFF PASS kapiti_port: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Top, 40 minutes at 8 cores, with the partition's run above:

.. code-block:: text

   PASS  slack        81 of 81 items passed
           note: timed by the project's Liberty views as given, not flat: kapiti_port
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 20 (all): rtl/common/kapiti_reset_sync.sv:11: u_port2.u_reset_sync.stage is never reset
           note: survivor 23 (all): rtl/common/kapiti_clock_mux.sv:11: u_core_clock_mux.select stuck at 0 ...
           note: survivor 92 (control): rtl/port/port_held.sv:139: ... stuck at 1, in the logic of u_port2.u_held.decide_grant
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS kapiti_rde: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

=====================  ==================  =====================  ===================
Figure                 Partition           Top                    Limit
=====================  ==================  =====================  ===================
setup slack            +64.3 ps (func SS)  +34.1 ps (func SS)     not negative
hold slack             +2.6 ps (shift FF)  +14.1 ps (capture FF)  not negative
IR drop, functional    0.199%, 43.1 mW     1.490%, 206.9 mW       0.5%, 1.9%
outline                24,681 um2          146,677 um2            24,700, 146,800 um2
cells after synthesis  36,006              15,944                 52,000, 24,000
mutants caught         100%, 100%          93.3%, 95.0%           85%, 70%
segment cycles         1 (0 lost)          1 (0 lost)             1.0
decision cycles        3.839               3.839                  5.0
latency                20 cycles           20 cycles              20 cycles
=====================  ==================  =====================  ===================

The partition's hold figure is a path from ``scan_in`` to the first flop of a
chain against its own shift port budget. Its layout is the same as on commit
``2ffec61``, where the partition's run read the same slack before the shift
data checks were disabled.

Release
-------

Run ``release-1.0``: ``signoff run --release`` at both levels on the layouts
of this run, in the same clone, each with its own ``--out`` and 6 cores, the
two side by side (about an hour). The top's ``levels`` check read the
partition's whole run above.

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_rde: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports equals this run's, apart from the RTL
simulation's own run time.

Own checks
----------

.. code-block:: text

   PASS slvt kapiti_port: 0.75% of 42668 cells (RVT 40493, LVT 1854, SLVT 321), limit 32%
   PASS slvt kapiti_rde: 3.82% of 27061 cells (RVT 23238, LVT 2788, SLVT 1035), limit 32%
   PASS hold-buffers kapiti_port: 2.84% of 7815.9 um2 (2774 buffers, 221.9 um2, of 42668 cells), limit under 10%
   PASS hold-buffers kapiti_rde: 9.96% of 3422.4 um2 (5364 buffers, 340.8 um2, of 27061 cells), limit under 10%
   SCAN PASS: 72 chains, 53960 flops, 2376 cycles
   MBIST PASS: 2567 cycles
   RESET X PASS: 11 control outputs known for 600 cycles after reset
   PASS shift-edges shift SS: smallest separation 423.4 ps, limit 300 ps
   PASS shift-edges shift FF: smallest separation 594.4 ps, limit 300 ps
   PASS flat-timing func SS: setup 28.1 ps, hold 28.2 ps
   PASS flat-timing func FF: setup 329.3 ps, hold 11.9 ps
   PASS flat-timing shift SS: setup 1746.7 ps, hold 41.8 ps
   PASS flat-timing shift FF: setup 2289.7 ps, hold 14.5 ps
   PASS ir-drop kapiti_port func: worst 0.200% of 0.7 V, limit 0.5%
   PASS ir-drop kapiti_port shift: worst 0.361% of 0.7 V, limit 0.5%
   PASS ir-drop kapiti_rde func: worst 1.703% of 0.7 V, limit 1.9%
   PASS ir-drop kapiti_rde shift: worst 1.178% of 0.7 V, limit 1.9%
   PASS pin-order north: 1206 pins as the floorplan places them
   PASS pin-order south: 1272 pins as the floorplan places them
   PASS handoff: the 33 files of doc/handoff_contents.txt, none else

Capture and memory test flat timing passed too (capture FF hold +11.9 ps).
``make sim-mbist-faults-all`` ran afterwards on the run's netlists (87 s):
each of the 40 SRAMs with a stuck bit alone failed BIST in its own group and
lane. ``make bench-seeds`` ran on commit ``61746a4``, whose RTL and bench
runs are those of the run: 200 seeds, none lost a cycle.

The top's hold buffers rose from 6.33% to 9.96% of its cell area, against the
limit of 10%. The routed repair at a 15 ps margin inserted 4,461 buffers for
257 endpoints, against 2,317 for 161 on the layout of ``828e309``; the cause
was not found.

Not run here: the landing checks' placement gate, equivalence through the
equivalence tool and the floorplan check (they ran in the continuous
integration's clean clone of commit ``61746a4``, 10 passed), and the
bad-input targets of the own checks (seen to fail when each was written).

Findings before the run
-----------------------

Segment rate
~~~~~~~~~~~~

The bench printed ``segment_cycles`` to three decimals over a window of
3,000 cycles against its own bound of 1.02, so one lost output cycle
(1.00033) read 1.000. It now counts the input and output cycles of the window
that moved no segment, per port and as integers, misses on any, and prints
the figure to five decimals. A collision run meets two and three ports on one
bank in one cycle, and one a cycle apart, by construction (19 collisions,
described in the netlist simulation notes), and runs inside
``+test=throughput``. ``make bench-seeds`` runs both over 200 seeds outside
the landing checks.

On the RTL before the change, seed 29 lost one output cycle at port 1: ports
0, 3 and 1 asked bank 1 in one cycle, round robin granted port 1 third, four
cycles late, and its egress start held three. The bank now grants the most
urgent request first (cycles waited plus two at the outer ports, whose round
trip is two cycles longer) and egress starts a packet 14 cycles after its
first segment is linked, in place of 12 (commit ``2ffec61``).

=============================  ==================  ==================
Measure                        ``1bfb8ea``         ``2ffec61``
=============================  ==================  ==================
seeds that lost a cycle        10 of 200           0 of 200
collision run                  23 cycles lost in   0
                               11 of 19
four ports on one bank         11 cycles lost      2 cycles lost
``segment_cycles``, seed 29    1.00033             1.00000
first segment in to out        18 cycles           20 cycles
decision cycles, seed 1        3.854               3.876
=============================  ==================  ==================

Four ports on one bank in one grant slot still lose one cycle at the port
granted last: the fourth grant comes six cycles after the first and the inner
ports' start holds five. ``+test=collide4`` shows it and is not in the
bench's list. The uncontended latency is now at the limit of 20 cycles.

Partition drop
~~~~~~~~~~~~~~

The fall from 0.406% to 0.151% is a VSS follow-pin rail above the east SRAM
stacks that the old outline left without a via stack over most of its length.
Power, SRAM current and the grid script were the same in both runs. Both
figures are right for their layouts and both meet the partition's 0.5%. The
record is "Partition functional IR drop", which also gives the workload
window's power against its highest 148-cycle window: 1.004 times with the
SRAMs at 4 mW, 1.016 for the cells alone.

Partition views in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition view with ``clk`` and ``scan_clk`` as exclusive clocks was
written and tried in the top's sign-off timing. It failed in shift for causes
that the view can't mend (the plan's clocking section gives them), so the
views stay functional and the flat timing check stands in for the shift paths
between the top and the partitions.

Shift data checks
~~~~~~~~~~~~~~~~~

The partition's shift constraints now disable the scan flops' data checks as
the top's do (commit ``f8dc6a9``). Partition shift setup went from 1,460.9 to
1,571.8 ps at SS, hold did not change.

BIST faults
~~~~~~~~~~~

``make sim-mbist-faults-all`` puts a stuck bit into each of the 40 SRAMs
alone on the final netlists and requires BIST to fail in that SRAM's group and
lane: 40 of 40 failed as they must (on the layouts of the second whole
sign-off). The bench's BIST run now faults each of the 40 SRAMs too, not 16.
