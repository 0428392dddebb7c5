set top kapiti_rde
set block_master kapiti_port
set block_views [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build"}]/kapiti_port/kapiti_port
# the released partition's views, for stages after release 1.2's ECO
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}

# outline
# West to east: a strip for the register and test nets, partitions 0 and 1,
# the centre, partitions 2 and 3 (mirrored). The west strip turns about 240
# nets from the west pins into the corridor and band, at most about 120 across
# any level, which take 4 um of M3, M5 and M7 at half use. Under partition 1
# the corridor carries the 116 decision and configuration nets of port 0 and
# about 100 test nets beside the outer ports' pipeline registers (about 230
# flops). At the mouths of the partition channels about 500 nets cross inside
# the corridor, with the local wiring of the pipeline registers. A 12 um
# corridor offered about 530 horizontal tracks on M2, M4 and M6 after the
# router's reserve and overflowed there by 1,249 tracks, so it is 18 um. The band above holds the 1,204
# input port buffers and the clock and reset entry. It keeps the plan's 8 um
# (145 um less the 125 um partitions and the corridor), far more than the two
# rows of BUFx3 that each partition's span needs.
set core_margin 1.08
set west_strip 6.0
# Channels are 12 um at most. Each partition is placed 11.9 um east of the
# one before, which leaves room for the snap of its pins to the tracks.
set partition_channel_limit 12.0
set partition_channel 11.9
set corridor_height 18.0
set band_height 8.0
set partition_names {u_port0 u_port1 u_port2 u_port3}
set centre_utilization 0.53
# Repair stays within 77% of the core, cells and macros together (release
# 1.2 placed at 74%).
set area_budget 77
set setup_margin 15

# macros
# Each table pair's channel holds the draw pipelines of its two banks, so it
# is wide enough for rows with taps (14 um) between the two halos.
set macro_master fakeram_256x64
set macro_halo 2.0
set pair_channel 20.0
set macro_pairs {
  {*u_profile_ram0* *u_state_ram0* *u_profile_ram1* *u_state_ram1*}
  {*u_profile_ram2* *u_state_ram2* *u_profile_ram3* *u_state_ram3*}
}
set register_side_share 0.5

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pins_west {reg_clk reg_rst_n reg_* test_mode scan_en scan_clk* scan_in* scan_out* mbist_*}
set pins_centre {clk rst_n}

# modes repaired after the clock tree, and the routed repair
set repair_modes {func shift capture}
set test_ports {test_mode scan_en mbist_en}
# Release 1.0's top read +14.1 ps of hold at sign-off with a routed repair on
# extraction at 5 ps, only because the repair on global routes had padded
# ends that met its margin. Repairing only the ends that miss, a repair at
# 15 ps read +15.1 ps on the flow's extraction and +12.5 ps at sign-off, on
# an SRAM input (run hold-trial-g, runs/hold-buffers.rst), so it keeps 18 ps.
set eco_hold_margin 18

# Repair in three modes put 4,000 buffers (10% of the cell area) on hold,
# most of them on scan paths between flops whose clocks the tree balances
# against the partitions. The kit's delay cells, which the platform bars,
# are freed for hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing and rows
set min_layer M2
set max_layer M7
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.60
set picture_width 4000
set corridor_patterns {u_corridor_p0* u_corridor_p3*}

# power grid
# The M9 straps (vertical) are the block's supply pins, 2 um wide, with VDD and
# VSS alternating every 25 um. The bumps stand in four rows about 43.75 um
# apart, with the rails alternating from row to row and one bump on every M9
# strap of the row's rail, except where a pad would reach past the die's
# edge (the east VDD strap), so that neighbours in a row stand 50 um apart and
# neighbours in the next row 50.4 um. Each row lies on an M8 strap of its rail
# (BUMP_ROWS_VDD and BUMP_ROWS_VSS in own_checks.mk). With M8 every 12.5 um a
# pad met one M8 strap of its rail, and the top read 2.7% of drop at an
# estimated 297 mW. At 6.73 um, with the rows 6.5 pitches apart and two or
# three straps under each pad, it read 2.3%, and 1.5% with the SRAM rails
# below mended. M8 and M9 are 2 um wide, the widest they take. The first whole
# sign-off read 2.1% with 1.6 um straps and M7 every 10.8 um, 1.7% of it
# between the straps and the partitions' M6 pins, so M7 stands every 2.7 um at
# 0.544 um, its widest.
set pdn_pin_layer M9
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4
set pdn_m7_pitch 2.7
set pdn_m8_pitch 6.73
set pdn_upper_width 2.0
set bump_pitch 50.0
set bump_offset_x 12.5
set bump_offset_y 1.925
# The SRAM grid keeps the core straps 1.5 um from the SRAMs, inside their 2 um
# placement halo. At 2 um the M5 straps stopped 5 nm short of the vias to the
# rails just outside the halo and pdngen dropped those vias, which left the
# VDD rail below the profile RAMs and the VSS rail above the state RAMs
# without a via up over 43 um. That rail held the top's worst drop, 2.7%
# against 2.1% with its vias.
set sram_grid_halo 1.5

# scan
set scan_chains 8
set scan_clock scan_clk*
set scan_in scan_in
set scan_out scan_out
set scan_first_bit 64
set scan_enable scan_en
set scan_balance 0.05
# flops of the synchronizer wrappers, flat or hierarchical names
set sync_patterns {*u_*sync.* *u_*sync/*}

# clock gates instantiated in the RTL, whose test enables stay as written
set rtl_clock_gates {*u_clock_gate.u_icg}

# spare cells
# Groups take 2% of the placed cell area. Every register must have a group on
# its clock within 25 um; the stage aims at 20, since legalization and the
# tree's sizing still move cells.
set spare_share 0.02
set spare_aim 20.0
