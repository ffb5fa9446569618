# views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_libs [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set rc_script $platform_dir/setRC.tcl
set top_module ivtc

# cell list
proc apply_cell_list {path} {
  set dont_use {}
  set list_file [open $path r]
  foreach line [split [read $list_file] "\n"] {
    regsub {#.*} $line {} line
    lappend dont_use {*}$line
  }
  close $list_file
  if {[llength $dont_use] == 0} { error "$path lists no cells" }
  set_dont_use $dont_use
}

# floorplan
# The outline was fixed at RTL freeze, from the synthesized area at 62% utilization, with a die of 3:2.
set core_utilization 0.62
set aspect_ratio 1.5
set core_rows 642
set core_sites 7639
set core_margin 30.24
set site_name CoreSite

# macro band
set port_strip 140
set back_to_back 20
set pin_channel 240
set macro_halo 10
set macro_columns {luma sram_a sram_b}

# pins
set pin_layer_north_south Metal2
set pin_layer_east_west Metal3
set pin_length 1.0
set clock_reset_span 120
set corner_keepout 20

# power grid
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set sram_strap_width 2.0
set sram_strap_pitch 30.0
set tm1_strap_width 3.0
set tm1_strap_pitch 75.6
set tm1_strap_offset 13.6

# placement
set signal_layers Metal2-Metal5
set place_density 0.70
set layer_adjustment 0.3

# extraction
# The kit's rules, as at sign-off, whose corners scale the nominal capacitance and nothing else.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
