Bank scheduling, SRAM setup check, bump map and BIST enable
===========================================================

Six faults were found on release 2.1's candidate (commit ``32c6776``): three
in the top's bank scheduling, and three where the constraints, the power grid
or the sign-off settings were weaker than the requirements or than the
documents said. All six were mended in the sources, and both levels were laid
out again and signed off in run ``closure-2.1c`` (below).

Bank scheduling
---------------

Three faults had two causes in ``rtl/top``.

- ``top_draw_bank``: ``ready = !grant_stage_valid && !write_back`` took the
  bank away in the cycle after each grant and again in its write-back cycle
  five cycles later. Packet slots are five cycles apart, so two grants of one
  bank can fall an odd number of cycles apart, and a write-back then sat in a
  slot that a collision needed. A three-way collision that followed a
  same-bank request in the slot before lost two output cycles at port 0 for
  good (one at port 2 in other sets).
- ``top_bank_arbiter``: a request's urgency was its wait, saturating at 3,
  plus 2 at the outer ports. An inner port or the register requester never
  exceeded 3, while an outer port that had waited two cycles had 4 or 5, and
  ties went to the lowest index above the last winner. With port 0 busy on a
  bank, a table access was never granted until the traffic stopped, and of
  three ports on one bank the third took almost nothing.

The mend:

- A bank takes no grant in the cycle after a grant, as before, but a
  write-back no longer blocks one. A write-back that meets a grant waits one
  cycle, which never holds a grant. The forwarding path covers the waiting
  write and a write executed after the SRAM read: the read stage replaces
  the SRAM's data with the newer state, so the draw's input mux has two
  inputs in place of three.
- Urgency is a 4-bit count per requester, 2 at the outer ports and 0
  elsewhere on arrival, growing by one a cycle up to 15. Requests keep the
  order of their deadlines, and the plan's "Request path" derives the bound:
  at most five grants come before any request, which is granted within 11
  cycles (9 at the outer ports) outside a table clear.

Three tests went into the bench and into the sign-off's runs: ``bank_slots``
(in the ``decisions`` run), ``bank_shares`` (in ``latency``) and
``table_wait`` (in ``modes``). Figures at seed 1; seeds 1 to 12 give the same
verdicts.

==================================  ==================================  ==================================
Test                                Commit ``8634127`` (before)         Commit ``531109b`` (after)
==================================  ==================================  ==================================
slot cases after a same-bank        48 output cycles lost in 32 of      0 lost, worst latency 20
request (160)                       160, worst latency 22
random flows, two- and three-way    13 output, 2 input cycles lost      0 lost
collisions only
random flows, free                  95 output, 83 input cycles lost     4 output, 0 input cycles lost
                                    against 33 four-way collisions      against 33
ports 0, 1, 2 on one bank, 3,000    751, 750, 0 packets                 500, 500, 500
cycles
four ports on one bank              750, 0, 0, 751                      375 each
four ports at line rate, one bank   1,000, 1,000, 505, 1,000            878, 878, 877, 878 in the same
                                                                        time
table reads under load (32)         16 late, 14 never answered while    all within 70 cycles (50 on a
                                    the ports ran                       busy bank, 60 at line rate)
==================================  ==================================  ==================================

The bench's ``+test=tables``, which failed in the project's own simulator on
releases 2.0 and 2.1, now passes there: a register read of a table behind
port traffic had timed out at 400 cycles.

SRAM setup check
----------------

The SDCs derated the SRAM's cell delays by 40% but not its timing checks, so
at SS its setup check stayed at the typical view's 50 ps. Both levels' SDCs
now derate it late by 40% (``set_timing_derate -late -cell_check 1.40`` on
the SRAM), which gives 70 ps, and its hold check stays at 50 ps. On the
partition's routed layout:

.. code-block:: text

   -70.0  895.0   library setup time
    50.0   58.0   library hold time

Bump map and grid
-----------------

The top's grid and its own IR check assumed bumps 50 um apart on each rail,
the rails alternating every 25 um, so neighbouring bumps stood about 26 um
apart with 68 bumps a rail. The sign-off's IR check had no sources and fed
each rail along its whole M9 straps. Now:

- The bumps stand 50 um apart in four rows 43.745 um apart, the rails
  alternating from row to row, one 16 um pad on every M9 strap of the row's
  rail: 32 ``VDD`` bumps (the east ``VDD`` strap's pad would overhang the
  die) and 34 ``VSS``. Neighbours in the next row stand 50.4 um apart. The
  M9 straps, which are the block's frozen supply pins, did not move.
- M8 stands every 6.73 um in place of 12.5, so that two or three straps of
  the rail lie under each pad.
- The top's SRAM macro grid stops its straps 1.5 um from the SRAMs. At 2 um
  pdngen dropped the vias of the rails just outside the halo (31 arrays),
  which left a rail below the profile RAMs and one above the state RAMs with
  no via up for 43 um, where the worst drop was.
- ``scripts/bump_sources.py`` (``make bump-sources``) checks the map against
  the grid and writes the sign-off's ``[power]`` sources, points 2 um apart
  on the strap under each pad. The own IR check takes the same map.

Estimates on the routed top of run ``faults-2.1c-a`` with the grid made
again by pdngen (functional workload with every flop at 0.2 toggles,
296.8 mW): 2.7% of drop on the old grid under the new map, 2.3% with M8 at
6.73 um, 1.5% with the SRAM rails' vias as well. The figures of the new
layout are under ``closure-2.1c``.

BIST enable
-----------

The crossings waivers on ``mbist_en`` rested on "traffic has stopped before
mbist_en rises", which the interface did not state: it let ``mbist_en`` rise
in mid-traffic, and the stream readies and valids and ``reg_ack`` are gated
by the raw pin. The interface's "Test and memory BIST" now states that
``mbist_en`` rises only while every ``in<p>_tvalid`` and ``out<p>_tvalid`` is
low and no register access is in flight, and the integration notes' BIST
procedure and both waivers say the same.

Runs
----

``faults-2.1c-a`` (commit ``531109b``, the new RTL on the former grid)
   The top alone, on the partition of commit ``8634127`` (the SRAM derate),
   in the working build. Flow slack +25.1 ps setup and +18.1 ps hold; 30,502
   cells, 3,407 of them hold buffers (6.23% of cell area), where the routed
   repair padded 1,348 endpoints that stood just under its 18 ps margin. The
   sign-off's slack passed 81 of 81 items. Its routed top served the grid
   estimates above.

``faults-2.1c-b`` (commit ``07fed76``, the working build)
   The top laid out again on the new grid, on the same partition. Flow slack
   at the routed repair: partition +38.4 ps setup and +13.0 ps hold, top
   +30.5 ps and +18.1 ps, 25,716 cells at the top with 2,072 hold buffers
   (3.94%). The sign-off passed at both levels (partition 29 checks, top 30),
   and so did every own check, the netlist simulations and ``make
   sim-mbist-faults-all`` (40 of 40).

``closure-2.1c`` (commit ``07fed76``, 18:30 to 20:07 UTC)
   ``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=4``
   from a clean clone with an empty build folder. The working build's top
   sign-off ran beside it for its first hour, and the release sign-offs
   below from 19:23. Its layouts and netlists are those of
   ``faults-2.1c-b`` byte for byte (DEF, GDS and netlist of both levels),
   and its record of ``runs/signoff.csv`` the same figures. Both levels gave
   SIGNOFF PASS:

   .. code-block:: text

      PASS  slack        81 of 81 items passed, 249 s
      PASS  ir           2 of 2 items passed, 1104 s
      PASS  mutants      2 of 2 items passed, 1258 s
      SIGNOFF PASS kapiti_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      PASS  bench        16 of 16 items passed, 113 s
      PASS  slack        81 of 81 items passed, 444 s
      PASS  ir           2 of 2 items passed, 795 s
      PASS  mutants      2 of 2 items passed, 1691 s
      PASS  drc          3 of 3 items passed, 1764 s
      SIGNOFF PASS kapiti_rde: 30 passed; not applicable: antenna, rebuilt, faults, record

   Partition slack +32.0 ps setup (func and mbist at SS) and +12.6 ps hold
   (every mode at FF); top +37.2 ps and +11.6 ps (capture at FF). IR drop
   0.206% in the partition (51.0 mW) and 1.686% at the top (244.9 mW, fed at
   the bumps). Mutants: partition 100% and 100%, top 93.3% of 30 and 95% of
   20. Coverage: partition 100% of lines and branches, top 99.8% and 99.8%.
   The hand-off has its 35 files. Every own check passed (flat timing
   +30.6 ps setup and +13.5 ps hold, shift edges 433.7 ps at SS, IR maps
   0.206% and 0.295% in the partition and 1.512% and 1.507% at the top,
   SLVT 4.53% and 14.12%, hold buffers 2.56% and 3.94%, spares, REVISION
   ties, pin order, hand-off, scan inputs), and so did the netlist
   simulations: shift through all 72 chains (53,970 flops), the four-state
   reset of both levels, and BIST of all 40 SRAMs at each of eight phases of
   ``mbist_en`` (2,567 cycles at the top, 2,565 in a partition).

``release-2.1c``
   ``signoff run --release`` at both levels on the working build
   (``faults-2.1c-b``, the same layouts), each with its own output folder,
   from 19:23 UTC: SIGNOFF PASS at ``kapiti_port`` (30 passed, ``record``
   among them) and at ``kapiti_rde`` (31 passed). ``make
   sim-mbist-faults-all`` on the same build: each of the 40 SRAMs fails BIST
   alone, in its own group and lane.

Path classes
------------

Worst setup slack by class in func at SS on the flow's extraction, release
2.1's former candidate (run ``closure-2.1b``) against ``07fed76``'s layouts.
The CSVs are in ``runs/path-classes/closure-2.1c/``, written by ``make
path-classes``.

==========  ============================  =============  ==============
Scope       Class                         closure-2.1b   ``07fed76``
==========  ============================  =============  ==============
partition   held-entry update             +39.7          +48.0
partition   decision and configuration    +40.1          +45.7
partition   SRAM read and write           +248.4         +249.5
partition   stream data                   +36.4          +38.4
partition   stream handshake              +51.8          +57.5
partition   scan and memory test          +61.6          +52.6
top         draw and table                +4.8           +30.6
top         decision and configuration    +104.0         +224.4
top         SRAM read and write           +136.6         +143.0
top         stream data                   +16.8          +34.4
top         stream handshake              +22.2          +60.4
top         register port                 +420.9         +369.4
top         scan and memory test          +144.8         +137.9
flat        draw and table                +5.0           +31.2
flat        SRAM read and write           +136.4         +142.9
flat        stream data                   +4.2           +30.6
flat        stream handshake              +8.5           +60.8
==========  ============================  =============  ==============

The SRAM classes kept their slack although the setup check grew by 20 ps:
their worst paths moved with the new layouts. The top's draw class gained
26 ps. Its worst path now starts at the forwarding select
(``u_bank2.data_forward_new``, 852 ps of data), which picks between two
states where it picked among three; before, the worst path ran inside the
draw (``duplicate_last`` to ``decision_duplicate``), so part of the gain is
the new layout's. In the
decision class the former worst path, from a request queue through the
arbiter's grant into the next queue entry (796 ps of data), is no longer the
worst; the arbiter now compares the registered urgencies with no adder in
front. The class's worst path is now a configuration address into
``u_port3`` (+224.4 ps).

Weaknesses and what was not run
-------------------------------

- The free random collision run bounds lost cycles by the number of four-way
  collisions, which a lost cycle's own delay can hide; the fixed slot cases
  and the confined random run carry the test of the mend.
- ``table_wait`` resolves the arbiter's 11-cycle bound only to whole
  ``reg_clk`` cycles, and ``bank_shares``' wait bound (six cycles a port on
  the bank) is loose; the share check catches a starved port.
- The arbiter's urgency limit of 15 is reached only during a table clear;
  no test holds requests through a clear and checks their order after it.
- The bump map leaves the east ``VDD`` strap without a bump, and the sign-off's
  drop at the top (1.686%) has 0.2% of margin to its share, thinnest at the
  east edge. The own IR check and the sign-off model a bump differently
  (nodes under the pad against points along the strap).
- The mutant draw held to the register decode (``runs/mutants-2.1``) was not
  repeated on the new RTL.
- The top's mutation check left three survivors, the same in both runs. Each
  was made by hand in a copy of the RTL and every output of the block was
  traced over the 12 bench runs against the real RTL. No test was written,
  since none can fail on them without testing what the specification leaves
  open:

  - 20, ``u_port2.u_reset_sync.stage`` never reset: port 2's reset releases
    one cycle early, and its age timer runs a cycle ahead of the other
    ports' (an age release one cycle earlier in the ``order`` run). The
    specification fixes no phase of that timer. The mutant is a real hazard
    at reset removal, which simulation does not show.
  - 23, the core clock mux's select stuck at 0 at its inverter: the top is
    clocked by ``clk`` as well as ``scan_clk[4]`` in shift, which changes no
    output, since the RTL has no scan chains and scan test ends with
    ``rst_n`` low.
  - 92, the cap term of a hold that releases entries stuck at 1: the term is
    false only if a HOLD_CAP write lands between the decision and its grant,
    an order that the specification leaves free (300 such decisions at port 2
    in the 12 runs, at least 2 pages below the cap). In that race the real
    RTL refuses the hold and releases the entries without a cap release,
    which was found by reading the RTL and not simulated.
- The metal-only ECO trial was not repeated on these layouts; its patches
  name nets of ``closure-2.1``'s layouts.
