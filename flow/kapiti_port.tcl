set top kapiti_port

# outline
# Standard cells (after the scan swap) and the eight SRAMs fill 53% of the
# core. The plan's 145 x 125 um partition sets the aspect ratio.
set utilization 0.53
# taps, port buffers and repair at placement may add up to 5 points
set utilization_growth 0.05
# Repair stays within 58% of the core, cells and SRAMs together (release 1.2
# ended at 56.1% routed).
set area_budget 58
set setup_margin 15
set aspect_ratio [expr {125.0 / 145.0}]
set core_margin 1.08

# macros
# Each pair faces a channel that takes 278 signal pins a level (two SRAMs
# side by side), about 12 um of M3 and M5 tracks at half use. Between the two
# halos 11 um are left, too narrow for tapped rows, so the channel carries
# wires only. The halo keeps rows, and so cells and taps, clear of the SRAM
# edges and their M4 pins.
set macro_master fakeram_256x64
set macro_halo 2.0
set pair_channel 15.0
set macro_pairs {
  {*u_bank0_ram0* *u_bank0_ram1* *u_bank0_ram2* *u_bank0_ram3*}
  {*u_bank1_ram0* *u_bank1_ram1* *u_bank1_ram2* *u_bank1_ram3*}
}

# pins
# The partition sits west of the centre as placed (ports 0 and 1) and is
# mirrored east of it (ports 2 and 3), so its east edge always faces the
# centre. The clock and reset take its north end, nearest the top's clock
# entry north of the centre. Test, decision and configuration pins take the
# stretch below the SRAM columns, next to the top's south corridor, which
# carries the outer partitions' buses and the test nets.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pins_north {in_tdata* in_tkeep* in_tlast in_tuser* in_tvalid in_tready}
set pins_south {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid out_tready}
set pins_east_north {clk rst_n}
set pins_east_south {test_mode scan_en scan_clk scan_in* scan_out* mbist_* dec_* cfg_*}
set pin_sides [list \
  [list north 0 1e6] $pins_north \
  [list south 0 1e6] $pins_south \
  [list east 0 1e6] [concat $pins_east_north $pins_east_south]]

# routed repair
# Flat timing reads hold inside the partition 4 to 6 ps worse than the
# partition alone, and sign-off read the SRAM input paths 1.9 ps below the
# flow's own extraction (8.5 against 10.4 ps at FF in a trial of release
# 1.1), so the routed layout keeps 13 ps.
set eco_hold_margin 13
# The configuration inputs reach u_regs by paths that bind both setup and
# hold. Padded for the 13 ps, they took the functional setup slack from
# +67.0 to +47.8 ps in that trial; the routed hold repair now keeps 65 ps of
# setup slack where it can (release 1.0 signed off with +64.3 ps).
set eco_setup_margin 65
# The tree and global-route repairs see the functional mode alone. The
# shift paths from scan_in, whose port budget counts from the shift tree's
# mean arrival, then got hold cells only where the functional budget asked
# for them, and sign-off read +2.6 ps at FF in release 1.0. The routed
# repair on extraction also sees shift mode. Repairing shift and capture
# from the tree on padded the configuration inputs for functional hold in
# a way the functional session did not, and cost the functional setup
# slack 50 ps (runs/hold-buffers.rst). Since the decision and configuration
# inputs' minimum delay in func is the top's measured earliest arrival, the
# tester's budget of 0 in capture asks for more hold there: release 2.1's
# first release run missed hold in capture at FF by 5.6 ps on five
# configuration paths, so the routed repair sees capture mode too.
set eco_repair_modes {func shift capture}
set test_ports {test_mode scan_en mbist_en}

# routing and rows
set min_layer M2
set max_layer M6
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.60
set picture_width 600

# power grid
# The partition's own share of the drop is 0.5%, from its M6 pins to the
# cells, so M5 runs at twice the kit's usual density (2.7 um pitch, 12% of
# the M5 tracks). The SRAMs' M4 rails join M5 straps of their own.
set pdn_pin_layer M6
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4

# scan
set scan_chains 16
set scan_clock scan_clk*
set scan_in scan_in
set scan_out scan_out
set scan_first_bit 0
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
