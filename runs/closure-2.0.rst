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

==========  ===========  =========  ======  =====  =============  ============  =============
Trial       Commit       Level      Placed  Setup  Hold           Cell area um2  Hold buffers
==========  ===========  =========  ======  =====  =============  ============  =============
a0          ``b32d4e4``  partition  +45.6   +9.9   +10.1          7,890.4       2.90%
a0          ``b32d4e4``  top        -31.5   +10.8  +18.1          3,303.8       3.25%
a1          ``46aa07c``  partition  +28.9   +7.9   +13.1          7,860.7       3.03%
a1          ``46aa07c``  top        +48.2   +14.9  +18.0          3,273.9       3.25%
a2          ``81f6689``  partition  +28.9   +2.2   +13.1          7,861.3       3.03%
a2          ``81f6689``  top        +45.9   +17.9  +18.1          3,340.0       4.29%
a3          ``46d66cf``  partition  +32.3   +11.2  +13.2          7,942.7       3.57%
a3          ``46d66cf``  top        +53.0   +29.8  +18.1          3,351.6       4.42%
a4          ``b93dd5d``  partition  +50.1   +10.7  +13.1          7,864.5       2.81%
a4          ``b93dd5d``  top        +68.2   +26.8  +18.0          3,361.2       4.24%
==========  ===========  =========  ======  =====  =============  ============  =============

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
``kapiti_port`` (29 passed) and ``kapiti_rde`` (30 passed) with ``--record``;
top setup +51.3 ps (func SS), hold +14.6 ps (func FF), IR 1.772% at
245.8 mW. Its own checks were still running when this was written.
``signoff run --release``: SIGNOFF PASS at ``kapiti_port`` (30 passed, on
``closure-2.0``'s partition layout, the same bytes and configuration); the
top's was in its DRC, every earlier check passed.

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

Figures of ``closure-1.2`` and ``closure-2.0`` (the top's sign-off figures
from ``closure-2.0-top``), transcribed from their sign-off reports and own
checks. The full table of ``scripts/release_figures.py --changes`` needs both
levels' whole sign-off at one commit and is to come with it.

=============================================  ==================  ==================
Figure                                         1.2 (850 MHz)       2.0 (1 GHz)
=============================================  ==================  ==================
partition setup / hold, func SS (ps)           +69.1 / +26.5       +11.0 / +32.1
partition setup / hold, func FF (ps)           +247.8 / +11.5      +179.8 / +12.2
top setup / hold, func SS (ps)                 +55.4 / +41.7       +51.3 / +30.5
top setup / hold, func FF (ps)                 +321.9 / +15.2      +209.2 / +14.6
flat setup / hold, func SS (ps)                +43.9 / +27.4       +32.3 / +29.3
flat setup / hold, func FF (ps)                +331.4 / +13.2      +205.3 / +13.1
shift edges, SS / FF (ps)                      430 / 594           471.4 / 617.7
SLVT, partition / top                          0.60% / 4.52%       8.22% / 14.85%
hold buffers, partition / top                  2.48% / 3.57%       2.81% / 4.76%
power, func (mW), partition / top              43.0 / 206.5        51.3 / 245.8
IR drop sign-off, partition / top              0.198% / 1.488%     0.190% / 1.772%
IR drop own map func, partition / top          0.200% / 1.700%     0.190% / 1.053%
IR drop own map shift, partition / top         0.317% / 1.114%     0.326% / 1.317%
cells after layout, partition / top            42,372 / 23,452     43,228 / 24,502
cell area (um2), partition / top               7,794.9 / 3,207.8   7,864.5 / 3,352.1
outline (um2), partition / top                 24,681 / 146,677    24,681 / 146,677
=============================================  ==================  ==================


