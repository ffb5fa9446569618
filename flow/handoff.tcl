source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# abstract
if {[info exists ::env(HANDOFF_LEF)]} {
  read_def $::env(LAYOUT_DIR)/final.def
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "handoff: die %.3f by %.3f um" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
  exit
}

# corner
# The extraction rules are nominal. As at sign-off, the slow corner takes 1.12 times their capacitance and the
# fast corner 0.88 times, which is the spread of the kit's other rule sets.
set corner $::env(HANDOFF_CORNER)
switch $corner {
  slow { set cells slow_1p08V_125C; set sram slow_1p08V_125C; set cap_scale 1.12 }
  typ  { set cells typ_1p20V_25C; set sram typ_1p20V_25C; set cap_scale 1 }
  fast { set cells fast_1p32V_m40C; set sram fast_1p32V_m55C; set cap_scale 0.88 }
  default { error "unknown corner $corner" }
}
# The SRAM views come from the kit's own folder, whose read data limit is in pF. The platform's copies give it in
# farads.
read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram_dir/lib/${sram_master}_$sram.lib
read_def $::env(LAYOUT_DIR)/final.def

# parasitics
set signal 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  incr signal
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "handoff: $signal signal nets, $routed routed"

set spef $::env(HANDOFF_SPEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef.nominal

set nominal [open $spef.nominal r]
set scaled [open $spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    puts $scaled "*C_UNIT $cap_scale PF"
    break
  }
  puts $scaled $line
}
if {[eof $nominal]} { error "$spef.nominal has no line *C_UNIT 1 PF" }
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $spef.nominal
read_spef $spef

# constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff: %s setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "handoff: %s mean clock arrival at the registers, clk_core %.3f ns, clk_ctrl %.3f ns" $corner \
  [mean_clock_arrival clk_core] [mean_clock_arrival clk_ctrl]]

# timing model
write_timing_model -library_name ivtc_$corner -cell_name $top_module $::env(HANDOFF_LIB)
