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
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $rc_script

# cell list
apply_cell_list $::env(DONT_USE)

# Metal2 is crowded by the cell pins and slows the router most, so it keeps the largest share back.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
# Sign-off takes the slow corner at 1.12 times the extracted capacitance, so a net just under its limit here
# fails there. The repairs keep 15% of every capacitance limit in hand.
set cap_margin 15
set hold_margin 0.1
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
check_placement -verbose

# fill before the detailed route, without decap cells, which break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas

write_db $::env(LAYOUT_DIR)/route.odb
write_def $::env(LAYOUT_DIR)/final.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
report_clock_latency -digits 3 > $reports/route_latency.rpt
report_design_area
