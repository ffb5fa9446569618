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
read_db $::env(LAYOUT_DIR)/scan.odb
read_sdc $::env(LAYOUT_SDC)
source $rc_script

# cell list
apply_cell_list $::env(DONT_USE)
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# macro clock pins come off before the tree
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [clock_pin_of $inst]
  $pin disconnect
  lappend macros $inst
}
puts "[llength $macros] macro clock pins disconnected"

# trunks and four-way taps
# Sign-off's extraction gives a trunk the resistance of a plain Metal5 wire, about 0.6 ohm a micron, whatever
# its width. Stages of 1,800 um were then mostly wire, which no corner scales and the placement estimate misses,
# and the long northeast trunk arrived 0.3 ns after the others. Short stages are mostly buffer delay, which the
# trim below balances at every corner.
set trunk_buffer sg13g2_buf_16
set trunk_step 700.0
set trunk_nets {}
set tap_nets {}
set tap_drivers {}
set macro_keepout 12.0

# A tree buffer that would fall on a macro is moved to the nearest point beside it.
proc clear_of_macros {x y} {
  global macros macro_keepout
  foreach inst $macros {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left [expr {[$box xMin] / double($dbu) - $macro_keepout}]
    set right [expr {[$box xMax] / double($dbu) + $macro_keepout}]
    set bottom [expr {[$box yMin] / double($dbu) - $macro_keepout}]
    set top [expr {[$box yMax] / double($dbu) + $macro_keepout}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc add_buffer {name input_net x y} {
  global trunk_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A wire from one point to another, with repeaters at most trunk_step apart, ends in a buffer at the far point.
proc wire_to {name net from to} {
  global trunk_step trunk_nets
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    set run [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
    }
    lappend trunk_nets $net
    set net [add_buffer ${name}_$stage $net $x $y]
  }
  return $net
}

# Taps sit at the centres of a four by four grid over the core, and each sink goes to the tap of its square.
proc tap_of {x y} {
  global core_left core_right core_bottom core_top
  set column [expr {min(3, max(0, int(4 * ($x - $core_left) / ($core_right - $core_left))))}]
  set row [expr {min(3, max(0, int(4 * ($y - $core_bottom) / ($core_top - $core_bottom))))}]
  return [list $column $row]
}

proc tap_point {column row} {
  global core_left core_right core_bottom core_top
  return [list [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / 4}] \
               [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / 4}]]
}

proc halves {items low high} {
  if {[llength $items] == 1} { return [list [list $items ""]] }
  set half [expr {[llength $items] / 2}]
  return [list [list [lrange $items 0 $half-1] $low] [list [lrange $items $half end] $high]]
}

# The buffer at a quadrant's centre drives the taps of its four squares.
proc h_tree {name net point columns rows} {
  global tap_nets tap_sinks tap_drivers
  if {[llength $columns] == 1 && [llength $rows] == 1} {
    set key [lindex $columns 0],[lindex $rows 0]
    if {![info exists tap_sinks($key)]} { return }
    lappend tap_nets $net
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { lappend tap_drivers [[$candidate getInst] getName] }
    }
    foreach iterm $tap_sinks($key) {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set parts {}
  foreach column_part [halves $columns w e] {
    lassign $column_part part_columns column_side
    foreach row_part [halves $rows s n] {
      lassign $row_part part_rows row_side
      lappend parts [list $part_columns $part_rows $column_side$row_side]
    }
  }
  foreach part $parts {
    lassign $part part_columns part_rows side
    set used 0
    foreach column $part_columns {
      foreach row $part_rows {
        if {[info exists tap_sinks($column,$row)]} { set used 1 }
      }
    }
    if {!$used} { continue }
    lassign [tap_point [lindex $part_columns 0] [lindex $part_rows 0]] x0 y0
    lassign [tap_point [lindex $part_columns end] [lindex $part_rows end]] x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    h_tree $name$side [wire_to $name$side $net $point $centre] $centre $part_columns $part_rows
  }
}

# Each clock gate is copied once for every tap square that its registers reach, and each copy sits among its
# own registers. A gate shared across the die would otherwise start a late tree of its own far from the taps.
proc clone_gates {root} {
  set block [ord::get_db_block]
  set copies 0
  foreach iterm [$root getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    set gated [[$gate findITerm GCLK] getNet]
    array unset groups
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} { continue }
      lappend groups([join [tap_of {*}[centre_of [$load getInst]]] ,]) $load
    }
    set keys [lsort [array names groups]]
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap key $keys {list $key [llength $groups($key)]}]]] 0]
    foreach key $keys {
      set loads $groups($key)
      set xs [lmap load $loads {lindex [centre_of [$load getInst]] 0}]
      set ys [lmap load $loads {lindex [centre_of [$load getInst]] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set dbu [$block getDbUnitsPerMicron]
      if {$key eq $largest} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_[string map {, _} $key]"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated getName]_[string map {, _} $key]"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        incr copies
      }
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
    }
  }
  return $copies
}

foreach clock {clk_core clk_ctrl} {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  puts "$clock: [clone_gates $root] clock gate copies"
  array unset tap_sinks
  set count 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
    lassign [centre_of [$iterm getInst]] x y
    lappend tap_sinks([join [tap_of $x $y] ,]) $iterm
    incr count
  }
  set box [$port getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_bottom + 2.0}]]
  # Each quadrant has a trunk of its own from the pin. The gated taps in the southwest then arrive before the
  # others instead of setting their pace, and the trim pads the light taps.
  lappend trunk_nets $root
  set before [llength $tap_nets]
  foreach {side columns rows} {ws {0 1} {0 1} wn {0 1} {2 3} es {2 3} {0 1} en {2 3} {2 3}} {
    set used 0
    foreach column $columns {
      foreach row $rows {
        if {[info exists tap_sinks($column,$row)]} { set used 1 }
      }
    }
    if {!$used} { continue }
    lassign [tap_point [lindex $columns 0] [lindex $rows 0]] x0 y0
    lassign [tap_point [lindex $columns end] [lindex $rows end]] x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set pin_net [add_buffer ${clock}_trunk_${side}_0 $root {*}$pin]
    h_tree ${clock}_h$side [wire_to ${clock}_trunk_$side $pin_net $pin $centre] $centre $columns $rows
  }
  puts "$clock: $count sinks on [expr {[llength $tap_nets] - $before}] taps"
}

# the trunks carry double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# leaf clusters of at most eight below the taps, and below every clock gate
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  lappend gated_nets [[$inst findITerm GCLK] getNet]
}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The gated trees go first, so that the tap trees see the delay behind each gate and balance against it.
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] \
    -buf_list $tree_buffers -sink_clustering_size 8 -apply_ndr none -no_inverters
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $tree_buffers -sink_clustering_size 8 -apply_ndr none -no_inverters
set_propagated_clock [all_clocks]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { continue }
    lappend loads $iterm
  }
  return $loads
}

# every net from the clock ports through buffers and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue [lmap clock {clk_core clk_ctrl} {[$block findBTerm $clock] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} { continue }
    dict set found [$net getName] $net
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return [dict values $found]
}

# The tree builder leaves the clock gates on a tap net beside its own top buffers, which gave taps of up to 17
# loads against the kit's limit of 8. Such a net's loads are cut into groups behind split buffers, so that each
# of them passes the same extra stage, and the trim below evens out the taps again.
set fanout_limit 8
set split_buffer sg13g2_buf_8
set split_nets 0
foreach net [clock_nets] {
  set loads [clock_loads $net]
  set count [llength $loads]
  if {$count <= $fanout_limit} { continue }
  set points [lmap iterm $loads {list $iterm {*}[centre_of [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  if {$groups > $fanout_limit} { error "[$net getName] drives $count clock loads, too many for one split level" }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / [llength $members]}]
    insert_buffer -buffer_cell $split_buffer -load_pins [lmap point $members {sta_pin [lindex $point 0]}] \
      -location [clear_of_macros $x $y] -buffer_name [$net getName]_split -net_name [$net getName]_split
  }
  puts "[$net getName]: $count clock loads split over $groups buffers"
  incr split_nets
}
puts "clock nets over $fanout_limit loads split: $split_nets"
estimate_parasitics -placement

# Every tap is padded with buffers up to the latest tap of either clock, so that the two trees meet at their
# taps and the paths between them keep their hold margin.
proc register_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} { continue }
    set iterm [clock_pin_of $inst]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc tap_above {iterm} {
  global is_tap
  set net [$iterm getNet]
  for {set level 0} {$level < 40} {incr level} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[info exists is_tap([$driver getName])]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc tap_means {} {
  array set sums {}
  foreach iterm [register_pins] {
    set tap [tap_above $iterm]
    if {$tap eq ""} { continue }
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![info exists sums($tap)]} { set sums($tap) {0.0 0} }
    lassign $sums($tap) total count
    set sums($tap) [list [expr {$total + $arrival}] [incr count]]
  }
  set means {}
  foreach tap [array names sums] {
    lassign $sums($tap) total count
    dict set means $tap [expr {$total / $count}]
  }
  return $means
}

foreach name $tap_drivers { set is_tap($name) 1 }
set trim_buffer sg13g2_buf_2
set trim_stage 0.11
set trim_tolerance 0.08
# The target stays at the latest tap before trimming, so that a tap that overshoots by part of a stage does not
# pull the others after it.
set target [tcl::mathfunc::max {*}[dict values [tap_means]]]
for {set round 0} {$round < 6} {incr round} {
  set means [tap_means]
  puts [format "trim round %d: tap means %.3f to %.3f ns, target %.3f ns" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
  set added 0
  dict for {tap mean} $means {
    if {$target - $mean <= $trim_tolerance} { continue }
    set stages [expr {max(1, int(round(($target - $mean) / $trim_stage)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [[$block findInst $tap] findITerm A]
      insert_buffer -buffer_cell $trim_buffer -load_pins [sta_pin $input] -location [centre_of [$block findInst $tap]] \
        -buffer_name ${tap}_trim -net_name ${tap}_trim
      incr added
    }
  }
  puts "trim round $round: $added buffers"
  if {!$added} { break }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Each macro clock pin joins the clock net above its capture flops whose lead over them comes nearest to
# macro_lead, so that the macro is clocked about one leaf stage early and its read data gains that time. On
# sign-off's extraction the routed leads came within 0.12 ns of this estimate either way, 0.01 ns shorter on the
# mean, so the planned 0.25 sits in the middle of the 0.15 to 0.35 ns that the macros are held to.
set macro_lead 0.25

proc capture_flops {macro} {
  set flops {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {$inst eq $macro || [$master isBlock]} { continue }
        if {[$master isSequential]} {
          dict set flops [$inst getName] $inst
        } elseif {[llength [$inst getITerms]] <= 4 && [$inst getFirstOutput] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return [dict values $flops]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_property [sta_pin $iterm] arrival_max_rise] }
  }
  return ""
}

foreach macro $macros {
  set flops [capture_flops $macro]
  if {![llength $flops]} { error "[$macro getName] drives no capture flop" }
  set leaves {}
  set times {}
  foreach flop $flops {
    dict incr leaves [[[clock_pin_of $flop] getNet] getName]
    lappend times [get_property [sta_pin [clock_pin_of $flop]] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set best ""
  for {set level 0} {$level < 4} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { break }
    set net [[$driver findITerm A] getNet]
    if {[llength [clock_loads $net]] >= $fanout_limit} { continue }
    set lead [expr {$mean - [net_arrival $net]}]
    if {$best eq "" || abs($lead - $macro_lead) < abs([lindex $best 0] - $macro_lead)} { set best [list $lead $net] }
  }
  if {$best eq ""} { error "no clock net above the capture flops of [$macro getName]" }
  lassign $best lead net
  [clock_pin_of $macro] connect $net
  set capture_mean([$macro getName]) $mean
  set joined_lead([$macro getName]) $lead
  puts [format "%s clocked from %s, %.3f ns ahead of %d capture flops" [$macro getName] [$net getName] $lead \
    [llength $flops]]
}
estimate_parasitics -placement

# The nets lie a leaf stage apart, so a macro whose net leads by over macro_lead_most gets one buffer. The lead is
# read at the net's driver, because the estimate at the pin itself read up to 0.13 ns less than extraction.
set macro_lead_most 0.35
foreach macro $macros {
  set lead $joined_lead([$macro getName])
  if {$lead <= $macro_lead_most} { continue }
  # The buffer goes at the clock pin. Placed at the macro centre, its wires ran 400 um out and back.
  set pin_box [[clock_pin_of $macro] getBBox]
  set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta_pin [clock_pin_of $macro]] \
    -location $pin_point -buffer_name [$macro getName]_clock -net_name [$macro getName]_clock
  estimate_parasitics -placement
  set after [expr {$capture_mean([$macro getName]) - [net_arrival [[clock_pin_of $macro] getNet]]}]
  puts [format "%s: lead %.3f ns, %.3f ns behind a buffer" [$macro getName] $lead $after]
}

proc clock_arrivals {clock} {
  set arrivals {}
  foreach iterm [register_pins] {
    set pin [sta_pin $iterm]
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_full_name $item}] $clock] < 0} { continue }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
foreach clock {clk_core clk_ctrl} {
  set arrivals [clock_arrivals $clock]
  puts [format "%s: %d registers, late arrival %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
detailed_placement

# constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The layout leaves scan_en free, so that the shift paths into the scan inputs get their hold repair. The enable
# itself is static in both modes and its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# repair
set hold_margin 0.1
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# fanout of every clock net
set crowded {}
foreach net [clock_nets] {
  set count [llength [clock_loads $net]]
  if {$count > $fanout_limit} { lappend crowded "[$net getName] ($count)" }
}
if {[llength $crowded]} {
  error "[llength $crowded] clock nets drive more than $fanout_limit loads: [join [lrange $crowded 0 9] {, }]"
}
puts "clock nets: none over $fanout_limit loads"

write_db $::env(LAYOUT_DIR)/cts.odb
write_def $::env(LAYOUT_DIR)/cts.def

# reports
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -digits 3 >> $reports/cts_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/cts_paths.rpt
report_design_area
