# the tools' own command lines live in tools/*.mk
BUILD   ?= build
THREADS ?= 8
ZONES   ?= 4
FUNCTION_THREADS ?= 4

SIGNOFF_CONFIG ?= signoff/ivtc.toml
SIGNOFF_NAME   := $(basename $(notdir $(SIGNOFF_CONFIG)))

# One layout serves the 126 MHz and the 133.33 MHz grade. Every stage of the flow reads the SDCs at the faster
# grade's period, and each grade's sign-off configuration sets its own in the modes' vars.
FLOW_PERIOD_NS := 7.5
export CORE_PERIOD_NS := $(FLOW_PERIOD_NS)

# The outline was fixed from the cell area of the frozen RTL's synthesized netlist (commit 2a55ef9, ZONES 4, in
# doc/plan_floorplan.rst). The floorplan and utilization checks judge the outline on that area and report the
# current netlist's share beside it, since clock gating has since taken cells out.
CELL_AREA_UM2 ?= 3715354
SIGNOFF_DIR    := $(BUILD)/signoff

.PHONY: all test model-check bench function vote32 load-height seq-wrap check-cells-final power-table power-table-bad register-enables \
        register-enables-bad hold-cells hold-cells-bad speed-table speed-table-bad early layout-signoff signoff signoff-run clean

all: gds

include tools/*.mk

# the project's own checks of the routed block, each a target of its own so that signoff/pending can name one
BACKEND_CHECKS := check-clocks check-util check-tm2 fourstate scan-shift \
                  check-clocks-bad check-util-bad check-tm2-bad fourstate-bad scan-shift-bad

# checks run by continuous integration: the function checks beside the layout, each group in flow order
CI_FUNCTION := model-check vote32 load-height function
CI_LAYOUT   := cells check-cells-offlist synth check-cells equiv \
               place check-floorplan check-floorplan-turned early \
               scan cts route eco check-cells-final equiv-final-gates gds layout-signoff $(BACKEND_CHECKS) handoff-checks
CI_CHECKS   := $(CI_FUNCTION) $(CI_LAYOUT)

# The function group runs its mutants on 4 threads beside the layout's 8.
test:
	@mkdir -p $(BUILD)
	@scripts/run_checks.sh $(CI_FUNCTION) > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	    scripts/run_checks.sh $(CI_LAYOUT); layout=$$?; \
	    wait $$function; status=$$?; \
	    echo "=== function group"; cat $(BUILD)/ci_function.log; \
	    test $$layout -eq 0 -a $$status -eq 0

# reference model against its hand-worked cases
model-check:
	mkdir -p $(BUILD)/model-check
	verilator --binary -j 4 -Wno-WIDTHEXPAND --Mdir $(BUILD)/model-check/obj --top-module model_selftest \
	    model/ivtc_model_pkg.sv tests/cases/model_selftest.sv > $(BUILD)/model-check/build.log 2>&1 \
	    || { tail -20 $(BUILD)/model-check/build.log; exit 1; }
	$(BUILD)/model-check/obj/Vmodel_selftest > $(BUILD)/model-check/run.log 2>&1; status=$$?; \
	    grep -E "PASS|FAIL" $(BUILD)/model-check/run.log | tail -3; exit $$status

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# The bench with coverage and mutants. CI's configuration leaves out the slip sequence run of ivtc_seq_tb, which
# takes about half an hour in each build; its mutant check stands open in signoff/pending. FUNCTION_CONFIG=
# signoff/ivtc.toml runs the checks as make signoff does.
FUNCTION_CONFIG ?= signoff/ivtc_ci.toml

function:
	signoff run $(FUNCTION_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out $(SIGNOFF_DIR)/function

# The slip sequence through bit 15 and the wrap at 65,536 takes about two hours of simulation, so CI leaves it out.
SEQ_WRAP_DIR    := $(BUILD)/seq-wrap
SEQ_WRAP_FIELDS ?= 65560
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)

seq-wrap:
	mkdir -p $(SEQ_WRAP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(FUNCTION_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique -Itb --Mdir $(SEQ_WRAP_DIR)/obj --top-module ivtc_tb \
	    $(SRAM_MODELS) tests/scan_clock_gate.v $(RTL_FILES) $(BENCH_FILES) > $(SEQ_WRAP_DIR)/build.log 2>&1 \
	    || { tail -20 $(SEQ_WRAP_DIR)/build.log; exit 1; }
	$(SEQ_WRAP_DIR)/obj/Vivtc_tb +test=seq_wrap +fields=$(SEQ_WRAP_FIELDS) > $(SEQ_WRAP_DIR)/run.log 2>&1; \
	    grep -E "^\[[0-9]+\] channel [0-3]: |^BENCH" $(SEQ_WRAP_DIR)/run.log | tail -14; \
	    grep -q "^BENCH PASS" $(SEQ_WRAP_DIR)/run.log && ! grep -q "BENCH FAIL" $(SEQ_WRAP_DIR)/run.log

# The cut after a still picture at 32 zones, where four zones of one column vote. The sign-off command builds the
# design at its own grid, so this run sets the design's ZONES from the bench.
VOTE32_DIR   := $(BUILD)/vote32
VOTE32_FILES := model/ivtc_model_pkg.sv tb/ivtc_tb_pkg.sv tb/ivtc_seq_pkg.sv tb/ivtc_vote_tb.sv

vote32:
	mkdir -p $(VOTE32_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(FUNCTION_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    -DVOTE_ZONES=32 --x-initial unique --x-assign unique -Itb --Mdir $(VOTE32_DIR)/obj --top-module ivtc_vote_tb \
	    $(SRAM_MODELS) tests/scan_clock_gate.v $(RTL_FILES) $(VOTE32_FILES) > $(VOTE32_DIR)/build.log 2>&1 \
	    || { tail -20 $(VOTE32_DIR)/build.log; exit 1; }
	$(VOTE32_DIR)/obj/Vivtc_vote_tb +test=still_s > $(VOTE32_DIR)/run.log 2>&1; \
	    grep -E "^BENCH" $(VOTE32_DIR)/run.log | tail -3; \
	    grep -q "^BENCH PASS" $(VOTE32_DIR)/run.log && ! grep -q "BENCH FAIL" $(VOTE32_DIR)/run.log

# HEIGHT grown after the last line of a frame, on channel 1: the specification sends the frame's later lines black
# without vout_blank and without a BLACK_LINES count, and the block raises vout_blank on them
LOAD_HEIGHT_DIR   := $(BUILD)/load-height
LOAD_HEIGHT_FILES := model/ivtc_model_pkg.sv tb/ivtc_tb_pkg.sv tb/ivtc_load_tb.sv

load-height:
	mkdir -p $(LOAD_HEIGHT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(FUNCTION_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique -Itb --Mdir $(LOAD_HEIGHT_DIR)/obj --top-module ivtc_load_tb \
	    $(SRAM_MODELS) tests/scan_clock_gate.v $(RTL_FILES) $(LOAD_HEIGHT_FILES) > $(LOAD_HEIGHT_DIR)/build.log 2>&1 \
	    || { tail -20 $(LOAD_HEIGHT_DIR)/build.log; exit 1; }
	$(LOAD_HEIGHT_DIR)/obj/Vivtc_load_tb +test=height_grow +channel=1 > $(LOAD_HEIGHT_DIR)/run.log 2>&1; \
	    grep -E "BENCH|line [0-9]+ of frame" $(LOAD_HEIGHT_DIR)/run.log | head -4; \
	    grep -q "^BENCH PASS" $(LOAD_HEIGHT_DIR)/run.log && ! grep -q "BENCH FAIL" $(LOAD_HEIGHT_DIR)/run.log

# approved cells in the routed netlist
check-cells-final: netlist-final
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(BACKEND_DIR)/final.v

# the sign-off run's power by group, kind of cell and unit
POWER_DIR ?= $(SIGNOFF_DIR)/ivtc/power

power-table:
	@mkdir -p $(BUILD)/power
	python3 flow/power_table.py $(POWER_DIR) > $(BUILD)/power/power_table.txt \
	    || { rm -f $(BUILD)/power/power_table.txt; exit 1; }
	@cat $(BUILD)/power/power_table.txt

# The case holds one row of five fields.
power-table-bad:
	@mkdir -p $(BUILD)/power
	@if python3 flow/power_table.py tests/cases/power_bad > $(BUILD)/power/power_table_bad.log 2>&1; then \
	    cat $(BUILD)/power/power_table_bad.log; echo "power-table-bad: the table passed a malformed row"; exit 1; \
	fi
	@cat $(BUILD)/power/power_table_bad.log
	@grep -q "instances.tsv line 4: 5 fields, 6 expected" $(BUILD)/power/power_table_bad.log
	@echo "power-table-bad: failed as expected"

# enable groups of the routed block, their load frequency and cost on the workload run
ACTIVITY_FILE ?= $(SIGNOFF_DIR)/ivtc/activity/activity.tcl

register-enables:
	@mkdir -p $(BUILD)/power
	python3 flow/register_enables.py $(BACKEND_DIR)/final.v $(ACTIVITY_FILE) $(POWER_DIR)/instances.tsv $(POWER_DIR)/clocks.log \
	    > $(BUILD)/power/register_enables.txt || { rm -f $(BUILD)/power/register_enables.txt; exit 1; }
	@cat $(BUILD)/power/register_enables.txt

# The case holds two registers behind one mux select, and the last activity line has no duty.
REGISTER_ENABLES_CASE := $(addprefix tests/cases/register_enables_bad/,netlist.v activity.tcl instances.tsv clocks.log)

register-enables-bad:
	@mkdir -p $(BUILD)/power
	@if python3 flow/register_enables.py $(REGISTER_ENABLES_CASE) > $(BUILD)/power/register_enables_bad.log 2>&1; then \
	    cat $(BUILD)/power/register_enables_bad.log; echo "register-enables-bad: the table passed an unparsed activity line"; exit 1; \
	fi
	@cat $(BUILD)/power/register_enables_bad.log
	@grep -q "activity.tcl:19: unparsed activity line" $(BUILD)/power/register_enables_bad.log
	@echo "register-enables-bad: failed as expected"

# hold cells of the routed block by stage, kind, unit and clock branch, traced at the fast corner with scan_en free
# as the layout stages time it
HOLD_DIR ?= $(BUILD)/power/hold

hold-cells:
	@mkdir -p $(HOLD_DIR)
	HOLD_DIR=$(HOLD_DIR) HOLD_DEF=$(BACKEND_DIR)/final.def HOLD_SPEF=$(BACKEND_DIR)/final_fast.spef HOLD_CORNER=fast \
	    HOLD_SDC=flow/ivtc_func.sdc HOLD_SCAN_FREE=1 THREADS=$(THREADS) \
	    HOLD_STAGES="cts $(BACKEND_DIR)/cts.def route $(BACKEND_DIR)/route.def eco {}" \
	    openroad -no_init -exit flow/hold_cells.tcl > $(HOLD_DIR)/hold_cells.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/hold_cells.log; exit 1; }
	@cat $(HOLD_DIR)/hold_summary.txt

# The case's cell table has a row of four fields.
hold-cells-bad:
	@rm -rf $(BUILD)/power/hold_bad; mkdir -p $(BUILD)/power; cp -r tests/cases/hold_bad $(BUILD)/power/hold_bad
	@if HOLD_DIR=$(BUILD)/power/hold_bad HOLD_TABLES_ONLY=1 THREADS=1 openroad -no_init -exit flow/hold_cells.tcl \
	    > $(BUILD)/power/hold_cells_bad.log 2>&1; then \
	    cat $(BUILD)/power/hold_cells_bad.log; echo "hold-cells-bad: the tables passed a short row"; exit 1; \
	fi
	@grep "^hold_cells:" $(BUILD)/power/hold_cells_bad.log
	@grep -q "unparsed line" $(BUILD)/power/hold_cells_bad.log
	@echo "hold-cells-bad: failed as expected"

# The case's endpoint table has a row of six fields.
speed-table-bad:
	@mkdir -p $(SPEED_DIR)
	@if python3 flow/speed_table.py tests/cases/speed_bad 7.5 > $(SPEED_DIR)/speed_table_bad.log 2>&1; then \
	    cat $(SPEED_DIR)/speed_table_bad.log; echo "speed-table-bad: the table passed a short row"; exit 1; \
	fi
	@cat $(SPEED_DIR)/speed_table_bad.log
	@grep -q "endpoints.tsv line 3: 6 fields, 7 expected" $(SPEED_DIR)/speed_table_bad.log
	@echo "speed-table-bad: failed as expected"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/place.def --out $(SIGNOFF_DIR)/early

# the routed block against both grades' constraints
layout-signoff: eco
	signoff run signoff/ivtc.toml --only slack,placement,macros,grid,routing --out $(SIGNOFF_DIR)/layout
	signoff run signoff/ivtc_133.toml --only slack --out $(SIGNOFF_DIR)/layout_133

# the whole sign-off: the command on the routed block, then the project's own checks and the hand-off views
SIGNOFF_CHECKS := model-check cells check-cells-offlist synth check-cells equiv gds check-cells-final signoff-run \
                  equiv-final-gates equiv-final $(BACKEND_CHECKS) handoff handoff-checks timing-final

signoff:
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

# SIGNOFF_FLAGS=--record adds the run to runs/signoff.csv, and SIGNOFF_CONFIG=signoff/ivtc_133.toml signs off the
# 133.33 MHz grade
SIGNOFF_FLAGS ?=

signoff-run: gds handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(SIGNOFF_NAME)

clean:
	rm -rf $(BUILD)/*
