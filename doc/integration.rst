Kapiti-RDE integration notes
============================

Kapiti-RDE (``kapiti_rde``) reorders and duplicates packets for four 100GbE
ports of a network impairment emulator. It sits in a strip between the MAC
and parser block to the north and the delay-line queue block to the south.
Each port takes packets on a 256-bit stream along the north edge and delivers
them on a second 256-bit stream along the south edge. The block is built in
ASAP7 at 1 GHz as one hardened partition (``kapiti_port``, placed four times
as ``u_port0`` to ``u_port3``) and a top level that holds the shared flow
tables, the draw pipelines and the register port. It contains 40 SRAMs of
256x64 bits, scan chains in five groups with staggered shift clocks, a memory
BIST of the SRAMs and one supply. The ports and their behaviour are specified
in the Kapiti-RDE interface document, and the structure and its sizes in
the Kapiti-RDE design plan.

Hand-off views
--------------

``make handoff`` collects the views under ``build/handoff``, in one folder a
level (``kapiti_rde/`` and ``kapiti_port/``).

===========  ================================================  =================================================
View         Files                                             Valid for
===========  ================================================  =================================================
GDS          ``kapiti_rde.gds``, ``kapiti_port.gds``           the top with the partitions merged in, and the
                                                               partition alone. SRAM cells are empty.
LEF          ``kapiti_rde.lef``, ``kapiti_port.lef``           placement and routing. Each blocks every layer
                                                               it uses over its whole outline, up to M9 for the
                                                               top and M6 for the partition.
Liberty      ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``      functional timing at the pins
Netlists     ``kapiti_rde.v``, ``kapiti_port.v``               gate-level simulation and timing across the
                                                               hierarchy, scan stitched, without tap and fill
                                                               cells
SPEF         ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``   the netlists, one extraction under three names
SDC          ``<level>_func.sdc``, ``_shift.sdc``,             each level in each mode, with the budgets of its
             ``_capture.sdc``, ``_mbist.sdc``                  built clock tree
Pin order    ``kapiti_rde/pin_order_north.txt``,               the neighbours' pin order along the north and
             ``kapiti_rde/pin_order_south.txt``                south edges
IR maps      ``<level>/ir_func_map.csv``,                      static drop of both rails in the functional and
             ``<level>/ir_shift_map.csv``, ``ir_figures.txt``  shift workloads
Spare cells  ``<level>_spares.txt``                            changes in the metal layers: each spare cell's
                                                               instance, cell, place, clock and tied pins, and
                                                               at the top the REVISION tie pairs
===========  ================================================  =================================================

Each IR map gives the worst drop of each rail in bins of the level's area,
2 um square at the top and 1 um in the partition. ``ir_figures.txt`` holds the
worst drop of both levels in both workloads.

Timing views
~~~~~~~~~~~~

The Liberty views of both levels were written from the level's func SDC
alone, with ``test_mode``, ``scan_en`` and ``mbist_en`` held at 0. Their only
clocks are ``clk`` and, at the top, ``reg_clk``. ``test_mode``, ``scan_en``,
``scan_clk`` and ``mbist_en`` carry no arc, and ``scan_in`` and ``scan_out``
are timed against ``clk``. The top was signed off with the partition's view,
so in shift the paths between the top and the partitions' flops were timed
only by the flat timing check. The Kapiti-RDE design plan gives the reasons
in its section Clocks. Shift and capture at chip level therefore need the
netlists and SPEF of both levels linked flat.

While a view is written, the SDC's driving cells are left out, so that the one
on the clock port is not counted into the arcs. The LEF is written at SS. The
kit's extraction rules hold one process model, so the three SPEF files of a
level come from a single extraction.

The hand-off SDCs were written from each level's final layout with the clocks
propagated. Each budget starts at the mean clock arrival at the level's
registers, which the files give as a reference register clock pin. The top's
shift SDC disables the data checks of the top's scan flops by name (3,296 in
release 2.0, run ``closure-2.0c``). The partitions' scan flops (12,666 in each)
are not in it, so a flat shift analysis must disable their ``CLK`` to ``D``
checks in the same way, as the partition's own shift constraints do. The
project's flat check reads the top's shift constraints after the partitions
are linked flat, so that they reach every scan flop.

Timing across the hierarchy on the final netlists, worst slack in ps, is
given below, from release 2.0's release run (``closure-2.0c``, 1.000 ns).

=======  ==================  ==================
Mode     SS setup / hold     FF setup / hold
=======  ==================  ==================
func     +32.3 / +29.3       +205.3 / +13.1
mbist    +32.3 / +29.3       +205.3 / +13.1
capture  +1652.8 / +29.3     +2267.6 / +13.1
shift    +1701.8 / +38.3     +2245.7 / +13.3
=======  ==================  ==================

SRAMs
~~~~~

The SRAM (``fakeram_256x64``) comes with a typical Liberty view and no layout.
The typical view stands in at all three corners, and the SDCs derate its cell
delays by 40% either way (0.60 early, 1.40 late) and its setup check by 40%
late (70 ps in place of 50), because the kit's standard cells are 1.35 to 1.42
times slower at SS than at TT. Its hold check keeps the typical 50 ps. In
the functional workload an SRAM is taken at 4.71 mW, the specification's 4 mW
at 850 MHz scaled with the clock, in place of the 1.31 mW that its view gives
at 1 GHz.
In shift it is taken at the specified 0.5 mW. In the GDS each SRAM is an empty
cell of that name, and the sign-off's DRC and LVS do not cover its inside. The
SRAMs' paths, power and IR drop are therefore estimates.

Layouts
~~~~~~~

Release 2.1 keeps release 1.2's die, floorplan and pins. Its candidate's
views come from the layouts of the release run ``closure-2.1b`` at commit
``8141ed3``, both levels built from RTL in one clean run whose sign-off did
not complete (the release notes, "Release 2.1"). Release 2.0's views came
from its release run ``closure-2.0c`` at commit ``fce445b`` (the layouts
equal those of the earlier runs ``closure-2.0`` and ``closure-2.0b`` byte for
byte).
Release 1.2's views came from release 1.1's layouts changed by release 1.2's
ECO (run ``closure-1.2``), which release 2.0 has folded into its RTL. The
sign-off's DRC deck ran on 306 of the top's 1,530 windows and 51 of the
partition's 255.

Clocks
------

===========  ===============  ========  ==============  ============  ============================================
Clock        Pin              Period    High (ns)       Modes         Registers
===========  ===============  ========  ==============  ============  ============================================
core         ``clk``          1.000 ns  0 to 0.500      func, mbist   the partitions and the top's core domain
reg          ``reg_clk``      10 ns     0 to 5          func, mbist   the register side of the register port
shift_p0     ``scan_clk[0]``  4 ns      0 to 0.4        shift         partition 0
shift_p2     ``scan_clk[2]``  4 ns      0.8 to 1.2      shift         partition 2
shift_p3     ``scan_clk[3]``  4 ns      1.6 to 2.0      shift         partition 3
shift_top    ``scan_clk[4]``  4 ns      2.4 to 2.8      shift         the top, register domain included
shift_p1     ``scan_clk[1]``  4 ns      3.2 to 3.6      shift         partition 1
capture      ``clk``          4 ns      0 to 0.4        capture       all registers
===========  ===============  ========  ==============  ============  ============================================

``clk`` runs at 1 GHz and ``reg_clk`` at 100 MHz, asynchronous to it. The
register port crosses between them through synchronizers, and the SDCs bound
the crossing paths in both directions to one core period (1,000 ps), with no
hold check. Setup uncertainty is 35 ps for core and reg and 120 ps for the
test clocks, hold uncertainty is 8 ps, and timing uses 5% on-chip variation.
``clk`` enters on the north edge over the centre, ``reg_clk`` and the scan
clocks on the west edge.

The tester pulses each ``scan_clk`` bit for 400 ps in a 4 ns cycle, the five
groups 800 ps apart, so that no two are high at once and the shift current is
spread over the cycle. The order is not west to east. The scan clocks enter on
the west edge and their latency grows eastward by 260 to 540 ps. In
west-to-east order the whole spread would come out of the one gap between
``shift_p3`` and the next ``shift_p0`` edge and leave 260 ps. At the flops the
narrowest gap, from ``shift_p3`` to ``shift_top``, was 471.4 ps at SS and
617.7 ps at FF against the 300 ps
required on release 2.0's layouts (run ``closure-2.0c``; 430 and 594 ps in
release 1.2). ``clk`` is held low through shift.

Each clock domain root has a test clock multiplexer.

===========================  ===========  ================  ==========================  ==========================
Multiplexer                  Input 0      Input 1           Select                      Drives
===========================  ===========  ================  ==========================  ==========================
``u_port<p>.u_clock_mux``    ``clk``      ``scan_clk[p]``   ``test_mode & scan_en``     partition p
``u_core_clock_mux``         ``clk``      ``scan_clk[4]``   ``test_mode & scan_en``     the top's core domain
``u_register_test_mux``      ``clk``      ``scan_clk[4]``   ``test_mode & scan_en``     input 1 of the next
``u_register_clock_mux``     ``reg_clk``  the one above     ``test_mode``               the register domain
===========================  ===========  ================  ==========================  ==========================

Each multiplexer is an AO22 cell with an inverter on its select and has no
glitch protection. ``scan_en`` and ``test_mode`` must therefore change only
while ``clk`` and every ``scan_clk`` bit are low, for at least one tester
cycle. ``test_mode`` also switches the register domain away from ``reg_clk``,
so ``reg_clk`` should be low at that change as well. With ``test_mode`` high
all groups capture on ``clk``, and ``reg_clk`` is not used. Each SRAM
wrapper stops its SRAM's clock while ``test_mode`` and ``scan_en`` are high.

Resets
------

=================  ========================  =========================================================================
Reset              Minimum length            Effect alone
=================  ========================  =========================================================================
``rst_n``          16 cycles of ``clk``      resets the core logic of every level and the register port's handshake in
                                             both domains. Packets in the block are lost, counters and registers return
                                             to their reset values, and the top clears its tables after the release. An
                                             access in flight is cancelled. A cancelled write may or may not take
                                             effect. A cancelled read has no effect, except that a read of a table's
                                             low half may load that table's read stage.
``reg_rst_n``      2 cycles of ``reg_clk``   resets the ``reg_clk`` side of the register port. Traffic goes on. An
                                             access in flight is cancelled as above, and a new access starts only after
                                             the core side has finished or dropped it.
both               the longer of the two     as ``rst_n``
=================  ========================  =========================================================================

Both resets are asserted asynchronously and released through a two-flop
synchronizer in each level. The top drives each partition's ``rst_n`` from
the block's ``rst_n``, and each partition has a synchronizer too. Both
clocks must run during a reset and at its release. After ``rst_n`` rises,
``in<p>_tready`` stays low until the table clear is done, about 265 cycles.
An access whose ``reg_req`` is high when a reset ends is taken as a new
access once the core is ready.

In func and mbist the SDCs bound ``rst_n`` to 16,000 ps (16 cycles of
``clk``), from the pin and to the partitions' ``rst_n`` pins, and
``reg_rst_n`` to 20,000 ps, with no hold check on either. In test mode the
synchronizers are bypassed and the tester's resets reach the logic directly.
They move only while the clocks are stopped, and their delay is bounded to one
tester period (4,000 ps).

Port budgets
------------

The block was timed with the external delays below, in ps from the clock at
its registers. An input delay is the time that the driving block takes after
the edge, and an output delay the time that the receiving block needs before
the next edge. All minimum delays are 0. The stream and register port budgets
are fixed in picoseconds, while the test pins' budget in func and mbist is a
quarter of the core period. The Kapiti-RDE design plan derives the latter and
the other period-dependent bounds in its section Budgets from the period.

==================================================================  ============  ==============  ======  ======
Ports                                                               Modes         Clock           Input   Output
==================================================================  ============  ==============  ======  ======
``in<p>_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``        func, mbist   core            530
``out<p>_tready``                                                   func, mbist   core            530
``in<p>_tready``                                                    func, mbist   core                    470
``out<p>_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``       func, mbist   core                    470
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``             func, mbist   reg             5,000
``reg_ack``, ``reg_rdata``                                          func, mbist   reg                     5,000
``scan_in``                                                         func, mbist   core            250
``scan_out``                                                        func, mbist   core                    250
``mbist_done``, ``mbist_fail``                                      func, mbist   core                    250
port p's streams, ``scan_in`` and ``scan_out`` bits 16p to 16p+15   shift         ``shift_p<p>``  1,000   1,000
register port, ``scan_in`` and ``scan_out`` bits 64 to 71           shift         ``shift_top``   1,000   1,000
``mbist_done``, ``mbist_fail``                                      shift         ``shift_top``           1,000
all data ports                                                      capture       capture         1,000   1,000
==================================================================  ============  ==============  ======  ======

In the test modes the tester drives and strobes each pin a quarter period
(1 ns) after the edge of its group. With ``scan_en`` low a scan output carries
the last flop of its chain, which nothing samples, so in func and mbist only
its hold is checked. At the top ``scan_in`` has no setup check in func and
mbist either. It reaches only the ``SI`` pins of scan flops, directly or
through the partitions' ``scan_in`` pins, and every ``SE`` pin hangs on
``scan_en``, which those modes hold low. The top's SDCs therefore declare its
setup paths false there and keep its hold check, and shift times it.
``make check-scan-inputs`` proves both conditions on the layout.
``test_mode`` and ``scan_en`` are constant in all four modes, and no SDC
times their changes. ``mbist_en`` is held at 0 in func, shift and capture. In
mbist it is free, as the asynchronous input that it is: its delay is bounded
to 2,000 ps (two core periods) across the top, to 10,000 ps at ``reg_ack``
and to 1,000 ps (one core period) inside a partition, with no hold check.

Each input was driven by a ``BUFx4_ASAP7_75t_R`` (pin ``Y``) and each
output loaded with 4 fF, in the constraints of both levels and in the
sign-off's port settings.

Pins
----

The outline is 840.942 x 174.420 um. Positions below are pin centres in the
routed top's DEF of release 1.2 (run ``closure-1.2``). They hold for release
2.0 as well, because it is a drop-in for release 1.2 whose die, pins and pin
order are release 1.2's by construction, and the sign-off's frozen check
compares them with boundary views of release 1.2's routed layouts; in
release 2.0's release run (``closure-2.0c``) it passed at both levels, and
the hand-off's pin order files equal release 1.2's byte for byte. Releases
1.0 and 1.1 have the same pins. Stream inputs lie on the north edge and stream
outputs on the south edge, on M5. ``clk`` and ``rst_n`` enter on the north
edge over the centre, also on M5. The register port and the test pins lie on
the west edge on M4. The east edge has no pin.

The partitions stand at y = 19.200 um, above the 18 um corridor of the south
edge, with the centre region between 356.982 and 489.906 um.

===========  ===========  =========  =========
Instance     Orientation  West (um)  East (um)
===========  ===========  =========  =========
``u_port0``  R0           7.104      176.070
``u_port1``  R0           188.016    356.982
``u_port2``  MY           489.906    658.872
``u_port3``  MY           670.818    839.784
===========  ===========  =========  =========

North edge, west to east:

====================  ================================================================================
x (um)                Pins
====================  ================================================================================
8.460 to 174.732      ``in0_tdata[0]`` to ``[255]``, ``in0_tkeep[0]`` to ``[31]``, ``in0_tlast``,
                      ``in0_tuser[0]`` to ``[9]``, ``in0_tvalid``, ``in0_tready``
189.372 to 355.644    ``in1`` in the same order
390.204               ``clk``
456.636               ``rst_n``
491.244 to 657.516    ``in2_tready``, ``in2_tvalid``, ``in2_tuser[9]`` to ``[0]``, ``in2_tlast``,
                      ``in2_tkeep[31]`` to ``[0]``, ``in2_tdata[255]`` to ``[0]``
672.156 to 838.428    ``in3`` in the same order as ``in2``
====================  ================================================================================

South edge, west to east:

====================  ================================================================================
x (um)                Pins
====================  ================================================================================
8.460 to 174.732      ``out0_tdata[0]`` to ``[255]``, ``out0_tkeep[0]`` to ``[31]``, ``out0_tlast``,
                      ``out0_tuser[0]`` to ``[26]``, ``out0_tvalid``, ``out0_tready``
189.372 to 355.644    ``out1`` in the same order
491.244 to 657.516    ``out2_tready``, ``out2_tvalid``, ``out2_tuser[26]`` to ``[0]``, ``out2_tlast``,
                      ``out2_tkeep[31]`` to ``[0]``, ``out2_tdata[255]`` to ``[0]``
672.156 to 838.428    ``out3`` in the same order as ``out2``
====================  ================================================================================

West edge, north to south:

====================  ==========================================
y (um)                Pins
====================  ==========================================
171.564               ``reg_ack``
170.844 to 160.140    ``reg_addr[0]`` to ``[15]``
159.420               ``reg_clk``
158.700 to 136.524    ``reg_rdata[0]`` to ``[31]``
135.804               ``reg_req``
135.084               ``reg_rst_n``
134.364 to 112.236    ``reg_wdata[0]`` to ``[31]``
111.516               ``reg_write``
110.796               ``test_mode``
110.076               ``scan_en``
109.356 to 106.524    ``scan_clk[0]`` to ``[4]``
105.804 to 55.068     ``scan_in[0]`` to ``[71]``
54.348 to 3.564       ``scan_out[0]`` to ``[71]``
2.844                 ``mbist_done``
2.172                 ``mbist_en``
1.452                 ``mbist_fail``
====================  ==========================================

Inside the partition the stream pins run west to east from bit 0 of
``tdata`` to ``tready``, and each stream pin of the top stands straight above
or below the partition pin that it connects to. Partitions 2 and 3 are
mirrored so that their decision, configuration and test pins face the centre.
Their streams therefore come out reversed, ``tready`` at the west end of the
span and bit 0 of ``tdata`` at the east end. The hand-off's
``kapiti_rde/pin_order_north.txt`` (1,206 pins) and
``kapiti_rde/pin_order_south.txt`` (1,272 pins) list the signal pins of the
two edges from west to east, with their layer, x centre and width.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top brings both out as M9
pins, straps 2 um wide that run from y = 1.071 to 173.349 um.

=======  =====  ======  ===============================
Net      Layer  Straps  Strap centres, x (um)
=======  =====  ======  ===============================
``VDD``  M9     17      38.58 to 838.58, 50 um apart
``VSS``  M9     17      13.58 to 813.58, 50 um apart
=======  =====  ======  ===============================

=======  ==========  ==========  ===========================================
Layer    Width (um)  Pitch (um)  Level
=======  ==========  ==========  ===========================================
M1, M2   0.018       rows        both, along the cell rows
M5       0.12        2.7         both
M6       0.288       5.4         both, the partitions' supply pins
M7       0.544       2.7         top, joined to the partitions' M6 pins
M8       2.0         6.73        top, horizontal
M9       2.0         50          top, vertical, the block's supply pins
=======  ==========  ==========  ===========================================

The partitions route signals up to M6 and the top up to M7, so M8 and M9 carry
power only. The bumps are 16 um wide and stand in four rows, with the rails
alternating from row to row. Each row holds one bump on every M9 strap of its
rail and lies on an M8 strap of that rail. Neighbouring bumps in a row stand
50 um apart, and those in neighbouring rows, on the adjacent straps of the
other rail, 50.4 um apart.

=======  =====  ===================  ===============================
Net      Bumps  Rows, y (um)         Columns, x (um)
=======  =====  ===================  ===============================
``VDD``  32     19.83 and 107.32     38.58 to 788.58, 50 um apart
``VSS``  34     63.575 and 151.065   13.58 to 813.58, 50 um apart
=======  =====  ===================  ===============================

Every M9 strap runs the height of the block on one rail, so each column of
bumps belongs to one rail. A square 50 um array with alternating columns would
need rails 50 um apart and a checkerboard would need the straps cut, and
neither fits the supply pins, which stay those of release 1.2. The east
``VDD`` strap (x = 838.58 um) has no bump, since a pad there would reach 5.6 um
past the east edge of the block, and is fed through M8.

The project's IR check feeds each rail at the M9 nodes under each pad. It fails
on a map whose nearest two bumps do not stand 50 um apart (a ``VSS`` row moved
next to a ``VDD`` row, 25.2 um apart) and on a row that lies on no M8 strap of
its rail. The sign-off takes points 2 um apart along the M9 strap under each
pad as its sources, which ``make bump-sources`` writes from the same map and
the top's grid. Each partition copy draws its current at its own M6 supply
pins, spread over them after the partition's own current map of the same
workload. Up to release 1.2 the check put each copy's power on one node at its
centre.

Around the SRAMs the top's core straps stop 1.5 um from the macro, inside its
2 um placement halo, so that the rails just outside the halo keep their vias
up to M5.

Static IR drop must stay within 3% of the supply at 1.25 times either
workload's peak power, which is 2.4% at the measured power, shared as 0.5%
inside a partition (from its M6 pins) and 1.9% in the top (from the bumps).
The IR check on the final layouts, at TT and 0.7 V, read as below on the
layouts of commit ``07fed76`` with the bump map above (1 GHz, each partition
copy's current at its supply pins). Release 2.0's release run
(``closure-2.0c``) had the former map, with bumps of the two rails about 26 um
apart and 68 on each rail.

=========  ========  ==========  ======  ===========  ======
Level      Workload  Power (mW)  Drop    Release 2.0  Limit
=========  ========  ==========  ======  ===========  ======
partition  func      51.09       0.206%  0.190%       0.5%
partition  shift     22.56       0.295%  0.326%       0.5%
top        func      247.58      1.512%  1.053%       1.9%
top        shift     119.28      1.507%  1.317%       1.9%
=========  ========  ==========  ======  ===========  ======

The top's power includes the four partitions. The functional workload is
64-byte packets at one per five cycles on every port, 30% held and 10%
duplicated, with the switching activity of the gate-level workload run. The
shift workload is continuous shift, all flops toggling in each cycle of their
250 MHz clock. On the layouts of commit ``07fed76`` the sign-off's IR check,
fed at the bump sites, read 1.686% at the top with 244.9 mW and 0.206% in the
partition with 51.0 mW. Fed along the whole M9 straps, it had read 1.772% at
the top with 245.8 mW and 0.190% in the partition with 51.3 mW (run
``closure-2.0c``; 1.488% and 0.198% in release 1.2 at 850 MHz). On
release 1.2's layout the top's functional map with the partitions' pin
currents reads 0.893% at 850 MHz and 1.045% at 1 GHz, against 1.700% and
1.925% with one node for each copy (run ``ir-partition-pins``).

Scan test
---------

Three pins set the mode.

=======  ==============================================
Mode     Case analysis
=======  ==============================================
func     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
shift    ``test_mode`` 1, ``scan_en`` 1, ``mbist_en`` 0
capture  ``test_mode`` 1, ``scan_en`` 0, ``mbist_en`` 0
mbist    ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` free
=======  ==============================================

Each partition has 16 chains and the top 8, 72 chains with 53,960 flops in all
in release 2.0 (run ``closure-2.0c``), and the chain lengths in a group are
within 5%. ``scan_in`` and ``scan_out`` bits 16p to 16p+15 belong to port p
and bits 64 to 71 to the top. A chain may invert, and the netlist shift test
traces each chain's length and inversion from the netlist.

The tester runs a pattern as follows.

1. With ``clk``, ``reg_clk`` and every ``scan_clk`` bit low, raise
   ``test_mode`` and ``scan_en`` and wait one tester cycle. From here on
   ``rst_n`` and ``reg_rst_n`` reach the logic directly and move only while
   the clocks are stopped.
2. Shift. In each 4 ns cycle, pulse ``scan_clk[0]``, ``[2]``, ``[3]``,
   ``[4]`` and ``[1]`` for 400 ps, rising at 0, 0.8, 1.6, 2.4 and 3.2 ns.
   Drive ``scan_in`` and strobe ``scan_out`` of each group 1 ns after the
   group's edge. ``clk`` stays low.
3. Capture. With all clocks low, lower ``scan_en`` and wait one tester
   cycle, then give one 400 ps pulse on ``clk``. All groups capture on it,
   the register domain included. With all clocks low again, raise
   ``scan_en`` and wait one tester cycle before the next shift, which unloads
   the captured state.
4. Return to functional mode. With all clocks low, lower ``rst_n``, then
   ``scan_en`` and ``test_mode``. Start ``clk`` and ``reg_clk``, hold
   ``rst_n`` low for at least 16 cycles of ``clk`` and release it. The tables
   are cleared again and the stream readies rise about 265 cycles later.

``rst_n`` is lowered before ``test_mode`` falls because the synchronizers are
cleared asynchronously in either mode. The reset then stays asserted while the
bypass hands over to the synchronizer, and no stream valid rises before the
logic is reset.

Memory BIST
-----------

==============  =====  ==========================================================
Pin             Dir    Function
==============  =====  ==========================================================
``mbist_en``    in     starts the March C- test of all 40 SRAMs at core speed
``mbist_done``  out    all five BIST controllers have finished
``mbist_fail``  out    some SRAM failed, valid while ``mbist_done`` is high
==============  =====  ==========================================================

1. Reset the block in functional mode with ``clk`` running at 1 GHz. Lower
   every ``in<p>_tvalid`` and start no further register access.
2. Raise ``mbist_en`` while every ``in<p>_tvalid`` and ``out<p>_tvalid`` is
   low and no register access is in flight. Five controllers, one in each
   partition and one in the top, test their eight SRAMs at once. Each takes
   ``mbist_en`` through a two-flop synchronizer on ``clk``. The stream
   readies fall at once, and ``out<p>_tvalid`` and ``reg_ack`` stay low.
3. Keep ``mbist_en`` high. A controller makes ten passes over 256 words, so
   ``mbist_done`` rises 2,560 to 2,576 cycles of ``clk`` after ``mbist_en``
   (the netlist test's window). It rose after 2,567 cycles, 2.567 us at
   1 GHz, on release 2.0's final netlists at each of eight phases of
   ``mbist_en`` (run ``closure-2.0c``).
4. Read ``mbist_fail`` while ``mbist_done`` is high. Both are registered in
   the top's core domain, two stages behind the controllers.
5. Lower ``rst_n``, then ``mbist_en``, and hold ``rst_n`` low for at least 16
   cycles of ``clk``. The tables are cleared again after the release.

Lowering ``mbist_en`` stops the controllers where they are, and a controller
that has finished does not start again before a reset, so each test starts
from a reset. ``mbist_en`` needs no fixed relation to ``clk``. Besides the
synchronizers it gates the stream ports, the credits and the register port's
engine directly, so that they stop as it rises. The state that those gates
leave behind is cleared by the reset of step 5, which must therefore come
before ``mbist_en`` falls.

The five synchronizers lie across the die. On release 2.1's layouts (run
``closure-2.1b``) a rising edge of ``mbist_en`` reaches ``u_port0``'s first
stage at the slow corner about 0.32 ns after the pin and ``u_port3``'s about
1.00 ns after it, the top's about 0.58 ns. That spread of 678 ps is under the
1.000 ns period. From an edge with no fixed relation to ``clk`` the
controllers can therefore start one cycle apart, as in earlier releases. Each
tests only its own SRAMs, ``mbist_done`` is the AND of the five and
``mbist_fail`` the OR, so the result is the same and ``mbist_done`` can rise
one cycle later. In simulation all five start in the same cycle. Release 1.1's
top sampled ``mbist_en`` in its controller without a synchronizer (runs,
"Inputs with no fixed clock relation, release 1.2").

Stream ports outside functional mode
------------------------------------

=================================================  ==============================  ===============================  ===================
Port                                               ``rst_n`` low                   ``test_mode`` high               ``mbist_en`` high
=================================================  ==============================  ===============================  ===================
``in<p>_tready``                                   low from the first cycle, and   low                              low
                                                   until about 265 cycles after
                                                   the release
``out<p>_tvalid``                                  low                             low                              low
``out<p>_tdata``, ``tkeep``, ``tlast``, ``tuser``  undefined                       scan flop outputs, toggling in   undefined
                                                                                   shift
``in<p>_t*`` inputs, ``out<p>_tready``             ignored                         captured in capture only         ignored
``reg_ack``                                        low                             low                              low
=================================================  ==============================  ===============================  ===================

The readies and valids are gated by ``test_mode`` and ``mbist_en`` directly,
and by a reset synchronizer in each partition that is cleared as soon as
``rst_n`` falls. They therefore fall in the cycle that ``test_mode`` or
``mbist_en`` rises or ``rst_n`` falls, and a packet that is being transferred
as ``test_mode`` rises or ``rst_n`` falls is cut off. ``mbist_en`` rises only
while every ``in<p>_tvalid`` and ``out<p>_tvalid`` is low and no register
access is in flight. As in functional mode, ``out<p>_tdata`` and the other
output fields mean nothing while ``out<p>_tvalid`` is low.

Spare cells and REVISION
------------------------

From release 2.1 both levels carry spare cells for changes made in the metal
layers alone. A group holds a NAND2, a NOR2, two inverters, an AOI22, an
OAI22, an XOR2, a BUFx8 and two plain DFFHQNx1 flops, with a TIEHI and a
TIELO, and its cells are named ``spare_<n>_<cell>``. Gate inputs and flop D
pins are on the group's tie-low net ``spare_<n>_lo``, and no spare output
drives a net. The spare flops are clocked from the tree of the registers
around them and are not scanned, so a register built from one takes its
synchronous reset through a spare gate and stays off the chains.

=========  ======  =====  =====================  ==============================  ===================
Level      Groups  Cells  Share of cell area     Spare flops by clock            Worst reach
=========  ======  =====  =====================  ==============================  ===================
partition  93      1,116  1.86%                  ``clk`` 186                     19.6 um
top        47      564    2.21%                  ``clk`` 80, ``reg_clk`` 14      19.5 um, 18.4 um
=========  ======  =====  =====================  ==============================  ===================

The figures are those of ``closure-2.1b``'s layouts. The reach is the
distance from a register to the nearest group on its clock, at most 25 um. ``<level>_spares.txt`` in the hand-off lists every spare cell
with its place, clock and tied pins.

REVISION (global register 0x0004) reads 0x00000201. Each of its sixteen bits
is driven by its own tie cell, ``u_decode.u_revision.bit_<b>_tie``, with the
opposite tie ``bit_<b>_alt`` placed beside it and left unconnected. A
metal-only revision moves a bit's read pin from one tie to the other and
increments the minor number. The top's spare list ends with the sixteen pairs.
