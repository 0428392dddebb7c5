LAYOUT_BUILD ?= build
CONSTRAINTS ?= constraints
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OWN_CHECKS_OUT ?= $(LAYOUT_BUILD)/own-checks

# Two timer sessions run side by side, one thread each.
CHECK_JOBS ?= 2
SESSION_SECONDS ?= 1800
STA ?= sta -no_init -no_splash -exit -threads 1
OPENROAD ?= openroad -no_init -no_splash -exit -threads 1

own_checks_default_goal := $(.DEFAULT_GOAL)
own_port := $(LAYOUT_BUILD)/kapiti_port
own_rde := $(LAYOUT_BUILD)/kapiti_rde
own_lefs := $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
own_netlists := kapiti_port=$(own_port)/final.v kapiti_rde=$(own_rde)/final.v
own_limit = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
  signoff/$(1).limits.toml)

# targets of the specification that the sign-off does not measure
SLVT_LIMIT_PCT := 32
HOLD_BUFFER_LIMIT_PCT := 10
EDGE_LIMIT_PS := 300

.PHONY: own-checks check-slvt check-hold-buffers check-flat-timing check-shift-edges check-ir check-ir-shift check-ir-func bump-sources \
  own-checks-fail check-slvt-fails check-hold-buffers-fails check-flat-timing-fails check-shift-edges-fails check-ir-fails \
  check-ir-bumps-fails check-ir-pins-fails check-pin-order check-handoff check-pin-order-fails check-handoff-fails \
  check-scan-inputs check-scan-inputs-fails check-spares check-spares-fails check-revision-ties check-revision-ties-fails \
  check-floorplan-fails-on-unnamed-plain-flop

own-checks: check-slvt check-hold-buffers check-flat-timing check-shift-edges check-ir check-pin-order check-handoff \
  check-scan-inputs check-spares check-revision-ties

# cell mix of each level
check-slvt:
	python3 scripts/check_slvt.py $(own_lefs) --block kapiti_port --limit $(SLVT_LIMIT_PCT) $(own_netlists)

# Hold repair names its buffers hold<number>.
check-hold-buffers:
	python3 scripts/check_hold_buffers.py $(own_lefs) --block kapiti_port --pattern 'hold[0-9]*' \
	  --limit $(HOLD_BUFFER_LIMIT_PCT) $(own_netlists)

# timing across the levels, one session for each mode and corner
own_timer_env = TIMER="$(STA)" SESSION_SECONDS=$(SESSION_SECONDS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_DIR=$(own_rde) PORT_DIR=$(own_port)

check-flat-timing:
	$(own_timer_env) CONSTRAINTS=$(CONSTRAINTS) scripts/check_sessions.sh scripts/check_flat_timing.tcl \
	  $(OWN_CHECKS_OUT)/flat-timing $(CHECK_JOBS) $(foreach mode,func shift capture mbist,$(mode)_SS $(mode)_FF)

check-shift-edges:
	$(own_timer_env) CONSTRAINTS=$(CONSTRAINTS) EDGE_LIMIT_PS=$(EDGE_LIMIT_PS) scripts/check_sessions.sh \
	  scripts/check_shift_edges.tcl $(OWN_CHECKS_OUT)/shift-edges $(CHECK_JOBS) shift_SS shift_FF

# static drop of both rails in continuous shift and in the functional workload
# Power is taken at the typical corner (0.7 V). In shift every flop toggles in
# every cycle of its 250 MHz clock and the SRAM clocks are gated off, which
# leaves the 0.5 mW an SRAM. The functional workload needs the activity file
# of the testbench's workload run on the final netlist (FUNC_ACTIVITY), which
# sim-activity writes by default; without it the map is drawn with every flop at
# FUNC_ESTIMATE toggles a cycle and the check fails.
# At the top each partition copy draws its current at its own M6 supply pins,
# spread as in the partition's own run (pins). PARTITION_CURRENT=centre puts
# each copy's power on one node instead, as the check did up to release 1.2.
PARTITION_CURRENT ?= pins
SUPPLY_V ?= 0.7
# The top's bumps stand on every M9 strap of a row's rail, in rows 43.745 um
# apart with the rails alternating, each row on an M8 strap of its rail:
# neighbours in a row stand 50 um apart and those in the next row 50.4 um.
BUMP_PITCH_UM ?= 50
BUMP_SIZE_UM ?= 16
BUMP_ROWS_VDD ?= 19.83 107.32
BUMP_ROWS_VSS ?= 63.575 151.065
FUNC_ACTIVITY ?= $(SIM_ACTIVITY)
FUNC_ESTIMATE ?= 0.2
FUNC_SCOPE_kapiti_port ?= kapiti_tb/dut/u_port0
FUNC_SCOPE_kapiti_rde ?= kapiti_tb/dut
own_ir_mode_shift := shift
own_ir_mode_func := func
own_ir_sram_mw_shift := 0.5
# the specification's 4 mW at 850 MHz, scaled with the clock to 1 GHz
own_ir_sram_mw_func := 4.71
own_ir_flops_shift := 1.0
own_ir_flops_func := $(if $(FUNC_ACTIVITY),0.1,$(FUNC_ESTIMATE))
own_ir_bin_kapiti_port := 1
own_ir_bin_kapiti_rde := 2
own_ir_out = $(OWN_CHECKS_OUT)/ir

# $(1) level, $(2) workload
own_ir_env = LEVEL=$(1) WORKLOAD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(call level_dir,$(1))/final.def \
  SPEF=$(call level_dir,$(1))/$(1)_TT.spef SDC=$(CONSTRAINTS)/$(1)/$(own_ir_mode_$(2)).sdc OUT=$(own_ir_out) \
  SUPPLY_V=$(SUPPLY_V) SRAM_MW=$(own_ir_sram_mw_$(2)) FLOP_ACTIVITY=$(own_ir_flops_$(2)) \
  PORT_LEF=$(own_port)/kapiti_port.lef PORT_LIB=$(own_port)/kapiti_port_TT.lib PORT_POWER=$(own_ir_out)/kapiti_port.$(2).power \
  PARTITION_CURRENT=$(PARTITION_CURRENT) PORT_CURRENT=$(own_ir_out)/kapiti_port.$(2).pins.csv \
  BUMP_PITCH_UM=$(BUMP_PITCH_UM) BUMP_SIZE_UM=$(BUMP_SIZE_UM) \
  BUMP_ROWS_VDD='$(BUMP_ROWS_VDD)' BUMP_ROWS_VSS='$(BUMP_ROWS_VSS)' \
  $(if $(filter func,$(2)),$(if $(FUNC_ACTIVITY),ACTIVITY_FILE=$(FUNC_ACTIVITY) ACTIVITY_SCOPE=$(FUNC_SCOPE_$(1))))
own_ir_unverified = $(if $(and $(filter func,$(1)),$(if $(FUNC_ACTIVITY),,x)),\
  --unverified "no workload activity file (every flop at $(FUNC_ESTIMATE) toggles a cycle)")

# $(1) level, $(2) workload
own_ir_level = rm -f $(own_ir_out)/$(1).$(2).*; \
  env $(call own_ir_env,$(1),$(2)) timeout $(SESSION_SECONDS) $(OPENROAD) scripts/check_ir.tcl \
    > $(own_ir_out)/$(1).$(2).log 2>&1; \
  grep -E '^(FAIL|power|sources|analysis) ' $(own_ir_out)/$(1).$(2).log; \
  python3 scripts/check_ir_map.py --name "$(1) $(2)" --supply $(SUPPLY_V) --limit $(call own_limit,$(1)) \
    --bin $(own_ir_bin_$(1)) --out $(own_ir_out)/$(1).$(2) $(call own_ir_unverified,$(2)) \
    VDD=$(own_ir_out)/$(1).$(2).VDD.voltage.csv VSS=$(own_ir_out)/$(1).$(2).VSS.voltage.csv

check-ir: check-ir-shift check-ir-func
check-ir-func: $(if $(and $(FUNC_ACTIVITY),$(filter $(SIM_ACTIVITY),$(FUNC_ACTIVITY))),sim-activity)

# The partition runs first, since each copy of it draws its own run's power and pin map at the top.
check-ir-shift check-ir-func: check-ir-%:
	@mkdir -p $(own_ir_out)
	@status=0; \
	$(call own_ir_level,kapiti_port,$*) || status=1; \
	$(call own_ir_level,kapiti_rde,$*) || status=1; \
	exit $$status

# the sign-off's feed points under the bumps, from the top's grid
bump-sources: $(own_rde)/pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(own_rde)/pdn.def --pitch $(BUMP_PITCH_UM) --size $(BUMP_SIZE_UM) \
	  --rows VDD='$(BUMP_ROWS_VDD)' --rows VSS='$(BUMP_ROWS_VSS)' --toml signoff/kapiti_rde.toml

# hand-off: the top's pin order against the floorplan's pins, and every file of the contents list
HANDOFF ?= $(LAYOUT_BUILD)/handoff
own_pin_order = north=$(1)/pin_order_north.txt south=$(1)/pin_order_south.txt

check-pin-order:
	python3 scripts/check_pin_order.py --floorplan $(own_rde)/floorplan.def $(call own_pin_order,$(HANDOFF)/kapiti_rde)

own_handoff_check = python3 scripts/check_handoff.py --list doc/handoff_contents.txt --revision kapiti_rde/kapiti_rde_spares.txt

check-handoff:
	$(own_handoff_check) $(HANDOFF)

# first cells behind the inputs that change with no fixed relation to their
# clock, for runs/async-inputs.rst
.PHONY: async-inputs
async_inputs_kapiti_port := rst_n test_mode scan_en mbist_en
async_inputs_kapiti_rde := reg_req reg_write reg_addr* reg_wdata* rst_n reg_rst_n test_mode scan_en mbist_en

async-inputs:
	DESIGN=$(own_port)/final.odb PORTS='$(async_inputs_kapiti_port)' OUT=runs/async-inputs/kapiti_port.tsv \
	  $(PNR) scripts/input_fanout.tcl
	DESIGN=$(own_rde)/final.odb PORTS='$(async_inputs_kapiti_rde)' OUT=runs/async-inputs/kapiti_rde.tsv \
	  $(PNR) scripts/input_fanout.tcl

# Each check must fail on a bad input, and for that reason. The bad inputs are
# made from the partition's final layout and the committed constraints.
own_bad := $(OWN_CHECKS_OUT)/bad

own-checks-fail: check-slvt-fails check-hold-buffers-fails check-flat-timing-fails check-shift-edges-fails check-ir-fails \
  check-ir-bumps-fails check-ir-pins-fails check-pin-order-fails check-handoff-fails check-scan-inputs-fails \
  check-spares-fails check-revision-ties-fails check-floorplan-fails-on-unnamed-plain-flop

# every RVT cell of the partition turned SLVT
check-slvt-fails:
	@mkdir -p $(own_bad)/slvt
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(own_port)/final.v > $(own_bad)/slvt/final.v
	! python3 scripts/check_slvt.py $(own_lefs) --limit $(SLVT_LIMIT_PCT) kapiti_port=$(own_bad)/slvt/final.v \
	  > $(own_bad)/slvt/check.log 2>&1
	grep '^FAIL slvt kapiti_port: [0-9.]*% of' $(own_bad)/slvt/check.log

# the partition with 12,000 more hold buffers, about 1,200 um2
check-hold-buffers-fails:
	@mkdir -p $(own_bad)/hold
	sed '/^endmodule/,$$d' $(own_port)/final.v > $(own_bad)/hold/final.v
	seq 100001 112000 | sed 's/.*/ BUFx4_ASAP7_75t_R hold& (.A(clk),\n    .Y());/' >> $(own_bad)/hold/final.v
	echo endmodule >> $(own_bad)/hold/final.v
	! python3 scripts/check_hold_buffers.py $(own_lefs) --pattern 'hold[0-9]*' --limit $(HOLD_BUFFER_LIMIT_PCT) \
	  kapiti_port=$(own_bad)/hold/final.v > $(own_bad)/hold/check.log 2>&1
	grep '^FAIL hold-buffers kapiti_port: [0-9.]*% of' $(own_bad)/hold/check.log

# functional constraints with the core period cut from 1,000 to 500 ps
check-flat-timing-fails:
	@rm -rf $(own_bad)/timing; mkdir -p $(own_bad)/timing/constraints
	cp -r $(CONSTRAINTS)/kapiti_rde $(own_bad)/timing/constraints/
	sed -i 's/^set core_period 1000$$/set core_period 500/' $(own_bad)/timing/constraints/kapiti_rde/functional.sdc
	grep -q '^set core_period 500$$' $(own_bad)/timing/constraints/kapiti_rde/functional.sdc
	! $(own_timer_env) CONSTRAINTS=$(own_bad)/timing/constraints scripts/check_sessions.sh scripts/check_flat_timing.tcl \
	  $(own_bad)/timing/sessions 1 func_SS > $(own_bad)/timing/check.log 2>&1
	cat $(own_bad)/timing/check.log
	grep '^FAIL flat-timing func SS: setup -' $(own_bad)/timing/check.log

# shift constraints with shift_p2 rising 200 ps after shift_p0
check-shift-edges-fails:
	@rm -rf $(own_bad)/edges; mkdir -p $(own_bad)/edges/constraints
	cp -r $(CONSTRAINTS)/kapiti_rde $(own_bad)/edges/constraints/
	sed -i 's/-name shift_p2 -period 4000 -waveform {800 1200}/-name shift_p2 -period 4000 -waveform {200 600}/' \
	  $(own_bad)/edges/constraints/kapiti_rde/shift.sdc
	grep -q 'waveform {200 600}' $(own_bad)/edges/constraints/kapiti_rde/shift.sdc
	! $(own_timer_env) CONSTRAINTS=$(own_bad)/edges/constraints EDGE_LIMIT_PS=$(EDGE_LIMIT_PS) scripts/check_sessions.sh \
	  scripts/check_shift_edges.tcl $(own_bad)/edges/sessions 1 shift_SS > $(own_bad)/edges/check.log 2>&1
	cat $(own_bad)/edges/check.log
	grep '^FAIL shift-edges shift SS: smallest separation' $(own_bad)/edges/check.log

# the partition in shift with 100 mW an SRAM
check-ir-fails:
	@rm -rf $(own_bad)/ir; mkdir -p $(own_bad)/ir
	env $(call own_ir_env,kapiti_port,shift) SRAM_MW=100 OUT=$(own_bad)/ir timeout $(SESSION_SECONDS) $(OPENROAD) \
	  scripts/check_ir.tcl > $(own_bad)/ir/kapiti_port.shift.log 2>&1
	! python3 scripts/check_ir_map.py --name "kapiti_port shift" --supply $(SUPPLY_V) --limit $(call own_limit,kapiti_port) \
	  --out $(own_bad)/ir/kapiti_port.shift VDD=$(own_bad)/ir/kapiti_port.shift.VDD.voltage.csv \
	  VSS=$(own_bad)/ir/kapiti_port.shift.VSS.voltage.csv > $(own_bad)/ir/check.log 2>&1
	cat $(own_bad)/ir/check.log
	grep '^FAIL ir-drop kapiti_port shift: worst' $(own_bad)/ir/check.log

# The top with each VSS row moved next to a VDD row, which puts bumps of the
# two rails 25.2 um apart on neighbouring straps as the former map did, then
# with a VSS row on a VDD strap.
check-ir-bumps-fails:
	@rm -rf $(own_bad)/bumps; mkdir -p $(own_bad)/bumps
	! env $(call own_ir_env,kapiti_rde,shift) BUMP_ROWS_VSS='23.195 110.685' OUT=$(own_bad)/bumps \
	  timeout $(SESSION_SECONDS) $(OPENROAD) scripts/check_ir.tcl > $(own_bad)/bumps/dense.log 2>&1
	grep '^FAIL ir-drop kapiti_rde shift: VDD bump at (.*) and VSS bump at (.*) um stand 25.23 um apart, not 50$$' \
	  $(own_bad)/bumps/dense.log
	! env $(call own_ir_env,kapiti_rde,shift) BUMP_ROWS_VSS='60.21 151.065' OUT=$(own_bad)/bumps \
	  timeout $(SESSION_SECONDS) $(OPENROAD) scripts/check_ir.tcl > $(own_bad)/bumps/off-strap.log 2>&1
	grep '^FAIL ir-drop kapiti_rde shift: VSS bump row at y = 60.21 um lies on no VSS M8 strap$$' \
	  $(own_bad)/bumps/off-strap.log

# the top in shift without the partition's pin map, then with one VDD stretch
# of the map drawing 1 mW more
check-ir-pins-fails:
	@rm -rf $(own_bad)/ir-pins; mkdir -p $(own_bad)/ir-pins
	! env $(call own_ir_env,kapiti_rde,shift) PARTITION_CURRENT=pins PORT_CURRENT=$(own_bad)/ir-pins/none.csv \
	  OUT=$(own_bad)/ir-pins timeout $(SESSION_SECONDS) $(OPENROAD) scripts/check_ir.tcl > $(own_bad)/ir-pins/missing.log 2>&1
	grep '^FAIL ir-drop: missing input .*/ir-pins/none.csv' $(own_bad)/ir-pins/missing.log
	awk -F, -v OFS=, 'NR == 2 { $$7 += 1 } { print }' $(own_ir_out)/kapiti_port.shift.pins.csv > $(own_bad)/ir-pins/pins.csv
	! cmp -s $(own_ir_out)/kapiti_port.shift.pins.csv $(own_bad)/ir-pins/pins.csv
	! env $(call own_ir_env,kapiti_rde,shift) PARTITION_CURRENT=pins PORT_CURRENT=$(own_bad)/ir-pins/pins.csv \
	  OUT=$(own_bad)/ir-pins timeout $(SESSION_SECONDS) $(OPENROAD) scripts/check_ir.tcl > $(own_bad)/ir-pins/total.log 2>&1
	grep '^current kapiti_rde shift: VDD map' $(own_bad)/ir-pins/total.log
	grep "^FAIL ir-drop kapiti_rde shift: the partition's VDD pin map draws [0-9.]* mW, its power is" $(own_bad)/ir-pins/total.log

# the routed top with in0_tdata[0] 10 um east, then pin order files with a
# south pin dropped and a north pin added
check-pin-order-fails:
	@rm -rf $(own_bad)/pins; mkdir -p $(own_bad)/pins/moved $(own_bad)/pins/good
	sed '/^ *- in0_tdata\[0\] + NET /,/FIXED/s/FIXED ( \([0-9]\)/FIXED ( 1\1/' $(own_rde)/final.def > $(own_bad)/pins/final.def
	! cmp -s $(own_rde)/final.def $(own_bad)/pins/final.def
	python3 scripts/pin_order.py $(own_bad)/pins/final.def \
	  --north $(own_bad)/pins/moved/pin_order_north.txt --south $(own_bad)/pins/moved/pin_order_south.txt
	! python3 scripts/check_pin_order.py --floorplan $(own_rde)/floorplan.def $(call own_pin_order,$(own_bad)/pins/moved) \
	  > $(own_bad)/pins/moved.log 2>&1
	cat $(own_bad)/pins/moved.log
	grep '^FAIL pin-order north: in0_tdata\[0\] moved from M[0-9]* at' $(own_bad)/pins/moved.log
	grep '^FAIL pin-order north: 1 moved, 0 missing, 0 extra' $(own_bad)/pins/moved.log
	python3 scripts/pin_order.py $(own_rde)/final.def \
	  --north $(own_bad)/pins/good/pin_order_north.txt --south $(own_bad)/pins/good/pin_order_south.txt
	sed -i '2d' $(own_bad)/pins/good/pin_order_south.txt
	echo 'spare_in M5 900.000 0.024' >> $(own_bad)/pins/good/pin_order_north.txt
	! python3 scripts/check_pin_order.py --floorplan $(own_rde)/floorplan.def $(call own_pin_order,$(own_bad)/pins/good) \
	  > $(own_bad)/pins/edited.log 2>&1
	cat $(own_bad)/pins/edited.log
	grep '^FAIL pin-order north: spare_in extra' $(own_bad)/pins/edited.log
	grep '^FAIL pin-order south: .* missing, the floorplan has it' $(own_bad)/pins/edited.log

# the built hand-off, linked, with the top's TT parasitics taken out, a stray
# file put in and the partition's spare list cut to its header
# The spare list is a hard link, so it is removed before the cut copy is written.
check-handoff-fails:
	@rm -rf $(own_bad)/handoff; mkdir -p $(own_bad)
	cp -rl $(HANDOFF) $(own_bad)/handoff
	rm $(own_bad)/handoff/kapiti_rde/kapiti_rde_TT.spef
	echo stray > $(own_bad)/handoff/kapiti_rde/notes.txt
	rm $(own_bad)/handoff/kapiti_port/kapiti_port_spares.txt
	head -2 $(HANDOFF)/kapiti_port/kapiti_port_spares.txt > $(own_bad)/handoff/kapiti_port/kapiti_port_spares.txt
	! $(own_handoff_check) $(own_bad)/handoff > $(own_bad)/handoff.log 2>&1
	cat $(own_bad)/handoff.log
	grep '^FAIL handoff: kapiti_rde/kapiti_rde_TT.spef missing' $(own_bad)/handoff.log
	grep '^FAIL handoff: kapiti_rde/notes.txt extra' $(own_bad)/handoff.log
	grep '^FAIL handoff: kapiti_port/kapiti_port_spares.txt lists no spare cells' $(own_bad)/handoff.log

# proof behind the false setup paths from the top's scan inputs in func and
# mbist: they reach only SI pins, and every SE hangs on scan_en
check-scan-inputs:
	LEVEL=kapiti_port DESIGN=$(own_port)/final.odb LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_scan_inputs.tcl \
	  > $(OWN_CHECKS_OUT)/scan-inputs.kapiti_port.log 2>&1; status=$$?; grep '^\(PASS\|FAIL\) scan-inputs' $(OWN_CHECKS_OUT)/scan-inputs.kapiti_port.log; [ $$status -eq 0 ]
	LEVEL=kapiti_rde DESIGN=$(own_rde)/final.odb LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_scan_inputs.tcl \
	  > $(OWN_CHECKS_OUT)/scan-inputs.kapiti_rde.log 2>&1; status=$$?; grep '^\(PASS\|FAIL\) scan-inputs' $(OWN_CHECKS_OUT)/scan-inputs.kapiti_rde.log; [ $$status -eq 0 ]

# the routed top with scan_in[0] also driving a flop's D pin
check-scan-inputs-fails:
	@rm -rf $(own_bad)/scan-inputs; mkdir -p $(own_bad)/scan-inputs
	LEVEL=kapiti_rde DESIGN=$(own_rde)/final.odb SCRATCH=$(own_bad)/scan-inputs/final.odb LAYOUT_BUILD=$(LAYOUT_BUILD) \
	  $(PNR) scripts/scan_input_bad.tcl > $(own_bad)/scan-inputs/bad.log 2>&1
	! LEVEL=kapiti_rde DESIGN=$(own_bad)/scan-inputs/final.odb LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_scan_inputs.tcl \
	  > $(own_bad)/scan-inputs/check.log 2>&1
	grep '^FAIL scan-inputs: scan_in\[0\] reaches .*/D ' $(own_bad)/scan-inputs/check.log

# spare groups of both levels and the top's REVISION ties, on the routed
# layouts unless SPARES_STAGE names another stage (spares)
SPARES_STAGE ?= final
REVISION_VALUE ?= 0x0201

# $(1) level, $(2) database, $(3) log
own_spares_run = LEVEL=$(1) DESIGN=$(2) LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_spares.tcl > $(3) 2>&1
own_revision_run = LEVEL=kapiti_rde DESIGN=$(1) REVISION_VALUE=$(REVISION_VALUE) LAYOUT_BUILD=$(LAYOUT_BUILD) \
  $(PNR) scripts/check_revision_ties.tcl > $(2) 2>&1

check-spares:
	@mkdir -p $(OWN_CHECKS_OUT)
	@status=0; \
	for level in kapiti_port kapiti_rde; do \
	  $(call own_spares_run,$$level,$(LAYOUT_BUILD)/$$level/$(SPARES_STAGE).odb,$(OWN_CHECKS_OUT)/spares.$$level.log) || status=1; \
	  grep -E '^(PASS|FAIL|spare-flops) ' $(OWN_CHECKS_OUT)/spares.$$level.log \
	    || { echo "FAIL spares $$level: no verdict, see $(OWN_CHECKS_OUT)/spares.$$level.log"; status=1; }; \
	done; \
	exit $$status

check-revision-ties:
	@mkdir -p $(OWN_CHECKS_OUT)
	@status=0; \
	$(call own_revision_run,$(own_rde)/$(SPARES_STAGE).odb,$(OWN_CHECKS_OUT)/revision-ties.log) || status=1; \
	grep -E '^(PASS|FAIL|revision-ties) ' $(OWN_CHECKS_OUT)/revision-ties.log \
	  || { echo "FAIL revision-ties: no verdict, see $(OWN_CHECKS_OUT)/revision-ties.log"; status=1; }; \
	exit $$status

# Three copies of the routed partition, each with one fault: a spare gate's
# output driving a new inverter, a spare flop 100 um away from its group, and
# a spare gate's input taken off its tie. Each must fail on its own check alone.
own_spare_bad := $(own_bad)/spares
own_spare_find = 'foreach inst [$$block getInsts] {' \
  '  if {[string match $(1) [$$inst getName]]} { set spare $$inst; break }' '}'

check-spares-fails:
	@rm -rf $(own_spare_bad); mkdir -p $(own_spare_bad)
	printf '%s\n' 'read_db $(own_port)/final.odb' 'set block [ord::get_db_block]' $(call own_spare_find,spare_*_nand2) \
	  'set net [odb::dbNet_create $$block eco_net]' \
	  'set load [odb::dbInst_create $$block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_load]' \
	  '$$spare setDoNotTouch 0' '[$$spare findITerm Y] connect $$net' '$$spare setDoNotTouch 1' \
	  '[$$load findITerm A] connect $$net' \
	  '$$load setLocation {*}[$$spare getLocation]' '$$load setPlacementStatus PLACED' \
	  'puts "[$$spare getName]/Y drives eco_net into eco_load/A"' 'write_db $(own_spare_bad)/output.odb' \
	  > $(own_spare_bad)/output.tcl
	$(PNR) $(own_spare_bad)/output.tcl > $(own_spare_bad)/output.edit.log 2>&1
	grep '/Y drives eco_net' $(own_spare_bad)/output.edit.log
	! $(call own_spares_run,kapiti_port,$(own_spare_bad)/output.odb,$(own_spare_bad)/output.log)
	grep '^FAIL spare-outputs kapiti_port: spare_[0-9]*_nand2/Y drives eco_net$$' $(own_spare_bad)/output.log
	grep '^FAIL spares kapiti_port: spare-outputs$$' $(own_spare_bad)/output.log
	printf '%s\n' 'read_db $(own_port)/final.odb' 'set block [ord::get_db_block]' 'set core [$$block getCoreArea]' \
	  'set step [expr {100 * [$$block getDbUnitsPerMicron]}]' 'foreach inst [$$block getInsts] {' \
	  '  if {![string match spare_*_dff0 [$$inst getName]]} { continue }' \
	  '  lassign [$$inst getLocation] x y' \
	  '  set dx [expr {$$x - [$$core xMin] > [$$core xMax] - $$x ? [$$core xMin] - $$x : [$$core xMax] - $$x}]' \
	  '  set dy [expr {$$y - [$$core yMin] > [$$core yMax] - $$y ? [$$core yMin] - $$y : [$$core yMax] - $$y}]' \
	  '  if {hypot($$dx, $$dy) >= $$step} { set spare $$inst; break }' '}' \
	  'set scale [expr {$$step / hypot($$dx, $$dy)}]' \
	  '$$spare setLocation [expr {round($$x + $$dx * $$scale)}] [expr {round($$y + $$dy * $$scale)}]' \
	  'puts "[$$spare getName] moved from $$x $$y to [$$spare getLocation]"' 'write_db $(own_spare_bad)/moved.odb' \
	  > $(own_spare_bad)/moved.tcl
	$(PNR) $(own_spare_bad)/moved.tcl > $(own_spare_bad)/moved.edit.log 2>&1
	grep '_dff0 moved from' $(own_spare_bad)/moved.edit.log
	! $(call own_spares_run,kapiti_port,$(own_spare_bad)/moved.odb,$(own_spare_bad)/moved.log)
	grep '^FAIL spare-span kapiti_port: spare_[0-9]*_dff0 stands [0-9.]* um from spare_[0-9]*_tielo$$' $(own_spare_bad)/moved.log
	grep '^FAIL spares kapiti_port: spare-span$$' $(own_spare_bad)/moved.log
	printf '%s\n' 'read_db $(own_port)/final.odb' 'set block [ord::get_db_block]' $(call own_spare_find,spare_*_aoi22) \
	  'set net [[$$spare findITerm A1] getNet]' '$$spare setDoNotTouch 0' '$$net setDoNotTouch 0' \
	  '[$$spare findITerm A1] disconnect' '$$spare setDoNotTouch 1' '$$net setDoNotTouch 1' \
	  'puts "[$$spare getName]/A1 taken off its tie"' \
	  'write_db $(own_spare_bad)/loose.odb' > $(own_spare_bad)/loose.tcl
	$(PNR) $(own_spare_bad)/loose.tcl > $(own_spare_bad)/loose.edit.log 2>&1
	grep '/A1 taken off its tie' $(own_spare_bad)/loose.edit.log
	! $(call own_spares_run,kapiti_port,$(own_spare_bad)/loose.odb,$(own_spare_bad)/loose.log)
	grep '^FAIL spare-ties kapiti_port: spare_[0-9]*_aoi22/A1 is on no net, not spare_[0-9]*_lo$$' $(own_spare_bad)/loose.log
	grep '^FAIL spares kapiti_port: spare-ties$$' $(own_spare_bad)/loose.log

# Two copies of the routed top: REVISION bit 0's tie turned to the opposite
# cell on the same net, and bit 0's opposite tie removed.
own_revision_bad := $(own_bad)/revision
own_revision_find = 'foreach inst [$$block getInsts] {' \
  '  if {[string match *u_revision?bit_0_$(1) [$$inst getName]]} { set tie $$inst; break }' '}'

check-revision-ties-fails:
	@rm -rf $(own_revision_bad); mkdir -p $(own_revision_bad)
	printf '%s\n' 'read_db $(own_rde)/final.odb' 'set block [ord::get_db_block]' $(call own_revision_find,tie) \
	  'set name [$$tie getName]' 'set net [[$$tie getFirstOutput] getNet]' 'set location [$$tie getLocation]' \
	  'set master [string map {TIEHI TIELO TIELO TIEHI} [[$$tie getMaster] getName]]' \
	  '$$tie setDoNotTouch 0' '$$net setDoNotTouch 0' 'odb::dbInst_destroy $$tie' \
	  'set tie [odb::dbInst_create $$block [[ord::get_db] findMaster $$master] $$name]' \
	  '[$$tie getFirstOutput] connect $$net' '$$tie setLocation {*}$$location' '$$tie setPlacementStatus PLACED' \
	  '$$tie setDoNotTouch 1' '$$net setDoNotTouch 1' 'puts "$$name is now $$master on [$$net getName]"' \
	  'write_db $(own_revision_bad)/swapped.odb' > $(own_revision_bad)/swapped.tcl
	$(PNR) $(own_revision_bad)/swapped.tcl > $(own_revision_bad)/swapped.edit.log 2>&1
	grep 'bit_0_tie is now TIE' $(own_revision_bad)/swapped.edit.log
	! $(call own_revision_run,$(own_revision_bad)/swapped.odb,$(own_revision_bad)/swapped.log)
	grep '^FAIL revision-tie kapiti_rde: bit 0 ([01]) is tied by TIE' $(own_revision_bad)/swapped.log
	grep '^FAIL revision-ties kapiti_rde: revision-tie$$' $(own_revision_bad)/swapped.log
	printf '%s\n' 'read_db $(own_rde)/final.odb' 'set block [ord::get_db_block]' $(call own_revision_find,alt) \
	  'puts "[$$tie getName] removed"' '$$tie setDoNotTouch 0' 'odb::dbInst_destroy $$tie' \
	  'write_db $(own_revision_bad)/no-alt.odb' > $(own_revision_bad)/no-alt.tcl
	$(PNR) $(own_revision_bad)/no-alt.tcl > $(own_revision_bad)/no-alt.edit.log 2>&1
	grep 'bit_0_alt removed' $(own_revision_bad)/no-alt.edit.log
	! $(call own_revision_run,$(own_revision_bad)/no-alt.odb,$(own_revision_bad)/no-alt.log)
	grep '^FAIL revision-alt kapiti_rde: bit 0 has 0 instances \*u_revision.bit_0_alt$$' $(own_revision_bad)/no-alt.log
	grep '^FAIL revision-ties kapiti_rde: revision-alt$$' $(own_revision_bad)/no-alt.log

# The full-scan rule of the floorplan check must fail on the partition's
# spare database with one spare flop renamed out of the spare_* pattern, and
# for that reason alone.
own_plain_bad := $(own_bad)/plain-flop

check-floorplan-fails-on-unnamed-plain-flop:
	@rm -rf $(own_plain_bad); mkdir -p $(own_plain_bad)
	printf '%s\n' 'read_db $(own_port)/spares.odb' 'set block [ord::get_db_block]' $(call own_spare_find,spare_*_dff0) \
	  'puts "[$$spare getName] renamed plain_flop"' '$$spare rename plain_flop' \
	  'write_db $(own_plain_bad)/spares.odb' > $(own_plain_bad)/rename.tcl
	$(PNR) $(own_plain_bad)/rename.tcl > $(own_plain_bad)/rename.log 2>&1
	grep 'renamed plain_flop' $(own_plain_bad)/rename.log
	! LEVEL=kapiti_port DESIGN=$(own_plain_bad)/spares.odb LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_floorplan.tcl \
	  > $(own_plain_bad)/check.log 2>&1
	grep -E '^(pass|FAIL|spare flops)' $(own_plain_bad)/check.log
	grep '^FAIL scan-chains .*1 flops without scan: plain_flop' $(own_plain_bad)/check.log
	test `grep -c '^FAIL' $(own_plain_bad)/check.log` -eq 1

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(own_checks_default_goal)

# setup paths by class at the slow corner, each level on its database and the
# flat design from both routed netlists (scripts/path_classes.tcl)
# A database before the clock tree is timed with ideal clocks, and any level
# without a SPEF on wires estimated from its placement.
path_classes_default_goal := $(.DEFAULT_GOAL)
PATH_CLASSES_SCOPES ?= kapiti_port kapiti_rde flat
PATH_CLASSES_MODE ?= func
PATH_CLASSES_STAGE ?= final
PATH_CLASSES_PORT ?= $(own_port)
PATH_CLASSES_RDE ?= $(own_rde)
PATH_CLASSES_BLOCK_VIEWS ?= $(PATH_CLASSES_PORT)/kapiti_port
PATH_CLASSES_SPEF_kapiti_port ?= $(if $(filter final,$(PATH_CLASSES_STAGE)),$(PATH_CLASSES_PORT)/kapiti_port_SS.spef)
PATH_CLASSES_SPEF_kapiti_rde ?= $(if $(filter final,$(PATH_CLASSES_STAGE)),$(PATH_CLASSES_RDE)/kapiti_rde_SS.spef)
PATH_CLASSES_SECONDS ?= 600
PATH_CLASSES_OUT ?= $(OWN_CHECKS_OUT)/path-classes
path_classes_dir_kapiti_port = $(PATH_CLASSES_PORT)
path_classes_dir_kapiti_rde = $(PATH_CLASSES_RDE)

# $(1) scope, $(2) output prefix
path_classes_level = SCOPE=$(1) DESIGN=$(path_classes_dir_$(1))/$(PATH_CLASSES_STAGE).odb SPEF=$(PATH_CLASSES_SPEF_$(1)) \
  LAYOUT_BUILD=$(LAYOUT_BUILD) $(if $(filter kapiti_rde,$(1)),BLOCK_VIEWS=$(PATH_CLASSES_BLOCK_VIEWS)) \
  MODE=$(PATH_CLASSES_MODE) CONSTRAINTS=$(CONSTRAINTS) OUT=$(2)
path_classes_flat = SCOPE=flat TOP_DIR=$(PATH_CLASSES_RDE) PORT_DIR=$(PATH_CLASSES_PORT) PLATFORM_DIR=$(PLATFORM_DIR) \
  MODE=$(PATH_CLASSES_MODE) CONSTRAINTS=$(CONSTRAINTS) OUT=$(2)
path_classes_level_run = timeout $(PATH_CLASSES_SECONDS) $(PNR) scripts/path_classes.tcl
path_classes_session = $(if $(filter flat,$(1)),$(path_classes_flat) timeout $(PATH_CLASSES_SECONDS) $(STA) \
  scripts/path_classes.tcl,$(path_classes_level) $(path_classes_level_run))
path_classes_prefix = $(PATH_CLASSES_OUT)/$(1)$(if $(filter flat,$(1)),,.$(PATH_CLASSES_STAGE)).$(PATH_CLASSES_MODE)

# A session that stops without its rows fails, a time-out (exit 124) included.
# $(1) scope, $(2) output prefix
path_classes_run = rm -f $(2).*; \
  env $(call path_classes_session,$(1),$(2)) > $(2).log 2>&1; session=$$?; \
  if [ $$session -ne 0 ]; then \
    grep '^FAIL' $(2).log || echo "FAIL path-classes $(1) $(PATH_CLASSES_MODE) SS: exit $$session, see $(2).log"; false; \
  else python3 scripts/path_classes.py $(2); fi

.PHONY: path-classes path-classes-fails

# The sessions run one after another, so no more threads run than one session takes.
path-classes:
	@mkdir -p $(PATH_CLASSES_OUT)
	@status=0; \
	$(foreach scope,$(PATH_CLASSES_SCOPES),$(call path_classes_run,$(scope),$(call path_classes_prefix,$(scope))) || status=1;) \
	exit $$status

# A missing database, then constraints that name no clock, then a good run's
# rows with one endpoint's class lost and its path reports cut short.
path_classes_bad := $(OWN_CHECKS_OUT)/bad/path-classes

path-classes-fails:
	@rm -rf $(path_classes_bad); mkdir -p $(path_classes_bad)/constraints/kapiti_port
	! env $(call path_classes_level,kapiti_port,$(path_classes_bad)/missing) DESIGN=$(path_classes_bad)/missing.odb \
	  $(path_classes_level_run) > $(path_classes_bad)/missing.log 2>&1
	grep '^FAIL path-classes: missing input $(path_classes_bad)/missing.odb$$' $(path_classes_bad)/missing.log
	echo '# no clock' > $(path_classes_bad)/constraints/kapiti_port/$(PATH_CLASSES_MODE).sdc
	! env $(call path_classes_level,kapiti_port,$(path_classes_bad)/unclocked) CONSTRAINTS=$(path_classes_bad)/constraints \
	  $(path_classes_level_run) > $(path_classes_bad)/unclocked.log 2>&1
	grep '^FAIL path-classes kapiti_port $(PATH_CLASSES_MODE) SS: no constrained setup path was found$$' \
	  $(path_classes_bad)/unclocked.log
	env $(call path_classes_level,kapiti_port,$(path_classes_bad)/good) $(path_classes_level_run) \
	  > $(path_classes_bad)/good.log 2>&1
	python3 scripts/path_classes.py $(path_classes_bad)/good > $(path_classes_bad)/good.table
	for suffix in run.tsv endpoints.tsv paths.rpt; do \
	  cp $(path_classes_bad)/good.$$suffix $(path_classes_bad)/lost.$$suffix; \
	  cp $(path_classes_bad)/good.$$suffix $(path_classes_bad)/short.$$suffix; \
	done
	sed -i '2s/^[a-z_]*\t/lost\t/' $(path_classes_bad)/lost.endpoints.tsv
	! python3 scripts/path_classes.py $(path_classes_bad)/lost > $(path_classes_bad)/lost.log 2>&1
	cat $(path_classes_bad)/lost.log
	grep '^FAIL path-classes kapiti_port $(PATH_CLASSES_MODE) SS: .* line 2: .* is in no class' $(path_classes_bad)/lost.log
	sed -i '/data arrival time/d' $(path_classes_bad)/short.paths.rpt
	! python3 scripts/path_classes.py $(path_classes_bad)/short > $(path_classes_bad)/short.log 2>&1
	cat $(path_classes_bad)/short.log
	grep '^FAIL path-classes kapiti_port $(PATH_CLASSES_MODE) SS: .*, class [a-z_]*: no whole path in the report' \
	  $(path_classes_bad)/short.log

.DEFAULT_GOAL := $(path_classes_default_goal)
