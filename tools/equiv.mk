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

# Release 1.3's clock gates against release 1.2: the synthesized netlist of release 1.2's RTL, taken from git, and
# the current one are compared register by register, each new clock gate read as the load enable of its
# registers. make equiv proves each netlist equal to its own RTL, so the two RTL versions are equal through them.
GATING_BASE ?= 9ef9050
GATING_DIR  ?= $(BUILD)/eqcheck-gating

.PHONY: equiv-gating

equiv-gating: $(BUILD)/synth/ivtc.v $(BUILD)/cells/approved.txt
	rm -rf $(GATING_DIR); mkdir -p $(GATING_DIR)/base
	git archive $(GATING_BASE) rtl design.json | tar -x -C $(GATING_DIR)/base
	set -e; real=$$(cd $(GATING_DIR) && pwd -P); top=$$(pwd -P); \
	cd $$real/base; \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > rtl.f; \
	gatesyn $$top/tools/synth.tcl $$real/base/synth rtl.f $(RTL_TOP) $(ZONES) $(THREADS) $$top/$(CELLS_DIR) \
	    $$top/$(FUNC_SDC) > $$real/base_synth.log 2>&1 || { tail -20 $$real/base_synth.log; exit 1; }; \
	cd $$top; mkdir -p $$real/in; cp $$real/base/synth/ivtc.v $$real/in/base.v; cp $(SYNTH_DIR)/ivtc.v $$real/in/ivtc.v; \
	gatesyn ref --top $(RTL_TOP) --lib $(STD_LIB) --lib $(SRAM_LIB) -G ZONES=$(ZONES) --threads $(THREADS) \
	    -o $$real/in/ref.v $(RTL_FILES) > $$real/ref.log 2>&1 || { tail -20 $$real/ref.log; exit 1; }; \
	sed -e 's|@STD_LIB@|$(STD_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(RTL_TOP)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_gating.yaml > $$real/job.yaml; \
	cd $$real; start=$$(date +%s); status=0; eqcheck --config job.yaml > run.txt 2>&1 || status=$$?; \
	    tail -3 run.txt; echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
