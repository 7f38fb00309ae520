# Absolute, so that the layout flow's rules name the same files
CELL_LIST_DIR := $(CURDIR)/build/celllist
CELL_LIST_CASE := $(CELL_LIST_DIR)/case
VT_REPORT_MACROS := -macro fakeram_256x128 -macro fakeram_256x64 -macro fakeram7_128x64 -macro ampdu_link

.PHONY: celllist test-cell-list test-vt-report vt-report-synth vt-report-final

# CELL LIST
celllist: $(CELL_LIST_DIR)/approved.txt

$(CELL_LIST_DIR)/approved.txt: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl -out $(CELL_LIST_DIR)

$(CELL_LIST_DIR)/dont_use.txt $(CELL_LIST_DIR)/physical.txt: $(CELL_LIST_DIR)/approved.txt

# Every forbidden kind in the case library must land on the barred list, and every allowed one on the
# approved list, so dropping any rule from the script fails this target.
test-cell-list:
	tclsh scripts/cell_list.tcl -out $(CELL_LIST_CASE) -lib tests/cases/cell_list.lib -lef tests/cases/cell_list.lef
	@failed=0; \
	while read expected cell; do \
	  if [ $$expected = barred ]; then want=dont_use; other=approved; else want=approved; other=dont_use; fi; \
	  if grep -qx $$cell $(CELL_LIST_CASE)/$$want.txt && ! grep -qx $$cell $(CELL_LIST_CASE)/$$other.txt; then \
	    echo "ok   $$cell $$expected"; \
	  else \
	    echo "FAIL $$cell should be $$expected"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/cell_list.expected; \
	test $$failed -eq 0

# VT MIX AND OFF-LIST INSTANCES
# The case netlist is over the SLVT cap and holds a fractional-drive cell, so the report must fail on both.
test-vt-report: $(CELL_LIST_DIR)/approved.txt
	! tclsh scripts/vt_report.tcl -level vt_case -netlist tests/cases/vt_report.v $(VT_REPORT_MACROS) \
	  -out $(CELL_LIST_CASE)/vt_report.txt
	grep -q '^slvt_share .* FAIL$$' $(CELL_LIST_CASE)/vt_report.txt
	grep -q '^off_list .* FAIL$$' $(CELL_LIST_CASE)/vt_report.txt
	grep -q '^  NAND2xp5_ASAP7_75t_R 1$$' $(CELL_LIST_CASE)/vt_report.txt

vt-report-synth: $(CURDIR)/build/synth/ampdu_link/vt_report.txt $(CURDIR)/build/synth/ampdu_top/vt_report.txt

$(CURDIR)/build/synth/%/vt_report.txt: $(CURDIR)/build/synth/%/synth.v $(CELL_LIST_DIR)/approved.txt scripts/vt_report.tcl
	tclsh scripts/vt_report.tcl -level $* -netlist $< $(VT_REPORT_MACROS) -out $@

# DESIGN DESCRIPTIONS
# The sign-off descriptions follow the bench's file list; run this after adding or removing an RTL file.
.PHONY: designs
designs:
	tclsh scripts/design_files.tcl

# The routed netlists, with the cells that the layout flow added
vt-report-final: $(CURDIR)/build/flow/ampdu_link/vt_report.txt $(CURDIR)/build/flow/ampdu_top/vt_report.txt

define vt_report_final
$(CURDIR)/build/flow/$(1)/vt_report.txt: $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base/6_final.v \
    $(CELL_LIST_DIR)/approved.txt scripts/vt_report.tcl
	tclsh scripts/vt_report.tcl -level $(1) -netlist $$< -top $(1) $(VT_REPORT_MACROS) -out $$@
endef
$(foreach level,ampdu_link ampdu_top,$(eval $(call vt_report_final,$(level))))
