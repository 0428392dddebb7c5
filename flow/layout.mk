LAYOUT_BUILD ?= build
CONSTRAINTS ?= constraints
VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

layout_default_goal := $(.DEFAULT_GOAL)
layout_port := $(LAYOUT_BUILD)/kapiti_port
layout_rde := $(LAYOUT_BUILD)/kapiti_rde
layout_settings = flow/common.tcl flow/setup_repair.tcl flow/$(1).tcl

# run a stage script: $(1) script, $(2) level, $(3) log, $(4) more variables
define layout_run
	@mkdir -p $(LAYOUT_BUILD)/$(2)
	$(4) LEVEL=$(2) RESULTS=$(LAYOUT_BUILD)/$(2) LAYOUT_BUILD=$(LAYOUT_BUILD) \
	  NETLIST=$(LAYOUT_BUILD)/$(2)/synth/$(2).v SDC=$(CONSTRAINTS)/$(2)/func.sdc \
	  $(PNR) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

.PHONY: layout layout-port layout-rde layout-pictures check-floorplan check-floorplan-mirrored
.SECONDARY: $(foreach level,$(layout_port) $(layout_rde),$(foreach stage,floorplan pdn scan_swap place spares,$(level)/$(stage).odb))

layout: layout-port layout-rde

layout-port: $(layout_port)/spares.odb $(layout_port)/place.png

layout-rde: $(layout_rde)/spares.odb $(layout_rde)/place.png

layout-pictures: $(layout_port)/place.png $(layout_rde)/place.png

# partition
$(layout_port)/floorplan.odb: $(layout_port)/synth/kapiti_port.v flow/floorplan.tcl $(call layout_settings,kapiti_port)
	$(call layout_run,flow/floorplan.tcl,kapiti_port,$(layout_port)/floorplan.log)

# top
$(layout_rde)/floorplan.odb: $(layout_rde)/synth/kapiti_rde.v flow/floorplan_top.tcl $(call layout_settings,kapiti_rde) \
    $(layout_port)/kapiti_port.lef $(layout_port)/kapiti_port_SS.lib $(layout_port)/kapiti_port_TT.lib $(layout_port)/kapiti_port_FF.lib
	$(call layout_run,flow/floorplan_top.tcl,kapiti_rde,$(layout_rde)/floorplan.log)

# stages common to both levels
$(LAYOUT_BUILD)/%/pdn.odb: $(LAYOUT_BUILD)/%/floorplan.odb flow/pdn.tcl flow/common.tcl flow/%.tcl
	$(call layout_run,flow/pdn.tcl,$*,$(LAYOUT_BUILD)/$*/pdn.log)

$(LAYOUT_BUILD)/%/scan_swap.odb: $(LAYOUT_BUILD)/%/pdn.odb flow/scan_swap.tcl flow/common.tcl flow/%.tcl
	$(call layout_run,flow/scan_swap.tcl,$*,$(LAYOUT_BUILD)/$*/scan_swap.log)

$(LAYOUT_BUILD)/%/place.odb: $(LAYOUT_BUILD)/%/scan_swap.odb flow/place.tcl flow/common.tcl flow/setup_repair.tcl flow/%.tcl \
  $(CONSTRAINTS)/%/func.sdc $(CONSTRAINTS)/%/functional.sdc $(CONSTRAINTS)/%/common.sdc
	$(call layout_run,flow/place.tcl,$*,$(LAYOUT_BUILD)/$*/place.log)

# Spare groups go in after placement and stitching, ahead of the clock tree.
$(LAYOUT_BUILD)/%/spares.odb: $(LAYOUT_BUILD)/%/place.odb flow/spares.tcl flow/common.tcl flow/%.tcl
	$(call layout_run,flow/spares.tcl,$*,$(LAYOUT_BUILD)/$*/spares.log)

$(LAYOUT_BUILD)/%/place.png: $(LAYOUT_BUILD)/%/place.odb flow/picture.tcl
	LEVEL=$* RESULTS=$(LAYOUT_BUILD)/$* LAYOUT_BUILD=$(LAYOUT_BUILD) DEF=$(LAYOUT_BUILD)/$*/place.def PICTURE=$@ \
	  $(VIEWER) flow/picture.tcl > $(LAYOUT_BUILD)/$*/picture.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$*/picture.log; exit 1; }

# The top is placed against the routed partition's views (flow/backend.mk),
# the same views that the sign-off reads.

# floorplan and scan targets
check-floorplan: $(layout_port)/spares.odb $(layout_rde)/spares.odb
	LEVEL=kapiti_port DESIGN=$(layout_port)/spares.odb LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_floorplan.tcl
	LEVEL=kapiti_rde DESIGN=$(layout_rde)/spares.odb LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/check_floorplan.tcl

# The check must fail on a partition whose first mirrored SRAM is turned back
# to R0, and for that reason alone.
check-floorplan-mirrored: $(layout_port)/place.odb
	@mkdir -p $(LAYOUT_BUILD)/check-mirrored
	LEVEL=kapiti_port DESIGN=$(layout_port)/place.odb SCRATCH=$(LAYOUT_BUILD)/check-mirrored/place.odb \
	  $(PNR) scripts/mirror_sram.tcl > $(LAYOUT_BUILD)/check-mirrored/mirror.log 2>&1
	! LEVEL=kapiti_port DESIGN=$(LAYOUT_BUILD)/check-mirrored/place.odb \
	  $(PNR) scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check-mirrored/check.log 2>&1
	grep "^FAIL macro-orientation" $(LAYOUT_BUILD)/check-mirrored/check.log
	test `grep -c "^FAIL" $(LAYOUT_BUILD)/check-mirrored/check.log` -eq 1

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(layout_default_goal)
