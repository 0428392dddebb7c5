# tool commands used by the make flow
THREADS ?= 4
SYNTH   := gatesyn
PNR     := laypnr -no_init -no_splash -exit -threads $(THREADS)
# options of the place-and-route tool's own, read by the layout stages
PNR_SETTINGS := tools/pnr_settings.tcl
SIM     := poppy sim
EQUIV   := eqcheck

# synthesis of one level: $(call SYNTH_RUN,top,sdc,folder,black boxes,files)
SYNTH_THREADS ?= 3
SYNTH_RUN = SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_DIR='$(3)' SYNTH_BLACKBOX='$(4)' SYNTH_FILES='$(5)' \
	THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }

# equivalence of a scan-stitched netlist with the RTL: $(call EQUIV_RUN,top,netlist,folder,files,synthesis stages)
EQUIV_THREADS ?= 3
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'
