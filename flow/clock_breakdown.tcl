source [file join [file dirname [info script]] settings.tcl]
set_thread_count 2

# stage classes
# The first row that matches a driver wins. Rows match the instance name, or the cell where the first field is
# cell. Where no driver on a path is a tap by name, the last H-tree stage on it is taken as the tap, and on a
# path with no H-tree stage the gate drive.
set stage_classes {
  gate    cell  sg13g2_slgcp*
  trim    name  *_trim*
  split   name  *_split*
  reach   name  clk_*_gate*_reach*
  leaf    name  clk_*_sub*_m*_*
  middle  name  clk_*_sub*_m*
  subtap  name  clk_*_sub*
  feed    name  clk_*_feed*
  drive   name  clk_*_gate*
  trunk   name  clk_*_trunk_*
  tap     name  *_tap*
  htree   name  clk_*_h*
  tree    name  *_sub*
  tree    name  clkbuf_*
}
set input_pins {A CLK}
set clocks {clk_core clk_ctrl}
set parts {port trunk_cell trunk_wire feed htree trim tap gate drive reach subtap split middle leaf tree leaf_net other}

set corner $::env(CORNER)
switch $corner {
  slow { set std_lib sg13g2_stdcell_slow_1p08V_125C; set sram_lib ${sram_master}_slow_1p08V_125C }
  typ  { set std_lib sg13g2_stdcell_typ_1p20V_25C; set sram_lib ${sram_master}_typ_1p20V_25C }
  fast { set std_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_lib ${sram_master}_fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform_dir/lib/$std_lib.lib
read_liberty $platform_dir/lib/$sram_lib.lib
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc class_of {inst} {
  global stage_classes
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  foreach {class field pattern} $stage_classes {
    if {[string match $pattern [expr {$field eq "cell" ? $cell : $name}]]} { return $class }
  }
  return other
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The edge is that of the pin for the rising clock edge at the port.
proc arrival {iterm edge} {
  return [get_property [sta_pin $iterm] arrival_max_$edge]
}

proc slew {iterm edge} {
  return [get_property [sta_pin $iterm] slew_max_$edge]
}

proc output_edge {inst edge} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || ![$cell is_inverter]} { return $edge }
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

proc centre_of {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
  lassign [centre_of $from] x0 y0
  lassign [centre_of $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc input_of {inst} {
  global input_pins
  foreach name $input_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc fanout_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

# Each stage is {class instance cell fanout cell_delay wire_delay arrival distance slew edge}, the arrival, slew
# and edge being those at the next stage's input pin. The stages down to a buffer are kept, as the tree shares
# them.
proc stages_to {iterm} {
  global stages_above
  set inst [$iterm getInst]
  set key [$inst getName]
  if {[info exists stages_above($key)]} { return $stages_above($key) }
  set net [$iterm getNet]
  set output [driver_of $net]
  if {$output eq "NULL"} {
    set here [arrival $iterm rise]
    set stages [list [list port [[lindex [$net getBTerms] 0] getName] port [fanout_of $net] 0.0 $here $here 0.0 \
      [slew $iterm rise] rise]]
  } else {
    set driver [$output getInst]
    set input [input_of $driver]
    if {$input eq "NULL"} { error "no clock input on [$driver getName]" }
    set stages [stages_to $input]
    set in_edge [lindex $stages end 9]
    set edge [output_edge $driver $in_edge]
    set here [arrival $iterm $edge]
    set out_time [arrival $output $edge]
    lappend stages [list [class_of $driver] [$driver getName] [[$driver getMaster] getName] [fanout_of $net] \
      [expr {$out_time - [arrival $input $in_edge]}] [expr {$here - $out_time}] $here [distance $output $iterm] \
      [slew $iterm $edge] $edge]
  }
  if {![[$inst getMaster] isSequential]} { set stages_above($key) $stages }
  return $stages
}

proc with_tap {stages} {
  if {[lsearch -exact -index 0 $stages tap] >= 0} { return $stages }
  foreach class {htree drive} {
    set last [lindex [lsearch -all -exact -index 0 $stages $class] end]
    if {$last ne ""} {
      lset stages $last 0 tap
      break
    }
  }
  return $stages
}

proc parts_of {stages} {
  global parts
  foreach part $parts { dict set sums $part 0.0 }
  set last [expr {[llength $stages] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $stages $index] class name cell fanout cell_delay wire_delay
    if {$class eq "port"} {
      dict set sums port [expr {[dict get $sums port] + $wire_delay}]
      continue
    }
    if {$index == $last} {
      dict set sums leaf_net [expr {[dict get $sums leaf_net] + $wire_delay}]
      set wire_delay 0.0
    }
    if {$class eq "trunk"} {
      dict set sums trunk_cell [expr {[dict get $sums trunk_cell] + $cell_delay}]
      dict set sums trunk_wire [expr {[dict get $sums trunk_wire] + $wire_delay}]
    } else {
      dict set sums $class [expr {[dict get $sums $class] + $cell_delay + $wire_delay}]
    }
  }
  return $sums
}

proc count_of {stages class} {
  return [llength [lsearch -all -exact -index 0 $stages $class]]
}

# every register clock pin of each clock
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    set pin [sta_pin $iterm]
    set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    foreach clock $clocks {
      if {[lsearch -exact $names $clock] >= 0} { lappend sinks [list $clock $iterm] }
    }
  }
}

# parts of each sink, gathered by tap and by sub-tap
proc gather {key time sums stages} {
  global group_count group_total group_first group_last group_stages group_sums parts
  if {![info exists group_count($key)]} {
    set group_count($key) 0
    set group_total($key) 0.0
    set group_first($key) $time
    set group_last($key) $time
    set group_stages($key) {0 0 0}
    foreach part $parts { dict set group_sums($key) $part 0.0 }
  }
  incr group_count($key)
  set group_total($key) [expr {$group_total($key) + $time}]
  set group_first($key) [expr {min($group_first($key), $time)}]
  set group_last($key) [expr {max($group_last($key), $time)}]
  dict for {part value} $sums { dict set group_sums($key) $part [expr {[dict get $group_sums($key) $part] + $value}] }
  set levels 0
  foreach class {tree gate subtap middle leaf} { incr levels [count_of $stages $class] }
  lassign $group_stages($key) trims splits total
  set group_stages($key) [list [expr {$trims + [count_of $stages trim]}] [expr {$splits + [count_of $stages split]}] \
    [expr {$total + $levels}]]
}

proc name_of {stages class} {
  set index [lsearch -exact -index 0 $stages $class]
  return [expr {$index < 0 ? "none" : [lindex $stages $index 1]}]
}

set worst_error 0.0
set worst_error_sink ""
set falling_sinks 0
foreach clock $clocks { set latest($clock) {-1.0 ""} }
foreach sink $sinks {
  lassign $sink clock iterm
  set stages [with_tap [stages_to $iterm]]
  set edge [lindex $stages end 9]
  if {$edge ne "rise"} { incr falling_sinks }
  set time [arrival $iterm $edge]
  set sums [parts_of $stages]
  set error [expr {abs([tcl::mathop::+ {*}[dict values $sums]] - $time)}]
  if {$error > $worst_error} {
    set worst_error $error
    set worst_error_sink [[$iterm getInst] getName]
  }
  gather [list tap $clock [name_of $stages tap]] $time $sums $stages
  if {[name_of $stages subtap] ne "none"} { gather [list subtap $clock [name_of $stages subtap]] $time $sums $stages }
  if {$time > [lindex $latest($clock) 0]} { set latest($clock) [list $time $iterm $stages] }
}

# latest paths against the timer
# The launch side of a path from the sink's clock pin carries the late clock arrival at every stage, and the
# edge at each pin.
proc timer_arrivals {iterm} {
  set sink [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::redirect_string_begin
  report_checks -from [sta_pin $iterm] -path_delay max -format full_clock_expanded -unconstrained -digits 4 \
    -fields {fanout slew}
  set text [sta::redirect_string_end]
  puts $text
  set arrivals {}
  set offset 0.0
  foreach line [split $text "\n"] {
    if {[regexp {([-0-9.]+)\s+clock \S+ \(rise edge\)} $line -> time]} { set offset $time }
    if {![regexp {([-0-9.]+) ([\^v]) (\S+) \(} $line -> time edge pin]} { continue }
    dict set arrivals $pin [list [expr {$time - $offset}] [expr {$edge eq "^" ? "rise" : "fall"}]]
    if {$pin eq $sink} { break }
  }
  return [list $sink $arrivals]
}

proc output_pin {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} { return [string map {\\ {}} $name/[[$iterm getMTerm] getName]] }
  }
  return [string map {\\ {}} $name]
}

proc check_path {clock} {
  global latest
  lassign $latest($clock) time iterm stages
  lassign [timer_arrivals $iterm] sink arrivals
  set points [list [list $sink $time [lindex $stages end 9]]]
  set before [lindex $stages 0 6]
  foreach stage [lrange $stages 1 end] {
    lassign $stage class name cell fanout cell_delay wire_delay here length slew edge
    lappend points [list [output_pin $name] [expr {$before + $cell_delay}] $edge]
    set before $here
  }
  set worst 0.0
  set faults {}
  foreach point $points {
    lassign $point pin time edge
    if {![dict exists $arrivals $pin]} {
      lappend faults "$pin missing"
      continue
    }
    lassign [dict get $arrivals $pin] timer_time timer_edge
    if {$timer_edge ne $edge} { lappend faults "$pin $edge against $timer_edge" }
    set worst [expr {max($worst, abs($timer_time - $time))}]
  }
  if {$worst > 0.0001} { lappend faults [format "%.2f ps off" [expr {$worst * 1000}]] }
  return [list [llength $points] $worst $faults]
}

foreach clock $clocks { set timer_check($clock) [check_path $clock] }

# report
set report [open $::env(BREAKDOWN_REPORT) w]

proc write_path {report clock} {
  global latest
  lassign $latest($clock) time iterm stages
  set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report "latest $clock path\t$sink\t[format %.3f $time]"
  puts $report [join {stage class instance cell fanout cell_ns wire_ns arrival_ns distance_um slew_ns edge} "\t"]
  set number 0
  foreach stage $stages {
    lassign $stage class name cell fanout cell_delay wire_delay time length slew edge
    puts $report [join [list $number $class $name $cell $fanout [format %.3f $cell_delay] [format %.3f $wire_delay] \
      [format %.3f $time] [format %.0f $length] [format %.3f $slew] $edge] "\t"]
    incr number
  }
  puts $report ""
}

proc group_row {key} {
  global group_count group_total group_first group_last group_stages group_sums parts
  lassign $key kind clock name
  set count $group_count($key)
  set row [list $clock $name $count [format %.3f [expr {$group_total($key) / $count}]] \
    [format %.3f $group_first($key)] [format %.3f $group_last($key)]]
  foreach total $group_stages($key) { lappend row [format %.2f [expr {$total / double($count)}]] }
  foreach part $parts { lappend row [format %.3f [expr {[dict get $group_sums($key) $part] / $count}]] }
  return [join $row "\t"]
}

proc group_header {kind} {
  global parts
  return [join [concat [list clock $kind] {sinks mean_ns earliest_ns latest_ns trims splits levels} \
    [lmap part $parts {string cat $part _ns}]] "\t"]
}

proc write_groups {report kind} {
  global group_last
  set keys [lsearch -all -inline -exact -index 0 [array names group_last] $kind]
  if {![llength $keys]} { return }
  puts $report "[string map {subtap sub-taps tap taps} $kind] by latest sink"
  puts $report [group_header $kind]
  foreach item [lsort -real -decreasing -index 0 [lmap key $keys {list $group_last($key) $key}]] {
    puts $report [group_row [lindex $item 1]]
  }
  puts $report ""
}

write_path $report clk_core
write_groups $report tap

puts $report "latest clk_ctrl tap"
puts $report [group_header tap]
puts $report [group_row [list tap clk_ctrl [name_of [lindex $latest(clk_ctrl) 2] tap]]]
puts $report ""
write_path $report clk_ctrl
write_groups $report subtap

puts $report "check\tsinks\tworst_error_ps\tsink"
puts $report [join [list sum_of_parts [llength $sinks] [format %.4f [expr {$worst_error * 1000}]] $worst_error_sink] "\t"]
foreach clock $clocks {
  lassign $timer_check($clock) points worst faults
  puts $report [join [list timer_path_$clock $points [format %.4f [expr {$worst * 1000}]] [join $faults ", "]] "\t"]
}
close $report

set status 0
foreach clock $clocks {
  lassign $latest($clock) time iterm stages
  puts [format "clock_breakdown %s: %s latest %.3f ns at %s, tap %s, sub-tap %s" $corner $clock $time \
    [[$iterm getInst] getName] [name_of $stages tap] [name_of $stages subtap]]
  lassign $timer_check($clock) points worst faults
  if {[llength $faults]} {
    puts "clock_breakdown $corner: FAIL, latest $clock path against the timer: [join $faults {, }]"
    set status 1
  } else {
    puts [format "clock_breakdown %s: latest %s path matches the timer at %d pins within %.2f ps" $corner $clock \
      $points [expr {$worst * 1000}]]
  }
}
puts [format "clock_breakdown %s: %d sinks, parts add up within %.4f ps, %d on the falling edge" $corner \
  [llength $sinks] [expr {$worst_error * 1000}] $falling_sinks]
if {$worst_error > 0.001} {
  puts "clock_breakdown $corner: FAIL, parts miss the arrival at $worst_error_sink"
  set status 1
}
exit $status
