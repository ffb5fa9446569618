source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DIR)/macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bus widths
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  incr bus_width($bus)
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# A per-channel port is bit c of a 4-bit vector or bits 20c+19 to 20c of a pixel vector.
proc channel_ports {pattern channel} {
  global bus_width
  set names {}
  foreach name [ports_matching $pattern] {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { error "$name is not a per-channel vector" }
    if {$bit / ($bus_width($bus) / 4) == $channel} { lappend names $name }
  }
  return $names
}

# Pins are spread evenly from one point of an edge to another, each on a routing track of its layer.
proc spread_pins {names side from to} {
  global pin_layer_north_south pin_layer_east_west pin_length die_width die_height
  set count [llength $names]
  if {$count == 0} { error "no ports for the $side edge between $from and $to" }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      north { set layer $pin_layer_north_south; set location [list [expr {round($along / 0.48) * 0.48}] $die_height] }
      south { set layer $pin_layer_north_south; set location [list [expr {round($along / 0.48) * 0.48}] 0] }
      west  { set layer $pin_layer_east_west; set location [list 0 [expr {round($along / 0.42) * 0.42}]] }
      east  { set layer $pin_layer_east_west; set location [list $die_width [expr {round($along / 0.42) * 0.42}]] }
    }
    if {$side in {north south}} {
      set size [list 0.2 $pin_length]
    } else {
      set size [list $pin_length 0.2]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# frame store along the port strip
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
spread_pins [ports_matching fs_*] north [expr {$core_left + $corner_keepout}] [expr {$core_right - $corner_keepout}]

# video at the height of each channel's macro row
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[regexp {u_ch([0-3])[./]u_luma[./]} [$inst getName] -> channel]} {
    set box [$inst getBBox]
    set row_bottom($channel) [expr {double([$box yMin]) / $dbu}]
    set row_top($channel) [expr {double([$box yMax]) / $dbu}]
  }
}
for {set channel 0} {$channel < 4} {incr channel} {
  spread_pins [channel_ports vin_* $channel] west $row_bottom($channel) $row_top($channel)
  spread_pins [channel_ports vout_* $channel] east $row_bottom($channel) $row_top($channel)
}

# clocks and resets at the southwest corner, then control and scan along the south edge
set clock_reset [concat [ports_matching clk_*] [ports_matching rst_*]]
set south_start [expr {$core_left + $corner_keepout}]
spread_pins $clock_reset south $south_start [expr {$south_start + $clock_reset_span}]
set middle [expr {($core_left + $core_right) / 2}]
spread_pins [ports_matching csr_*] south [expr {$south_start + $clock_reset_span}] $middle
spread_pins [ports_matching scan_*] south $middle [expr {$core_right - $corner_keepout}]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

write_db $::env(LAYOUT_DIR)/pins.odb
write_def $::env(LAYOUT_DIR)/pins.def
