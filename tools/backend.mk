BACKEND_DIR  ?= $(BUILD)/layout
BACKEND_SDC  ?= flow/ivtc_func.sdc
BACKEND_LOGS := $(BACKEND_DIR)/logs
SIM_DIR      ?= $(BUILD)/backend
SIM_THREADS  ?= 4
PYTHON_EXE   ?= python3
BACKEND_CELLS ?= $(BUILD)/cells
BACKEND_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS  := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS  := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
LAYPNR_ENV    = THREADS=$(THREADS) LAYOUT_DIR=$(BACKEND_DIR) LAYOUT_SDC=$(BACKEND_SDC) DONT_USE=$(BACKEND_CELLS)/dont_use.txt

.PHONY: picture-final picture-units scan-en-delay timing-final scan cts route eco gds check-clocks check-clocks-bad check-util check-util-bad check-tm2 check-tm2-bad \
        fourstate fourstate-bad scan-shift scan-shift-bad backend-checks FORCE

# A stage runs again only when the content of one of its inputs has changed: each stage's .inputs file holds
# their hashes and is rewritten only when these differ.
define stage_inputs
$(BACKEND_DIR)/$(1).inputs: $(3) $(BACKEND_DIR)/flow_period.txt FORCE
	@mkdir -p $(BACKEND_LOGS)
	@sha256sum $(2) $(3) > $$@.new || { rm -f $$@.new; echo "$(1): an input is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# the flow's period, kept in a file that changes only with it
$(BACKEND_DIR)/flow_period.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CORE_PERIOD_NS) | cmp -s - $@ || echo $(CORE_PERIOD_NS) > $@

LAYOUT_COMMON := flow/settings.tcl $(BACKEND_SDC) $(BACKEND_CELLS)/dont_use.txt $(BACKEND_DIR)/flow_period.txt
$(eval $(call stage_inputs,scan,flow/scan.tcl $(LAYOUT_COMMON),$(BACKEND_DIR)/place.odb))
$(eval $(call stage_inputs,cts,flow/cts.tcl $(LAYOUT_COMMON),$(BACKEND_DIR)/scan.odb))
$(eval $(call stage_inputs,route,flow/route.tcl $(LAYOUT_COMMON),$(BACKEND_DIR)/cts.odb))
$(eval $(call stage_inputs,eco,flow/eco.tcl $(LAYOUT_COMMON),$(BACKEND_DIR)/route.odb))
$(eval $(call stage_inputs,eco_hold,flow/eco_hold.tcl $(LAYOUT_COMMON),$(BACKEND_DIR)/eco.odb $(BACKEND_DIR)/eco_slow.spef))
$(eval $(call stage_inputs,gds,flow/gds.py,$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def))

define run_laypnr
	$(LAYPNR_ENV) laypnr -exit flow/$(1).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/$(1).log; echo "$(1): failed, log in $(BACKEND_LOGS)/$(1).log"; exit 1; }
endef

scan: $(BACKEND_DIR)/scan.odb
cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/final.odb
gds: $(BACKEND_DIR)/ivtc.gds

$(BACKEND_DIR)/scan.odb: $(BACKEND_DIR)/scan.inputs
	$(call run_laypnr,scan)
	grep -E "^scan|^chain|^scan_en" $(BACKEND_LOGS)/scan.log

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.inputs
	$(call run_laypnr,cts)
	grep -E "sinks on|trim round|clocked from|late arrival|^worst slack|^tns" $(BACKEND_LOGS)/cts.log

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.inputs
	$(call run_laypnr,route)
	grep -E "GRT-0096|Overflow:|Number of violations|ANT-000|^worst slack|^tns" $(BACKEND_LOGS)/route.log | tail -12

# Parasitics as sign-off extracts them: OpenROAD reads the routed DEF afresh and writes one SPEF a corner.
define extract
	THREADS=$(THREADS) EXTRACT_DEF=$(BACKEND_DIR)/$(1).def EXTRACT_SPEF=$(BACKEND_DIR)/$(2) \
	    $(OPENROAD) -no_splash -exit flow/extract.tcl > $(BACKEND_LOGS)/extract_$(2).log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/extract_$(2).log; echo "extract: failed on $(1).def"; exit 1; }
	grep '^extract:' $(BACKEND_LOGS)/extract_$(2).log
endef

$(BACKEND_DIR)/route_slow.spef $(BACKEND_DIR)/route_typ.spef $(BACKEND_DIR)/route_fast.spef &: \
    $(BACKEND_DIR)/route.odb flow/extract.tcl
	$(call extract,route,route)

$(BACKEND_DIR)/eco_slow.spef $(BACKEND_DIR)/eco_typ.spef $(BACKEND_DIR)/eco_fast.spef &: \
    $(BACKEND_DIR)/eco.odb flow/extract.tcl
	$(call extract,eco,eco)

$(BACKEND_DIR)/final_slow.spef $(BACKEND_DIR)/final_typ.spef $(BACKEND_DIR)/final_fast.spef &: \
    $(BACKEND_DIR)/final.odb flow/extract.tcl
	$(call extract,final,final)

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.inputs | $(BACKEND_DIR)/route_slow.spef
	$(call run_laypnr,eco)
	grep -E "ECO|nets routed|Number of violations|ANT-000" $(BACKEND_LOGS)/eco.log | tail -8

# the last hold misses, repaired on the extraction of the ECO's result
$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/eco_hold.inputs
	$(call run_laypnr,eco_hold)
	grep -E "hold ECO|nets routed again|Number of violations|ANT-000" $(BACKEND_LOGS)/eco_hold.log | tail -6

$(BACKEND_DIR)/ivtc.gds: $(BACKEND_DIR)/gds.inputs
	LAYOUT_DIR=$(BACKEND_DIR) $(PYTHON_EXE) flow/gds.py

# setup and hold on the final extraction at each grade's period, one corner and mode a session, as sign-off times them
TIMING_GRADES  := 126 133
TIMING_CORNERS := slow typ fast
TIMING_MODES   := func shift
TIMING_REPORTS := $(foreach grade,$(TIMING_GRADES),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
                    $(BACKEND_DIR)/reports/timing_$(grade)_$(mode)_$(corner).tsv)))

timing-final: $(TIMING_REPORTS)
	@grep -h '^timing ' $(BACKEND_LOGS)/timing_*_*_*.log

$(BACKEND_DIR)/reports/timing_126_%.tsv: TIMING_PERIOD_NS := 7.936
$(BACKEND_DIR)/reports/timing_133_%.tsv: TIMING_PERIOD_NS := 7.5

$(BACKEND_DIR)/reports/timing_%.tsv: $(BACKEND_DIR)/final_slow.spef flow/timing_final.tcl flow/ivtc_func.sdc flow/ivtc_shift.sdc
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f2); corner=$$(echo $* | cut -d_ -f3); \
	CORE_PERIOD_NS=$(TIMING_PERIOD_NS) CORNER=$$corner MODE=$$mode THREADS=4 TIMING_DEF=$(BACKEND_DIR)/final.def \
	    TIMING_SPEF=$(BACKEND_DIR)/final_$$corner.spef TIMING_SDC=flow/ivtc_$$mode.sdc TIMING_REPORT=$@ TIMING_ENDPOINTS=200 \
	    laypnr -exit flow/timing_final.tcl > $(BACKEND_LOGS)/timing_$*.log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/timing_$*.log; rm -f $@; exit 1; }

# clock insertion, skew and macro lead at each corner
check-clocks: $(BACKEND_DIR)/final_slow.spef
	@mkdir -p $(SIM_DIR)
	@status=0; for corner in slow typ fast; do \
	    CORNER=$$corner CHECK_DEF=$(BACKEND_DIR)/final.def CHECK_SDC=$(BACKEND_SDC) CHECK_SPEF=$(BACKEND_DIR)/final_$$corner.spef \
	        laypnr -exit flow/check_clocks.tcl > $(SIM_DIR)/check_clocks_$$corner.log 2>&1 || status=1; \
	    grep "^check_clocks" $(SIM_DIR)/check_clocks_$$corner.log || tail -5 $(SIM_DIR)/check_clocks_$$corner.log; \
	done; exit $$status

# The case has eight registers behind a chain of 24 buffers and eight on the bare clock.
check-clocks-bad:
	@mkdir -p $(SIM_DIR)
	@if CORNER=slow CHECK_DEF=tests/cases/clock_chain.def CHECK_SDC=tests/cases/clock_chain.sdc \
	    laypnr -exit flow/check_clocks.tcl > $(SIM_DIR)/check_clocks_bad.log 2>&1; then \
	    grep "^check_clocks" $(SIM_DIR)/check_clocks_bad.log; echo "check-clocks-bad: the check passed a chained clock"; exit 1; \
	fi
	@grep "^check_clocks" $(SIM_DIR)/check_clocks_bad.log
	@grep -q "skew .* (bar 0.57, limit 0.6)" $(SIM_DIR)/check_clocks_bad.log
	@echo "check-clocks-bad: failed on the skew as expected"

check-util:
	@mkdir -p $(SIM_DIR)
	@CHECK_DEF=$(BACKEND_DIR)/final.def CHECK_NETLIST=$(SYNTH_DIR)/ivtc.v CELL_AREA_UM2=$(CELL_AREA_UM2) \
	    laypnr -exit flow/check_utilization.tcl \
	    > $(SIM_DIR)/check_util.log 2>&1; status=$$?; grep "^check_utilization" $(SIM_DIR)/check_util.log \
	    || tail -5 $(SIM_DIR)/check_util.log; exit $$status

# The case is a small block placed at 94 % of its core.
check-util-bad:
	@mkdir -p $(SIM_DIR)
	@if CHECK_DEF=tests/cases/util_dense.def CHECK_NETLIST=tests/cases/util_dense.v \
	    laypnr -exit flow/check_utilization.tcl > $(SIM_DIR)/check_util_bad.log 2>&1; then \
	    grep "^check_utilization" $(SIM_DIR)/check_util_bad.log; echo "check-util-bad: the check passed a full core"; exit 1; \
	fi
	@grep "^check_utilization" $(SIM_DIR)/check_util_bad.log
	@echo "check-util-bad: failed as expected"

check-tm2:
	$(PYTHON_EXE) flow/check_tm2.py $(BACKEND_DIR)/ivtc.gds

# The case holds two wide TopMetal2 lines 3 um apart over 60 um.
check-tm2-bad:
	@mkdir -p $(SIM_DIR)
	@if $(PYTHON_EXE) flow/check_tm2.py tests/cases/tm2_lines.gds > $(SIM_DIR)/check_tm2_bad.log 2>&1; then \
	    cat $(SIM_DIR)/check_tm2_bad.log; echo "check-tm2-bad: the check passed TopMetal2 shapes"; exit 1; \
	fi
	@cat $(SIM_DIR)/check_tm2_bad.log
	@grep -q "1 TM2.bR spacing markers" $(SIM_DIR)/check_tm2_bad.log
	@echo "check-tm2-bad: failed as expected"

# four-state simulation of the RTL through reset and three short fields
FOURSTATE_ARGS = --top fourstate_tb --seed 1 --threads $(SIM_THREADS) -nospecify -v $(word 1,$(CELL_MODELS)) \
                 -v $(word 2,$(CELL_MODELS)) $(SRAM_MODELS)

fourstate:
	@test -n "$(RTL_FILES)" || { echo "fourstate: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(SIM_DIR)
	poppy sim tests/fourstate_tb.sv $(RTL_FILES) $(FOURSTATE_ARGS) > $(SIM_DIR)/fourstate.log 2>&1; \
	    status=$$?; grep -E "^fourstate|ERROR" $(SIM_DIR)/fourstate.log | head -12; exit $$status

# The case leaves csr_bvalid on a register without reset.
fourstate-bad:
	@mkdir -p $(SIM_DIR)
	@if poppy sim tests/fourstate_tb.sv tests/cases/fourstate_unreset.sv $(FOURSTATE_ARGS) \
	    > $(SIM_DIR)/fourstate_bad.log 2>&1; then \
	    echo "fourstate-bad: the simulation passed an unknown csr_bvalid"; exit 1; \
	fi
	@grep -m 3 -E "ERROR" $(SIM_DIR)/fourstate_bad.log
	@grep -q "control output unknown" $(SIM_DIR)/fourstate_bad.log
	@echo "fourstate-bad: failed as expected"

# shift through every chain of the scan-stitched netlist, with cells from the Liberty
SCAN_SIM := $(SIM_DIR)/scan
SCAN_MODELS = $(SCAN_SIM)/cells.v tests/scan_clock_gate.v $(SRAM_MODELS)
SCAN_BUILD = poppy verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
             --x-initial unique --x-assign unique --top-module scan_shift_tb -I$(realpath $(SCAN_SIM))

$(SCAN_SIM)/cells.v: $(BACKEND_LIB)
	mkdir -p $(SCAN_SIM)
	yosys -q -p "read_liberty -ignore_miss_func $(BACKEND_LIB); write_verilog -noattr $@"

$(SCAN_SIM)/scan_chains.svh: $(BACKEND_DIR)/scan_chains.txt
	mkdir -p $(SCAN_SIM)
	awk '/^chain/ { port = $$4; sub(/.*\[/, "", port); sub(/\].*/, "", port); size[port] = $$6 } \
	     END { printf "localparam int LENGTH [16] = '\''{"; \
	           for (i = 0; i < 16; i++) { if (!(i in size)) exit 1; printf "%s%d", (i ? ", " : ""), size[i] }; \
	           print "};" }' $< > $@ || { rm -f $@; echo "scan-shift: a chain is missing from $<"; exit 1; }

scan-shift: $(SCAN_SIM)/cells.v $(SCAN_SIM)/scan_chains.svh
	$(SCAN_BUILD) -Mdir $(realpath $(SCAN_SIM))/obj tests/scan_shift_tb.sv $(SCAN_MODELS) $(BACKEND_DIR)/scan.v \
	    > $(SCAN_SIM)/build.log 2>&1 || { tail -20 $(SCAN_SIM)/build.log; exit 1; }
	$(SCAN_SIM)/obj/Vscan_shift_tb +verilator+rand+reset+2 > $(SCAN_SIM)/run.log 2>&1; \
	    status=$$?; grep "^scan_shift" $(SCAN_SIM)/run.log; exit $$status

# The case cuts chain 3 off its scan_out port.
scan-shift-bad: $(SCAN_SIM)/cells.v $(SCAN_SIM)/scan_chains.svh
	sed -f tests/cases/scan_cut.sed $(BACKEND_DIR)/scan.v > $(SCAN_SIM)/scan_cut.v
	@if cmp -s $(BACKEND_DIR)/scan.v $(SCAN_SIM)/scan_cut.v; then echo "scan-shift-bad: the cut changed nothing"; exit 1; fi
	$(SCAN_BUILD) -Mdir $(realpath $(SCAN_SIM))/obj_cut tests/scan_shift_tb.sv $(SCAN_MODELS) $(SCAN_SIM)/scan_cut.v \
	    > $(SCAN_SIM)/build_cut.log 2>&1 || { tail -20 $(SCAN_SIM)/build_cut.log; exit 1; }
	@if $(SCAN_SIM)/obj_cut/Vscan_shift_tb +verilator+rand+reset+2 > $(SCAN_SIM)/run_cut.log 2>&1; then \
	    grep "^scan_shift" $(SCAN_SIM)/run_cut.log; echo "scan-shift-bad: the shift passed a cut chain"; exit 1; \
	fi
	@grep "^scan_shift" $(SCAN_SIM)/run_cut.log
	@grep -q "chain 3 of" $(SCAN_SIM)/run_cut.log
	@echo "scan-shift-bad: failed on chain 3 as expected"

backend-checks: check-clocks check-util check-tm2 fourstate scan-shift \
                check-clocks-bad check-util-bad check-tm2-bad fourstate-bad scan-shift-bad

# routed picture, drawn as the placement picture is
picture-final: $(BACKEND_DIR)/ivtc_final.png

$(BACKEND_DIR)/ivtc_final.png: $(BACKEND_DIR)/gds.inputs
	mkdir -p $(BACKEND_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BACKEND_DIR)/final.def PICTURE_PNG=$(abspath $(BACKEND_DIR)/pictures/final.png) \
	  PICTURE_PIXELS=$(PICTURE_DRAWN) $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BACKEND_LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/picture_final.log; exit 1; }
	$(KLAYOUT) -zz -rd source=$(BACKEND_DIR)/pictures/final.png -rd target=$@ -rd width=$(PICTURE_WIDTH) -r flow/shrink_picture.py
	test -s $@

# placed cells by unit with the clock trunks, drawn by KLayout from the DEF
# KLayout draws text only with its GUI application, so it runs with -z on the offscreen platform, not with -zz.
UNITS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(KIT_VERILOG)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

picture-units: $(BACKEND_DIR)/ivtc_units.png

$(BACKEND_DIR)/ivtc_units.png: $(BACKEND_DIR)/final.def flow/picture_units.py
	@mkdir -p $(BACKEND_LOGS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd source=$(BACKEND_DIR)/final.def -rd lefs="$(UNITS_LEFS)" \
	  -rd target=$@ -rd width=$(PICTURE_WIDTH) -r flow/picture_units.py > $(BACKEND_LOGS)/picture_units.log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/picture_units.log; rm -f $@; exit 1; }
	@grep '^picture_units' $(BACKEND_LOGS)/picture_units.log
	test -s $@

# scan_en from the port to its latest scan-enable pin, at each corner on the final extraction
scan-en-delay: $(BACKEND_DIR)/final_slow.spef
	@mkdir -p $(SIM_DIR)
	@status=0; for corner in slow typ fast; do \
	    CORNER=$$corner THREADS=4 SCAN_DEF=$(BACKEND_DIR)/final.def SCAN_SDC=flow/ivtc_shift.sdc \
	        SCAN_SPEF=$(BACKEND_DIR)/final_$$corner.spef \
	        laypnr -exit flow/scan_en_delay.tcl > $(SIM_DIR)/scan_en_delay_$$corner.log 2>&1 || status=1; \
	    grep "^scan_en_delay" $(SIM_DIR)/scan_en_delay_$$corner.log || tail -5 $(SIM_DIR)/scan_en_delay_$$corner.log; \
	done; exit $$status

# clock arrival at slow split by tree stage, for every tap of both clocks
.PHONY: clock-breakdown
clock-breakdown: $(SIM_DIR)/clock_breakdown_slow.tsv

$(SIM_DIR)/clock_breakdown_slow.tsv: $(BACKEND_DIR)/final_slow.spef flow/clock_breakdown.tcl
	@mkdir -p $(SIM_DIR)
	@CORNER=slow CHECK_DEF=$(BACKEND_DIR)/final.def CHECK_SDC=$(BACKEND_SDC) CHECK_SPEF=$(BACKEND_DIR)/final_slow.spef \
	    BREAKDOWN_REPORT=$@ laypnr -exit flow/clock_breakdown.tcl > $(SIM_DIR)/clock_breakdown_slow.log 2>&1; \
	    status=$$?; grep "^clock_breakdown" $(SIM_DIR)/clock_breakdown_slow.log || tail -5 $(SIM_DIR)/clock_breakdown_slow.log; \
	    test $$status -eq 0 || { rm -f $@; exit 1; }

.PHONY: speed-table
# setup endpoints near failing at slow by unit and kind, the make-up of the worst paths and the port paths against
# the block's share, at SPEED_PERIOD_NS on the final extraction (runs/speed.rst)
# OpenROAD read the channel 2 pairing unit's worst path on ivtc-flow-32 0.3 ns faster than sign-off does, and the
# layout tool within 2 ps of it, so the paths are traced in the layout tool.
SPEED_DIR       ?= $(BUILD)/speed
SPEED_PERIOD_NS ?= 7.5

speed-table: $(BACKEND_DIR)/final_slow.spef
	@mkdir -p $(SPEED_DIR)
	CORE_PERIOD_NS=$(SPEED_PERIOD_NS) THREADS=$(THREADS) SPEED_DIR=$(SPEED_DIR) SPEED_DEF=$(BACKEND_DIR)/final.def \
	    SPEED_SPEF=$(BACKEND_DIR)/final_slow.spef SPEED_SDC=flow/ivtc_func.sdc SPEED_WINDOW_NS=0.6 SPEED_PATHS=20 \
	    laypnr -exit flow/speed_paths.tcl > $(SPEED_DIR)/speed_paths.log 2>&1 \
	    || { tail -5 $(SPEED_DIR)/speed_paths.log; exit 1; }
	@grep '^speed_paths:' $(SPEED_DIR)/speed_paths.log
	python3 flow/speed_table.py $(SPEED_DIR) $(SPEED_PERIOD_NS) > $(SPEED_DIR)/speed_table.txt \
	    || { rm -f $(SPEED_DIR)/speed_table.txt; exit 1; }
	@cat $(SPEED_DIR)/speed_table.txt
