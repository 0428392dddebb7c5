LAYOUT_BUILD ?= build
CONSTRAINTS ?= constraints
PYTHON_EXE ?= python3
TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

metal_eco_default_goal := $(.DEFAULT_GOAL)

# released routed layouts (<level>/final.odb and final.def), the patches and
# the ECO's own folder
ECO_BASE ?= $(LAYOUT_BUILD)
ECO_BUILD ?= $(LAYOUT_BUILD)/eco
ECO_PATCH_kapiti_port ?= runs/eco-2.1/kapiti_port.patch
ECO_PATCH_kapiti_rde ?= runs/eco-2.1/kapiti_rde.patch
# The top reads the changed partition's views where the partition has a patch.
ECO_PARTITION ?= $(if $(wildcard $(ECO_PATCH_kapiti_port)),$(ECO_BUILD)/kapiti_port,$(ECO_BASE)/kapiti_port)
eco_block_views := BLOCK_VIEWS=$(ECO_PARTITION)/kapiti_port
metal_eco_scripts := flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_finish.tcl flow/metal_eco_def.py \
  scripts/compare_net_wiring.py flow/corners.tcl flow/common.tcl

# run a stage script: $(1) script, $(2) level, $(3) log name, $(4) more variables, $(5) results folder
define metal_eco_run
	@mkdir -p $(5)
	@start=$$(date +%s); \
	env $(4) LEVEL=$(2) RESULTS=$(5) LAYOUT_BUILD=$(LAYOUT_BUILD) THREADS=$(THREADS) PNR_SETTINGS=$(PNR_SETTINGS) \
	  SDC=$(CONSTRAINTS)/$(2)/func.sdc $(PNR) $(1) > $(5)/$(3).log 2>&1 \
	  || { tail -20 $(5)/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(5)/times.txt
endef

# One level: the patch is checked and applied to the released database, every
# other net becomes special wiring in a scratch DEF, the router routes the
# patch's nets there, and their wiring goes back into the patched layout.
define metal_eco_level
$(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.v $(ECO_BUILD)/$(1)/patch_nets.txt &: \
  $(ECO_BASE)/$(1)/final.odb $(ECO_BASE)/$(1)/final.def $(ECO_PATCH_$(1)) $(metal_eco_scripts) $(2)
	rm -f $(ECO_BUILD)/$(1)/times.txt $(ECO_BUILD)/$(1)/final.* $(ECO_BUILD)/$(1)/patched.*
	$$(call metal_eco_run,flow/metal_eco.tcl,$(1),patch,BASE=$(ECO_BASE)/$(1) PATCH=$(ECO_PATCH_$(1)),$(ECO_BUILD)/$(1))
	$(PYTHON_EXE) flow/metal_eco_def.py hold --def $(ECO_BUILD)/$(1)/patched.def --nets $(ECO_BUILD)/$(1)/patch_nets.txt \
	  --lef $(TECH_LEF) --out $(ECO_BUILD)/$(1)/scratch.def
	$$(call metal_eco_run,flow/metal_eco_route.tcl,$(1),route,$(3),$(ECO_BUILD)/$(1))
	$(PYTHON_EXE) flow/metal_eco_def.py splice --def $(ECO_BUILD)/$(1)/patched.def --routed $(ECO_BUILD)/$(1)/scratch_routed.def \
	  --nets $(ECO_BUILD)/$(1)/patch_nets.txt --out $(ECO_BUILD)/$(1)/spliced.def
	$$(call metal_eco_run,flow/metal_eco_finish.tcl,$(1),finish,$(3),$(ECO_BUILD)/$(1))
	$(PYTHON_EXE) scripts/compare_net_wiring.py $(ECO_BASE)/$(1)/final.def $(ECO_BUILD)/$(1)/final.def \
	  --nets $(ECO_BUILD)/$(1)/patch_nets.txt --out $(ECO_BUILD)/$(1)/nets_changed.txt > $(ECO_BUILD)/$(1)/held.txt \
	  || { cat $(ECO_BUILD)/$(1)/held.txt; exit 1; }
	tail -1 $(ECO_BUILD)/$(1)/held.txt
endef

$(eval $(call metal_eco_level,kapiti_port,,))
$(eval $(call metal_eco_level,kapiti_rde,$(ECO_PARTITION)/kapiti_port.lef $(ECO_PARTITION)/kapiti_port_SS.lib $(ECO_PARTITION)/kapiti_port_FF.lib,$(eco_block_views)))

# views of the changed partition, one corner a session
$(ECO_BUILD)/kapiti_port/kapiti_port.lef $(ECO_BUILD)/kapiti_port/kapiti_port_SS.lib &: $(ECO_BUILD)/kapiti_port/final.odb flow/views.tcl flow/common.tcl
	$(call metal_eco_run,flow/views.tcl,kapiti_port,views_SS,CORNER=SS,$(ECO_BUILD)/kapiti_port)

$(ECO_BUILD)/kapiti_port/kapiti_port_%.lib: $(ECO_BUILD)/kapiti_port/final.odb flow/views.tcl flow/common.tcl
	$(call metal_eco_run,flow/views.tcl,kapiti_port,views_$*,CORNER=$*,$(ECO_BUILD)/kapiti_port)

# GDS, merged as for the released layouts
$(ECO_BUILD)/kapiti_port/final.gds: $(ECO_BUILD)/kapiti_port/final.def flow/merge_gds.py
	$(MERGE_GDS) --def $< --top kapiti_port --out $@ > $(ECO_BUILD)/kapiti_port/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/kapiti_port/gds.log; exit 1; }

$(ECO_BUILD)/kapiti_rde/final.gds: $(ECO_BUILD)/kapiti_rde/final.def $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/kapiti_port.lef flow/merge_gds.py
	$(MERGE_GDS) --lef $(ECO_PARTITION)/kapiti_port.lef --gds $(ECO_PARTITION)/final.gds \
	  --def $< --top kapiti_rde --out $@ > $(ECO_BUILD)/kapiti_rde/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/kapiti_rde/gds.log; exit 1; }

# reference netlists of a functional ECO, synthesized from its design files
ECO_DESIGN_kapiti_port ?= runs/eco-2.1/kapiti_port.json
ECO_DESIGN_kapiti_rde ?= runs/eco-2.1/kapiti_rde.json
eco_design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

$(ECO_BUILD)/kapiti_port/synth/kapiti_port.v: $(ECO_DESIGN_kapiti_port) $(call eco_design_files,$(ECO_DESIGN_kapiti_port)) \
  $(wildcard $(CONSTRAINTS)/kapiti_port/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,kapiti_port,$(CONSTRAINTS)/kapiti_port/func.sdc,$(@D),,$(call eco_design_files,$(ECO_DESIGN_kapiti_port)))

$(ECO_BUILD)/kapiti_rde/synth/kapiti_rde.v: $(ECO_DESIGN_kapiti_rde) $(call eco_design_files,$(ECO_DESIGN_kapiti_rde)) \
  $(wildcard $(CONSTRAINTS)/kapiti_rde/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,kapiti_rde,$(CONSTRAINTS)/kapiti_rde/func.sdc,$(@D),kapiti_port,$(call eco_design_files,$(ECO_DESIGN_kapiti_rde)))

.PHONY: metal-eco metal-eco-port metal-eco-rde metal-eco-synth metal-eco-fails metal-eco-held-fails

metal-eco-synth: $(foreach level,kapiti_port kapiti_rde,$(if $(wildcard $(ECO_DESIGN_$(level))),$(ECO_BUILD)/$(level)/synth/$(level).v))

metal-eco-port: $(ECO_BUILD)/kapiti_port/final.gds $(ECO_BUILD)/kapiti_port/kapiti_port.lef \
  $(foreach corner,SS TT FF,$(ECO_BUILD)/kapiti_port/kapiti_port_$(corner).lib)

metal-eco-rde: $(ECO_BUILD)/kapiti_rde/final.gds

metal-eco: $(if $(wildcard $(ECO_PATCH_kapiti_port)),metal-eco-port) $(if $(wildcard $(ECO_PATCH_kapiti_rde)),metal-eco-rde)

# The rule check must stop each bad patch for its own reason alone, before
# the layout is changed: an existing cell's output moved, and a second
# driver on a net.
ECO_BAD_LEVEL ?= kapiti_port
ECO_BAD_PATCHES ?= runs/eco-2.1/bad_output.patch=existing-output runs/eco-2.1/bad_driver.patch=drivers

metal-eco-fails:
	@$(foreach case,$(ECO_BAD_PATCHES),\
	  folder=$(ECO_BUILD)/fails/$(basename $(notdir $(firstword $(subst =, ,$(case))))); \
	  rm -rf $$folder && mkdir -p $$folder && \
	  ! env LEVEL=$(ECO_BAD_LEVEL) RESULTS=$$folder BASE=$(ECO_BASE)/$(ECO_BAD_LEVEL) PATCH=$(firstword $(subst =, ,$(case))) \
	    $(PNR) flow/metal_eco.tcl > $$folder/patch.log 2>&1 && \
	  grep "^FAIL $(lastword $(subst =, ,$(case))):" $$folder/patch.log && \
	  test `grep -c "^FAIL" $$folder/patch.log` -eq 1 && \
	  test ! -e $$folder/patched.def && \
	  echo "$(firstword $(subst =, ,$(case))) stopped for $(lastword $(subst =, ,$(case))) alone" &&) true

# The wiring comparison must fail when a net of the patch is left off its list.
metal-eco-held-fails: $(ECO_BUILD)/$(ECO_BAD_LEVEL)/final.def
	@mkdir -p $(ECO_BUILD)/fails
	net=$$(sed -n 's/^\(\S*\): .*(patch)$$/\1/p' $(ECO_BUILD)/$(ECO_BAD_LEVEL)/nets_changed.txt | head -1); \
	  grep -vxF "$$net" $(ECO_BUILD)/$(ECO_BAD_LEVEL)/patch_nets.txt > $(ECO_BUILD)/fails/short_nets.txt; \
	  ! $(PYTHON_EXE) scripts/compare_net_wiring.py $(ECO_BASE)/$(ECO_BAD_LEVEL)/final.def $< \
	    --nets $(ECO_BUILD)/fails/short_nets.txt > $(ECO_BUILD)/fails/held.txt && \
	  grep "^FAIL held wiring: 1 nets" $(ECO_BUILD)/fails/held.txt && \
	  grep -F "  $$net: " $(ECO_BUILD)/fails/held.txt

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(metal_eco_default_goal)
