source [file join [file dirname [info script]] settings.tcl]

# targets
set target_utilization 0.62
set utilization_tolerance 0.005
set target_aspect 1.5
set aspect_range {1.495 1.505}
set die_area_most 9280000
set least_ring_margin 20.0
set strip_range {130 170}
set channel_range {230 270}
set clock_corner_reach 300.0
set manufacturing_grid 0.005

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ${name}_left [expr {[$box xMin] / $dbu}]
  set ${name}_bottom [expr {[$box yMin] / $dbu}]
  set ${name}_right [expr {[$box xMax] / $dbu}]
  set ${name}_top [expr {[$box yMax] / $dbu}]
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1] && $die_area <= $die_area_most}] outline \
  [format "die %.2f x %.2f um, aspect %.4f, area %.0f um2; core %.2f x %.2f um" \
    $die_width $die_height $aspect $die_area $core_width $core_height]
set margin [expr {min($core_left - $die_left, $die_right - $core_right, $core_bottom - $die_bottom, $die_top - $core_top)}]
verdict [expr {$margin >= $least_ring_margin}] ring_margin [format "least core to die margin %.2f um" $margin]

# utilization of the synthesized netlist, whose cells the layout has since resized and buffered
set netlist_area 0.0
set netlist [open $::env(LAYOUT_NETLIST) r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s+\S} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "netlist cell $cell has no LEF" }
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
close $netlist
set cell_area $netlist_area
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} { set cell_area $::env(CELL_AREA_UM2) }
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set netlist_utilization [expr {($netlist_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "(%.0f + %.0f) / %.0f um2 = %.2f %% (this netlist's cells %.0f um2, %.2f %%)" $cell_area $macro_area \
     [expr {$core_width * $core_height}] [expr {100 * $utilization}] $netlist_area [expr {100 * $netlist_utilization}]]

# macro band
verdict [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros"
set column_of(luma) 0
set column_of(sram_a) 1
set column_of(sram_b) 2
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {u_ch([0-3])[./]u_(?:luma|pair)[./]u_(sram(?:_a|_b)?)[./]} $name -> channel buffer]} {
    verdict 0 macro_name "$name names no channel and buffer"
    continue
  }
  if {$buffer eq "sram"} { set buffer luma }
  set column $column_of($buffer)
  set orient [$inst getOrient]
  set want [expr {$channel % 2 == 0 ? "MX" : "R0"}]
  verdict [expr {$orient eq $want}] macro_orientation "$name is $orient, row [expr {$channel + 1}] wants $want"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name is [$inst getPlacementStatus]"
  set on_grid [expr {[$box xMin] % round($manufacturing_grid * $dbu) == 0 && [$box yMin] % round($manufacturing_grid * $dbu) == 0}]
  verdict $on_grid macro_grid [format "%s at %.3f %.3f" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict $inside macro_inside "$name within the core"
  lappend row_lefts($channel) [list $column [$box xMin]]
  lappend row_boxes($channel) [list [$box yMin] [$box yMax]]
  lappend column_boxes($column) [list [$box xMin] [$box xMax]]
}
set band_ok [expr {[array size row_boxes] == 4 && [array size column_boxes] == 3}]
if {$band_ok} {
  for {set channel 0} {$channel < 4} {incr channel} {
    set order [lmap entry [lsort -integer -index 1 $row_lefts($channel)] {lindex $entry 0}]
    verdict [expr {$order eq {0 1 2}}] macro_columns "channel $channel west to east: line store, prefetch A, prefetch B ($order)"
    set tops [lsort -unique [lmap entry $row_boxes($channel) {lindex $entry 1}]]
    verdict [expr {[llength $tops] == 1}] macro_rows "channel $channel macros share one row"
    set row_bottom($channel) [lindex $row_boxes($channel) 0 0]
    set row_top($channel) [lindex $row_boxes($channel) 0 1]
  }
  for {set column 0} {$column < 3} {incr column} {
    verdict [expr {[llength [lsort -unique $column_boxes($column)]] == 1}] macro_columns "column $column aligned"
  }
  verdict [expr {$row_bottom(0) > $row_top(1) && $row_bottom(1) > $row_top(2) && $row_bottom(2) > $row_top(3)}] \
    macro_rows "channels 0 to 3 from north to south"
  set strip [expr {$core_top - $row_top(0) / $dbu}]
  set channel_height [expr {($row_bottom(1) - $row_top(2)) / $dbu}]
  verdict [expr {$strip >= [lindex $strip_range 0] && $strip <= [lindex $strip_range 1]}] port_strip [format "%.2f um" $strip]
  verdict [expr {$channel_height >= [lindex $channel_range 0] && $channel_height <= [lindex $channel_range 1]}] \
    pin_channel [format "%.2f um" $channel_height]
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
  }
}
verdict [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

# halos keep cells and rows out
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  foreach sram $macros {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] macro_halo \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
set covered_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $macros {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr covered_rows
      break
    }
  }
}
verdict [expr {$covered_rows == 0}] macro_keepout "$covered_rows rows under a macro or its halo"

# pin sides
set signal_layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend misplaced "$name unplaced"; continue }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  set side [expr {$y >= $die_top - 1 ? "north" : $y <= $die_bottom + 1 ? "south" :
                  $x <= $die_left + 1 ? "west" : $x >= $die_right - 1 ? "east" : "inside"}]
  switch -glob $name {
    fs_* { set want north }
    vin_* { set want west }
    vout_* { set want east }
    csr_* - scan_* { set want south }
    clk_* - rst_* { set want southwest }
    default { set want unknown }
  }
  if {$layer ni $signal_layer_names} { lappend misplaced "$name on $layer" }
  if {$want eq "southwest"} {
    if {$side ni {south west} || hypot($x - $core_left, $y - $core_bottom) > $clock_corner_reach} {
      lappend misplaced [format "%s at %.1f %.1f" $name $x $y]
    }
    continue
  }
  if {$side ne $want} { lappend misplaced "$name on the $side edge"; continue }
  if {$want in {west east} && $band_ok} {
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    set channel [expr {[string match *_data $bus] ? $bit / 20 : $bit}]
    if {$y < $row_bottom($channel) / $dbu || $y > $row_top($channel) / $dbu} {
      lappend misplaced [format "%s at y %.1f, outside the row of channel %d" $name $y $channel]
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "$pin_count signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# settings
verdict [expr {$core_utilization == $target_utilization && $aspect_ratio == $target_aspect}] settings_outline \
  "utilization $core_utilization, aspect $aspect_ratio"
verdict [expr {$macro_halo > 0 && $core_margin >= $least_ring_margin}] settings_margins \
  "halo $macro_halo um, core margin $core_margin um"
verdict [expr {[lindex [split $signal_layers -] end] eq "Metal5" &&
               $pin_layer_north_south in $signal_layer_names && $pin_layer_east_west in $signal_layer_names}] \
  routing_layers "signals on $signal_layers, pins on $pin_layer_north_south and $pin_layer_east_west"

# supply layers
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr high_wires }
    }
  }
}
verdict [expr {$high_wires == 0}] top_layers "$high_wires supply shapes on TopMetal2"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq "TopMetal1"}] supply_pins "$supply pins on [expr {$layers eq {} ? {no layer} : $layers}]"
}

puts "scan chains: not checked, the chains are not stitched yet"
puts "$failures failed"
if {$failures > 0} { exit 1 }
