PDK_LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB      := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB     := $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CELLS_DIR    := $(BUILD)/cells
SYNTH_DIR    ?= $(BUILD)/synth
EQCHECK_DIR  ?= $(BUILD)/eqcheck
CHECK_NETLIST ?= $(SYNTH_DIR)/ivtc.v
FUNC_SDC     := flow/ivtc_func.sdc
DESIGN_JSON  ?= design.json
RTL_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: cells check-cells check-cells-offlist equiv zones-changed

# approved cell list
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt &: flow/cell_list.tcl $(STD_LIB)
	tclsh flow/cell_list.tcl $(STD_LIB) $(CELLS_DIR)

check-cells: $(CELLS_DIR)/approved.txt
	tclsh flow/check_cells.tcl $(CHECK_NETLIST) $(CELLS_DIR)

# The case holds one sg13g2_buf_1, so the check must fail on it and name that instance.
check-cells-offlist: $(CELLS_DIR)/approved.txt
	@if tclsh flow/check_cells.tcl tests/cases/offlist_cells.v $(CELLS_DIR) > $(CELLS_DIR)/offlist.log; then \
	    cat $(CELLS_DIR)/offlist.log; echo "check-cells-offlist: the check passed a netlist with an off-list cell"; exit 1; \
	fi
	@cat $(CELLS_DIR)/offlist.log
	@grep -q "in_buf (sg13g2_buf_1) is off the approved list" $(CELLS_DIR)/offlist.log
	@echo "check-cells-offlist: failed on in_buf as expected"

# synthesis
synth: $(SYNTH_DIR)/ivtc.v $(SYNTH_DIR)/ivtc.sdc

$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

# the netlist is built again when ZONES differs from the last build in this folder
$(SYNTH_DIR)/zones: zones-changed
	@mkdir -p $(SYNTH_DIR)
	@echo $(ZONES) | cmp -s - $@ || echo $(ZONES) > $@

# and when the period that the SDC reads differs
$(SYNTH_DIR)/period: zones-changed
	@mkdir -p $(SYNTH_DIR)
	@echo $(CORE_PERIOD_NS) | cmp -s - $@ || echo $(CORE_PERIOD_NS) > $@

$(SYNTH_DIR)/ivtc.v: tools/synth.tcl $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/zones $(SYNTH_DIR)/period $(RTL_FILES) $(FUNC_SDC) \
                     $(CELLS_DIR)/approved.txt
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(RTL_TOP) $(ZONES) $(THREADS) $(CELLS_DIR) $(FUNC_SDC) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|^synth:" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/ivtc.sdc: $(FUNC_SDC)
	mkdir -p $(SYNTH_DIR)
	cp $(FUNC_SDC) $@

# equivalence of the synthesized netlist with the RTL
# The checker refuses inputs in its own folder and paths through the build link, so it runs in the real
# folder with its inputs one level below.
equiv: $(SYNTH_DIR)/ivtc.v
	mkdir -p $(EQCHECK_DIR)
	set -e; real=$$(cd $(EQCHECK_DIR) && pwd -P); \
	rm -rf $$real/in $$real/report.json $$real/eqcheck.log; mkdir -p $$real/in; \
	gatesyn ref --top $(RTL_TOP) --lib $(STD_LIB) --lib $(SRAM_LIB) -G ZONES=$(ZONES) --threads $(THREADS) \
	    -o $$real/in/ref.v --findings $$real/in/findings.txt $(RTL_FILES) > $$real/ref.log 2>&1 \
	    || { tail -20 $$real/ref.log; exit 1; }; \
	cp $(SYNTH_DIR)/ivtc.v $$real/in/ivtc.v; \
	cp -r $(SYNTH_DIR)/stages $$real/in/stages; \
	golden_x=free; grep -q -E '^(x|undriven|full_case|parallel_case) ' $$real/in/findings.txt && golden_x=dont_care; \
	sed -e 's|@STD_LIB@|$(STD_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(RTL_TOP)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $$real/job.yaml; \
	cd $$real; status=0; eqcheck --config job.yaml > run.txt 2>&1 || status=$$?; tail -3 run.txt; exit $$status
