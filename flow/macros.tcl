source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by channel and buffer
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {![regexp {u_ch([0-3])[./]u_(?:luma|pair)[./]u_(sram(?:_a|_b)?)[./]} [$inst getName] -> channel buffer]} {
    error "macro [$inst getName] names no channel and buffer"
  }
  if {$buffer eq "sram"} { set buffer luma }
  set key $channel,$buffer
  if {[info exists found($key)]} { error "two macros for channel $channel $buffer" }
  set found($key) $inst
  lappend macros $inst
}
if {[llength $macros] != 4 * [llength $macro_columns]} {
  error "found [llength $macros] macros, expected [expr {4 * [llength $macro_columns]}]"
}

# band geometry
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set column_gap [expr {($core_right - $core_left - 3 * $macro_width) / 4}]
if {$column_gap < 2 * $macro_halo} {
  error [format "column gaps of %.1f um leave no room beside the macros" $column_gap]
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Each macro row is snapped down to the placement rows and each column to the sites, so that the halos cut whole rows.
set row_bottoms {}
set edge [expr {$core_top - $port_strip}]
foreach space [list $back_to_back $pin_channel $back_to_back] {
  set bottom [expr {$core_bottom + floor(($edge - $macro_height - $core_bottom) / $row_height) * $row_height}]
  lappend row_bottoms $bottom
  set edge [expr {$bottom - $space}]
}
lappend row_bottoms [expr {$core_bottom + floor(($edge - $macro_height - $core_bottom) / $row_height) * $row_height}]

# place in three columns of four rows
for {set channel 0} {$channel < 4} {incr channel} {
  set y [lindex $row_bottoms $channel]
  set orient [expr {$channel % 2 == 0 ? "MX" : "R0"}]
  set column 0
  foreach buffer $macro_columns {
    set inst $found($channel,$buffer)
    set x [expr {$core_left + $column_gap + $column * ($macro_width + $column_gap)}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-34s %s at %9.2f %9.2f" [$inst getName] $orient $x $y]
    incr column
  }
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set top_row [expr {[lindex $row_bottoms 0] + $macro_height}]
puts [format "port strip %.2f um, pin channel %.2f um, column gaps %.2f um" \
  [expr {$core_top - $top_row}] \
  [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 2] - $macro_height}] $column_gap]

write_db $::env(LAYOUT_DIR)/macros.odb
write_def $::env(LAYOUT_DIR)/macros.def
