Path classes of release 2.1
===========================

Release 2.1 adds spare groups at both levels and the REVISION register to
release 2.0, and takes the decision and configuration split derived from
release 2.0's measured arrivals ("Decision and configuration split from
measured arrivals"). Both levels were synthesized again, the partition
against the new split's budgets, and laid out again. This record compares
the setup paths of release 2.1's routed layouts by class with those of
release 2.0's release run ``closure-2.0c``.

The layouts are those of ``closure-2.1`` (commit ``72a8c7c``), release
2.1's first release run. It was stopped after the partition's sign-off
failed hold in capture mode on five configuration inputs (the same record,
section "Measured on release 2.1"), and commit ``8141ed3`` changes the
partition's routed repair for it.

Method
------

Each endpoint counts in the class of its worst path (``make path-classes``,
``scripts/path_classes.tcl``, func mode at SS), at the partition on its
database, at the top on its database with the partition's views, and flat
from both final netlists. Each level is timed with the flow's own
extraction in its folder (``kapiti_port_SS.spef``, ``kapiti_rde_SS.spef``),
as the tables of release 2.0 were, and with its release's own constraints.
The sessions ran one after another with four threads for the levels and one
for the flat design::

  make path-classes LAYOUT_BUILD=<closure-2.1 build> \
    CONSTRAINTS=<closure-2.1 clone>/constraints OWN_CHECKS_OUT=<scratch folder> THREADS=4
  make path-classes PATH_CLASSES_MODE=mbist <the same variables>

The "before" columns are the CSV files of ``runs/path-classes/closure-2.0``.
The same command on ``closure-2.0c``'s build with release 2.0's constraints
(commit ``fce445b``) wrote all three CSV files byte for byte as they are
kept there, so they are ``closure-2.0c``'s figures as well. The CSV files of
release 2.1 are in ``runs/path-classes/closure-2.1``, and the tables below
were written from both folders by ``scripts/path_classes_rst.py``.

Before and after
----------------

Func mode at SS, failing ends / worst slack in ps:

==========================  ==============  =============  ==========  ==========  ==========  ==========
Class                       2.0c partition  2.1 partition  2.0c top    2.1 top     2.0c flat   2.1 flat
==========================  ==============  =============  ==========  ==========  ==========  ==========
held-entry update           0 / +62.8       0 / +39.7      no ends     no ends     0 / +73.2   0 / +51.5
draw and table              no ends         no ends        0 / +39.3   0 / +48.1   0 / +39.9   0 / +50.6
decision and configuration  0 / +11.4       0 / +40.1      0 / +216.0  0 / +139.9  0 / +216.2  0 / +139.9
SRAM read and write         0 / +208.3      0 / +248.4     0 / +131.8  0 / +218.8  0 / +131.7  0 / +218.7
stream data                 0 / +25.6       0 / +36.4      0 / +56.1   0 / +21.8   0 / +32.3   0 / +2.9
stream handshake            0 / +45.0       0 / +51.8      0 / +60.2   0 / +31.4   0 / +42.0   0 / +12.3
register port               no ends         no ends        0 / +207.4  0 / +455.9  0 / +207.4  0 / +456.5
scan and memory test        0 / +62.9       0 / +61.6      0 / +187.4  0 / +188.2  0 / +173.0  0 / +164.6
other                       0 / +75.7       0 / +51.1      0 / +829.2  0 / +835.4  0 / +75.9   0 / +51.1
==========================  ==============  =============  ==========  ==========  ==========  ==========

Endpoints: partition 27,252 in both releases, top 10,220 and 10,219, flat
116,156 and 116,155. No class fails. The flat design's worst end in release
2.1 is +2.9 ps, against +32.3 ps in release 2.0.

Worst path of each class in release 2.1:

=========  ==========================  ========  ================================================  ====================================================  ===========  ======================================================================================
Run        Class                       Slack ps  Start                                             End                                                   Cell/wire %  Largest steps (ps)
=========  ==========================  ========  ================================================  ====================================================  ===========  ======================================================================================
partition  held-entry update           +39.7     u_decision.decision_flow[7]$_DFFE_PP_/QN          u_held.held_pages[9]$_SDFF_PP0_/D                     99/1         _38356_ 78, _38355_ 72, _38252_ 60
partition  decision and configuration  +40.1     cfg_addr[3]                                       u_regs.cfg_rdata[30]$_SDFF_PP0_/D                     99/1         _42672_ 78, _42673_ 68, remap5206 50
partition  SRAM read and write         +248.4    u_mbist.bist_sel$_SDFF_PP0_/QN                    u_buffer.u_bank0_ram2.u_ram/wd_in[49]                 94/6         rebuffer1247 117, u_mbist.bist_sel$_SDFF_PP0_ 103, rebuffer1800 74
partition  stream data                 +36.4     in_tkeep[19]                                      u_ingress.slot_bytes[1][2]$_DFFE_PP_/D                99/1         _41779_ 48, remap10141 36, remap10146 31
partition  stream handshake            +51.8     out_tready                                        u_egress.out_tdata[122]$_DFFE_PP_/D                   95/5         _45495_ 51, rebuffer9876 38, _45496_ 36
partition  scan and memory test        +61.6     u_egress_queue.storage[15][0]$_DFFE_PP_/QN        scan_out[8]                                           96/4         u_egress_queue.storage[15][0]$_DFFE_PP_ 86, output4187 65, rebuffer4223 44
partition  other                       +51.1     u_regs.counter[7][4]$_SDFFE_PP0P_/QN              u_regs.counter[7][30]$_SDFFE_PP0P_/D                  100/0        u_regs.counter[7][4]$_SDFFE_PP0P_ 82, remap6799 77, _43739_ 53
top        draw and table              +48.1     u_bank2.data_forward_last$_DFFE_PP_/QN            u_bank2.u_draw.duplicate_random_high[14]$_DFFE_PP_/D  97/3         u_bank2.data_forward_last$_DFFE_PP_ 56, _26537_ 52, _21468_ 50
top        decision and configuration  +139.9    u_queue0.entry_flow[0]$_DFFE_PP_/QN               clockgate$_217/ENA                                    95/5         u_queue0.entry_flow[0]$_DFFE_PP_ 92, remap7917 72, rebuffer2545 55
top        SRAM read and write         +218.8    u_mbist.bist_sel$_SDFF_PP0_/QN                    u_state_ram1.u_ram/wd_in[27]                          92/8         rebuffer2639 105, rebuffer2623 78, load_slew7302 73
top        stream data                 +21.8     in0_tkeep[16]                                     u_port0/in_tkeep[16]                                  100/0        input4551 32, hold12925 30, hold12924 29
top        stream handshake            +31.4     in0_tvalid                                        u_port0/in_tvalid                                     100/0        hold13527 33, hold9422 31, input4587 31
top        register port               +455.9    u_regport.access_addr[8]$_DFFE_PP_/QN             u_decode.seed[13]$_SDFFE_PP0P_/D                      97/3         _19287_ 79, _20246_ 76, u_regport.access_addr[8]$_DFFE_PP_ 69
top        scan and memory test        +188.2    u_mbist.expected$_SDFF_PP0_/QN                    u_mbist.mismatch[2]$_SDFF_PP0_/D                      95/5         u_mbist.expected$_SDFF_PP0_ 74, rebuffer2700 69, rebuffer2708 65
top        other                       +835.4    u_core_reset_sync.stage$_DFF_PN0_/QN              u_core_reset_sync.synced$_DFF_PN0_/D                  100/0        u_core_reset_sync.stage$_DFF_PN0_ 93, _24414_ 20, net _01154_ 0
flat       held-entry update           +51.5     u_port2/u_decision.decision_flow[7]$_DFFE_PP_/QN  u_port2/u_held.held_pages[9]$_SDFF_PP0_/D             99/1         u_port2/_38356_ 72, u_port2/_38355_ 67, u_port2/_38252_ 59
flat       draw and table              +50.6     u_bank2.data_forward_last$_DFFE_PP_/QN            u_bank2.u_draw.duplicate_random_high[14]$_DFFE_PP_/D  94/6         u_bank2.data_forward_last$_DFFE_PP_ 56, _21447_ 50, _26973_ 47
flat       decision and configuration  +139.9    u_queue0.entry_flow[0]$_DFFE_PP_/QN               clockgate$_217/ENA                                    95/5         u_queue0.entry_flow[0]$_DFFE_PP_ 92, remap7917 72, rebuffer2545 55
flat       SRAM read and write         +218.7    u_mbist.bist_sel$_SDFF_PP0_/QN                    u_state_ram1.u_ram/wd_in[27]                          92/8         rebuffer2639 105, rebuffer2623 78, load_slew7302 73
flat       stream data                 +2.9      in0_tkeep[16]                                     u_port0/u_ingress.slot_bytes[1][2]$_DFFE_PP_/D        99/1         u_port0/_41779_ 43, u_port0/_41777_ 34, input4551 32
flat       stream handshake            +12.3     in0_tvalid                                        u_port0/u_ingress.slot_data[1][188]$_DFFE_PP_/D       96/4         u_port0/_52874_ 54, u_port0/rebuffer3377 43, u_port0/hold7906 42
flat       register port               +456.5    u_regport.access_addr[8]$_DFFE_PP_/QN             u_decode.seed[13]$_SDFFE_PP0P_/D                      97/3         _19287_ 79, _20246_ 75, u_regport.access_addr[8]$_DFFE_PP_ 69
flat       scan and memory test        +164.6    u_port2/u_mbist.expected$_SDFF_PP0_/QN            u_port2/u_mbist.mismatch[2]$_SDFF_PP0_/D              96/4         u_port2/u_mbist.expected$_SDFF_PP0_ 118, u_port2/_54045_ 92, u_port2/rebuffer1832 79
flat       other                       +51.1     u_port0/u_regs.counter[7][4]$_SDFFE_PP0P_/QN      u_port0/u_regs.counter[7][30]$_SDFFE_PP0P_/D          100/0        u_port0/u_regs.counter[7][4]$_SDFFE_PP0P_ 82, u_port0/remap6799 77, u_port0/_43739_ 53
=========  ==========================  ========  ================================================  ====================================================  ===========  ======================================================================================

Release 2.0's worst paths are listed in "Closure of the 1 GHz grade",
section "Release run".

Classes that moved
------------------

No spare cell lies on any class's worst path in release 2.1. The spare
groups act only through placement and the clock trees, and no path below
can be pinned on them alone. The moves of more than 10 ps, with what the
paths show:

- Held-entry update, partition -23.1 ps, flat -21.7 ps. The worst path now
  starts at ``u_decision.decision_flow[7]`` (release 2.0:
  ``u_held.lookup_remove_q``) and its data arrives 20.7 ps later through 24
  cells of the new synthesis, with both clocks within 3 ps of release 2.0's.
  It carries no hold buffer.
- Decision and configuration, partition +28.7 ps. This is the new split.
  Release 2.0's worst end, ``cfg_wdata[4]`` to ``u_regs.hold_cap[5]``, lost
  its three hold buffers (110 ps) to the minimum input delay of 20 ps, and
  the configuration inputs now arrive at 463 ps in place of 589 ps. The new
  worst end, ``cfg_addr[3]`` to ``u_regs.cfg_rdata[30]``, has no hold
  buffer, but its read decode through ``remap5206``, ``_41950_`` and
  ``_41965_`` (an OR5 and two OR4, 139 ps) came out of the new synthesis
  about 100 ps slower than release 2.0's from the same port, so the
  partition kept 29 ps of the 126 ps that the split gave it (measured at the
  boundary in "Decision and configuration split from measured arrivals",
  section "Measured on release 2.1").
- Decision and configuration, top and flat -76.1 and -76.3 ps. The worst
  end is a clock gate's enable, ``u_queue0.entry_flow[0]`` to
  ``clockgate$_217/ENA`` (release 2.0: ``u_queue0.entry_valid[0]`` to
  ``clockgate$_218/ENA``, +216.2 ps flat). The gate's clock arrives at
  254 ps in place of 303 ps, with the launch unchanged at 415 ps, and the
  enable passes two repair buffers (``rebuffer2545`` and
  ``rebuffer10600``, 93 ps) that release 2.0's did not have. The partition
  pins of this class are at +203.1 ps (top's ``cfg_addr`` into
  ``u_port2``) and +361.5 ps (``u_port0/cfg_ack``) under the new views,
  against +269.3 and +216.0 ps.
- SRAM read and write, partition +40.1 ps, top and flat +87.0 ps. The worst
  paths still start at ``u_mbist.bist_sel`` and end at an SRAM's write data,
  with the same clocks within 16 ps. Their data arrives 35 ps (partition)
  and 91 ps (top) earlier through a differently buffered fanout of
  ``bist_sel``.
- Stream data, partition +10.8 ps. The new worst end, ``in_tkeep[19]`` to
  ``u_ingress.slot_bytes[1][2]``, meets a flop with a setup time 19.8 ps
  shorter than release 2.0's end. It carries one hold buffer as before
  (``hold9630``, 26 ps).
- Stream data, top -34.3 ps, flat -29.4 ps. Hold buffers: ``in0_tkeep[16]``
  passes two at the top (``hold12924`` and ``hold12925``, 57 ps) where
  release 2.0's worst end had one (39.6 ps), behind a ``BUFx2`` input
  buffer (31.5 ps) in place of a ``BUFx6f`` (17.1 ps), and the copy's
  clock pin is reached 17.8 ps earlier. The flat path adds the partition's
  own hold buffer ``hold9630`` (26 ps) and ends at +2.9 ps.
- Stream handshake, top -28.8 ps, flat -29.7 ps. Hold buffers again:
  ``in0_tvalid`` passes ``hold9422`` and ``hold13527`` at the top (63 ps)
  and ``hold7906`` in the partition (42 ps) on the flat path, where
  release 2.0's worst handshake path had one at the top (30 ps).
- Register port, top and flat +248.5 and +249.1 ps. Release 2.0's worst
  ends were clock gate enables reached from the register port's address
  (``u_regport.access_addr[1]`` to ``clockgate$_220/ENA``, 23 gate ends
  in the class). In release 2.1 the gates' worst paths start at the
  request queues, so 36 gate ends fall under decision and configuration
  and 3 remain here. The class's worst end is now ``u_decode.seed[13]``.
- Draw and table, flat +10.7 ps (top +8.8 ps). The worst path moved from
  bank 3's ``gap_offset`` to bank 2's ``duplicate_random_high``, its data
  arrives 58 ps earlier, and its capture clock 36 ps earlier.
- Other, partition and flat -24.6 and -24.8 ps. The worst end is now a
  statistics counter's carry, ``u_regs.counter[7][4]`` to
  ``u_regs.counter[7][30]`` (29 cells, data 36 ps later than release 2.0's
  ``u_egress.index`` to ``u_egress.page``), with 12 ps more clock
  reconvergence credit.

Memory test mode
----------------

The same command with ``PATH_CLASSES_MODE=mbist`` gives every class the
same worst slack and worst path as func mode, in both releases, at both
levels and flat. Only the count of scan and memory test ends grows, by the
``mbist_en`` ends (in release 2.1 partition 12,721 against 12,720 in func,
top 3,346 against 3,340, flat 54,090 against 54,084), and the register
port loses one end at the top. The CSV files are kept beside the func ones
as ``<scope>.mbist.csv`` for release 2.1 and
``closure-2.0c.<scope>.mbist.csv`` for release 2.0.

Release run ``closure-2.1b``
----------------------------

The release run that followed ``closure-2.1``, ``closure-2.1b`` at commit ``8141ed3``, was
timed by class the same way once its flow had written both levels, before
its sign-off (func mode only). Its partition gives the same worst path in
every class as ``closure-2.1``'s, and one end moves from other to decision
and configuration. Its top was laid out again on the partition's new views
and differs:

==========================  ===============  ===========  ================  ============
Class                       closure-2.1 top  2.1b top     closure-2.1 flat  2.1b flat   
==========================  ===============  ===========  ================  ============
held-entry update           no ends          no ends      0 / +51.5         0 / +51.5
draw and table              0 / +48.1        0 / +4.8     0 / +50.6         0 / +5.0
decision and configuration  0 / +139.9       0 / +104.0   0 / +139.9        0 / +104.4
SRAM read and write         0 / +218.8       0 / +136.6   0 / +218.7        0 / +136.4
stream data                 0 / +21.8        0 / +16.8    0 / +2.9          0 / +4.2
stream handshake            0 / +31.4        0 / +22.2    0 / +12.3         0 / +8.5
register port               0 / +455.9       0 / +420.9   0 / +456.5        0 / +421.3
scan and memory test        0 / +188.2       0 / +144.8   0 / +164.6        0 / +144.9
other                       0 / +835.4       0 / +833.9   0 / +51.1         0 / +51.1
==========================  ===============  ===========  ================  ============

The top's draw and table class is down to +4.8 ps (flat +5.0 ps) at
``u_bank3.u_draw.duplicate_last[0]`` to ``u_bank3.decision_duplicate``, an
end that had +56.6 ps in ``closure-2.1``. The path runs through a chain of
13 full adders whose last sum output takes 104.6 ps, then a hold buffer
(``hold15060``, 29 ps) before the capturing flop, whose clock arrives
52.9 ps before the launching flop's (23.7 ps of it given back as
reconvergence credit). The flat design's worst end is +4.2 ps (stream data,
``in3_tkeep[16]`` into ``u_port3``). The CSV files are kept in
``runs/path-classes/closure-2.1b``.

Not checked
-----------

- SS only, func and mbist modes. TT, FF and the test modes were not timed
  by class.
- The tables use the flow's extraction, not the sign-off's
  (``signoff/<level>/parasitics/SS.spef``), which sets its own via
  resistances. Release 2.0's sign-off read +11.0 ps at the partition's
  worst end where this table reads +11.4 ps.
- The top's level figures time the partitions by their views. The flat
  figures are the closer ones for the stream classes, where the top's
  stream data reads +21.8 ps and the flat +2.9 ps.
- ``closure-2.1b`` was timed in func mode only, before its sign-off had
  finished.
