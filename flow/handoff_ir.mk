HANDOFF ?= $(LAYOUT_BUILD)/handoff

handoff_ir_default_goal := $(.DEFAULT_GOAL)
handoff_ir_levels := kapiti_port kapiti_rde
handoff_ir_workloads := func shift
handoff_ir_runs := $(own_ir_out)/runs
handoff_ir_maps := $(foreach level,$(handoff_ir_levels),\
  $(foreach workload,$(handoff_ir_workloads),$(HANDOFF)/$(level)/ir_$(workload)_map.csv))
handoff_ir_scripts := scripts/check_ir.tcl scripts/check_ir_map.py own_checks.mk

.PHONY: handoff-ir
handoff: handoff-ir

handoff-ir: $(handoff_ir_maps) $(HANDOFF)/ir_figures.txt
	@head -7 $(HANDOFF)/ir_figures.txt

# one analysis of each level and workload
# The check's verdict is kept in the run's log. A drop over the limit is written
# down and handed off, while a run that ends without a verdict stops the rule.
# $(1) level, $(2) workload
handoff_ir_run = ( $(call own_ir_level,$(1),$(2)) ) > $@.part 2>&1; cat $@.part; \
  grep -q '^\(PASS\|FAIL\) ir-drop $(1) $(2): worst' $@.part && mv $@.part $@

# The functional runs take the workload's activity, simulated first where it is missing.
$(handoff_ir_runs)/kapiti_port.func.log $(handoff_ir_runs)/kapiti_rde.func.log: \
  $(if $(FUNC_ACTIVITY),$(if $(wildcard $(FUNC_ACTIVITY)),$(FUNC_ACTIVITY),sim-activity))

# the activity is simulated on the final netlists
sim-activity: $(SIM_RDE_NETLISTS) $(own_port)/kapiti_port_TT.lib

# Each level's SPEF is written with its final.def and has no rule of its own.
$(handoff_ir_runs)/kapiti_port.%.log: $(own_port)/final.def \
  $(CONSTRAINTS)/kapiti_port/%.sdc signoff/kapiti_port.limits.toml $(handoff_ir_scripts)
	@mkdir -p $(@D)
	$(call handoff_ir_run,kapiti_port,$*)

# Each copy of the partition at the top draws the partition's own power.
$(handoff_ir_runs)/kapiti_rde.%.log: $(handoff_ir_runs)/kapiti_port.%.log $(own_rde)/final.def \
  $(own_port)/kapiti_port.lef $(own_port)/kapiti_port_TT.lib \
  $(CONSTRAINTS)/kapiti_rde/%.sdc signoff/kapiti_rde.limits.toml $(handoff_ir_scripts)
	@mkdir -p $(@D)
	$(call handoff_ir_run,kapiti_rde,$*)

# maps and figures
$(HANDOFF)/%/ir_func_map.csv: $(handoff_ir_runs)/%.func.log scripts/ir_handoff.py
	@mkdir -p $(@D)
	python3 scripts/ir_handoff.py map --out $@ VDD=$(own_ir_out)/$*.func.VDD.map.csv VSS=$(own_ir_out)/$*.func.VSS.map.csv

$(HANDOFF)/%/ir_shift_map.csv: $(handoff_ir_runs)/%.shift.log scripts/ir_handoff.py
	@mkdir -p $(@D)
	python3 scripts/ir_handoff.py map --out $@ VDD=$(own_ir_out)/$*.shift.VDD.map.csv VSS=$(own_ir_out)/$*.shift.VSS.map.csv

$(HANDOFF)/ir_figures.txt: $(foreach level,$(handoff_ir_levels),\
  $(foreach workload,$(handoff_ir_workloads),$(handoff_ir_runs)/$(level).$(workload).log)) scripts/ir_handoff.py
	@mkdir -p $(@D)
	python3 scripts/ir_handoff.py figures --out $@ \
	  $(foreach level,$(handoff_ir_levels),--bin $(level)=$(own_ir_bin_$(level)) --layout $(level)=$(call level_dir,$(level))/final.def) \
	  $(foreach level,$(handoff_ir_levels),$(foreach workload,$(handoff_ir_workloads),\
	    $(level).$(workload)=$(handoff_ir_runs)/$(level).$(workload).log))

# pictures of the top's maps for the documents
doc/images/kapiti_rde_ir_%.png: $(HANDOFF)/kapiti_rde/ir_%_map.csv scripts/ir_picture.py
	python3 scripts/ir_picture.py --level kapiti_rde --workload $* --bin $(own_ir_bin_kapiti_rde) --width 800 --out $@ $<

.DEFAULT_GOAL := $(handoff_ir_default_goal)
