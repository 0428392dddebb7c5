Timing baseline of the 1 GHz grade
==================================

Run ``baseline-1ghz`` times release 1.2's RTL at the grade's clock before
anything else was changed: commit ``b32d4e4`` (release 1.2's ECO folded into
the sources, the core period at 1.000 ns, the budgets derived from it, the
SRAM's typical-view derate at 40%, the flow as in release 1.2). Both levels
were synthesized against 1.000 ns and placed in release 1.2's floorplan with
scan flops swapped in and stitched, clock gates, 5% OCV, 35 ps setup
uncertainty and the new derate. The top was placed against the views of the
partition that the same commit routed. Clocks are ideal at placement and
wires are estimated, so the table gives each class's standing before the
clock tree.

Release 1.2's routed layouts (run ``closure-1.2``, commit ``e743d11``) were
also timed at 1.000 ns with the grade's constraints, at both levels and in
the flat check. They show what the grade would miss if release 1.2's layouts
were kept.

Each endpoint counts in the class of its worst path (``make path-classes``,
``scripts/path_classes.tcl``, func mode at SS). A cell gives failing ends and
worst slack in ps. The CSV files behind the tables are in
``runs/path-classes/baseline-1ghz`` and ``runs/path-classes/release-1.2-at-1ghz``,
and the tables were written from them by ``scripts/path_classes_rst.py``.

==========================  ================  ==========  =============  ============  ============
Class                       Partition placed  Top placed  Partition 1.2  Top 1.2       Flat 1.2
==========================  ================  ==========  =============  ============  ============
held-entry update           0 / +83.0         no ends     67 / -69.5     no ends       140 / -60.0
draw and table              no ends           21 / -31.5  no ends        182 / -145.4  182 / -132.1
decision and configuration  0 / +59.3         0 / +174.1  0 / +2.0       0 / +66.6     0 / +67.4
SRAM read and write         0 / +292.4        0 / +165.4  0 / +102.8     0 / +71.6     0 / +71.7
stream data                 0 / +49.6         0 / +104.5  15 / -94.3     82 / -58.2    58 / -73.0
stream handshake            0 / +45.6         0 / +99.6   1129 / -90.5   16 / -59.9    1847 / -73.7
register port               no ends           0 / +359.6  no ends        0 / +117.3    0 / +117.3
scan and memory test        0 / +64.8         0 / +9.1    0 / +9.5       0 / +21.2     0 / +21.6
other                       0 / +72.5         0 / +840.9  68 / -106.9    0 / +824.7    232 / -106.8
==========================  ================  ==========  =============  ============  ============

Endpoints in all: partition 27,252, top 10,289 placed and 10,219 on
release 1.2's routed layout, flat 116,155. "Scan and memory test" holds paths into SI pins, the test ports and
the BIST controllers; "other" is everything that no pattern names (in the
partition the descriptors, the next-page table and free map, the egress
pointers and the statistics counters).

Worst paths
-----------

Placed at 1.000 ns (``baseline-1ghz``):

=========  ==========================  ========  ========================================  ===============================================  ===========  =====================================================================================
Run        Class                       Slack ps  Start                                     End                                              Cell/wire %  Largest steps (ps)
=========  ==========================  ========  ========================================  ===============================================  ===========  =====================================================================================
partition  held-entry update           +83.0     u_ingress.link_desc[4]$_DFFE_PP_/QN       u_held.held_pages[9]$_SDFF_PP0_/D                98/2         u_ingress.link_desc[4]$_DFFE_PP_ 71, _43545_ 64, _37350_ 61
partition  decision and configuration  +59.3     cfg_addr[6]                               u_regs.cfg_rdata[4]$_SDFF_PP0_/D                 99/1         _42302_ 62, _42303_ 46, _42304_ 36
partition  SRAM read and write         +292.4    u_buffer.u_bank0_ram3.u_ram/rd_out[55]    u_mbist.mismatch[3]$_SDFF_PP0_/D                 95/5         u_buffer.u_bank0_ram3.u_ram 305, _54307_ 75, _54308_ 66
partition  stream data                 +49.6     in_tkeep[18]                              u_ingress.slot_bytes[1][3]$_DFFE_PP_/D           100/0        _42061_ 40, _42018_ 36, _42017_ 33
partition  stream handshake            +45.6     out_tready                                u_egress.out_tuser[5]$_DFFE_PP_/D                91/9         _44206_ 57, rebuffer3209 38, rebuffer2033 26
partition  scan and memory test        +64.8     u_buffer.free_map[0][46]$_SDFFE_PP1P_/QN  scan_out[0]                                      88/12        u_buffer.free_map[0][46]$_SDFFE_PP1P_ 128, load_slew4618 50, output4588 42
partition  other                       +72.5     u_egress.index[1]$_DFFE_PP_/QN            u_egress.page[0]$_DFFE_PP_/D                     98/2         _48806_ 73, u_egress.index[1]$_DFFE_PP_ 72, _48807_ 57
top        draw and table              -31.5     u_bank3.data_forward_last$_DFFE_PP_/QN    u_bank3.u_draw.hold_random_high[13]$_DFFE_PP_/D  99/1         _25709_ 73, _21123_ 60, u_bank3.data_forward_last$_DFFE_PP_ 59
top        decision and configuration  +174.1    u_decode.cfg_valid[3]$_SDFF_PP0_/QN       u_corridor_p3.port_cfg_addr[3]$_DFFE_PP_/D       84/16        _21957_ 119, rebuffer7259 85, u_decode.cfg_valid[3]$_SDFF_PP0_ 84
top        SRAM read and write         +165.4    u_profile_ram3.u_ram/rd_out[50]           u_bank3.data_gap_span[8]$_DFFE_PP_/D             100/0        u_profile_ram3.u_ram 305, _28737_ 100, _28740_ 57
top        stream data                 +104.5    in0_tkeep[19]                             u_port0/in_tkeep[19]                             99/1         input4275 32, in0_tkeep[19] 2, net net4275 0
top        stream handshake            +99.6     u_port3/in_tready                         in3_tready                                       100/0        u_port3 615, output5224 43, net net5224 0
top        register port               +359.6    u_regport.access_addr[2]$_DFFE_PP_/QN     u_decode.seed[4]$_SDFFE_PP0P_/D                  93/7         _18958_ 95, _20090_ 76, rebuffer3859 72
top        scan and memory test        +9.1      scan_in[50]                               u_port3/scan_in[2]                               74/26        rebuffer738 33, rebuffer733 30, load_slew6629 30
top        other                       +840.9    u_core_reset_sync.stage$_DFF_PN0_/QN      u_core_reset_sync.synced$_DFF_PN0_/D             100/0        u_core_reset_sync.stage$_DFF_PN0_ 81, _24319_ 18, u_core_reset_sync.stage$_DFF_PN0_ 0
=========  ==========================  ========  ========================================  ===============================================  ===========  =====================================================================================

Release 1.2's routed layouts at 1.000 ns:

=========  ==========================  ========  =============================================  ===================================================  ===========  =========================================================================================
Run        Class                       Slack ps  Start                                          End                                                  Cell/wire %  Largest steps (ps)
=========  ==========================  ========  =============================================  ===================================================  ===========  =========================================================================================
partition  held-entry update           -69.5     u_held.entry_flow[3][8]$_DFFE_PP_/QN           u_egress_queue.stored_count[6]$_SDFF_PP0_/D          99/1         u_held.entry_flow[3][8]$_DFFE_PP_ 91, _38134_ 72, _38136_ 71
partition  decision and configuration  +2.0      cfg_addr[1]                                    u_regs.cfg_rdata[4]$_SDFF_PP0_/D                     99/1         _42583_ 61, _42576_ 38, _42575_ 32
partition  SRAM read and write         +102.8    u_mbist.element[2]$_SDFFE_PP0P_/QN             u_buffer.u_bank1_ram0.u_ram/wd_in[7]                 76/24        u_mbist.element[2]$_SDFFE_PP0P_ 126, net _14172_ 115, rebuffer2672 73
partition  stream data                 -94.3     in_tkeep[17]                                   u_ingress.slot_bytes[1][4]$_DFFE_PP_/D               99/1         _41965_ 50, _41911_ 46, _41909_ 35
partition  stream handshake            -90.5     out_tready                                     u_egress.out_tkeep[11]$_DFFE_PP_/D                   96/4         _39381_ 83, _39429_ 61, _39408_ 57
partition  scan and memory test        +9.5      u_buffer.free_map[0][61]$_SDFFE_PP1P_/QN       scan_out[6]                                          95/5         u_buffer.free_map[0][61]$_SDFFE_PP1P_ 140, load_slew3648 75, output3633 58
partition  other                       -106.9    u_regs.counter[3][0]$_SDFFE_PP0P_/QN           u_regs.counter[3][31]$_SDFFE_PP0P_/D                 100/0        u_regs.counter[3][0]$_SDFFE_PP0P_ 116, remap4109 66, remap4123 66
top        draw and table              -145.4    u_bank2.data_state[29]$_DFFE_PP_/QN            u_bank2.u_draw.hold_random_high[11]$_DFFE_PP_/D      88/12        u_bank2.data_state[29]$_DFFE_PP_ 149, _20120_ 88, _27209_ 75
top        decision and configuration  +66.6     u_regport.access_addr[2]$_DFFE_PP_/QN          u_queue1.entry_flow[19]$_DFFE_PP_/D                  99/1         u_regport.access_addr[2]$_DFFE_PP_ 89, _22901_ 65, _19453_ 65
top        SRAM read and write         +71.6     u_profile_ram2.u_ram/rd_out[50]                u_bank2.data_gap_span[8]$_DFFE_PP_/D                 99/1         u_profile_ram2.u_ram 305, _29781_ 146, _29777_ 60
top        stream data                 -58.2     in2_tkeep[17]                                  u_port2/in_tkeep[17]                                 98/2         input4413 25, in2_tkeep[17] 1, net net4413 0
top        stream handshake            -59.9     out2_tready                                    u_port2/out_tready                                   98/2         input4751 29, out2_tready 2, net net4751 1
top        register port               +117.3    u_regport.access_addr[2]$_DFFE_PP_/QN          clockgate$_221/ENA                                   99/1         u_regport.access_addr[2]$_DFFE_PP_ 89, remap7369 59, _19409_ 57
top        scan and memory test        +21.2     u_mbist.expected$_SDFF_PP0_/QN                 u_mbist.mismatch[7]$_SDFF_PP0_/D                     96/4         rebuffer2536 105, u_mbist.expected$_SDFF_PP0_ 95, rebuffer2529 91
top        other                       +824.7    u_core_reset_sync.stage$_DFF_PN0_/QN           u_core_reset_sync.synced$_DFF_PN0_/D                 100/0        u_core_reset_sync.stage$_DFF_PN0_ 96, _24538_ 21, net _01153_ 0
flat       held-entry update           -60.0     u_port0/u_held.released_pages[0]$_DFFE_PP_/QN  u_port0/u_egress_queue.stored_count[6]$_SDFF_PP0_/D  96/4         u_port0/u_held.released_pages[0]$_DFFE_PP_ 73, u_port0/_38608_ 60, u_port0/_38615_ 52
flat       draw and table              -132.1    u_bank2.data_forward_new$_DFFE_PP_/QN          u_bank2.u_draw.hold_random_high[11]$_DFFE_PP_/D      88/12        _27209_ 75, _21672_ 70, u_bank2.data_forward_new$_DFFE_PP_ 68
flat       decision and configuration  +67.4     u_regport.access_addr[2]$_DFFE_PP_/QN          u_queue1.entry_flow[19]$_DFFE_PP_/D                  99/1         u_regport.access_addr[2]$_DFFE_PP_ 89, _22901_ 65, _19453_ 65
flat       SRAM read and write         +71.7     u_profile_ram2.u_ram/rd_out[50]                u_bank2.data_gap_span[8]$_DFFE_PP_/D                 99/1         u_profile_ram2.u_ram 305, _29781_ 146, _29777_ 60
flat       stream data                 -73.0     in2_tkeep[17]                                  u_port2/u_ingress.slot_bytes[1][4]$_DFFE_PP_/D       99/1         u_port2/_41965_ 50, u_port2/_41911_ 46, u_port2/_41909_ 35
flat       stream handshake            -73.7     in3_tvalid                                     u_port3/u_ingress.desc_count[6]$_SDFF_PP1_/D         96/4         u_port3/remap4995 55, u_port3/_54177_ 54, u_port3/remap4984 45
flat       register port               +117.3    u_regport.access_addr[2]$_DFFE_PP_/QN          clockgate$_221/ENA                                   99/1         u_regport.access_addr[2]$_DFFE_PP_ 89, remap7369 59, _19409_ 57
flat       scan and memory test        +21.6     u_mbist.expected$_SDFF_PP0_/QN                 u_mbist.mismatch[7]$_SDFF_PP0_/D                     96/4         rebuffer2536 105, u_mbist.expected$_SDFF_PP0_ 95, rebuffer2529 91
flat       other                       -106.8    u_port2/u_regs.counter[3][0]$_SDFFE_PP0P_/QN   u_port2/u_regs.counter[3][31]$_SDFFE_PP0P_/D         100/0        u_port2/u_regs.counter[3][0]$_SDFFE_PP0P_ 116, u_port2/remap4109 66, u_port2/remap4123 66
=========  ==========================  ========  =============================================  ===================================================  ===========  =========================================================================================

Cells carry 88 to 100% of the delay on every worst path, so wires are not
the cause anywhere.

What it decides
---------------

- Draw and table (top): the only class that fails at placement, 21 ends at
  -31.5 ps, all in the draw's first stage (``u_bank*.u_draw``), whose
  forwarding select, xorshift and 16 x 9 product take 800 to 875 ps of
  logic. About half of that logic is RVT and LVT, so threshold swaps can
  reach the 30 to 60 ps that it needs without a change of footprint.
- Scan inputs (top): the paths from ``scan_in`` across the die to the far
  partitions' chains are timed in func mode at 250 ps, and at +9.1 ps they
  are the next worst. Once the tree is built they fail (-45.5 ps in trial
  ``a0`` after the tree), and a repair that goes by the worst end can do
  nothing on them with threshold swaps, so the top's repair stalls behind
  them. With ``scan_en`` held low no flop takes SI, so their setup check is
  false in func and mbist; ``check-scan-inputs`` proves that on the layout.
- Stream handshakes and stream data (partition): +45.6 and +49.6 ps at
  placement, with 91 and 100% cell delay. Release 1.2's layout misses them
  by 90 ps at 1 GHz because it was sized for 1.176 ns, not because the
  fan-out can't be met. No RTL change is planned for them (design review,
  case G4) unless routing shows otherwise.
- Held-entry update, decision and configuration, SRAM paths and the
  register port meet at placement with at least 59 ps. The statistics
  counters, which miss by 106.9 ps on release 1.2's layout, meet with
  72.5 ps once synthesized for the period.
- No class needs a change of the RTL or of the plan's pipeline at this
  point. The closure runs (``runs/closure-2.0.rst``) take the threshold
  policy and the scan-input exception first.
