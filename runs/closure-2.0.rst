Closure of the 1 GHz grade
==========================

The grade starts from the timing baseline (``runs/baseline-1ghz.rst``):
release 1.2's RTL, synthesized for 1.000 ns and placed in release 1.2's
floorplan, fails only in the top's draw pipelines at placement (21 ends,
-31.5 ps), with the scan inputs next (+9.1 ps, failing once the tree is
built). Each trial below ran the whole layout of both levels to GDS in its
own build folder; the figures are the flow's own on extracted parasitics
(SS setup, FF hold, func mode), the sign-off's where a sign-off ran.

Trials
------

``a0`` (commit ``b32d4e4``, the flow as in release 1.2)
   Partition +9.9 ps setup, +10.1 ps hold; top +10.8 and +18.1 ps. The
   top's tree stage ended at -61.3 ps (draw stage one, logic 800 to 875 ps,
   skew -18 to -40 ps) and the routed repair closed it. The partition's
   sign-off passed slack in every mode and corner (81 items) but failed the
   port-buffer rule on ``mbist_en``, whose input buffer a later repair had
   bypassed; its ``frozen``, ``power`` and ``ir`` checks could not run
   (a boundary view without cells, a workload name without the period),
   both fixed.

``a1`` (commit ``46aa07c``, threshold policy and scan-input exception)
   Every setup repair first swaps thresholds alone (``flow/setup_repair.tcl``),
   which keeps footprints, then sizes and buffers within the level's area
   budget (58% of the partition's core, 77% of the top's). On the top's
   tree of ``a0`` the swaps alone took -61.3 to +0.7 ps (SLVT 2,211 to
   2,808 cells, area unchanged), but only with the scan inputs' setup check
   gone in func and mbist: a repair that goes by the worst end stalled on
   them, since they are buffer chains. The exception has its proof on the
   layout (``make check-scan-inputs``). The top's placement went from
   -31.5 to +48.2 ps. Partition +7.9 and +13.1 ps, top +14.9 and +18.0 ps.
   The flat check passed every mode and corner (func SS +18.1 ps, hold
   +13.2 ps at FF). The partition's sign-off again failed only the
   port-buffer rule on ``mbist_en``; it was stopped after 20 checks passed.

``a2`` (commit ``81f6689``, the test inputs' buffers joined to the supply at placement)
   The placement gate had found them open. Partition +2.2 ps, top
   +17.9 ps: the repairs stop a few picoseconds past zero, so a small change
   moves the end figure by 5 to 10 ps.

``a3`` (commit ``46d66cf``, setup repairs aim 15 ps past zero)
   Partition +11.2 and +13.2 ps, top +29.8 and +18.1 ps. Cell area grew
   1.0% (partition) and 0.3% (top) against ``a2``; hold buffers 3.57% and
   4.42% of cell area.

``a4`` (commit ``b93dd5d``, the test inputs' buffers and port nets kept from repair)
   ``mbist_en`` now meets only its input buffer. Partition +10.7 and
   +13.1 ps, hold buffers 2.81%; top +26.8 and +18.0 ps, 4.24%. A first
   release run on this commit was stopped once CI's early sign-off of the
   top failed its ``constrained`` check: the scan inputs' false setup path,
   taken over every clock, also removed the core-to-register bound of the
   three scan inputs that end on register-port flops. The exception now ends
   at core registers (commit ``0317dcc``).

``a5`` (commit ``0317dcc``, a second release run, stopped)
   Those three paths then fell under the core-to-register bound of one core
   period, which counts from the input delay at the core clock's mean
   arrival (480 ps), and after the tree they missed it by 76.4 ps
   (``scan_in[64]`` to ``u_regport.held_addr[11]``, eight buffers). The tree
   and the repairs chased them: the top's global-route stage found 1,575
   hold misses at FF against 711 in ``a4`` and the top ended with 3,678 hold
   buffers, 7.94% of its cell area against 4.24%, at +23.2 ps setup. The run
   was stopped before its sign-off. The three paths now have a bound of one
   ``reg_clk`` period (commit ``36863b0``, the release commit); SI is not
   sampled in func or mbist, so no tighter bound means anything there.

=====  ===========  =========  ======  =====  =====  =============  ============
Trial  Commit       Level      Placed  Setup  Hold   Cell area um2  Hold buffers
=====  ===========  =========  ======  =====  =====  =============  ============
a0     ``b32d4e4``  partition  +45.6   +9.9   +10.1  7,890.4        2.90%
a0     ``b32d4e4``  top        -31.5   +10.8  +18.1  3,303.8        3.25%
a1     ``46aa07c``  partition  +28.9   +7.9   +13.1  7,860.7        3.03%
a1     ``46aa07c``  top        +48.2   +14.9  +18.0  3,273.9        3.25%
a2     ``81f6689``  partition  +28.9   +2.2   +13.1  7,861.3        3.03%
a2     ``81f6689``  top        +45.9   +17.9  +18.1  3,340.0        4.29%
a3     ``46d66cf``  partition  +32.3   +11.2  +13.2  7,942.7        3.57%
a3     ``46d66cf``  top        +53.0   +29.8  +18.1  3,351.6        4.42%
a4     ``b93dd5d``  partition  +50.1   +10.7  +13.1  7,864.5        2.81%
a4     ``b93dd5d``  top        +68.2   +26.8  +18.0  3,361.2        4.24%
=====  ===========  =========  ======  =====  =====  =============  ============

Path classes before and after
-----------------------------

Routed, func mode at SS, failing ends / worst slack in ps (``make
path-classes``; CSV files in ``runs/path-classes``, tables by
``scripts/path_classes_rst.py``). ``a0`` is the flow as it was, ``a3`` the
flow with the threshold policy, the scan-input exception and the margin.

==========================  ============  ==========  ==========  ============  ==========  ==========
Class                       a0 partition  a0 top      a0 flat     a3 partition  a3 top      a3 flat
==========================  ============  ==========  ==========  ============  ==========  ==========
held-entry update           0 / +32.3     no ends     0 / +40.0   0 / +69.5     no ends     0 / +73.0
draw and table              no ends       0 / +10.8   0 / +11.9   no ends       0 / +29.8   0 / +30.3
decision and configuration  0 / +7.4      0 / +149.6  0 / +150.1  0 / +11.2     0 / +171.3  0 / +171.6
SRAM read and write         0 / +203.4    0 / +102.3  0 / +102.3  0 / +209.4    0 / +116.7  0 / +116.8
stream data                 0 / +36.5     0 / +37.8   0 / +39.4   0 / +14.1     0 / +33.0   0 / +15.0
stream handshake            0 / +35.0     0 / +47.3   0 / +47.9   0 / +48.3     0 / +50.8   0 / +38.8
register port               no ends       0 / +325.4  0 / +325.5  no ends       0 / +212.7  0 / +213.2
scan and memory test        0 / +58.9     0 / +74.4   0 / +66.2   0 / +77.3     0 / +184.0  0 / +130.2
other                       0 / +18.4     0 / +838.3  0 / +18.4   0 / +75.8     0 / +828.4  0 / +75.9
==========================  ============  ==========  ==========  ============  ==========  ==========

Against the baseline, the top's draw class went from 21 failing ends at
-31.5 ps (placed) to +29.8 ps routed by threshold swaps alone on its logic;
its worst path kept its start, end and form (forwarding select, xorshift,
16 x 9 product). The partition's classes all meet; its limit is the
configuration port on the partition's side of the split. No class was
changed in the RTL, and no register was moved by hand: the south corridor's
and the port paths' registers stand where release 1.2's flow places them,
the trees are built by the same script for the new period, and no useful
skew is used.

Release run
-----------

Run ``closure-2.0``: ``make -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 THREADS=4`` from a clean clone of commit ``36863b0`` with an
empty build folder, started 19:43 UTC. The partition's layout equals trial
``a4``'s byte for byte. The partition signed off (SIGNOFF PASS, 29 passed).
The top's sign-off failed one check, ``crossings``: with no setup check from
the scan inputs in func and mbist, the check took them as asynchronous and
found 64 unlisted crossings into the partitions' ``scan_in`` pins. The run
was stopped there. Commit ``fce445b`` lists them as a crossing (scheme
``other``, func and mbist, with the reason); it changes only the top's
sign-off configuration, so its layouts are the same. On the run's layouts
with that configuration the top's ``crossings``, ``slack``, ``electrical``,
``power`` and ``ir`` checks pass (run ``closure-2.0-top``, below).

Path classes of the release layouts, func mode at SS:

==========================  ==========  ==========  ==========
Class                       partition   top         flat
==========================  ==========  ==========  ==========
held-entry update           0 / +62.8   no ends     0 / +73.2
draw and table              no ends     0 / +39.3   0 / +39.9
decision and configuration  0 / +11.4   0 / +216.0  0 / +216.2
SRAM read and write         0 / +208.3  0 / +131.8  0 / +131.7
stream data                 0 / +25.6   0 / +56.1   0 / +32.3
stream handshake            0 / +45.0   0 / +60.2   0 / +42.0
register port               no ends     0 / +207.4  0 / +207.4
scan and memory test        0 / +62.9   0 / +187.4  0 / +173.0
other                       0 / +75.7   0 / +829.2  0 / +75.9
==========================  ==========  ==========  ==========

Worst path of each class:

=========  ==========================  ========  ==========================================  ===============================================  ===========  ==================================================================================
Run        Class                       Slack ps  Start                                       End                                              Cell/wire %  Largest steps (ps)
=========  ==========================  ========  ==========================================  ===============================================  ===========  ==================================================================================
partition  held-entry update           +62.8     u_held.lookup_remove_q$_SDFF_PP0_/QN        u_held.held_pages[9]$_SDFF_PP0_/D                94/6         _43680_ 69, u_held.lookup_remove_q$_SDFF_PP0_ 58, _43632_ 58
partition  decision and configuration  +11.4     cfg_wdata[4]                                u_regs.hold_cap[5]$_SDFFE_PP1P_/D                99/1         input3871 43, _44096_ 43, hold8036 41
partition  SRAM read and write         +208.3    u_mbist.bist_sel$_SDFF_PP0_/QN              u_buffer.u_bank1_ram2.u_ram/wd_in[2]             90/10        u_mbist.bist_sel$_SDFF_PP0_ 131, _36823_ 100, _36824_ 84
partition  stream data                 +25.6     in_tkeep[18]                                u_ingress.slot_bytes[0][4]$_DFFE_PP_/D           99/1         _42061_ 43, hold7584 35, _42018_ 33
partition  stream handshake            +45.0     out_tready                                  u_egress.behind_bytes[0][0]$_DFFE_PP_/D          94/6         _39409_ 46, remap5316 36, rebuffer2878 25
partition  scan and memory test        +62.9     u_buffer.next_table[502][2]$_DFFE_PP_/QN    scan_out[6]                                      95/5         u_buffer.next_table[502][2]$_DFFE_PP_ 85, rebuffer5340 44, output4600 43
partition  other                       +75.7     u_egress.index[2]$_DFFE_PP_/QN              u_egress.page[2]$_DFFE_PP_/D                     98/2         u_egress.index[2]$_DFFE_PP_ 85, _48472_ 56, _49672_ 53
top        draw and table              +39.3     u_bank3.data_forward_last$_DFFE_PP_/QN      u_bank3.u_draw.gap_offset[7]$_DFFE_PP_/D         98/2         u_bank3.data_forward_last$_DFFE_PP_ 70, _21228_ 66, _21151_ 59
top        decision and configuration  +216.0    u_port0/cfg_ack                             u_corridor_p0.top_cfg_rdata[15]$_DFFE_PP_/D      100/0        u_port0 454, rebuffer881 84, rebuffer1427 80
top        SRAM read and write         +131.8    u_mbist.bist_sel$_SDFF_PP0_/QN              u_profile_ram3.u_ram/wd_in[15]                   96/4         rebuffer4229 102, u_mbist.bist_sel$_SDFF_PP0_ 100, rebuffer2618 100
top        stream data                 +56.1     in3_tkeep[21]                               u_port3/in_tkeep[21]                             99/1         hold11402 40, input5775 17, in3_tkeep[21] 3
top        stream handshake            +60.2     out0_tready                                 u_port0/out_tready                               98/2         hold11506 34, input5806 18, out0_tready 3
top        register port               +207.4    u_regport.access_addr[1]$_DFFE_PP_/QN       clockgate$_220/ENA                               98/2         remap9386 73, u_regport.access_addr[1]$_DFFE_PP_ 66, remap9348 65
top        scan and memory test        +187.4    u_mbist.expected$_SDFF_PP0_/QN              u_mbist.mismatch[1]$_SDFF_PP0_/D                 95/5         _22814_ 104, u_mbist.expected$_SDFF_PP0_ 95, rebuffer1946 89
top        other                       +829.2    u_core_reset_sync.stage$_DFF_PN0_/QN        u_core_reset_sync.synced$_DFF_PN0_/D             100/0        u_core_reset_sync.stage$_DFF_PN0_ 92, _24319_ 19, net _01154_ 0
flat       held-entry update           +73.2     u_port0/u_held.held_pages[1]$_SDFF_PP0_/QN  u_port0/u_held.held_pages[9]$_SDFF_PP0_/D        99/1         u_port0/u_held.held_pages[1]$_SDFF_PP0_ 89, u_port0/_38689_ 71, u_port0/_43650_ 51
flat       draw and table              +39.9     u_bank3.data_forward_last$_DFFE_PP_/QN      u_bank3.u_draw.gap_offset[7]$_DFFE_PP_/D         98/2         u_bank3.data_forward_last$_DFFE_PP_ 70, _21228_ 66, _21151_ 59
flat       decision and configuration  +216.2    u_queue0.entry_valid[0]$_SDFF_PP0_/QN       clockgate$_218/ENA                               98/2         remap9402 72, remap9346 66, u_queue0.entry_valid[0]$_SDFF_PP0_ 61
flat       SRAM read and write         +131.7    u_mbist.bist_sel$_SDFF_PP0_/QN              u_profile_ram3.u_ram/wd_in[15]                   96/4         rebuffer4229 102, u_mbist.bist_sel$_SDFF_PP0_ 100, rebuffer2618 100
flat       stream data                 +32.3     in2_tkeep[16]                               u_port2/u_ingress.slot_bytes[0][4]$_DFFE_PP_/D   100/0        u_port2/_42061_ 38, u_port2/hold7584 35, u_port2/_42059_ 32
flat       stream handshake            +42.0     out0_tready                                 u_port0/u_egress.behind_bytes[0][0]$_DFFE_PP_/D  95/5         u_port0/_39409_ 46, u_port0/remap5316 36, hold11506 30
flat       register port               +207.4    u_regport.access_addr[1]$_DFFE_PP_/QN       clockgate$_220/ENA                               98/2         remap9386 73, u_regport.access_addr[1]$_DFFE_PP_ 66, remap9348 65
flat       scan and memory test        +173.0    u_port0/u_mbist.expected$_SDFF_PP0_/QN      u_port0/u_mbist.mismatch[1]$_SDFF_PP0_/D         96/4         u_port0/u_mbist.expected$_SDFF_PP0_ 101, u_port0/_54197_ 65, u_port0/_54203_ 61
flat       other                       +75.9     u_port2/u_egress.index[2]$_DFFE_PP_/QN      u_port2/u_egress.page[2]$_DFFE_PP_/D             98/2         u_port2/u_egress.index[2]$_DFFE_PP_ 85, u_port2/_48472_ 56, u_port2/_49672_ 53
=========  ==========================  ========  ==========================================  ===============================================  ===========  ==================================================================================

Run ``closure-2.0b``: the same make command at ``fce445b`` from a clean clone
with an empty build folder (SIGNOFF_CORES=10, from 21:10 UTC). Its DEF and
GDS of both levels equal ``closure-2.0``'s byte for byte. SIGNOFF PASS at
``kapiti_port`` (29 passed) and ``kapiti_rde`` (30 passed, 23:03 UTC); top
setup +51.3 ps (func SS), hold +14.6 ps (func FF), IR 1.772% at 245.8 mW.
The end of the working session stopped its own checks and the top's release
sign-off (which had passed 26 checks) before they finished, so the run was
repeated whole as ``closure-2.0c``.

Run ``closure-2.0c``, the release run of release 2.0: ``make -j2 signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=4`` at ``fce445b`` from a
clean clone with an empty build folder, 23:34 to 02:17 UTC. Its DEF, GDS
and final netlists of both levels equal ``closure-2.0``'s and
``closure-2.0b``'s byte for byte (MD5 of ``final.def`` ``5f7337e1`` and
``4da48f5c``, ``final.gds`` ``de8df1a6`` and ``9c106cc2``), and so do the
flow's own figures (the table in "Runs"). SIGNOFF PASS at ``kapiti_port``
(29 passed, setup +11.0 ps func SS, hold +12.2 ps func FF, IR 0.190% at
51.3 mW) and at ``kapiti_rde`` (30 passed, setup +51.3 ps, hold +14.6 ps,
IR 1.772% at 245.8 mW), with ``--record`` renewing ``runs/signoff.csv`` (the same figures as the
committed record).
The make's own steps that follow, ``sim-netlist`` and ``own-checks``, all
passed:
shift through all 72 chains (53,960 flops) and 16 in the partition alone,
the four-state reset of both levels, BIST at each of eight phases of
``mbist_en`` (2,567 cycles, all 40 SRAMs first written in one cycle); SLVT
8.22% and 14.85%; hold buffers 2.81% and 4.76%; flat timing in every mode
at SS and FF (func SS setup +32.3 ps, func FF hold +13.1 ps, shift FF hold
+13.3 ps); shift edges 471.4 ps at SS and 617.7 ps at FF; the own IR maps
(partition 0.190% func, 0.326% shift; top 1.053% func, 1.317% shift); pin
order of both neighbours (1,206 and 1,272 pins, MD5 ``59f2f1c0`` and
``4b0a5706``, equal to release 1.2's byte for byte); the hand-off's 33
files; the scan-input proof at both levels. The make ended with exit 0.
``make sim-mbist-faults-all`` on the same netlists: 40 of 40 SRAMs fail
BIST alone in their own group and lane.

Run ``release-2.0``: ``signoff run --release`` on ``closure-2.0c``'s
layouts, each level with its own ``--out``. ``kapiti_port``: SIGNOFF PASS,
30 passed (not applicable: antenna, rebuilt, levels, faults), each of its
125 figures equal to ``closure-2.0c``'s but the RTL simulation's wall time
(``rtl_simulation_s``). ``kapiti_rde``: SIGNOFF PASS, 31 passed (not applicable:
antenna, rebuilt, faults), each of its 132 figures equal to
``closure-2.0c``'s but ``rtl_simulation_s``. It ran from 01:49 to 02:37 UTC
with ``-j 8``, the partition's from 00:29 to 01:47 with ``-j 4`` beside the
make.

Excerpts of the release run ``closure-2.0c`` (check times left out). Partition,
``signoff/kapiti_port.toml``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        81 of 81 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       20 of 20 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kapiti_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, ``signoff/kapiti_rde.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    17 of 17 items passed
   PASS  frozen       3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        81 of 81 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       26 of 26 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kapiti_rde: 30 passed; not applicable: antenna, rebuilt, faults, record

The netlist simulations and the per-SRAM fault runs on its netlists:

.. code-block:: text

   RESET X PASS: 6 control outputs known for 600 cycles after reset
   SCAN PASS: 16 chains, 12666 flops, 2376 cycles
   MBIST PASS: 2565 cycles at each of 8 phases of mbist_en, 8 SRAMs first written in cycle 4
   RESET X PASS: 11 control outputs known for 600 cycles after reset
   SCAN PASS: 72 chains, 53960 flops, 2376 cycles
   MBIST PASS: 2567 cycles at each of 8 phases of mbist_en, 40 SRAMs first written in cycle 4
   MBIST FAULTS PASS: each of 40 SRAMs fails BIST alone, in its own group and lane

The release sign-off ``release-2.0``:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_rde: 31 passed; not applicable: antenna, rebuilt, faults

Run ``closure-2.0-top``: ``signoff run signoff/kapiti_rde.toml --only
crossings,slack,electrical,clocks,power,ir,constrained,exceptions,sdc`` at
commit ``fce445b`` on ``closure-2.0``'s layouts. All nine checks passed
(crossings 17 items, slack 81, electrical 25, clocks 26, power 4, IR 2,
constrained 33, exceptions 3, sdc 39). The other checks of the top were not
run with that configuration. Before it was stopped, ``closure-2.0`` had
passed at the top, on the same layouts: ``lock``, ``size``, ``structure``,
``design``, ``equiv``, ``frozen``, ``placement``, ``coverage``, ``bench``,
``rtl``, ``power``, ``gatesim``, ``grid``, ``parasitics``, ``electrical``,
``corners``, ``slack``, ``lvs`` and ``macros``; ``drc``, ``mutants``,
``faults``, ``levels``, ``goals`` and ``record`` had not run.

On the same layouts, outside the stopped make: ``make sim-mbist-faults-all``
(40 of 40 SRAMs fail BIST alone in their own group and lane), and ``make
-k sim-netlist own-checks`` (shift through 72 chains and 53,960 flops, the
four-state reset of both levels, BIST at eight phases of ``mbist_en`` in
2,567 cycles with all 40 SRAMs first written in one cycle, SLVT, hold
buffers, flat timing in every mode at SS and FF, shift edges, the own IR
maps of both workloads, pin order, hand-off contents and the scan-input
proof), all passed. The
hand-off's pin order files equal release 1.2's byte for byte (MD5
``59f2f1c0`` north, ``4b0a5706`` south).

Against release 1.2
-------------------

Every figure of release 1.2 (run ``closure-1.2``, 850 MHz) and release 2.0
(run ``closure-2.0c``, 1 GHz) that the targets name, as
``scripts/release_figures.py`` writes them from the two runs' sign-off
reports, own-check logs and make logs. Since the clocks differ, the last
column gives each figure's change rather than whether margin was kept.
Power is at each release's own clock with the same traffic per cycle. The
own top IR map of 2.0 takes each partition copy's current at its supply pins;
release 1.2's took it at one node a copy (1.045% with the pin model on
release 1.2's layout at 1 GHz, run record "Partition current at its supply
pins in the top's IR check"). The scan group ``scan_clk[4]`` has two flops
fewer, the top's BIST-start synchronizer, which release 1.2's ECO had made
scan flops.

.. code-block:: text

   python3 scripts/release_figures.py --changes \
     --release 1.2 <closure-1.2 build> <closure-1.2 make log> kapiti_port_eco kapiti_rde_eco \
     --release 2.0 <closure-2.0c build> <closure-2.0c make log> kapiti_port kapiti_rde

==============================================  =======================  =======================  ========
Figure                                          1.2                      2.0                      Change
==============================================  =======================  =======================  ========
partition setup slack, func SS (ps)             69.1                     11.0                     -58.1
partition hold slack, func SS (ps)              26.5                     32.1                     +5.620
partition setup slack, func TT (ps)             188.4                    126.3                    -62.1
partition hold slack, func TT (ps)              20.7                     22.1                     +1.435
partition setup slack, func FF (ps)             247.8                    179.8                    -68.0
partition hold slack, func FF (ps)              11.5                     12.2                     +0.686
partition setup slack, shift SS (ps)            1,579.4                  1,607.9                  +28.4
partition hold slack, shift SS (ps)             26.5                     32.1                     +5.620
partition setup slack, shift TT (ps)            1,684.5                  1,697.3                  +12.9
partition hold slack, shift TT (ps)             20.7                     22.1                     +1.435
partition setup slack, shift FF (ps)            1,743.5                  1,748.9                  +5.438
partition hold slack, shift FF (ps)             13.2                     12.2                     -1.004
partition setup slack, capture SS (ps)          1,415.6                  1,515.0                  +99.4
partition hold slack, capture SS (ps)           26.5                     32.1                     +5.620
partition setup slack, capture TT (ps)          1,560.7                  1,630.3                  +69.6
partition hold slack, capture TT (ps)           20.7                     22.1                     +1.435
partition setup slack, capture FF (ps)          1,634.2                  1,685.5                  +51.2
partition hold slack, capture FF (ps)           11.5                     12.2                     +0.686
partition setup slack, mbist SS (ps)            69.1                     11.0                     -58.1
partition hold slack, mbist SS (ps)             26.5                     32.1                     +5.620
partition setup slack, mbist TT (ps)            188.4                    126.3                    -62.1
partition hold slack, mbist TT (ps)             20.7                     22.1                     +1.435
partition setup slack, mbist FF (ps)            247.8                    179.8                    -68.0
partition hold slack, mbist FF (ps)             11.5                     12.2                     +0.686
top setup slack, func SS (ps)                   55.4                     51.3                     -4.017
top hold slack, func SS (ps)                    41.7                     30.5                     -11.1
top setup slack, func TT (ps)                   243.2                    154.4                    -88.8
top hold slack, func TT (ps)                    27.3                     23.1                     -4.257
top setup slack, func FF (ps)                   321.9                    209.2                    -112.7
top hold slack, func FF (ps)                    15.2                     14.6                     -0.563
top setup slack, shift SS (ps)                  2,098.8                  2,095.2                  -3.584
top hold slack, shift SS (ps)                   41.7                     38.1                     -3.556
top setup slack, shift TT (ps)                  2,345.6                  2,338.8                  -6.817
top hold slack, shift TT (ps)                   27.3                     25.6                     -1.716
top setup slack, shift FF (ps)                  2,472.7                  2,470.3                  -2.398
top hold slack, shift FF (ps)                   16.6                     13.4                     -3.216
top setup slack, capture SS (ps)                1,783.7                  1,690.9                  -92.8
top hold slack, capture SS (ps)                 41.7                     28.2                     -13.4
top setup slack, capture TT (ps)                2,113.1                  2,077.3                  -35.8
top hold slack, capture TT (ps)                 27.3                     23.2                     -4.124
top setup slack, capture FF (ps)                2,290.4                  2,281.7                  -8.699
top hold slack, capture FF (ps)                 15.2                     14.6                     -0.563
top setup slack, mbist SS (ps)                  55.4                     51.3                     -4.017
top hold slack, mbist SS (ps)                   41.7                     30.5                     -11.1
top setup slack, mbist TT (ps)                  243.2                    154.4                    -88.8
top hold slack, mbist TT (ps)                   27.3                     23.1                     -4.257
top setup slack, mbist FF (ps)                  321.9                    209.2                    -112.7
top hold slack, mbist FF (ps)                   15.2                     14.6                     -0.563
flat setup slack, func SS (ps)                  43.9                     32.3                     -11.6
flat hold slack, func SS (ps)                   27.4                     29.3                     +1.900
flat setup slack, func FF (ps)                  331.4                    205.3                    -126.1
flat hold slack, func FF (ps)                   13.2                     13.1                     -0.100
flat setup slack, shift SS (ps)                 1,773.1                  1,701.8                  -71.3
flat hold slack, shift SS (ps)                  42.0                     38.3                     -3.700
flat setup slack, shift FF (ps)                 2,297.3                  2,245.7                  -51.6
flat hold slack, shift FF (ps)                  14.3                     13.3                     -1.000
flat setup slack, capture SS (ps)               1,775.7                  1,652.8                  -122.9
flat hold slack, capture SS (ps)                27.4                     29.3                     +1.900
flat setup slack, capture FF (ps)               2,294.8                  2,267.6                  -27.2
flat hold slack, capture FF (ps)                13.2                     13.1                     -0.100
flat setup slack, mbist SS (ps)                 43.9                     32.3                     -11.6
flat hold slack, mbist SS (ps)                  27.4                     29.3                     +1.900
flat setup slack, mbist FF (ps)                 331.4                    205.3                    -126.1
flat hold slack, mbist FF (ps)                  13.2                     13.1                     -0.100
shift edges, smallest separation SS (ps)        430.0                    471.4                    +41.4
shift edges, smallest separation FF (ps)        594.4                    617.7                    +23.3
partition SLVT share (%)                        0.600                    8.220                    +7.620
partition hold buffers, share of cell area (%)  2.480                    2.810                    +0.330
partition IR drop, sign-off functional (%)      0.198                    0.190                    -0.009
partition IR drop, own map func (%)             0.200                    0.190                    -0.010
partition IR drop, own map shift (%)            0.317                    0.326                    +0.009
partition cells after layout                    42,372                   43,228                   +856.0
partition cell area (um2)                       7,794.9                  7,864.5                  +69.6
partition die area (um2)                        24,680.9                 24,680.9                 +0.000
partition power, functional workload (mW)       43.0                     51.3                     +8.235
top SLVT share (%)                              4.520                    14.8                     +10.3
top hold buffers, share of cell area (%)        3.570                    4.760                    +1.190
top IR drop, sign-off functional (%)            1.488                    1.772                    +0.285
top IR drop, own map func (%)                   1.700                    1.053                    -0.647
top IR drop, own map shift (%)                  1.114                    1.317                    +0.203
top cells after layout                          23,452                   24,502                   +1,050.0
top cell area (um2)                             3,207.8                  3,352.1                  +144.3
top die area (um2)                              146,677.1                146,677.1                +0.000
top power, functional workload (mW)             206.5                    245.8                    +39.3
scan_clk[0]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[1]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[2]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[3]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[4]: chains, flops a chain              8, 412 to 414            8, 412 to 412
shift through every chain                       72 chains, 53,962 flops  72 chains, 53,960 flops
bench segment cycles                            1                        1                        +0.000
bench decision cycles                           3.839                    3.839                    +0.000
bench latency cycles                            20                       20                       +0.000
bench mbist cycles                              2,567                    2,567                    +0.000
bench collide lost cycles                       0                        0                        +0.000
==============================================  =======================  =======================  ========
