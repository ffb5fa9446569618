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
source $rc_script

# Each corner reads the routed layout's own extraction, made from its DEF as sign-off makes it (flow/extract.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/route_$corner.spef
}

# The port budgets count from the register whose clock arrives nearest the mean, which the constraints choose
# as they are read, so they are read on the extracted clock nets.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# cell list
apply_cell_list $::env(DONT_USE)

# The margin covers the timing of new and rerouted nets, which the repair estimates from the global route. On
# the first layout timed on sign-off's extraction the ECO read the worst hold 0.017 ns better than the final
# extraction did; the margin allows three times that.
set hold_margin 0.05
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# cells as they stand
set block [ord::get_db_block]
foreach inst [$block getInsts] { set master_of([$inst getName]) [[$inst getMaster] getName] }

# edits
# capacitance limits less a margin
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

# New and rerouted nets keep the repair's estimates here; make timing-final reads the extraction.
puts [format "after the ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
set view [open $reports/eco_view.tsv w]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    puts $view [format "slack\t%s\t%.6f\t%s\t%s" $side [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $view
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/eco_paths.rpt
report_design_area
