LAYOUT_BUILD ?= build
CONSTRAINTS ?= constraints
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

backend_default_goal := $(.DEFAULT_GOAL)
backend_port := $(LAYOUT_BUILD)/kapiti_port
backend_rde := $(LAYOUT_BUILD)/kapiti_rde
# the released levels
release_port := $(backend_port)
release_rde := $(backend_rde)
level_dir = $(if $(filter kapiti_rde,$(1)),$(release_rde),$(release_port))
release_views := BLOCK_VIEWS=$(release_port)/kapiti_port
backend_scripts = flow/corners.tcl flow/setup_repair.tcl flow/$(1).tcl flow/common.tcl $(PNR_SETTINGS) $(wildcard $(CONSTRAINTS)/$(1)/*.sdc)

# run a stage script: $(1) script, $(2) level, $(3) log name, $(4) more variables, $(5) results folder
# Each run appends its wall time to the level's times.txt.
define backend_run
	@mkdir -p $(or $(5),$(LAYOUT_BUILD)/$(2))
	@start=$$(date +%s); \
	env $(4) LEVEL=$(2) RESULTS=$(or $(5),$(LAYOUT_BUILD)/$(2)) LAYOUT_BUILD=$(LAYOUT_BUILD) THREADS=$(THREADS) PNR_SETTINGS=$(PNR_SETTINGS) \
	  SDC=$(CONSTRAINTS)/$(2)/func.sdc $(PNR) $(1) > $(or $(5),$(LAYOUT_BUILD)/$(2))/$(3).log 2>&1 \
	  || { tail -20 $(or $(5),$(LAYOUT_BUILD)/$(2))/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(or $(5),$(LAYOUT_BUILD)/$(2))/times.txt
endef

# GDS merge: the kit's cells, and the SRAM, which the kit ships without a layout
MERGE_GDS = $(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --empty fakeram_256x64

.PHONY: backend backend-port backend-rde
.SECONDARY: $(foreach level,$(backend_port) $(backend_rde),$(foreach stage,cts route eco,$(level)/$(stage).odb))

backend: backend-port backend-rde

backend-port: $(release_port)/final.gds $(release_port)/kapiti_port.lef \
  $(foreach corner,SS TT FF,$(release_port)/kapiti_port_$(corner).lib)

backend-rde: $(release_rde)/final.gds

# stages of both levels
$(LAYOUT_BUILD)/%/cts.odb: $(LAYOUT_BUILD)/%/spares.odb flow/cts.tcl $(call backend_scripts,%)
	$(call backend_run,flow/cts.tcl,$*,cts)

$(LAYOUT_BUILD)/%/route.odb: $(LAYOUT_BUILD)/%/cts.odb flow/route.tcl $(call backend_scripts,%)
	$(call backend_run,flow/route.tcl,$*,route)

# The routed layout is repaired on its own extraction before fill.
$(LAYOUT_BUILD)/%/eco.odb: $(LAYOUT_BUILD)/%/route.odb flow/eco.tcl $(call backend_scripts,%)
	$(call backend_run,flow/eco.tcl,$*,eco)

$(LAYOUT_BUILD)/%/final.odb $(LAYOUT_BUILD)/%/final.def $(LAYOUT_BUILD)/%/final.v: $(LAYOUT_BUILD)/%/eco.odb flow/finish.tcl $(call backend_scripts,%)
	$(call backend_run,flow/finish.tcl,$*,finish)

# The top times and balances its tree with the routed partition's views.
$(backend_rde)/cts.odb: $(backend_port)/kapiti_port.lef $(backend_port)/kapiti_port_SS.lib $(backend_port)/kapiti_port_FF.lib

# partition views, one corner a session
$(backend_port)/kapiti_port.lef $(backend_port)/kapiti_port_SS.lib &: $(backend_port)/final.odb flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_port,views_SS,CORNER=SS)

$(backend_port)/kapiti_port_TT.lib: $(backend_port)/final.odb flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_port,views_TT,CORNER=TT)

$(backend_port)/kapiti_port_FF.lib: $(backend_port)/final.odb flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_port,views_FF,CORNER=FF)

# hand-off: both levels' views and layouts, one corner a session, an SDC for
# each mode, and the top's pin order for the neighbours
HANDOFF ?= $(LAYOUT_BUILD)/handoff
handoff_levels := kapiti_port kapiti_rde
handoff_modes := func shift capture mbist
handoff_corners := SS TT FF

$(release_rde)/kapiti_rde.lef $(release_rde)/kapiti_rde_SS.lib &: $(release_rde)/final.odb $(release_port)/kapiti_port_SS.lib \
  flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_rde,views_SS,CORNER=SS $(release_views),$(release_rde))

$(release_rde)/kapiti_rde_TT.lib: $(release_rde)/final.odb $(release_port)/kapiti_port_TT.lib flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_rde,views_TT,CORNER=TT $(release_views),$(release_rde))

$(release_rde)/kapiti_rde_FF.lib: $(release_rde)/final.odb $(release_port)/kapiti_port_FF.lib flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_rde,views_FF,CORNER=FF $(release_views),$(release_rde))

$(release_port)/kapiti_port_%.sdc: $(release_port)/final.odb flow/handoff_sdc.tcl $(wildcard $(CONSTRAINTS)/kapiti_port/*.sdc)
	$(call backend_run,flow/handoff_sdc.tcl,kapiti_port,sdc_$*,MODE=$* OUT=$@,$(release_port))

$(release_rde)/kapiti_rde_%.sdc: $(release_rde)/final.odb $(release_port)/kapiti_port_SS.lib flow/handoff_sdc.tcl $(wildcard $(CONSTRAINTS)/kapiti_rde/*.sdc)
	$(call backend_run,flow/handoff_sdc.tcl,kapiti_rde,sdc_$*,MODE=$* OUT=$@ $(release_views),$(release_rde))

# The MAC and parser block is north of the top, the delay-line queue block south.
$(release_rde)/pin_order_north.txt $(release_rde)/pin_order_south.txt &: $(release_rde)/final.def scripts/pin_order.py
	$(PYTHON_EXE) scripts/pin_order.py $< --north $(release_rde)/pin_order_north.txt --south $(release_rde)/pin_order_south.txt

# spare cells of each level from its routed database, with the top's REVISION ties
$(release_port)/kapiti_port_spares.txt: $(release_port)/final.odb scripts/spare_list.tcl flow/common.tcl
	LEVEL=kapiti_port DESIGN=$< OUT=$@.part LAYOUT_BUILD=$(LAYOUT_BUILD) $(PNR) scripts/spare_list.tcl \
	  > $(release_port)/spare_list.log 2>&1 || { tail -20 $(release_port)/spare_list.log; exit 1; }
	mv $@.part $@

$(release_rde)/kapiti_rde_spares.txt: $(release_rde)/final.odb $(release_port)/kapiti_port.lef $(release_port)/kapiti_port_SS.lib \
  scripts/spare_list.tcl flow/common.tcl
	LEVEL=kapiti_rde DESIGN=$< OUT=$@.part LAYOUT_BUILD=$(LAYOUT_BUILD) $(release_views) $(PNR) scripts/spare_list.tcl \
	  > $(release_rde)/spare_list.log 2>&1 || { tail -20 $(release_rde)/spare_list.log; exit 1; }
	mv $@.part $@

handoff_views = $(call level_dir,$(1))/$(1).lef \
  $(foreach corner,$(handoff_corners),$(call level_dir,$(1))/$(1)_$(corner).lib $(call level_dir,$(1))/$(1)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(call level_dir,$(1))/$(1)_$(mode).sdc)
handoff_spares = $(call level_dir,$(1))/$(1)_spares.txt

# One folder a level. Other rules write the IR maps into the same folders, so
# the folder is not cleared first, and check-handoff reports any stale file.
.PHONY: handoff
handoff: backend $(filter-out %.spef,$(foreach level,$(handoff_levels),$(call handoff_views,$(level)))) \
  $(foreach level,$(handoff_levels),$(call handoff_spares,$(level))) \
  $(release_rde)/pin_order_north.txt $(release_rde)/pin_order_south.txt
	$(foreach level,$(handoff_levels),mkdir -p $(HANDOFF)/$(level) && \
	  cp $(call level_dir,$(level))/final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(call level_dir,$(level))/final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp $(call handoff_views,$(level)) $(call handoff_spares,$(level)) $(HANDOFF)/$(level)/ &&) true
	cp $(release_rde)/pin_order_north.txt $(release_rde)/pin_order_south.txt $(HANDOFF)/kapiti_rde/
	@echo "hand-off in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files"

# layouts
$(backend_port)/final.gds: $(backend_port)/final.def flow/merge_gds.py
	$(MERGE_GDS) --def $< --top kapiti_port --out $@ > $(backend_port)/gds.log 2>&1 || { tail -20 $(backend_port)/gds.log; exit 1; }

$(backend_rde)/final.gds: $(backend_rde)/final.def $(backend_port)/final.gds $(backend_port)/kapiti_port.lef flow/merge_gds.py
	$(MERGE_GDS) --lef $(backend_port)/kapiti_port.lef --gds $(backend_port)/final.gds \
	  --def $< --top kapiti_rde --out $@ > $(backend_rde)/gds.log 2>&1 || { tail -20 $(backend_rde)/gds.log; exit 1; }

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(backend_default_goal)
