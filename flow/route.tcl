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

# Metal2 is crowded by the cell pins and slows the router most, so it keeps the largest share back. At 0.65 on
# Metal2 and 0.5 on Metal3 the global route overflowed by 1,761 tracks, 1,088 of them on Metal2 in the gap
# between the prefetch columns; at 0.5 on Metal2, by 432, 245 of them on Metal3 in the port strip where the read
# and write data pins meet; at 0.45 and 0.4, by 171, 86 of them again on Metal3 in that strip; at 0.45 and 0.3,
# by 16, single tracks on Metal2 and Metal4 at the macros' halos; at 0.4, 0.3 and 0.1 above, by 3 there; at 0.35,
# 0.3 and 0.05, by one track on Metal2 beside a prefetch macro. The router's own time was not the limit at any of
# these settings.
# The tree's nets above the leaf clusters stay on the two top layers, whose long runs need the fewest vias.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
# Sign-off takes the slow corner at 1.12 times the extracted capacitance, so a net just under its limit here
# fails there. The repairs keep 15% of every capacitance limit in hand.
set cap_margin 15
# The global routes read hold within 0.05 ns of the final extraction at 99% of the endpoints (runs/power.rst),
# and the ECO repairs the rest on the extraction itself.
set hold_margin 0.05
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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
write_def $::env(LAYOUT_DIR)/route.def
report_design_area
