Metal-only ECO stage and its trial on release 2.1
=================================================

The metal-only ECO stage changes a released, routed level in the metal
layers alone. It reads the level's routed database and a committed patch,
checks the patch against the rules of a metal-only change before it touches
anything, rewires the pins, routes the changed nets while every other net
keeps its wiring, and writes the layout, netlist, parasitics and GDS into a
build folder of its own. The trial below made a small functional change at
each level and set REVISION to 0x00000202 on release 2.1's routed layouts,
and went through the sign-off at both levels. It is not a release.

Stage
-----

``flow/metal_eco.mk`` (included by the Makefile) runs one level at a time:

=====================================  ===================================  =====================================
Step                                   Script                               Result in ``$(ECO_BUILD)/<level>/``
=====================================  ===================================  =====================================
patch rules, then the edits            ``flow/metal_eco.tcl``               ``patched.def``, ``patch_nets.txt``,
                                                                            ``dont_touch.txt``
every other net as special wiring      ``flow/metal_eco_def.py hold``       ``scratch.def``
route of the patch's nets              ``flow/metal_eco_route.tcl``         ``scratch_routed.def``
their wiring into the patched layout   ``flow/metal_eco_def.py splice``     ``spliced.def``
fill, routing check, parasitics,       ``flow/metal_eco_finish.tcl``        ``final.odb``, ``final.def``,
timing                                                                      ``final.v``, ``<level>_{SS,TT,FF}.spef``
wiring of every net against the        ``scripts/compare_net_wiring.py``    ``held.txt``, ``nets_changed.txt``
released layout
the partition's views                  ``flow/views.tcl``                   ``kapiti_port.lef``, Liberty at SS,
                                                                            TT and FF
GDS                                    ``flow/merge_gds.py``                ``final.gds``
=====================================  ===================================  =====================================

The first session reads ``$(ECO_BASE)/<level>/final.odb``. The touched nets
lose all their wiring there and are routed whole again. The router can't be
told to leave other nets alone on a routed database, so the routing runs in
a scratch session from a DEF in which every other net is special wiring:
each regular wire becomes a special path of its layer's width (the
non-default rule's where the net has one) with the regular wire's end
extension written out, each via stays a via and each patch rectangle a
rectangle. A net with a non-default rule is drawn wider there by its rule's
extra spacing (see Non-default rules). The router then sees those nets as
fixed metal. Only the patch's nets are left in the DEF's NETS section, and
the global and detailed router route those alone. Their wiring is copied back into the patched DEF, whose
pins of each net are checked to be the same, and the last session reads it,
sets again the ``dont_touch`` marks of the released database (a DEF has
none), fills, checks the routing with ``drt::check_drc`` and writes the
layout. The flow has no metal fill: the fill step is the filler cells of
``flow/finish.tcl``, and since no cell moves, the stage stops if filler
placement adds a cell. The stage also stops on a marker of the scratch route
on a patch net and on any violation of the final routing check.

The GDS is merged as for the released layouts. The top's merge takes the
partition's LEF and GDS from ``ECO_PARTITION``, the changed partition's
folder where the partition has a patch, else the released one, and the top's
sessions read that partition's views.

==========================  ===========================================================
Variable                    Use
==========================  ===========================================================
``ECO_BASE``                folder of the released routed levels (default ``build``)
``ECO_BUILD``               the ECO's own folder (default ``build/eco``)
``ECO_PATCH_<level>``       patch of each level (default ``runs/eco-2.1/<level>.patch``)
``ECO_PARTITION``           folder of the partition that the top reads
``ECO_DESIGN_<level>``      design file of the changed RTL, for ``metal-eco-synth``
==========================  ===========================================================

==========================  ===========================================================
Target                      What it makes
==========================  ===========================================================
``metal-eco``               every level that has a patch, to GDS
``metal-eco-port``          the partition, with its views
``metal-eco-rde``           the top
``metal-eco-synth``         the reference netlists of the changed RTL (the synthesis
                            command of the Makefile)
``metal-eco-fails``         the rule check on the bad patches
``metal-eco-held-fails``    the wiring comparison on a bad input
==========================  ===========================================================

Patch
-----

A patch is plain text, one change a line, with ``#`` comments. Names are
written as the DEF writes them (``u_regs.hold_cap\[5\]$_SDFFE_PP1P_``).

=================================  ==============================================================
Line                               Meaning
=================================  ==============================================================
``net NAME``                       a new net
``connect INST PIN NET``           the pin leaves its net, if it has one, and joins NET
``disconnect INST PIN``            the pin leaves its net
=================================  ==============================================================

Every net that gains or loses a pin is a patch net (``patch_nets.txt``) and is
routed whole again.

Patch rules
-----------

All lines are read and judged before the database changes. Every broken rule
prints a line ``FAIL <rule>: ...``, and the stage then stops with nothing
written. Spare cells (``spare_*``) and REVISION ties
(``*u_revision.bit_*_tie``, ``*u_revision.bit_*_alt``) may take any pin;
every other cell is an existing cell.

===================  ====================================================================
Rule                 A patch fails it when
===================  ====================================================================
syntax               a line is none of the three forms
net-exists           ``net`` names a net that exists or was named before
missing-pin          a cell or pin of a line is not in the design
missing-net          ``connect`` names a net that neither exists nor is new
pin-twice            a pin is named on two lines
existing-output      a line moves an output of an existing cell
open-input           an input would be left on no net
drivers              a touched net would end with other than one driver (an output pin
                     or an input port)
revision             at a level with REVISION ties, a bit is read from other than one of
                     its two ties, or the patch does not raise the minor number by one
===================  ====================================================================

After the edits the stage compares every existing cell's master, location,
orientation, placement status and output nets, and the list of all cells,
with the state before them; a difference also stops it. Cells can't be added
or removed in the patch's language.

``make metal-eco-fails`` runs the rule check on two bad patches against
release 2.1's partition and needs each to stop for its own rule alone.
``runs/eco-2.1/bad_output.patch`` moves ``u_regs.hold_cap[5]``'s output to a
new net while a spare buffer drives its old one, so that no net lacks a
driver. ``runs/eco-2.1/bad_driver.patch`` connects a spare NAND2's output to
that same net. On the trial's base:

.. code-block:: text

   FAIL existing-output: line 5: u_regs.hold_cap\[5\]$_SDFFE_PP1P_ QN (SDFHx1_ASAP7_75t_R) is an output of an existing cell, on _01239_
   runs/eco-2.1/bad_output.patch stopped for existing-output alone
   FAIL drivers: net _01239_ would have 2 drivers: u_regs.hold_cap\[5\]$_SDFFE_PP1P_ QN, spare_86_nand2 Y
   runs/eco-2.1/bad_driver.patch stopped for drivers alone

The revision rule was seen to fail on an earlier build of release 2.1's top,
in which design repair had merged eleven of the sixteen ties:

.. code-block:: text

   REVISION: released 0x0201, patched 0x0202
   FAIL revision: bit 3 has no tie
   ...
   metal ECO stopped by the patch rules (22 failed); the layout was not changed

Held wiring
-----------

``scripts/compare_net_wiring.py`` compares the released DEF with the ECO's,
net by net, as sets of wire pieces, vias and rectangles, so that the order in
which a DEF writer lists them does not count, and compares the other
sections (components, pins, special nets, rows, tracks, vias, groups and
regions, a group's members in any order) whole. It lists every net that
differs, with the reason (pins, options or wiring), and fails when one lies
outside the patch. ``make metal-eco-held-fails`` leaves one changed net off
the patch's list and needs the comparison to fail on that net alone:

.. code-block:: text

   FAIL held wiring: 1 nets outside the patch changed
     _01233_: pins, wiring (34 pieces removed, 65 added)

Development on release 2.0
--------------------------

The mechanics were built on a read-only copy of release 2.0's routed
databases (run ``closure-2.0c``), in run ``eco-2.1-dev``. At the partition,
pin A of ``_36168_`` moved from ``_00001_`` to ``_00002_``, and a second
stage on that result moved it back. At the top, pin A of ``_19454_`` moved
from ``_00002_`` to ``_00001_``.

==============================  ==========  ===========  ============  ==============
Change                          Patch nets  Other nets   Routing       Stage time (s)
                                            changed      violations    patch, route,
                                                                       finish
==============================  ==========  ===========  ============  ==============
partition, pin moved            2           0            0             2, 5, 8
partition, pin moved back       2           0            0             2, 6, 9
top, pin moved                  2           0            0             6, 7, 16
==============================  ==========  ===========  ============  ==============

After the move and the move back, the partition's netlist has release 2.0's
connections again and only the two nets' wiring differs from release 2.0's.
The flow's own timing after each stage equals release 2.0's (partition
+10.7 ps setup at SS, +13.1 ps hold at FF; top +39.3 ps and +18.0 ps, the
top's hold at FF read 17.9 ps after its move).

Trial change
------------

The trial's RTL is a copy of the changed files in ``runs/eco-2.1/rtl/``, and
``runs/eco-2.1/kapiti_port.json`` and ``runs/eco-2.1/kapiti_rde.json`` are the
design files that name them. ``make metal-eco-synth`` synthesized both levels
from them with the project's synthesis command; the patches were written by
hand from that netlist and the released one.

=========  ============================================  ================================
Level      Change                                        Files
=========  ============================================  ================================
partition  ``cap_clamp`` (new register) follows          ``port_regs.sv`` (``hold_cap``
           ``age_limit[7]`` with synchronous reset;      stays the register, the output
           the cap that the held table and the HOLD_CAP  is ``cap_limit``),
           read see has bit 5 cleared while              ``kapiti_port.sv``
           ``cap_clamp`` is set (an age limit of 128
           or more lowers the cap by 32 pages)
top        REVISION reads 0x00000202                     ``top_revision.sv``
                                                         (``bit_0_tie`` a TIELO,
                                                         ``bit_1_tie`` a TIEHI)
top        ``clear_blocked`` (new register) follows      ``kapiti_rde.sv``
           ``mbist_start`` with synchronous reset; a
           table clear asked for once memory BIST has
           started is dropped
=========  ============================================  ================================

The layout built each register from a spare flop on the clock of the
registers around it, its synchronous reset through a spare gate, and the
gating from a spare inverter and NAND2:

=========  =============  ====================  ================================================
Level      Spare group    Cells                 Connections
=========  =============  ====================  ================================================
partition  86, 3.9 um     ``dff0``, ``nor2``,   D = NOR2(rst, ``age_limit[7]`` QN); the six
           from           ``inv0``, ``nand2``   loads of ``hold_cap[5]``'s buffered QN
           ``hold_cap``                         (``net4698``) that are neither its own hold
           ``[5]``                              path nor a scan input read
                                                NAND2(INV(``net4698``), ``cap_clamp`` QN)
top        11, 4.6 um     ``dff0``, ``aoi22``,  D = AOI22(rst, rst, ``u_mbist_sync.q`` QN,
           from           ``inv0``, ``nand2``   ``u_mbist_sync.q`` QN); the two loads of
           ``clear``                            ``clear_start``'s QN in ``u_clear`` read
           ``_start``                           NAND2(INV(``_01066_``), ``clear_blocked`` QN)
top        REVISION       ``bit_0_alt``,        ``_19293_`` A to ``bit_0_alt`` L, ``_19542_``
                          ``bit_1_alt``         A to ``bit_1_alt`` H
=========  =============  ====================  ================================================

Each reset comes from the leaf of the buffered active-high reset nearest the
group (``net2072`` and ``net2065``). The spare flops stay off the scan
chains, as the plan says of a register built from a spare flop. REVISION's
minor number goes from 1 to 2; the old ties keep their nets, now without a
load.

Two earlier versions of the trial failed and were changed:

- The first partition patch moved every load of ``hold_cap[5]``'s QN. One of
  them feeds only the register's own D, through which it holds the written
  cap, so the register kept the clamped value once cleared. The sign-off's
  ``equiv`` check, on an earlier build of release 2.1, found it:

  .. code-block:: text

     FAIL  equiv        5 of 6 items passed, 534 s
             fail registers: 1 of 12681 registers' next states differ from the synthesised netlist: u_regs.hold_cap[5]

  The patch now leaves the register's hold path, found by tracing its D
  pin's fan-in, on the register's net.
- The first top change dropped a clear asked for while one runs. The
  interface document has such a write start the clear again from flow 0, and
  the bench tests it, so the change contradicted the specification and was
  replaced by the BIST interlock above. That run's ``coverage`` check also
  showed that the bench expects REVISION 0x00000201
  (``MISS cycle 1407 (1406870): REVISION (0004) reads 00000202, expected
  00000201``); the trial's bench is a copy of the work tree's
  ``tb/kapiti_tb.sv`` in ``runs/eco-2.1/tb/`` with 0x00000202, named by the
  top's trial design file. The partition's bench runs the released top RTL
  around the changed partition, so it keeps the bench as it is.

Trial layouts
-------------

Run ``eco-2.1-trial``: ``make metal-eco ECO_BASE=<release 2.1's layouts>
ECO_BUILD=<trial folder>`` on release 2.1's routed layouts, as the
integration gave them: the partition ready at 04:24 UTC and the top replaced
at 04:57 UTC by the build of commit ``e20e337`` (``final.def`` MD5
``19e99c6699df`` and ``6887c0ea9a3e``, first twelve digits). These are the
layouts of commit ``e20e337`` and of the first release run ``closure-2.1``
(commit ``72a8c7c``, the same bytes). The release candidate ``8141ed3``
(run ``closure-2.1b``) changed the partition's routed repair, which added
hold buffers, and laid the top out again; the trial was not repeated on
those layouts. The top's
patch, written on the earlier build, was checked again on the later one:
spare group 11 and its core clock leaf, ``net2065`` (an active-high reset
leaf 2.2 um from the group) and the loads of every net it names are the
same. The top's layout was built with the stage as it now stands (see
Non-default rules) in a second folder and moved into the trial's, so its
logs name that folder. The partition's stage, run again with that version,
gave the same ``final.def`` byte for byte.

===============================  ==================  ==================
Figure                           Partition           Top
===============================  ==================  ==================
pin changes                      16                  18
new nets                         4                   6
patch nets                       8                   12
nets outside the patch changed   0                   0
other DEF sections changed       none                none
markers on patch nets after      0                   0
the scratch route
routing check violations         0                   0
fill cells added                 0                   0
stage time (s): patch, route,    4, 9, 15            9, 13, 24
finish
===============================  ==================  ==================

The partition's views took 11, 9 and 7 s (SS, TT, FF). The flow's own
timing after the stage, on its extraction, equals release 2.1's
``flow/finish.tcl`` figures but in one scene, where it moved by 0.1 ps:

==========================  =====================  =====================
Scene                       Release 2.1 (ps)       Trial (ps)
==========================  =====================  =====================
partition SS setup, hold    +31.1, +22.6           +31.1, +22.6
partition FF setup, hold    +179.3, +7.4           +179.3, +7.4
top func SS setup, hold     +21.8, +36.5           +21.8, +36.5
top func FF setup, hold     +214.2, +18.1          +214.2, +18.1
top shift FF hold           +18.1                  +18.1
top capture SS setup        +1,687.9               +1,687.8
top capture FF hold         +18.1                  +18.1
==========================  =====================  =====================

The paths through the partition's patch nets keep +83.7 ps of setup at SS
and +33.3 ps of hold at FF in the flow's own timing.

Non-default rules
-----------------

The clock nets carry a non-default rule of double spacing. The router holds
other wires to the LEF's spacing from special wiring, so in the first trial
build of the top the reset leaf ``net2065`` was routed for about 7 um beside
the clock leaf ``clknet_leaf_8__04006_`` on M4 at 24 nm, where the rule
asks for 48 nm (measured on the DEF's untapered wires, the rule's own; release
2.1's layout has no such pair for the patch's nets). The sign-off's routing
check does not see it:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1466 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The hold step now draws each such net's wires in the scratch DEF wider by
the rule's extra spacing on each side (24 nm on M4, where the rule keeps 48
against the LEF's 24). That widened metal breaks rules among the held nets
themselves (5,682 markers at the top, 262 in the partition, all between held
nets), so the scratch route now counts only markers on a patch net, and the
routing check of the final layout, on the true shapes, stays the judge. With
it the top's patch nets keep the rule's spacing from every untapered wire of
a ruled net.

Sign-off
--------

``runs/eco-2.1/kapiti_port.toml`` and ``runs/eco-2.1/kapiti_rde.toml`` are
copies of the level's configuration under ``signoff/`` with the trial's
design file, its synthesized netlist as ``files.synth``, its layout and GDS,
the changed partition's views at the top, and a ``[frozen]`` table against
release 2.1's ``final.def`` that keeps ``base_layers``, ``pins``,
``pin_order`` and ``outline``. Their own names keep the trial off release
2.1's rows of ``runs/signoff.csv``. They ran as

.. code-block:: text

   signoff run runs/eco-2.1/<level>.toml -D trial=<trial folder> -D base=<release 2.1's layouts> -j 4

and at the top also ``-D port_signoff=<the partition's sign-off folder>``.

The first whole run of each level was killed by the kernel's out-of-memory
killer while other sign-off runs shared the machine: the partition's after
39 minutes and again after 27, the top's after 31. The checks that had
finished are taken from those runs, and the rest ran in ``--only`` runs.

==============  =============================  ======================================
Check           Partition                      Top
==============  =============================  ======================================
lock            PASS 3 of 3                    PASS 3 of 3
design          PASS 14 of 14                  PASS 14 of 14
size            PASS 2 of 2                    PASS 2 of 2
structure       PASS 6 of 6                    PASS 6 of 6
equiv           PASS 6 of 6                    PASS 6 of 6
rtl             PASS 6 of 6                    PASS 7 of 7
crossings       PASS 10 of 10                  PASS 17 of 17
frozen          PASS 4 of 4                    PASS 4 of 4
bench           PASS 15 of 15                  PASS 16 of 16
coverage        PASS 3 of 3                    PASS 3 of 3
placement       PASS 4 of 4                    PASS 4 of 4
macros          PASS 7 of 7                    PASS 11 of 11
grid            PASS 7 of 7                    PASS 7 of 7
routing         PASS 6 of 6                    not run
lvs             PASS 7 of 7                    PASS 7 of 7
parasitics      PASS 3 of 3                    PASS 3 of 3
corners         PASS 17 of 17                  PASS 17 of 17
electrical      PASS 25 of 25                  PASS 25 of 25
slack           FAIL 80 of 81                  PASS 81 of 81
power           PASS 3 of 3                    ERROR (no partition report then)
ir              not finished                   ERROR (no partition report then)
drc             not finished                   not run
gatesim         not finished                   not run
clocks, sdc,    not finished                   not run
constrained,
exceptions
goals, levels,  not finished                   not run
faults, record
mutants         not run                        not run
antenna         N/A (no antenna rules)         N/A (no antenna rules)
rebuilt         N/A (no view listed)           N/A (no view listed)
==============  =============================  ======================================

No level has a SIGNOFF PASS. The partition fails ``slack`` on five
capture-mode hold ends at FF, on input paths that the ECO did not touch:

.. code-block:: text

   FAIL  slack        80 of 81 items passed, 2146 s
           fail hold/capture/FF: -0.006001 ns (at least 0), cfg_wdata[0] to u_regs.age_limit[0]$_SDFFE_PP0P_/D; 5 of 26863 endpoints miss, by 0.0192 ns in all

Release 2.1's own partition fails the same check on the same ends
(``--only slack`` on its layout with the trial's configuration):

.. code-block:: text

   FAIL  slack        80 of 81 items passed, 788 s
           fail hold/capture/FF: -0.005595 ns (at least 0), cfg_wdata[0] to u_regs.age_limit[0]$_SDFFE_PP0P_/D; 5 of 26862 endpoints miss, by 0.01734 ns in all

The ECO's partition has one more timed end (the new flop's D), and the
input budgets now count from ``u_descriptors.bytes[29][1]``'s clock pin
(142.1 ps) in place of ``u_buffer.next_table[387][3]``'s (142.4 ps), since
the sign-off takes the register nearest the clock's mean arrival; that moved
the worst end by 0.4 ps. The data path (``input3430``, ``_43774_``,
``_43775_``) and its wiring are release 2.1's.

The partition's ``--only`` run of its remaining checks was killed by the
out-of-memory killer too, after 55 minutes, with only ``power`` finished, so
``ir``, ``drc``, ``gatesim``, ``clocks``, ``sdc``, ``constrained``,
``exceptions`` and the project checks have no result at that level. The
top's ``power`` and ``ir`` read the partition's sign-off report, which did
not exist while the top's first run had them. The top's ``routing``,
``drc``, ``gatesim``, timing-set and project checks were not run in the
time, and ``levels`` at the top needs a whole partition run that passed.
``mutants`` was not run at either level.

The frozen check's figures against the patch's nets:

=========  ==========  ===========  ===========  =============  =============  ===========
Level      Patch nets  Nets         Cells added  Cells removed  Cells resized  Cells moved
                       rerouted
=========  ==========  ===========  ===========  =============  =============  ===========
partition  8           8            0            0              0              0
top        12          12           2            0              0              0
=========  ==========  ===========  ===========  =============  =============  ===========

At the top ``cells_added`` reads 2 while ``base_layers`` finds every cell in
its place: the two opposite ties of REVISION bits 0 and 1 had no connection
in release 2.1's netlist (``TIELOx1_ASAP7_75t_R \u_decode.u_revision.bit_0_alt ();``)
and now drive the read pins.

Worst slack in every mode, release 2.1 / trial, in ps (sign-off):

============  ===================  ==============  ===================  =============
Mode, corner  Partition setup      Partition hold  Top setup            Top hold
============  ===================  ==============  ===================  =============
func SS       +39.1 / +38.4        +22.0 / +22.0   +20.9 / +20.9        +35.8 / +35.8
func TT       +137.5 / +136.1      +17.3 / +15.9   +143.9 / +143.9      +25.5 / +25.6
func FF       +185.1 / +184.8      +6.8 / +6.5     +208.0 / +206.7      +16.4 / +16.3
shift SS      +1,607.9 / +1,608.6  +22.0 / +22.0   +2,153.6 / +2,158.7  +35.8 / +35.8
shift TT      +1,697.5 / +1,698.9  +17.7 / +16.4   +2,386.8 / +2,388.2  +25.5 / +25.6
shift FF      +1,750.6 / +1,750.9  +7.4 / +7.0     +2,508.0 / +2,506.3  +16.4 / +16.3
capture SS    +1,422.1 / +1,421.5  +12.6 / +11.8   +1,771.8 / +1,774.8  +35.8 / +35.8
capture TT    +1,568.7 / +1,567.3  +2.9 / +1.4     +2,094.5 / +2,091.5  +25.5 / +25.6
capture FF    +1,642.6 / +1,642.4  -5.6 / -6.0     +2,270.7 / +2,270.7  +16.4 / +16.3
mbist SS      +39.1 / +38.4        +22.0 / +22.0   +20.9 / +20.9        +35.8 / +35.8
mbist TT      +137.5 / +136.1      +17.3 / +15.9   +143.9 / +143.9      +25.5 / +25.6
mbist FF      +185.1 / +184.8      +6.8 / +6.5     +208.0 / +206.7      +16.4 / +16.3
============  ===================  ==============  ===================  =============

Release 2.1's figures come from ``--only slack`` runs of the same
configurations on release 2.1's layouts (at the top with the released
partition's views). The partition's figures that moved are port-input ends
(``scan_in[4]`` to ``u_buffer.next_table[459][7]`` for hold at TT,
``cfg_wdata[0]`` in capture, ``rst_n`` to the reset bypass for setup at SS),
whose budgets count from the register nearest the clock's mean arrival,
which the new flop moved; their paths and wiring are release 2.1's. The
top's figures move by at most 5.1 ps, with the changed partition's views.

Run times
---------

=====================================================  ================
Run                                                    Wall time
=====================================================  ================
stage, both levels to GDS with the partition's views   5 minutes 10 s
(first version of the top)
stage, both levels' layouts as they now stand          1 minute 55 s
(without views and GDS)
GDS of the top                                         2 minutes 29 s
synthesis of the trial's RTL, both levels side by      about 4 minutes
side
partition, first whole sign-off (killed)               39 minutes
partition, second whole sign-off (killed)              27 minutes
top, whole sign-off (killed)                           31 minutes
partition ``--only frozen,slack``                      27 minutes
partition ``--only slack`` on release 2.1              13 minutes
top ``--only frozen,slack``                            7.5 minutes
top ``--only slack`` on release 2.1                    7 minutes
partition ``--only`` of the remaining checks (killed)  55 minutes
=====================================================  ================

Not checked, and weaknesses
---------------------------

- The patches are written by hand, and the loads that a register's own
  hold path needs were found by tracing its D pin's fan-in with a one-off
  script that is not in the project. The stage can't tell a wrong but legal
  patch: only the sign-off's ``equiv`` check caught the first partition
  patch.
- The rule check knows spare cells and REVISION ties by their names alone,
  so any cell named ``spare_*`` may take any pin.
- A touched net may end with a driver and no load. The old ties of REVISION
  bits 0 and 1 now drive such nets (``_06389_``, ``_06661_``).
- The released database's ``dont_touch`` marks are set again on the final
  database, which is read from a DEF; whatever else the released ``.odb``
  holds and a DEF does not is lost. The changed partition's LEF lists the
  supply pins first and is otherwise the released one.
- Held nets with a non-default rule are widened for their wires only: their
  vias, and a patch net's spacing to tapered wires, keep the LEF's spacing.
  Markers among held metal after the scratch route are not looked at.
- The stage reports the flow's own timing and does not stop on a miss;
  timing is judged by the sign-off alone. Crosstalk is judged by neither.
- ``make check-spares`` and ``make check-revision-ties`` judge a base
  layout. On an ECO's layout they fail by design (spares drive nets, two
  REVISION bits are read from their opposite ties) and were not run on the
  trial.
- The bench leaves both changes unexercised: its age limit is 32, below the
  partition's 128, and it writes no clear during memory BIST. Both rest on
  the ``equiv`` and ``rtl`` checks against the trial's RTL.
- The bad patches of ``metal-eco-fails`` name instances and nets of release
  2.1's partition, and need new names on another release.
- The mechanics on release 2.0 moved only existing cells' inputs, since
  release 2.0 has no spare cells.
