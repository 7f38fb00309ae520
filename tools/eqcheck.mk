# Include from the top Makefile, or run alone after the flow: make -f tools/eqcheck.mk eqcheck-link

# Read once, also where the top Makefile includes this file as well.
ifndef eqcheck_mk_read
eqcheck_mk_read := 1
EQ_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow
LAYPNR        ?= /usr/local/bin/laypnr
EQCHECK       ?= eqcheck
GATESYN       ?= gatesyn
EQ_WALL_S     ?= 900
EQ_THREADS    ?= 4

EQ_DIR        := $(EQ_ROOT)/build/eqcheck
EQ_SYNTH      := $(EQ_ROOT)/build/synth
EQ_LINK_ODB   ?= $(EQ_ROOT)/build/flow/ampdu_link/results/asap7/ampdu_link/base/3_place.odb
EQ_TOP_NETLIST ?= $(EQ_SYNTH)/ampdu_top/synth.v

# LIBRARIES AND SOURCES
# The same SS views as synthesis. Paths are resolved, since eqcheck refuses one through a link.
EQ_LIB_DIR    := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQ_CELL_LIBS  := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                   $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                 $(foreach vt,RVT LVT,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
EQ_LINK_LIBS  := $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram7_128x64.lib
EQ_TOP_LIBS   := $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram_256x64.lib \
                 $(EQ_LIB_DIR)/fakeram7_128x64.lib
EQ_RTL        := $(sort $(wildcard $(EQ_ROOT)/rtl/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(EQ_ROOT)/rtl/*.sv)))

.PHONY: equivalence equivalence-link equivalence-top eqcheck-link eqcheck-top

equivalence: equivalence-link equivalence-top
equivalence-link eqcheck-link: $(EQ_DIR)/ampdu_link/pass
equivalence-top eqcheck-top: $(EQ_DIR)/ampdu_top/pass

# eq_job(top, clocks, extra lines): the job file, with every input one folder below the job's own
define eq_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  printf "  - '%s'\n" $(EQ_LIBS); \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eq_space),$(eq_comma) ,$(patsubst %,'%',$(strip $(2))))]"; \
  echo "constants: {scan_en: 0}"; \
  $(3) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQ_THREADS)"; \
  echo "budget_wall_s: $(EQ_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; }
endef
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,

# eq_run: run the job in the real folder. Only exit 0 is a proof; 2 may hide a real difference.
define eq_run
cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log || tail -20 run.log; \
  test $$status -eq 0 && touch pass
endef

# PARTITION, PLACED
# The netlist is written from the placed database, with scan flops swapped and chains stitched. Scan
# shift is held off, and the scan outputs, which only the chains drive, are left out of both designs.
$(EQ_DIR)/ampdu_link/pass: EQ_LIBS = $(EQ_LINK_LIBS)
$(EQ_DIR)/ampdu_link/pass: $(EQ_LINK_ODB) $(EQ_SYNTH)/ampdu_link/synth.v $(EQ_RTL) \
    $(EQ_ROOT)/tools/eqcheck.mk $(EQ_ROOT)/tools/eqcheck_netlist.tcl
	rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "reference of the RTL, $(@D)/in/ref.v"
	@work=$$(realpath $(@D)) && \
	$(GATESYN) ref --top ampdu_link $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQ_RTL) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }
	@echo "netlist of $(EQ_LINK_ODB)"
	@work=$$(realpath $(@D)) && \
	ODB_FILE=$(EQ_LINK_ODB) NETLIST_FILE=$$work/in/netlist.v \
	  $(LAYPNR) -exit $(EQ_ROOT)/tools/eqcheck_netlist.tcl > $$work/netlist.log 2>&1 \
	  || { tail -20 $$work/netlist.log; exit 1; }
	work=$$(realpath $(@D)) && cp -r $(EQ_SYNTH)/ampdu_link/stages $$work/in/stages
	@work=$$(realpath $(@D)) && $(call eq_job,ampdu_link,clk,) > $$work/job.yaml
	work=$$(realpath $(@D)) && $(eq_run)

# TOP, SYNTHESIZED
# The partitions are black boxes, compared at their pins. With two clocks the control rule is off, so
# glitches and crossings are left to the crossing check of sign-off.
$(EQ_DIR)/ampdu_top/pass: EQ_LIBS = $(EQ_TOP_LIBS)
$(EQ_DIR)/ampdu_top/pass: $(EQ_TOP_NETLIST) $(EQ_RTL) $(EQ_ROOT)/tools/eqcheck.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "reference of the RTL, $(@D)/in/ref.v"
	@work=$$(realpath $(@D)) && \
	$(GATESYN) ref --top ampdu_top $(addprefix --lib ,$(EQ_LIBS)) --blackbox ampdu_link \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQ_RTL) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }
	work=$$(realpath $(@D)) && cp $(EQ_TOP_NETLIST) $$work/in/netlist.v
	work=$$(realpath $(@D)) && cp -r $(EQ_SYNTH)/ampdu_top/stages $$work/in/stages
	@work=$$(realpath $(@D)) && $(call eq_job,ampdu_top,clk pclk,echo "control_rule: off";) > $$work/job.yaml
	work=$$(realpath $(@D)) && $(eq_run)
endif
