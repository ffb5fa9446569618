source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(LAYOUT_NETLIST)
link_design $top_module

# measured areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, utilization %.2f %%" \
  $core_width $core_height $core_rows $core_sites $die_width $die_height [expr {100.0 * $utilization}]]

# A netlist that has outgrown the frozen outline is laid out in it all the same, and check-util reports the share.
if {$utilization > $core_utilization + 0.005} {
  puts [format "utilization %.2f %% is over %.1f %% on the frozen outline" [expr {100.0 * $utilization}] \
    [expr {100.0 * ($core_utilization + 0.005)}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
