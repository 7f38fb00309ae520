# Absolute, so that the layout flow's rules name the same files
SYNTH_DIR := $(CURDIR)/build/synth
SYNTH_RTL := $(wildcard rtl/*.sv)

# A view of the placed partition, when the layout flow has written one, times the top's paths into it.
LINK_LIB ?=

.PHONY: synth synth-link synth-top

synth: synth-link synth-top

synth-link: $(SYNTH_DIR)/ampdu_link/synth.v

synth-top: $(SYNTH_DIR)/ampdu_top/synth.v

$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.sdc $(SYNTH_RTL) $(CURDIR)/build/celllist/dont_use.txt
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(LINK_LIB) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(@D)/synth.log
	cat $(@D)/results.txt
