HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl
HANDOFF_ENV      = THREADS=$(THREADS) LAYOUT_DIR=$(BACKEND_DIR)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,ivtc.gds ivtc.lef ivtc.v ivtc_func.sdc ivtc_shift.sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ivtc_$(corner).lib $(HANDOFF_DIR)/ivtc_$(corner).spef)

.PHONY: handoff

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

$(HANDOFF_DIR)/ivtc_%.sdc: flow/ivtc_%.sdc
	@mkdir -p $(@D)
	cp $< $@
	@grep -q '^create_clock ' $@ || { echo "$@: no clock"; rm -f $@; exit 1; }

# signal ports of the routed design, one a line
$(HANDOFF_WORK)/ports.txt: $(BACKEND_DIR)/ivtc.gds
	@mkdir -p $(@D)
	awk '/^PINS /{pins = 1; next} /^END PINS/{exit} pins && $$1 == "-" {name = $$2} \
	     pins && /USE (POWER|GROUND)/{name = ""} pins && /;$$/ && name != "" {print name; name = ""}' \
	    $(BACKEND_DIR)/final.def | sed 's/\\//g' | sort -u > $@
	@test -s $@ || { echo "$@: no signal port in $(BACKEND_DIR)/final.def"; rm -f $@; exit 1; }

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

# One session a corner: with several corners loaded, the fast view would take the slow corner's delays.
$(HANDOFF_DIR)/ivtc_%.lib $(HANDOFF_DIR)/ivtc_%.spef: $(BACKEND_DIR)/ivtc.gds $(HANDOFF_SCRIPTS) \
                                                    $(HANDOFF_WORK)/views_func.sdc $(HANDOFF_WORK)/ports.txt
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views_func.sdc \
	    HANDOFF_LIB=$(HANDOFF_DIR)/ivtc_$*.lib HANDOFF_SPEF=$(HANDOFF_DIR)/ivtc_$*.spef \
	    laypnr -exit flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*.log; rm -f $(HANDOFF_DIR)/ivtc_$*.lib $(HANDOFF_DIR)/ivtc_$*.spef*; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/$*.log
	@lib=$(HANDOFF_DIR)/ivtc_$*.lib; spef=$(HANDOFF_DIR)/ivtc_$*.spef; \
	sed -n 's/^ *pin("\([^"]*\)").*/\1/p' $$lib | sort -u > $(HANDOFF_WORK)/$*_pins.txt; \
	missing=$$(comm -23 $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/$*_pins.txt | wc -l); \
	nets=$$(grep -c '^\*D_NET ' $$spef); \
	signal=$$(sed -n 's/^handoff: \([0-9]*\) signal nets, [0-9]* routed$$/\1/p' $(HANDOFF_WORK)/$*.log); \
	routed=$$(sed -n 's/^handoff: [0-9]* signal nets, \([0-9]*\) routed$$/\1/p' $(HANDOFF_WORK)/$*.log); \
	echo "ivtc_$*: $$(wc -l < $(HANDOFF_WORK)/$*_pins.txt) pins, $$missing ports missing; $$nets nets, $$routed routed of $$signal"; \
	grep -q '^ *cell *("\?ivtc"\?) *{' $$lib && test "$$missing" -eq 0 && test -n "$$routed" \
	    && test "$$nets" -ge "$$routed" && test "$$nets" -le "$$signal" \
	    || { echo "ivtc_$*: the timing model lacks the cell ivtc or a port, or the parasitics lack nets"; \
	         rm -f $$lib $$spef; exit 1; }
