LAYOUT         ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/ivtc.v
LAYOUT_SDC     ?= $(if $(wildcard $(BUILD)/synth/ivtc.sdc),$(BUILD)/synth/ivtc.sdc,flow/ivtc_func.sdc)
DONT_USE       ?= $(BUILD)/cells/dont_use.txt
CELL_AREA_UM2  ?=
PICTURE_DRAWN  ?= 1000
PICTURE_WIDTH  ?= 900
LAYPNR         ?= laypnr
OPENROAD       ?= openroad
KLAYOUT        ?= klayout

layout_env = LAYOUT_DIR=$(LAYOUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  DONT_USE=$(DONT_USE) THREADS=$(THREADS) CELL_AREA_UM2=$(CELL_AREA_UM2) CORE_PERIOD_NS=$(CORE_PERIOD_NS)

.PHONY: floorplan place picture check-floorplan check-floorplan-turned layout-force

floorplan: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/place.odb
picture: $(LAYOUT)/ivtc_place.png

# stage inputs
stage_section_floorplan = floorplan
stage_inputs_floorplan  = flow/floorplan.tcl $(LAYOUT_NETLIST)
stage_section_macros    = macro band
stage_inputs_macros     = flow/macros.tcl $(LAYOUT)/floorplan.sum
stage_section_pins      = pins
stage_inputs_pins       = flow/pins.tcl $(LAYOUT)/macros.sum
stage_section_pdn       = power grid
stage_inputs_pdn        = flow/pdn.tcl $(LAYOUT)/pins.sum
stage_section_place     = placement
stage_inputs_place      = flow/place.tcl $(LAYOUT)/pdn.sum $(LAYOUT_SDC) $(DONT_USE)
stage_section_picture   = none
stage_inputs_picture    = flow/picture.tcl flow/shrink_picture.py $(LAYOUT)/place.sum

$(LAYOUT)/macros.sum: $(LAYOUT)/floorplan.sum
$(LAYOUT)/pins.sum: $(LAYOUT)/macros.sum
$(LAYOUT)/pdn.sum: $(LAYOUT)/pins.sum
$(LAYOUT)/place.sum: $(LAYOUT)/pdn.sum
$(LAYOUT)/picture.sum: $(LAYOUT)/place.sum

# A stage's sum is rewritten only when the content of its inputs changes: its script, its own part of
# flow/settings.tcl (from its heading, a comment in lower-case words alone, to the next), the files it reads and the sum of the stage before. The stage runs again when its sum is
# newer than its database, whatever the dates of the files themselves.
$(LAYOUT)/%.sum: layout-force
	@mkdir -p $(@D)/logs
	@{ echo '$(layout_env)'; \
	   awk -v section='$(stage_section_$*)' '/^# [a-z][a-z ]*$$/{keep = ($$0 == "# views" || $$0 == "# " section)} keep' flow/settings.tcl; \
	   cat $(stage_inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/%.odb: $(LAYOUT)/%.sum
	$(layout_env) $(LAYPNR) -exit flow/$*.tcl > $(LAYOUT)/logs/$*.log 2>&1 || { tail -20 $(LAYOUT)/logs/$*.log; exit 1; }
	@grep -h 'utilization\|port strip\|GRT-9010\|wns\|tns' $(LAYOUT)/logs/$*.log || true

$(LAYOUT)/macros.odb: | $(LAYOUT)/floorplan.odb
$(LAYOUT)/pins.odb: | $(LAYOUT)/macros.odb
$(LAYOUT)/pdn.odb: | $(LAYOUT)/pins.odb
$(LAYOUT)/place.odb: | $(LAYOUT)/pdn.odb

# OpenROAD draws the pictures from the DEF, and KLayout scales them down.
$(LAYOUT)/ivtc_place.png: $(LAYOUT)/picture.sum | $(LAYOUT)/place.odb
	mkdir -p $(LAYOUT)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/place.def PICTURE_PNG=$(abspath $(LAYOUT)/pictures/place.png) \
	  PICTURE_PIXELS=$(PICTURE_DRAWN) $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }
	for name in place place_density; do \
	  $(KLAYOUT) -zz -rd source=$(LAYOUT)/pictures/$$name.png -rd target=$(LAYOUT)/ivtc_$$name.png \
	    -rd width=$(PICTURE_WIDTH) -r flow/shrink_picture.py || exit 1; \
	  test -s $(LAYOUT)/ivtc_$$name.png || { echo "no picture $$name"; exit 1; }; \
	done

check-floorplan: $(LAYOUT)/place.odb
	CHECK_DEF=$(LAYOUT)/place.def $(layout_env) $(LAYPNR) -exit flow/check_floorplan.tcl > $(LAYOUT)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|failed$$\|not checked' $(LAYOUT)/logs/check_floorplan.log; exit $$status

# The check must fail on a layout with the prefetch A macro of channel 1 turned from R0 to MX.
check-floorplan-turned: $(LAYOUT)/place.odb
	sed '/^ *- u_ch1[./]u_pair[./]u_sram_a[./]u_macro /s/ N ;$$/ FS ;/' $(LAYOUT)/place.def > $(LAYOUT)/turned.def
	! cmp -s $(LAYOUT)/place.def $(LAYOUT)/turned.def
	! CHECK_DEF=$(LAYOUT)/turned.def $(layout_env) $(LAYPNR) -exit flow/check_floorplan.tcl > $(LAYOUT)/logs/check_turned.log 2>&1
	grep '^FAIL macro_orientation' $(LAYOUT)/logs/check_turned.log
