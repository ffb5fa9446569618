source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# setup is repaired at the slow corner and hold at both
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(LAYOUT_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $rc_script

# cell list
apply_cell_list $::env(DONT_USE)

set rules $platform_dir/rcx_patterns.rules

# Sign-off times the fast corner with 0.88 times the nominal capacitance, which read hold 0.15 ns worse than here
# on paths between two quadrant trunks, so hold is padded by that much.
set hold_margin 0.15
extract_parasitics -for_timing -ext_model_file $rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# cells as they stand
set block [ord::get_db_block]
foreach inst [$block getInsts] { set master_of([$inst getName]) [[$inst getMaster] getName] }

# edits
# The extracted capacitance is nominal, and sign-off times the slow corner at 1.12 times it.
set cap_margin 15
remove_fillers
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Every net on a new or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas

write_db $::env(LAYOUT_DIR)/eco.odb
write_def $::env(LAYOUT_DIR)/final.def

extract_parasitics -for_timing -ext_model_file $rules
puts [format "after the ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/eco_paths.rpt
report_design_area
