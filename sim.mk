# gate-level checks of the final netlists
SIM_BUILD ?= build/sim
# the SRAM model and benches of this checkout
export SIM_SOURCES ?= .
sim_default_goal := $(.DEFAULT_GOAL)
SIM_PORT_NETLIST ?= $(or $(LAYOUT_BUILD),build)/kapiti_port/final.v
SIM_RDE_NETLIST ?= $(or $(LAYOUT_BUILD),build)/kapiti_rde/final.v
SIM_RDE_NETLISTS = $(SIM_RDE_NETLIST) $(SIM_PORT_NETLIST)

SIM_CONTROLS_PORT := in_tready out_tvalid dec_req_valid cfg_ack mbist_done mbist_fail
SIM_CONTROLS_RDE := $(foreach port,0 1 2 3,in$(port)_tready out$(port)_tvalid) reg_ack mbist_done mbist_fail

sim_port_checks := sim-scan-port sim-reset-port sim-mbist-port
sim_rde_checks := sim-scan-rde sim-reset-rde sim-mbist-rde
sim_port_faults := sim-scan-fault sim-chain-fault sim-reset-fault
sim_rde_faults := sim-mbist-fault

.PHONY: sim-netlist sim-faults $(sim_port_checks) $(sim_rde_checks) $(sim_port_faults) $(sim_rde_faults)

# control outputs of each level, watched by every bench
$(sim_port_checks) $(sim_port_faults): export SIM_CONTROLS = $(SIM_CONTROLS_PORT)
$(sim_rde_checks) $(sim_rde_faults): export SIM_CONTROLS = $(SIM_CONTROLS_RDE)

sim-netlist: $(sim_port_checks) $(sim_rde_checks)

# shift through every chain, crossing both scan_en edges around one capture
sim-scan-port:
	scripts/sim_run.sh scan $(SIM_BUILD)/port/scan kapiti_port $(SIM_PORT_NETLIST)

sim-scan-rde:
	scripts/sim_run.sh scan $(SIM_BUILD)/rde/scan kapiti_rde $(SIM_RDE_NETLISTS)

# control outputs known after the shortest resets, from an unknown start
sim-reset-port:
	scripts/sim_run.sh reset $(SIM_BUILD)/port/reset kapiti_port $(SIM_PORT_NETLIST)

sim-reset-rde:
	scripts/sim_run.sh reset $(SIM_BUILD)/rde/reset kapiti_rde $(SIM_RDE_NETLISTS)

# memory BIST, all 40 SRAMs at the top
sim-mbist-port:
	scripts/sim_run.sh mbist $(SIM_BUILD)/port/mbist kapiti_port $(SIM_PORT_NETLIST)

sim-mbist-rde:
	scripts/sim_run.sh mbist $(SIM_BUILD)/rde/mbist kapiti_rde $(SIM_RDE_NETLISTS)

# Each check must fail on its bad input, and for that reason: a flop whose scan
# enable is tied low, clk cut from the clock tree, a chain whose flops are
# bypassed, two chains of unequal length, reset synchronizers cut from the reset
# pin, and an SRAM model with a stuck bit. The faulty copies stay under the
# build folder.
sim-faults: $(sim_port_faults) $(sim_rde_faults)

sim-scan-fault:
	@mkdir -p $(SIM_BUILD)/faults
	scripts/sim_fault.py scan-enable $(SIM_PORT_NETLIST) $(SIM_BUILD)/faults/scan_enable.v
	! scripts/sim_run.sh scan $(SIM_BUILD)/faults/scan kapiti_port $(SIM_BUILD)/faults/scan_enable.v
	grep "SCAN FAIL: 1 of [0-9]* chains, 0 of" $(SIM_BUILD)/faults/scan/sim.log
	scripts/sim_fault.py capture-clock $(SIM_PORT_NETLIST) $(SIM_BUILD)/faults/capture_clock.v
	! scripts/sim_run.sh scan $(SIM_BUILD)/faults/capture kapiti_port $(SIM_BUILD)/faults/capture_clock.v
	grep "SCAN FAIL: 0 of [0-9]* chains, 1 of 1 groups" $(SIM_BUILD)/faults/capture/sim.log

sim-chain-fault:
	@mkdir -p $(SIM_BUILD)/faults
	scripts/sim_fault.py chain-bypass $(SIM_PORT_NETLIST) $(SIM_BUILD)/faults/chain_bypass.v
	! scripts/sim_run.sh scan $(SIM_BUILD)/faults/bypass kapiti_port $(SIM_BUILD)/faults/chain_bypass.v
	grep "^FAIL [0-9]* of [0-9]* scan flops on chains" $(SIM_BUILD)/faults/bypass/chains.log
	scripts/sim_fault.py chain-move $(SIM_PORT_NETLIST) $(SIM_BUILD)/faults/chain_move.v
	! scripts/sim_run.sh scan $(SIM_BUILD)/faults/move kapiti_port $(SIM_BUILD)/faults/chain_move.v
	test `grep -c "^FAIL" $(SIM_BUILD)/faults/move/chains.log` -eq 1
	grep "^FAIL chains of scan_clk.* range from" $(SIM_BUILD)/faults/move/chains.log

sim-reset-fault:
	@mkdir -p $(SIM_BUILD)/faults
	scripts/sim_fault.py reset $(SIM_PORT_NETLIST) $(SIM_BUILD)/faults/reset.v
	! scripts/sim_run.sh reset $(SIM_BUILD)/faults/reset kapiti_port $(SIM_BUILD)/faults/reset.v
	grep "RESET X FAIL" $(SIM_BUILD)/faults/reset/sim.log

sim-mbist-fault:
	@mkdir -p $(SIM_BUILD)/faults
	scripts/sim_fault.py stuck-bit $(SIM_SOURCES)/models/fakeram_256x64.sv $(SIM_BUILD)/faults/fakeram_stuck.sv
	! SIM_SRAM_MODEL=$(SIM_BUILD)/faults/fakeram_stuck.sv scripts/sim_run.sh mbist $(SIM_BUILD)/faults/mbist kapiti_rde $(SIM_RDE_NETLISTS)
	grep "MBIST FAIL: mbist_fail is 1" $(SIM_BUILD)/faults/mbist/sim.log

# A stuck read bit in one SRAM at a time, for each of the 40, in a run of its
# own. Each run must fail BIST, in the SRAM's own failure flop and mismatch
# lane. Positions named in SIM_MBIST_FAULTS_OFF run without the fault, so the
# target fails on them. Four runs of one thread go side by side.
SIM_MBIST_FAULTS_JOBS ?= 4
SIM_MBIST_FAULTS_OFF ?=

.PHONY: sim-mbist-faults-all

sim-mbist-faults-all:
	scripts/sim_mbist_faults.py --top kapiti_rde --out $(SIM_BUILD)/faults/mbist_all \
	  --jobs $(SIM_MBIST_FAULTS_JOBS) --threads 1 --off '$(SIM_MBIST_FAULTS_OFF)' $(SIM_RDE_NETLISTS)

# Switching activity of the workload window, for the functional drop map. The
# whole bench must pass on the netlists first, and every pin of each level must
# then find its activity in the file. The run is repeated on every call, since
# the netlists are not prerequisites that make may rebuild.
SIM_ACTIVITY ?= $(SIM_BUILD)/activity/workload.saif
SIM_ACTIVITY_PLUSARGS ?= +test=workload +period_ns=1.0
SIM_ACTIVITY_THREADS ?= 4
SIM_ACTIVITY_SCOPE_kapiti_port ?= kapiti_tb/dut/u_port0
SIM_ACTIVITY_SCOPE_kapiti_rde ?= kapiti_tb/dut
sim_layout = $(or $(LAYOUT_BUILD),build)
sim_activity_bad := $(dir $(SIM_ACTIVITY))bad

# $(1) level, $(2) activity file, $(3) log
sim_activity_pins = env LEVEL=$(1) PLATFORM_DIR=$(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7) \
  DEF=$(sim_layout)/$(1)/final.def PORT_LEF=$(sim_layout)/kapiti_port/kapiti_port.lef \
  PORT_LIB=$(sim_layout)/kapiti_port/kapiti_port_TT.lib SAIF=$(2) SCOPE=$(SIM_ACTIVITY_SCOPE_$(1)) \
  timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/check_activity.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(FAIL|activity) ' $(3); [ $$status -eq 0 ] && ! grep -q '^FAIL' $(3)

.PHONY: sim-activity sim-activity-fails

sim-activity:
	SIM_THREADS=$(SIM_ACTIVITY_THREADS) SIM_ACTIVITY_PLUSARGS='$(SIM_ACTIVITY_PLUSARGS)' \
	  scripts/sim_activity.sh $(SIM_ACTIVITY) $(SIM_RDE_NETLISTS)
	$(call sim_activity_pins,kapiti_port,$(SIM_ACTIVITY),$(dir $(SIM_ACTIVITY))kapiti_port.pins.log)
	$(call sim_activity_pins,kapiti_rde,$(SIM_ACTIVITY),$(dir $(SIM_ACTIVITY))kapiti_rde.pins.log)

# the first cell of the partition's scope renamed, which leaves its pins without activity
sim-activity-fails:
	@rm -rf $(sim_activity_bad); mkdir -p $(sim_activity_bad)
	awk '/^\(INSTANCE u_port0$$/ { inside = 1; print; next } \
	  inside && !done && /^\(INSTANCE / { print "(INSTANCE no_such_cell"; done = 1; next } { print }' \
	  $(SIM_ACTIVITY) > $(sim_activity_bad)/renamed.saif
	grep -q '^(INSTANCE no_such_cell$$' $(sim_activity_bad)/renamed.saif
	! ( $(call sim_activity_pins,kapiti_port,$(sim_activity_bad)/renamed.saif,$(sim_activity_bad)/check.log) )
	grep '^FAIL activity kapiti_port: [1-9][0-9]* of [0-9]* pins without activity' $(sim_activity_bad)/check.log

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(sim_default_goal)
