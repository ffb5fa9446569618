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

# the middle of each row of macros, for the gated branches
set macro_rows {}
foreach macro $macros {
  lappend macro_rows [lindex [centre_of $macro] 1]
}
set macro_rows [lsort -real -unique $macro_rows]

# trunks, taps and sub-taps
# The trunks are chains of the strongest inverter. On the extracted wire (0.44 ohm and 0.11 fF a micron at slow)
# its best spacing is 1.0 to 1.1 mm at 0.14 ns a millimetre, against 0.23 for buffers 700 um apart and 0.17 for
# buffers at their own best spacing of 2 mm, because a buffer is two inverter stages. Each wire has an even
# number of inverters, so that every tap is in phase with the pin. The cell at the pin stays a buffer.
set trunk_buffer sg13g2_buf_16
set trunk_repeater sg13g2_inv_16
set trunk_step 1100.0
set fanout_limit 8
set sub_tap_nets {}
set sub_tap_kind [dict create]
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

proc add_buffer {name input_net x y {master ""}} {
  global trunk_buffer
  if {$master eq ""} { set master $trunk_buffer }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $output }
  }
  return $output
}

# A wire from one point to another, with an even number of inverters at most trunk_step apart.
proc wire_to {name net from to} {
  global trunk_step trunk_repeater
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {2 * max(1, int(ceil($length / $trunk_step / 2)))}]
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
    set net [add_buffer ${name}_$stage $net $x $y $trunk_repeater]
  }
  return $net
}

proc centroid {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Points {item x y} are cut in two, again and again, into at most groups groups of at most size points each, or
# into exactly groups groups where exact is set. A cut goes into the widest gap along either axis, where that
# gap is over min_gap and both sides still fit, so that a group never spans two rows of sinks with a macro
# between them. Without such a gap the cut halves the points across the longer side of their span.
set min_gap 20.0

proc low_share {place count groups size exact} {
  set high [expr {$count - $place}]
  set low_least [expr {max($exact, ($place + $size - 1) / $size)}]
  set high_least [expr {max($exact, ($high + $size - 1) / $size)}]
  set low_most [expr {$groups - $high_least}]
  if {$exact} {
    set low_least [expr {max($low_least, $groups - $high)}]
    set low_most [expr {min($low_most, $place)}]
  }
  if {$low_least > $low_most} { return "" }
  return [expr {min($low_most, max($low_least, int(round($groups * double($place) / $count))))}]
}

proc bisect {points groups size {exact 0}} {
  global min_gap
  set count [llength $points]
  if {$groups <= 1 || $count <= 1 || (!$exact && $count <= $size)} { return [list $points] }
  set widest $min_gap
  set best ""
  foreach axis {1 2} {
    set sorted($axis) [lsort -real -index $axis $points]
    set values [lmap point $sorted($axis) {lindex $point $axis}]
    set span($axis) [expr {[lindex $values end] - [lindex $values 0]}]
    for {set place 1} {$place < $count} {incr place} {
      set gap [expr {[lindex $values $place] - [lindex $values $place-1]}]
      if {$gap <= $widest} { continue }
      set low [low_share $place $count $groups $size $exact]
      if {$low eq ""} { continue }
      set widest $gap
      set best [list $axis $place $low]
    }
  }
  if {$best eq ""} {
    set axis [expr {$span(1) >= $span(2) ? 1 : 2}]
    set need [expr {$exact ? $groups : ($count + $size - 1) / $size}]
    set place [expr {int(round($count * double($need / 2) / $need))}]
    set best [list $axis $place [low_share $place $count $groups $size $exact]]
  }
  lassign $best axis place low
  return [concat [bisect [lrange $sorted($axis) 0 $place-1] $low $size $exact] \
                 [bisect [lrange $sorted($axis) $place end] [expr {$groups - $low}] $size $exact]]
}

proc sink_points {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[centre_of [$iterm getInst]]}]
}

# A tap drives exactly fanout_limit sub-taps, each at the centre of an equal share of the tap's sinks, so that
# the depth below a tap never depends on how many sinks or clock gates happen to fall into its square. A gated
# branch spreads over several squares: its sub-taps further than half a trunk step from the gate are reached
# through a pair of trunk inverters, which took the latest of them from 0.47 to about 0.2 ns on the estimate.
# A gated branch often lies on both sides of a row of macros. Its sinks are first parted by the macro rows, and
# each part gets its share of the sub-taps, so that no sub-tap's wires run round a macro (such sub-taps came out
# up to 0.3 ns late on the first layout with the landing and entry gates).
proc macro_band {y} {
  global macro_rows
  set band 0
  foreach middle $macro_rows { if {$y > $middle} { incr band } }
  return $band
}

proc band_groups {points groups share} {
  global fanout_limit
  set parts [dict create]
  foreach point $points { dict lappend parts [macro_band [lindex $point 2]] $point }
  if {[dict size $parts] > $groups} { return "" }
  set left $groups
  set remaining [llength $points]
  set bands_after [dict size $parts]
  set cut {}
  foreach band [lsort -integer [dict keys $parts]] {
    set part [dict get $parts $band]
    incr bands_after -1
    set count [expr {max(1, min($left - $bands_after, int(round(double($left) * [llength $part] / $remaining))))}]
    set count [expr {min($count, [llength $part])}]
    set size [expr {min(($fanout_limit - 1) * $fanout_limit ** 2, int(ceil($share * [llength $part] / $count)))}]
    lappend cut {*}[bisect $part $count $size 1]
    incr left -$count
    incr remaining -[llength $part]
  }
  return $cut
}

# A band part can take fewer sub-taps than it has clusters of sinks. On the layout with four burst slots, the
# entry registers of one channel's luma store lay in two clusters 900 um apart on both sides of a macro row, and
# the band cut gave one sub-tap to each side's share of both, which came out 0.2 ns later than any other. Where
# the band cut leaves a group wider than group_span_most, the plain cut is taken if its widest group is smaller.
set group_span_most 600.0
proc widest_group {cut} {
  set widest 0.0
  foreach group $cut {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]
  }
  return $widest
}

proc hang_sub_taps {name net iterms kind {from ""}} {
  global fanout_limit sub_tap_nets sub_tap_kind trunk_step
  set groups [expr {min($fanout_limit, [llength $iterms])}]
  set size [expr {min(($fanout_limit - 1) * $fanout_limit ** 2, int(ceil(1.25 * [llength $iterms] / $groups)))}]
  set cut ""
  if {$kind eq "gated"} { set cut [band_groups [sink_points $iterms] $groups 1.25] }
  set plain [bisect [sink_points $iterms] $groups $size 1]
  if {$cut eq "" || ([widest_group $cut] > $::group_span_most && [widest_group $plain] < [widest_group $cut])} {
    if {$cut ne ""} { puts [format "%s: plain cut, widest group %.0f um" $name [widest_group $plain]] }
    set cut $plain
  }
  set index 0
  foreach group $cut {
    set centre [centroid $group]
    set input $net
    if {$from ne "" && abs([lindex $centre 0] - [lindex $from 0]) + abs([lindex $centre 1] - [lindex $from 1]) > $trunk_step / 2} {
      set input [wire_to ${name}_reach$index $net $from $centre]
    }
    set output [add_buffer ${name}_sub$index $input {*}$centre]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend sub_tap_nets $output
    dict set sub_tap_kind ${name}_sub$index $kind
    incr index
  }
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
  global tap_sinks
  if {[llength $columns] == 1 && [llength $rows] == 1} {
    set key [lindex $columns 0],[lindex $rows 0]
    if {[info exists tap_sinks($key)]} { hang_sub_taps $name $net $tap_sinks($key) tap }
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

# Clock gates are not copied. Each one sits at the centre of its registers and drives them through a buffer
# and sub-taps of its own, and the gates are fed by trunks of their own from the pin, which reach them ahead of
# the taps, so that the trim can bring every gated branch to the same arrival as the rest.
proc gated_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The pin drives the four quadrant trunks and the feeds through one split stage, which takes up to twelve feeds.
set feed_reach 150.0
set feeds_most 12

proc feed_gates {clock root pin} {
  set block [ord::get_db_block]
  set gates {}
  foreach iterm [$root getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    set loads [gated_loads $gate]
    set centre [clear_of_macros {*}[centroid [sink_points $loads]]]
    set dbu [$block getDbUnitsPerMicron]
    $gate setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend gates [list $gate {*}$centre]
  }
  if {![llength $gates]} { return 0 }

  # A feed ends at the centre of its gates and reaches each over a bare wire, so the gates are cut into more
  # groups until every gate lies within feed_reach of its group's centre. With 56 gates, seven groups left one
  # gate 465 um from its feed's end, and that gate's branch set the trim target.
  set groups [expr {([llength $gates] + $::fanout_limit - 1) / $::fanout_limit}]
  while 1 {
    set cut [bisect $gates $groups $::fanout_limit 1]
    set farthest 0.0
    foreach group $cut {
      lassign [centroid $group] centre_x centre_y
      foreach point $group {
        set farthest [expr {max($farthest, abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y))}]
      }
    }
    if {$farthest <= $::feed_reach || $groups >= $::feeds_most} { break }
    incr groups
  }
  puts [format "%s: %d gates in %d feed groups, farthest %.0f um from its feed's end" $clock [llength $gates] \
    $groups $farthest]
  set index 0
  foreach group $cut {
    set feed [add_buffer ${clock}_feed${index}_0 $root {*}$pin]
    set feed [wire_to ${clock}_feed$index $feed $pin [centroid $group]]
    foreach point $group {
      set gate [lindex $point 0]
      set loads [gated_loads $gate]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $feed
      foreach load $loads { $load disconnect }
      set name ${clock}_gate${index}_[lsearch -exact $group $point]
      set drive [add_buffer $name [[$gate findITerm GCLK] getNet] {*}[lrange $point 1 2]]
      hang_sub_taps $name $drive $loads gated [lrange $point 1 2]
    }
    incr index
  }
  return [llength $gates]
}

foreach clock {clk_core clk_ctrl} {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set box [$port getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_bottom + 2.0}]]
  puts "$clock: [feed_gates $clock $root $pin] clock gates fed from their own trunks"
  array unset tap_sinks
  set count 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
    if {[string match ${clock}_feed* [[$iterm getInst] getName]]} { continue }
    lassign [centre_of [$iterm getInst]] x y
    lappend tap_sinks([join [tap_of $x $y] ,]) $iterm
    incr count
  }
  # Each quadrant has a trunk of its own from the pin.
  set before [llength $sub_tap_nets]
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
  puts "$clock: $count sinks on [expr {[llength $sub_tap_nets] - $before}] sub-taps"
}

detailed_placement

# A gate and its drive buffer share one point, and where that point lies in a full row beside a macro the
# legalizer can put one of them hundreds of microns away (450 um on the first layout with 56 gates, whose branch
# then set the trim target 1.3 ns late). Of such a pair, the cell farther from the end of the gate's feed is put
# back beside the other, and both are placed again.
set gate_gap_most 40.0
proc gap {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    set loads [gated_loads $inst]
    if {[llength $loads] != 1} { continue }
    set drive [[lindex $loads 0] getInst]
    set pair_gap [gap $inst $drive]
    if {$pair_gap <= $gate_gap_most} { continue }
    set feed_end NULL
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set feed_end [$iterm getInst] }
    }
    if {$feed_end ne "NULL" && [gap $drive $feed_end] > [gap $inst $feed_end]} {
      set keep $inst
      set move $drive
    } else {
      set keep $drive
      set move $inst
    }
    puts [format "  %s %.0f um from %s, %s moved" [$inst getName] $pair_gap [$drive getName] [$move getName]]
    set box [$keep getBBox]
    $move setLocation [$box xMax] [$box yMin]
    $move setPlacementStatus PLACED
    incr moved
  }
  puts "gates put back beside their drive buffers, round $round: $moved"
  if {!$moved} { break }
  detailed_placement
}
if {$moved} { error "$moved clock gates stay over $gate_gap_most um from their drive buffers" }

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

# leaf levels
# Below every sub-tap lie exactly two more levels, a middle one and the leaf clusters of at most eight sinks,
# each buffer at the centre of its share of the sinks. With one depth everywhere the branches scale alike at
# every corner, and the tree builder's own root buffer, a stage that the sub-tap already gives, is not added.
set leaf_levels {sg13g2_buf_16 sg13g2_buf_8}
set sub_tap_most [expr {($fanout_limit - 1) * $fanout_limit ** 2}]
proc grow_levels {name net iterms masters budget} {
  global fanout_limit
  if {![llength $masters]} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set below [expr {$fanout_limit ** [llength $masters]}]
  set index 0
  foreach group [bisect [sink_points $iterms] $budget $below] {
    set output [add_buffer $name$index $net {*}[centroid $group] [lindex $masters 0]]
    grow_levels ${name}${index}_ $output [lmap point $group {lindex $point 0}] [lrange $masters 1 end] $fanout_limit
    incr index
  }
}
foreach net $sub_tap_nets {
  set sinks [clock_loads $net]
  if {[llength $sinks] > $sub_tap_most} {
    error "[$net getName] has [llength $sinks] sinks, more than two levels can take"
  }
  grow_levels [string map {_net _m} [$net getName]] $net $sinks $leaf_levels [expr {$fanout_limit - 1}]
}
detailed_placement
set_propagated_clock [all_clocks]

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
      } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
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

# The tree builder can leave more than eight loads on a sub-tap net beside its own top buffers. Such a net's
# loads are cut into groups behind split buffers, and the trim below evens out the sub-taps again.
set split_buffer sg13g2_buf_8
set split_nets 0
foreach net [clock_nets] {
  set loads [clock_loads $net]
  set count [llength $loads]
  if {$count <= $fanout_limit} { continue }
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  if {$groups > $fanout_limit} { error "[$net getName] drives $count clock loads, too many for one split level" }
  foreach members [bisect [sink_points $loads] $groups $fanout_limit] {
    insert_buffer -buffer_cell $split_buffer -load_pins [lmap point $members {sta_pin [lindex $point 0]}] \
      -location [clear_of_macros {*}[centroid $members]] -buffer_name [$net getName]_split -net_name [$net getName]_split
  }
  puts "[$net getName]: $count clock loads split over $groups buffers"
  incr split_nets
}
puts "clock nets over $fanout_limit loads split: $split_nets"
estimate_parasitics -placement

# Every sub-tap is padded with buffers up to the latest sub-tap of clk_core, gated ones and clk_ctrl's
# included, so that the two trees meet at their sub-taps and the paths between them keep their hold margin.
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

proc sub_tap_above {iterm} {
  global sub_tap_kind
  set net [$iterm getNet]
  for {set level 0} {$level < 40} {incr level} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[dict exists $sub_tap_kind [$driver getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc sub_tap_means {} {
  array set sums {}
  foreach iterm [register_pins] {
    set sub_tap [sub_tap_above $iterm]
    if {$sub_tap eq ""} { continue }
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![info exists sums($sub_tap)]} { set sums($sub_tap) {0.0 0} }
    lassign $sums($sub_tap) total count
    set sums($sub_tap) [list [expr {$total + $arrival}] [incr count]]
  }
  set means {}
  foreach sub_tap [array names sums] {
    lassign $sums($sub_tap) total count
    dict set means $sub_tap [expr {$total / $count}]
  }
  return $means
}

proc report_sub_taps {means label} {
  global sub_tap_kind
  foreach kind {tap gated} {
    foreach clock {clk_core clk_ctrl} {
      set values [dict values [dict filter $means script {name mean} \
        {expr {[dict get $sub_tap_kind $name] eq $kind && [string match $clock* $name]}}]]
      if {![llength $values]} { continue }
      puts [format "%s: %s %s sub-taps %d, means %.3f to %.3f ns" $label $clock $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

set trim_buffer sg13g2_buf_2
set trim_stage 0.11
set trim_tolerance 0.08
set means [sub_tap_means]
report_sub_taps $means "before trim"
set core_means [dict filter $means key clk_core*]
set target [tcl::mathfunc::max {*}[dict values $core_means]]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $core_means] 0]
puts [format "trim target %.3f ns, set by %s" $target $latest]
for {set round 0} {$round < 6} {incr round} {
  set means [sub_tap_means]
  set added 0
  dict for {sub_tap mean} $means {
    if {$target - $mean <= $trim_tolerance} { continue }
    set stages [expr {max(1, int(round(($target - $mean) / $trim_stage)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [[$block findInst $sub_tap] findITerm A]
      insert_buffer -buffer_cell $trim_buffer -load_pins [sta_pin $input] -location [centre_of [$block findInst $sub_tap]] \
        -buffer_name ${sub_tap}_trim -net_name ${sub_tap}_trim
      incr added
    }
  }
  puts "trim round $round: $added buffers"
  if {!$added} { break }
  estimate_parasitics -placement
}
report_sub_taps [sub_tap_means] "after trim"
detailed_placement
estimate_parasitics -placement

# macro clock pins
# Each macro clock pin joins the sub-tap above most of its capture flops, which lie two levels below it (middle
# and leaf), so that the macro is clocked ahead of them and its read data gain that time. Every sub-tap keeps a
# free load for it. Routed, such a lead came out at 0.30 to 0.36 ns at slow, 0.04 to 0.08 ns over this estimate,
# so a macro that leads here by more than macro_lead_most gets a buffer of its own at the pin (about 0.13 ns).
set macro_lead_most 0.28
set macro_buffer sg13g2_buf_8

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

proc pin_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc capture_lead {macro} {
  global capture
  set times [lmap flop $capture([$macro getName]) {get_property [sta_pin [clock_pin_of $flop]] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [get_property [sta_pin [clock_pin_of $macro]] arrival_max_rise]}]
}

foreach macro $macros {
  set flops [capture_flops $macro]
  if {![llength $flops]} { error "[$macro getName] drives no capture flop" }
  set shares {}
  foreach flop $flops { dict incr shares [sub_tap_above [clock_pin_of $flop]] }
  set sub_tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  if {$sub_tap eq ""} { error "no sub-tap above the capture flops of [$macro getName]" }
  set net [[[$block findInst $sub_tap] findITerm X] getNet]
  if {[llength [clock_loads $net]] >= $fanout_limit} { error "$sub_tap has no free load for [$macro getName]" }
  [clock_pin_of $macro] connect $net
  set capture([$macro getName]) $flops
}
estimate_parasitics -placement
foreach macro $macros {
  set lead [capture_lead $macro]
  if {$lead > $macro_lead_most} {
    set clock_pin [clock_pin_of $macro]
    set clock_net [add_buffer [$macro getName]_clock [$clock_pin getNet] {*}[pin_point $clock_pin] $macro_buffer]
    $clock_pin connect $clock_net
  }
}
detailed_placement
estimate_parasitics -placement
foreach macro $macros {
  set buffered [expr {[$block findInst [$macro getName]_clock] ne "NULL" ? ", behind a buffer" : ""}]
  puts [format "%s clocked %.3f ns ahead of %d capture flops%s" [$macro getName] [capture_lead $macro] \
    [llength $capture([$macro getName])] $buffered]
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
# The placement estimate reads hold within 0.09 ns of the final extraction at 99% of the endpoints but is off by
# up to 0.32 ns at the rest, and the route and ECO stages repair hold again on better views. Of the cells that a
# margin of 0.1 ns inserted here, sign-off needed only 1,243 of 6,001 (runs/power.rst, Hold cells), so
# this stage repairs only the endpoints that miss, and pads none that meet hold.
set hold_margin 0.0
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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
