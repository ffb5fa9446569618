source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(LAYOUT_DIR)/eco.odb
source $rc_script

# The ECO times the clock nets that it changes (trims taken out, macros moved) on estimates, and on one layout the
# final extraction read a hold path across two changed sub-taps 0.065 ns worse than the ECO had. This stage reads
# the extraction of the ECO's own result, so only the hold cells that it adds are estimated.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/eco_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

apply_cell_list $::env(DONT_USE)

# Only the new hold cells and the nets they split are estimated here. On the first extracted layout the ECO read
# the worst hold 0.017 ns better than the extraction did, and the margin allows for that.
set hold_margin 0.03
puts [format "before the hold ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

set block [ord::get_db_block]
foreach inst [$block getInsts] { set master_of([$inst getName]) [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# setup on the extraction
# The ECO's setup repair weighs area against slack, and on ivtc-flow-40 it left two sg13g2_inv_4 driving 0.36 and
# 0.50 pF toward scan_out[3], whose path missed 7.5 ns by 0.004 ns on the final extraction. Each buffer or
# inverter on a path under setup_margin is tried at four times its drive, and kept where its endpoint gains more
# than 0.01 ns.
set setup_margin 0.05
set stronger {sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16}
set resized 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  foreach point [get_property $path_end points] {
    if {[get_property $endpoint slack_max] >= $setup_margin} { break }
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { continue }
    set master [get_property $inst ref_name]
    if {![dict exists $stronger $master]} { continue }
    set before [get_property $endpoint slack_max]
    replace_cell $inst [get_lib_cells */[dict get $stronger $master]]
    set after [get_property $endpoint slack_max]
    if {$after > $before + 0.01} {
      puts [format "%s: %s to %s, %s %.3f to %.3f ns" [get_full_name $inst] $master [dict get $stronger $master] \
        [get_full_name $endpoint] $before $after]
      incr resized
    } else {
      replace_cell $inst [get_lib_cells */$master]
    }
  }
}
puts "setup resizes: $resized"

repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# every net on a new or resized cell is routed again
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
puts "hold eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1
check_antennas

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def

puts [format "after the hold ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold_paths.rpt
report_design_area
