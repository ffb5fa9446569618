HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl
HANDOFF_ENV      = THREADS=$(THREADS) LAYOUT_DIR=$(BACKEND_DIR)
EXTRACT_DIR     ?= $(BACKEND_DIR)
VIEWS_DIR       ?= views
MODEL_SCRIPTS   := flow/model_figures.tcl flow/settings.tcl
MODEL_ENV        = THREADS=$(THREADS) LAYOUT_DIR=$(BACKEND_DIR) MODEL_PORTS=$(HANDOFF_WORK)/port_directions.txt \
                   MODEL_SDC=$(HANDOFF_WORK)/views_func.sdc

HANDOFF_GRADES  := 126 133
HANDOFF_SDCS    := $(foreach grade,$(HANDOFF_GRADES),ivtc_func_$(grade).sdc ivtc_shift_$(grade).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,ivtc.gds ivtc.lef ivtc.v $(HANDOFF_SDCS)) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ivtc_$(corner).lib $(HANDOFF_DIR)/ivtc_$(corner).spef)
COMMITTED_VIEWS := ivtc.lef $(foreach corner,$(HANDOFF_CORNERS),ivtc_$(corner).lib) $(HANDOFF_SDCS)

.PHONY: handoff views check-abstract check-abstract-bad check-model check-model-bad handoff-checks

handoff: gds netlist-final $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/ivtc.gds: $(BACKEND_DIR)/ivtc.gds
	@mkdir -p $(@D)
	cp $< $@
	@test -s $@ || { echo "$@: empty"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/ivtc.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	@grep -q '^module ivtc *(' $@ || { echo "$@: no module ivtc"; rm -f $@; exit 1; }

# Each grade's constraints are the flow's SDC with the grade's period written in.
$(HANDOFF_DIR)/ivtc_%_126.sdc: HANDOFF_PERIOD_NS := 7.936
$(HANDOFF_DIR)/ivtc_%_133.sdc: HANDOFF_PERIOD_NS := 7.5

$(HANDOFF_DIR)/ivtc_func_%.sdc: flow/ivtc_func.sdc
	@mkdir -p $(@D)
	{ echo "# written by make handoff from $< at the period of $(HANDOFF_PERIOD_NS) ns"; \
	  sed 's/\$$::env(CORE_PERIOD_NS)/$(HANDOFF_PERIOD_NS)/' $<; } > $@
	@grep -q '^create_clock ' $@ && grep -q '^set core_period $(HANDOFF_PERIOD_NS)$$' $@ && ! grep -q 'env(' $@ \
	    || { echo "$@: no clock, or the period is not written in"; rm -f $@; exit 1; }

$(HANDOFF_DIR)/ivtc_shift_%.sdc: flow/ivtc_shift.sdc
	@mkdir -p $(@D)
	{ echo "# written by make handoff from $< with the reset bound of $(HANDOFF_PERIOD_NS) ns"; \
	  sed 's/\$$::env(CORE_PERIOD_NS)/$(HANDOFF_PERIOD_NS)/' $<; } > $@
	@grep -q '^create_clock ' $@ && grep -q '^set_max_delay $(HANDOFF_PERIOD_NS) ' $@ && ! grep -q 'env(' $@ \
	    || { echo "$@: no clock, or the period is not written in"; rm -f $@; exit 1; }

# signal ports of the routed design, one a line, and with their directions
$(HANDOFF_WORK)/port_directions.txt: $(BACKEND_DIR)/ivtc.gds
	@mkdir -p $(@D)
	awk '/^PINS /{pins = 1; next} /^END PINS/{exit} pins && $$1 == "-" {name = $$2; direction = ""} \
	     pins {for (i = 1; i < NF; i++) if ($$i == "DIRECTION") direction = $$(i + 1)} \
	     pins && /USE (POWER|GROUND)/{name = ""} pins && /;$$/ && name != "" {print name, direction; name = ""}' \
	    $(BACKEND_DIR)/final.def | sed 's/\\//g' | sort -u > $@
	@test -s $@ && ! awk '$$2 != "INPUT" && $$2 != "OUTPUT"' $@ | grep -q . \
	    || { echo "$@: no signal port, or one that is neither input nor output, in $(BACKEND_DIR)/final.def"; rm -f $@; exit 1; }

$(HANDOFF_WORK)/ports.txt: $(HANDOFF_WORK)/port_directions.txt
	cut -d' ' -f1 $< > $@

# The timing model would count the SDC's input driver into every arc, so the views are written without it.
$(HANDOFF_WORK)/views_func.sdc: flow/ivtc_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@: a set_driving_cell line is left"; rm -f $@; exit 1; }
	@! cmp -s $< $@ || { echo "$@: no set_driving_cell line removed"; rm -f $@; exit 1; }

# die, pin count and pin layers of the routed design against the abstract
def_outline = awk '/^DIEAREA/ {printf "SIZE %g %g\n", ($$7 - $$3) / 1000, ($$8 - $$4) / 1000} \
    /^PINS / {printf "PINS %d\n", $$2; pins = 1} /^END PINS/ {exit} pins && $$1 == "+" && $$2 == "LAYER" {print "LAYER", $$3}' $(1)
lef_outline = awk '/^MACRO ivtc$$/ {inside = 1} !inside {next} $$1 == "SIZE" {printf "SIZE %g %g\n", $$2, $$4} \
    /^  PIN / {count++; pin = 1} /^  OBS/ {pin = 0} pin && $$1 == "LAYER" {print "LAYER", $$2} \
    /^END ivtc/ {printf "PINS %d\n", count; exit}' $(1)

$(HANDOFF_DIR)/ivtc.lef: $(BACKEND_DIR)/ivtc.gds $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_LEF=$@ laypnr -exit flow/handoff.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lef.log; rm -f $@; exit 1; }
	@$(call def_outline,$(BACKEND_DIR)/final.def) | sort -u > $(HANDOFF_WORK)/def_outline.txt
	@$(call lef_outline,$@) | sort -u > $(HANDOFF_WORK)/lef_outline.txt
	@tr '\n' ' ' < $(HANDOFF_WORK)/lef_outline.txt; echo
	@grep -q '^SIZE ' $(HANDOFF_WORK)/lef_outline.txt && cmp -s $(HANDOFF_WORK)/def_outline.txt $(HANDOFF_WORK)/lef_outline.txt \
	    || { echo "$@: no macro ivtc, or its size, pin count or pin layers differ from the routed design:"; \
	         diff $(HANDOFF_WORK)/def_outline.txt $(HANDOFF_WORK)/lef_outline.txt; rm -f $@; exit 1; }
	@$(PYTHON_EXE) flow/check_abstract.py $@ $(BACKEND_DIR)/final.def ivtc > $(HANDOFF_WORK)/check_abstract.log; \
	    status=$$?; cat $(HANDOFF_WORK)/check_abstract.log; test $$status -eq 0 || { rm -f $@; exit 1; }

# The hand-off parasitics are the sign-off extraction beside the layout, one file a corner with the corner's
# capacitance scale as its unit.
$(HANDOFF_DIR)/ivtc_%.spef: $(EXTRACT_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@
	@scale=$$(sed -n '/^\*C_UNIT /{s/^\*C_UNIT \([0-9.]*\) PF$$/\1/p;q}' $@); \
	awk -v corner=$* -v scale="$$scale" 'BEGIN {split("slow 1.12 typ 1 fast 0.88", pairs); \
	    for (i = 1; i < 6; i += 2) wanted[pairs[i]] = pairs[i + 1]; \
	    exit !(corner in wanted && scale != "" && scale + 0 == wanted[corner] + 0)}' \
	    || { echo "$@: capacitance unit '$$scale' does not belong to the $* corner"; rm -f $@; exit 1; }

# One session a corner: with several corners loaded, the fast view would take the slow corner's delays.
$(HANDOFF_DIR)/ivtc_%.lib: $(HANDOFF_DIR)/ivtc_%.spef $(BACKEND_DIR)/ivtc.gds $(HANDOFF_SCRIPTS) \
                           $(HANDOFF_WORK)/views_func.sdc $(HANDOFF_WORK)/ports.txt
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views_func.sdc HANDOFF_LIB=$@ \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/ivtc_$*.spef laypnr -exit flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*.log; rm -f $@ $@.raw $@.scaled; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/$*.log
	@lib=$@; spef=$(HANDOFF_DIR)/ivtc_$*.spef; \
	sed -n 's/^ *pin("\([^"]*\)").*/\1/p' $$lib | sort -u > $(HANDOFF_WORK)/$*_pins.txt; \
	missing=$$(comm -23 $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/$*_pins.txt | wc -l); \
	nets=$$(grep -c '^\*D_NET ' $$spef); \
	signal=$$(sed -n 's/^handoff: \([0-9]*\) signal nets, [0-9]* routed$$/\1/p' $(HANDOFF_WORK)/$*.log); \
	routed=$$(sed -n 's/^handoff: [0-9]* signal nets, \([0-9]*\) routed$$/\1/p' $(HANDOFF_WORK)/$*.log); \
	echo "ivtc_$*: $$(wc -l < $(HANDOFF_WORK)/$*_pins.txt) pins, $$missing ports missing; $$nets nets, $$routed routed of $$signal"; \
	grep -q '^ *cell *("\?ivtc"\?) *{' $$lib && test "$$missing" -eq 0 && test -n "$$routed" \
	    && test "$$nets" -ge "$$routed" && test "$$nets" -le "$$signal" \
	    || { echo "ivtc_$*: the timing model lacks the cell ivtc or a port, or the parasitics lack nets"; \
	         rm -f $$lib; exit 1; }

# the abstract and the timing models, as committed
views: $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/
	@head -1 $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))

check-abstract: $(HANDOFF_DIR)/ivtc.lef
	$(PYTHON_EXE) flow/check_abstract.py $< $(BACKEND_DIR)/final.def ivtc

# The case adds a TopMetal2 obstruction to a copy of the abstract.
check-abstract-bad: $(HANDOFF_DIR)/ivtc.lef
	sed -f tests/cases/abstract_tm2.sed $< > $(HANDOFF_WORK)/abstract_tm2.lef
	@if cmp -s $< $(HANDOFF_WORK)/abstract_tm2.lef; then echo "check-abstract-bad: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) flow/check_abstract.py $(HANDOFF_WORK)/abstract_tm2.lef $(BACKEND_DIR)/final.def ivtc \
	    > $(HANDOFF_WORK)/check_abstract_bad.log 2>&1; then \
	    cat $(HANDOFF_WORK)/check_abstract_bad.log; echo "check-abstract-bad: the check passed TopMetal2"; exit 1; \
	fi
	@cat $(HANDOFF_WORK)/check_abstract_bad.log
	@grep -q "names TopMetal2" $(HANDOFF_WORK)/check_abstract_bad.log && grep -q "FAIL, 1 faults" $(HANDOFF_WORK)/check_abstract_bad.log
	@echo "check-abstract-bad: failed on TopMetal2 as expected"

# model against layout: every port's arcs, the clock pins' capacitance and the tree delays, each corner with its SPEF
$(HANDOFF_WORK)/routed_%.txt: $(HANDOFF_DIR)/ivtc_%.spef $(MODEL_SCRIPTS) $(HANDOFF_WORK)/views_func.sdc \
                              $(HANDOFF_WORK)/port_directions.txt
	$(MODEL_ENV) MODEL_CORNER=$* MODEL_SPEF=$< MODEL_FIGURES=$@ laypnr -exit flow/model_figures.tcl \
	    > $(HANDOFF_WORK)/routed_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/routed_$*.log; rm -f $@; exit 1; }
	@grep '^model_figures:' $(HANDOFF_WORK)/routed_$*.log

$(HANDOFF_WORK)/model_%.txt: $(HANDOFF_DIR)/ivtc_%.lib $(MODEL_SCRIPTS) $(HANDOFF_WORK)/views_func.sdc \
                             $(HANDOFF_WORK)/port_directions.txt
	$(MODEL_ENV) MODEL_CORNER=$* MODEL_LIB=$< MODEL_FIGURES=$@ laypnr -exit flow/model_figures.tcl \
	    > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; rm -f $@; exit 1; }
	@grep '^model_figures:' $(HANDOFF_WORK)/model_$*.log

check-model: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/routed_$(corner).txt $(HANDOFF_WORK)/model_$(corner).txt)
	tclsh flow/compare_model.tcl $(HANDOFF_DIR)/model_check.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_WORK)/routed_$(corner).txt $(HANDOFF_WORK)/model_$(corner).txt)

# The case raises one setup arc in a copy of the slow model.
check-model-bad: $(HANDOFF_WORK)/routed_slow.txt $(HANDOFF_DIR)/ivtc_slow.lib
	sed -f tests/cases/model_arc.sed $(HANDOFF_DIR)/ivtc_slow.lib > $(HANDOFF_WORK)/model_arc_slow.lib
	@if cmp -s $(HANDOFF_DIR)/ivtc_slow.lib $(HANDOFF_WORK)/model_arc_slow.lib; then \
	    echo "check-model-bad: the edit changed nothing"; exit 1; fi
	$(MODEL_ENV) MODEL_CORNER=slow MODEL_LIB=$(HANDOFF_WORK)/model_arc_slow.lib \
	    MODEL_FIGURES=$(HANDOFF_WORK)/model_arc_slow.txt laypnr -exit flow/model_figures.tcl \
	    > $(HANDOFF_WORK)/model_arc_slow.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_arc_slow.log; exit 1; }
	@if tclsh flow/compare_model.tcl $(HANDOFF_WORK)/model_arc_check.txt slow $(HANDOFF_WORK)/routed_slow.txt \
	    $(HANDOFF_WORK)/model_arc_slow.txt > $(HANDOFF_WORK)/check_model_bad.log 2>&1; then \
	    cat $(HANDOFF_WORK)/check_model_bad.log; echo "check-model-bad: the check passed a changed arc"; exit 1; \
	fi
	@grep "^compare_model:" $(HANDOFF_WORK)/check_model_bad.log
	@grep -q '^compare_model: slow fs_rdata\[0\] setup ' $(HANDOFF_WORK)/check_model_bad.log \
	    && grep -q ' 1 faults' $(HANDOFF_WORK)/check_model_bad.log
	@echo "check-model-bad: failed on the changed arc as expected"

handoff-checks: check-abstract check-model check-abstract-bad check-model-bad
