# Release 1.2 functional ECO on release 1.1's routed top. rtl/, tb/ and the
# flow keep release 1.1's state, so that make rebuilds the ECO's start; the
# patches in eco/ are applied to a copy of the sources.
eco_default_goal := $(.DEFAULT_GOAL)
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_copied := rtl tb models tests/sim
eco_rde := $(release_rde)
RTL_kapiti_rde_eco := $(call design_files,eco/design.json)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(shell find $(eco_copied) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(eco_copied) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(filter $(ECO_SRC)/%,$(RTL_kapiti_rde_eco)): $(ECO_SRC)/patched ;

# the top synthesized from the patched RTL, the reference of the ECO's equivalence
eco-synth: $(eco_rde)/synth/kapiti_rde.v

$(eco_rde)/synth/kapiti_rde.v: $(RTL_kapiti_rde_eco) $(wildcard constraints/kapiti_rde/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,kapiti_rde,constraints/kapiti_rde/func.sdc,$(@D),kapiti_port,$(RTL_kapiti_rde_eco))

# layout ECO: release 1.1's routed layouts, changed in place, then filled,
# written and extracted by the flow's last stage. The partition gains an
# input buffer on mbist_en, and the top the synchronizer of its BIST start.
eco_port := $(release_port)
.PHONY: eco-layout
.SECONDARY: $(eco_port)/eco.odb $(eco_rde)/eco.odb

eco-layout: $(eco_port)/final.gds $(eco_rde)/final.gds

$(eco_port)/eco.odb: $(backend_port)/final.odb eco/port_input_buffer.tcl eco/fill_sites.tcl $(call backend_scripts,kapiti_port)
	$(call backend_run,eco/port_input_buffer.tcl,kapiti_port,eco,START=$(backend_port)/final.odb,$(eco_port))

$(eco_port)/final.odb $(eco_port)/final.def $(eco_port)/final.v: $(eco_port)/eco.odb flow/finish.tcl $(call backend_scripts,kapiti_port)
	$(call backend_run,flow/finish.tcl,kapiti_port,finish,,$(eco_port))

$(eco_port)/final.gds: $(eco_port)/final.def flow/merge_gds.py
	$(MERGE_GDS) --def $< --top kapiti_port --out $@ > $(eco_port)/gds.log 2>&1 || { tail -20 $(eco_port)/gds.log; exit 1; }

# views of the released partition, one corner a session
$(eco_port)/kapiti_port.lef $(eco_port)/kapiti_port_SS.lib &: $(eco_port)/final.odb flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_port,views_SS,CORNER=SS,$(eco_port))

$(eco_port)/kapiti_port_TT.lib: $(eco_port)/final.odb flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_port,views_TT,CORNER=TT,$(eco_port))

$(eco_port)/kapiti_port_FF.lib: $(eco_port)/final.odb flow/views.tcl flow/common.tcl
	$(call backend_run,flow/views.tcl,kapiti_port,views_FF,CORNER=FF,$(eco_port))

# The top's ECO and its last stage read the released partition's views.
$(eco_rde)/eco.odb: $(backend_rde)/final.odb eco/mbist_sync.tcl eco/fill_sites.tcl $(call backend_scripts,kapiti_rde) \
  $(eco_port)/kapiti_port.lef $(eco_port)/kapiti_port_SS.lib $(eco_port)/kapiti_port_FF.lib
	$(call backend_run,eco/mbist_sync.tcl,kapiti_rde,eco,START=$(backend_rde)/final.odb $(release_views),$(eco_rde))

$(eco_rde)/final.odb $(eco_rde)/final.def $(eco_rde)/final.v: $(eco_rde)/eco.odb flow/finish.tcl $(call backend_scripts,kapiti_rde)
	$(call backend_run,flow/finish.tcl,kapiti_rde,finish,$(release_views),$(eco_rde))

$(eco_rde)/final.gds: $(eco_rde)/final.def $(eco_port)/final.gds $(eco_port)/kapiti_port.lef flow/merge_gds.py
	$(MERGE_GDS) --lef $(eco_port)/kapiti_port.lef --gds $(eco_port)/final.gds \
	  --def $< --top kapiti_rde --out $@ > $(eco_rde)/gds.log 2>&1 || { tail -20 $(eco_rde)/gds.log; exit 1; }

.DEFAULT_GOAL := $(eco_default_goal)
