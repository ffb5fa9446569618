source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(LAYOUT_DIR)/pdn.odb
read_sdc $::env(LAYOUT_SDC)
source $rc_script

# cell list
apply_cell_list $::env(DONT_USE)

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# capture flops at the macro pins
# Read data leave a macro 6.8 ns after its clock at the slow corner, which leaves no room for a wire. Each
# capture flop is therefore fixed in one of the two rows just outside the halo, under its A_DOUT pin (even bits
# in the nearer row), before the rest is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set halo [expr {round($macro_halo * $dbu)}]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set near [expr {$core_bottom + int(ceil(double([$box yMax] + $halo - $core_bottom) / $row_height)) * $row_height}]
    set step $row_height
  } else {
    set near [expr {$core_bottom + int(floor(double([$box yMin] - $halo - $core_bottom) / $row_height) - 1) * $row_height}]
    set step [expr {-$row_height}]
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} { continue }
    set flop ""
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} { set flop [$load getInst] }
    }
    if {$flop eq ""} { error "[$macro getName]/A_DOUT\[$bit\] drives no capture flop" }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set x [expr {int(round(double($pin_x - [[$flop getMaster] getWidth] / 2) / $site_width)) * $site_width}]
    set y [expr {$near + ($bit % 2) * $step}]
    $flop setOrient $row_orient($y)
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr captured
  }
}
puts "$captured capture flops fixed at their macro pins"

# port buffers
# Each switching port gets a buffer of its own, also where the repairs would leave a short port net on a gate or a
# register. Clock inputs and constant ports are left out, and the scan stage buffers its own ports.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/place.def

# timing at the slow corner
estimate_parasitics -placement
proc clock_summary {clock} {
  set worst [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
  set wns [sta::time_sta_ui [$worst slack]]
  set tns 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
    incr count
  }
  return [format "%-9s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $clock $wns $tns $count]
}
report_worst_slack -max
report_worst_slack -min
report_tns
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports/place_timing.rpt w]
puts $summary [format "placed cells %d, cell area %.0f um2" $cells $cell_area]
foreach clock {clk_core clk_ctrl} {
  puts $summary [clock_summary $clock]
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 3 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area

# congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
set summary [open $reports/place_timing.rpt a]
puts $summary "after global route"
foreach clock {clk_core clk_ctrl} {
  puts $summary [clock_summary $clock]
}
close $summary

# density and overflow by band region
set core [$block getCoreArea]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}
foreach edge {yMax yMin xMin xMax} {
  set values {}
  foreach box $sram_boxes { lappend values [expr {double([$box $edge]) / $dbu}] }
  set sram_$edge [lsort -real -unique $values]
}
lassign [lreverse $sram_yMax] row1_top row2_top row3_top row4_top
lassign [lreverse $sram_yMin] row1_bottom row2_bottom row3_bottom row4_bottom
lassign $sram_xMin west_left centre_left east_left
lassign $sram_xMax west_right centre_right east_right
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set regions [list \
  "port strip" [list $core_left $row1_top $core_right $core_top] \
  "pin channel" [list $core_left $row3_top $core_right $row2_bottom] \
  "west gap" [list $core_left $row4_bottom $west_left $row1_top] \
  "west-centre gap" [list $west_right $row4_bottom $centre_left $row1_top] \
  "centre-east gap" [list $centre_right $row4_bottom $east_left $row1_top] \
  "east gap" [list $east_right $row4_bottom $core_right $row1_top] \
  "south logic" [list $core_left $core_bottom $core_right $row4_bottom]]

set overflow_marks {}
set congestion_file [open $reports/place_congestion.rpt r]
foreach line [split [read $congestion_file] "\n"] {
  regexp {congestion:(\d+)} $line -> overflow
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} { lappend overflow_marks $x $y $overflow }
}
close $congestion_file

set table [open $reports/place_regions.rpt w]
puts $table [format "%-16s %10s %10s %8s %9s" region free_um2 cells_um2 density overflow]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach sram $sram_boxes {
    set width [expr {min($x1, double([$sram xMax]) / $dbu) - max($x0, double([$sram xMin]) / $dbu)}]
    set height [expr {min($y1, double([$sram yMax]) / $dbu) - max($y0, double([$sram yMin]) / $dbu)}]
    if {$width > 0 && $height > 0} { set free [expr {$free - $width * $height}] }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set overflow 0
  foreach {x y count} $overflow_marks {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr overflow $count }
  }
  puts $table [format "%-16s %10.0f %10.0f %7.1f%% %9d" $name $free $used [expr {100.0 * $used / $free}] $overflow]
}
close $table
