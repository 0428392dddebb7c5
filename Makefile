include tools/tools.mk
-include flow/layout.mk
-include flow/backend.mk
-include flow/metal_eco.mk
-include sim.mk
-include own_checks.mk
-include flow/handoff_ir.mk
include bench.mk
include ci.mk
.DEFAULT_GOAL := all

LEVELS := kapiti_port kapiti_rde
SIGNOFF_CORES ?= 3
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# RTL lists come from each level's design file, in the order given there
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_kapiti_rde := $(call design_files,design.json)
RTL_kapiti_port := $(call design_files,designs/kapiti_port.json)

.PHONY: all synth cells equiv early validate design-check signoff $(addprefix early-,$(LEVELS))

all: synth

# synthesis
synth: $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)

build/kapiti_port/synth/kapiti_port.v: $(RTL_kapiti_port) $(wildcard constraints/kapiti_port/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,kapiti_port,constraints/kapiti_port/func.sdc,$(@D),,$(RTL_kapiti_port))

build/kapiti_rde/synth/kapiti_rde.v: $(RTL_kapiti_rde) $(wildcard constraints/kapiti_rde/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_RUN,kapiti_rde,constraints/kapiti_rde/func.sdc,$(@D),kapiti_port,$(RTL_kapiti_rde))

cells: synth
	@for level in $(LEVELS); do echo "$$level"; sed 's/^/  /' build/$$level/synth/cells.txt; done

# equivalence of the partition after scan stitching
STITCHED_kapiti_port ?= build/kapiti_port/place.v

equiv: build/kapiti_port/equiv/equivalent

build/kapiti_port/equiv/equivalent: $(STITCHED_kapiti_port) build/kapiti_port/synth/kapiti_port.v $(RTL_kapiti_port) tools/equiv.sh
	rm -f $@
	$(call EQUIV_RUN,kapiti_port,$(STITCHED_kapiti_port),$(@D),$(RTL_kapiti_port),build/kapiti_port/synth/stages)
	touch $@

build/%/place.v: build/%/place.odb
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(PNR) $(@D)/write_netlist.tcl

# sign-off: constraints before routing, on the placed DEF where there is one, else the netlist
EARLY_kapiti_port ?= $(firstword $(wildcard build/kapiti_port/place.def) build/kapiti_port/synth/kapiti_port.v)
EARLY_kapiti_rde ?= $(firstword $(wildcard build/kapiti_rde/place.def) build/kapiti_rde/synth/kapiti_rde.v)

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(SIGNOFF_CORES)

validate:
	signoff validate signoff/kapiti_port.toml
	signoff validate signoff/kapiti_rde.toml

design-check:
	signoff run signoff/kapiti_port.toml --only lock,design --out build/signoff/kapiti_port.design -j $(SIGNOFF_CORES)
	signoff run signoff/kapiti_rde.toml --only lock,design --out build/signoff/kapiti_rde.design -j $(SIGNOFF_CORES)

# whole sign-off of the partition and then the top, which reads its views,
# then the project's own checks of what the sign-off does not measure
signoff: synth backend handoff
	signoff run signoff/kapiti_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/kapiti_rde.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -k sim-netlist own-checks

# the README's picture, drawn from the routed top and scaled down
$(release_rde)/final.png: $(release_rde)/final.def flow/picture.tcl
	LEVEL=kapiti_rde RESULTS=$(release_rde) LAYOUT_BUILD=build DEF=$< PICTURE=$@ \
	  $(VIEWER) flow/picture.tcl > $(release_rde)/final_picture.log 2>&1

doc/images/kapiti_rde_routed.png: $(release_rde)/final.png
	convert $< -resize 1600x $@
