EQFINAL_DIR   ?= $(BUILD)/eqcheck-final
FINAL_DEF     := $(BACKEND_DIR)/final.def
FINAL_NETLIST := $(BACKEND_DIR)/final.v
SCAN_OUTPUTS  := scan_out

.PHONY: netlist-final equiv-final equiv-final-gates

# routed netlist without fill, decap and antenna cells
netlist-final: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FINAL_DEF) flow/write_netlist.tcl flow/settings.tcl
	mkdir -p $(EQFINAL_DIR)
	LAYOUT_DIR=$(BACKEND_DIR) laypnr -exit flow/write_netlist.tcl > $(EQFINAL_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQFINAL_DIR)/write_netlist.log; rm -f $@; exit 1; }
	grep "^netlist:" $(EQFINAL_DIR)/write_netlist.log

# The scan outputs carry the chains in the layout and a constant before it, so they come off every design. A
# netlist copy keeps them as wires, and the edit must change exactly two lines for each port.
# $(call copy_without_scan,NETLIST,COPY)
define copy_without_scan
for port in $(SCAN_OUTPUTS); do \
    printf '%s\n' "1,/;/s/\(^\|[ (]\)$$port *, */\1/" "1,/;/s/, *$$port *)/)/" "s/^\( *\)output\(.* $$port;\)/\1wire\2/"; \
done > $$real/ports.sed; \
sed -f $$real/ports.sed $(1) > $(2); \
changed=$$(diff $(1) $(2) | grep -c '^<' || true); \
test "$$changed" -eq $$((2 * $(words $(SCAN_OUTPUTS)))) \
    || { echo "$@: $$changed lines of $(1) changed for the ports $(SCAN_OUTPUTS)"; exit 1; }
endef

# reference, boxes and the job file from its template
# $(call prepare_job,TEMPLATE)
define prepare_job
rm -rf $$real/in $$real/report.json $$real/eqcheck.log $$real/run.txt; mkdir -p $$real/in; \
gatesyn ref --top $(RTL_TOP) --lib $(STD_LIB) --lib $(SRAM_LIB) -G ZONES=$(ZONES) --threads $(THREADS) \
    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) -o $$real/in/ref.v --findings $$real/in/findings.txt \
    $(RTL_FILES) > $$real/ref.log 2>&1 || { tail -20 $$real/ref.log; exit 1; }; \
golden_x=free; grep -q -E '^(x|undriven|full_case|parallel_case) ' $$real/in/findings.txt && golden_x=dont_care; \
sed -e 's|@STD_LIB@|$(STD_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(RTL_TOP)|' \
    -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$$golden_x|" $(1) > $$real/job.yaml
endef

run_job = cd $$real; start=$$(date +%s); status=0; eqcheck --config job.yaml > run.txt 2>&1 || status=$$?; \
    tail -3 run.txt; echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# routed netlist against the RTL
equiv-final: $(FINAL_NETLIST)
	mkdir -p $(EQFINAL_DIR)
	set -e; real=$$(cd $(EQFINAL_DIR) && pwd -P); \
	$(call prepare_job,tools/eqcheck_final.yaml); \
	$(call copy_without_scan,$(FINAL_NETLIST),$$real/in/final.v); \
	cp -r $(SYNTH_DIR)/stages $$real/in/stages; \
	$(run_job)

# The clock tree copies clock gates, which only a register-by-register job accepts. This job proves the routed
# netlist against the synthesized one, which make eqcheck proves against the RTL.
equiv-final-gates: $(FINAL_NETLIST)
	mkdir -p $(EQFINAL_DIR)/gates
	set -e; real=$$(cd $(EQFINAL_DIR)/gates && pwd -P); \
	$(call prepare_job,tools/eqcheck_final_gates.yaml); \
	$(call copy_without_scan,$(SYNTH_DIR)/ivtc.v,$$real/in/synth.v); \
	$(call copy_without_scan,$(FINAL_NETLIST),$$real/in/final.v); \
	$(run_job)
