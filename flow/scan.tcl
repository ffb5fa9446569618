source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(LAYOUT_DIR)/place.odb
read_sdc $::env(LAYOUT_SDC)
source $rc_script
apply_cell_list $::env(DONT_USE)

set block [ord::get_db_block]
set chain_count 16
set fanout_limit 8
set tree_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_4

# scan pins from the library's test cells
proc library_test_pins {path} {
  set flops {}
  set gates {}
  set cell ""
  set pin ""
  set in_test 0
  set depth 0
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set in_test 0
    }
    if {[regexp {^\s*test_cell\s*\(} $line]} {
      set in_test 1
      set depth 0
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set pin $name }
    if {$in_test && [regexp {signal_type\s*:\s*"?(test_scan_\w+)"?} $line -> kind]} {
      dict set flops $cell $kind $pin
    }
    if {[regexp {clock_gate_(test|clock|out)_pin\s*:\s*"?true"?} $line -> kind]} {
      dict set gates $cell $kind $pin
    }
    if {$in_test} {
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth <= 0 && [string first "\}" $line] >= 0} { set in_test 0 }
    }
  }
  close $handle
  return [list $flops $gates]
}
lassign [library_test_pins [lindex $slow_libs 0]] scan_masters gate_masters
if {![dict size $scan_masters]} { error "no scan flop in [lindex $slow_libs 0]" }
dict for {master pins} $scan_masters {
  puts "scan flop $master: [dict get $pins test_scan_in] scan in, [dict get $pins test_scan_enable] enable,\
    [dict get $pins test_scan_out] out"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
  return $iterm
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  global gate_masters
  for {set level 0} {$level < 32} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $gate_masters $master]} {
      set iterm [input_of $inst [dict get $gate_masters $master clock]]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { lappend inputs $candidate }
    }
    if {[llength $inputs] != 1} { return "" }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  error "[$inst getName] has no clock pin"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers by domain
set domains {clk_core clk_ctrl}
foreach domain $domains { set flops($domain) {} }
set synchronizers {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} { continue }
  set name [$master getName]
  if {[dict exists $gate_masters $name]} { continue }
  if {![dict exists $scan_masters $name]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  if {[regexp {^u_rst_(core|ctrl)[./]} [$inst getName]]} {
    lappend synchronizers $inst
    continue
  }
  set domain [clock_port [clock_pin_of $inst]]
  if {$domain ni $domains} {
    lappend unknown "[$inst getName] (clocked from '$domain')"
    continue
  }
  lappend flops($domain) $inst
}
if {[llength $unknown]} {
  foreach entry [lrange $unknown 0 19] { puts "not a scan register of a known clock: $entry" }
  error "[llength $unknown] registers cannot join a chain"
}
if {[llength $synchronizers] != 4} {
  error "found [llength $synchronizers] reset synchronizer flops, expected 4"
}
set total 0
foreach domain $domains { incr total [llength $flops($domain)] }
puts "scan registers: $total ([join [lmap domain $domains {format "%s %d" $domain [llength $flops($domain)]}] ", "]),\
  [llength $synchronizers] synchronizer flops left off"

# chains for each domain in proportion to its registers
set share(clk_ctrl) [expr {max(1, round(double($chain_count) * [llength $flops(clk_ctrl)] / $total))}]
set share(clk_core) [expr {$chain_count - $share(clk_ctrl)}]

# Each domain is cut into vertical stripes of equal register count. A stripe is walked as a snake over an even
# number of columns, so that its chain starts and ends near the south edge where the scan pins are.
proc stripe_order {insts} {
  set points [lmap inst $insts {list $inst {*}[location $inst]}]
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt(double($count) * $width / (3.0 * $height)) / 2))}]
  set sorted [lsort -integer -index 1 $points]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 2 [lrange $sorted $first $last]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Registers of one clock branch are chained together. The branches of the clock gates and the quadrants of the
# tree reach back to the pin on buffers of their own, so a link between two of them shares no clock cell, and the
# derates then ask for a hold cell on nearly every such link. A branch is the clock gate in front of a register,
# or else the quadrant that it lies in, and a stripe takes its branches in the order that the snake meets them.
set core_box [$block getCoreArea]
set core_centre [list [expr {([$core_box xMin] + [$core_box xMax]) / 2}] [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]

proc branch_of {inst} {
  global core_centre
  set driver [driver_of [[clock_pin_of $inst] getNet]]
  if {$driver ne "NULL"} { return [[$driver getInst] getName] }
  lassign [location $inst] x y
  return [expr {$x < [lindex $core_centre 0] ? "west" : "east"}]_[expr {$y < [lindex $core_centre 1] ? "south" : "north"}]
}

proc by_branch {insts} {
  set branches [dict create]
  foreach inst $insts { dict lappend branches [branch_of $inst] $inst }
  set order {}
  dict for {branch members} $branches { lappend order {*}$members }
  return $order
}

set chains {}
set branch_links 0
foreach domain $domains {
  set sorted [lmap point [lsort -integer -index 1 [lmap inst $flops($domain) {list $inst {*}[location $inst]}]] {lindex $point 0}]
  set count [llength $sorted]
  for {set stripe 0} {$stripe < $share($domain)} {incr stripe} {
    set first [expr {$stripe * $count / $share($domain)}]
    set last [expr {($stripe + 1) * $count / $share($domain) - 1}]
    set members [by_branch [stripe_order [lrange $sorted $first $last]]]
    set previous ""
    foreach inst $members {
      set branch [branch_of $inst]
      if {$previous ne "" && $branch ne $previous} { incr branch_links }
      set previous $branch
    }
    set xs [lmap inst $members {lindex [location $inst] 0}]
    lappend chains [list [expr {[tcl::mathfunc::min {*}$xs]}] $domain $members]
  }
}

puts "scan: $branch_links links between clock branches"

# chains from west to east onto the scan ports from west to east
proc port_order {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend ports [list $bterm [[$bterm getBBox] xMin]] }
  }
  return [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
}
set inputs [port_order {scan_in\[*\]}]
set outputs [port_order {scan_out\[*\]}]
if {[llength $inputs] != $chain_count || [llength $outputs] != $chain_count} {
  error "expected $chain_count scan_in and scan_out ports, found [llength $inputs] and [llength $outputs]"
}
set chains [lsort -integer -index 0 $chains]

proc net_of_output {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# stitch
set chain_file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain west domain members
  set in_port [lindex $inputs $index]
  set out_port [lindex $outputs $index]

  set in_net [port_net $in_port]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$in_net getName] \
    -buffer_name scan_in_buf_$index -net_name scan_in_net_$index]
  set previous [$buffer findITerm X]

  foreach inst $members {
    set pins [dict get $scan_masters [[$inst getMaster] getName]]
    set net [net_of_output $previous scan_link_${index}_[incr link]]
    reconnect [$inst findITerm [dict get $pins test_scan_in]] $net
    set previous [$inst findITerm [dict get $pins test_scan_out]]
  }

  # The buffer that drove the tie onto each scan_out port is moved onto the last register of its chain.
  set out_net [port_net $out_port]
  set driver [driver_of $out_net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    if {$driver ne "NULL"} { $driver disconnect }
    set port_cell [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buf_$index]
    $port_cell setLocation {*}[location [lindex $members end]]
    $port_cell setPlacementStatus PLACED
    [$port_cell findITerm X] connect $out_net
    set driver [$port_cell findITerm X]
  }
  reconnect [[$driver getInst] findITerm A] [net_of_output $previous scan_link_${index}_[incr link]]

  puts $chain_file "chain $index $domain [$in_port getName] [$out_port getName] [llength $members]"
  foreach inst $members { puts $chain_file "  [$inst getName]" }
  puts [format "chain %2d %-8s %-12s %-13s %5d registers" $index $domain [$in_port getName] [$out_port getName] \
    [llength $members]]
  incr index
}
close $chain_file

# scan enable on every scan flop and on the test pin of every clock gate
set enable_port [$block findBTerm scan_en]
set enable_net [port_net $enable_port]
set retied 0
set enable_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $synchronizers $inst] >= 0} { continue }
  if {[dict exists $scan_masters $master]} {
    set iterm [$inst findITerm [dict get $scan_masters $master test_scan_enable]]
  } elseif {[dict exists $gate_masters $master]} {
    set iterm [$inst findITerm [dict get $gate_masters $master test]]
    if {[$iterm getNet] ne $enable_net} {
      puts "clock gate [$inst getName] had its test pin on [[$iterm getNet] getName], now on scan_en"
      incr retied
    }
  } else {
    continue
  }
  reconnect $iterm $enable_net
  lappend enable_pins $iterm
}
puts "scan_en: [llength $enable_pins] pins, $retied clock gates moved onto it"

# ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} { continue }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  incr removed
}
puts "scan: $removed tie cells without loads removed"

# buffer tree on scan_en
proc groups_of {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set points [lmap pin $pins {list $pin {*}[location [$pin getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {$limit * (($groups + 1) / 2)}]
  return [concat [groups_of [lrange $sorted 0 $half-1] $limit] [groups_of [lrange $sorted $half end] $limit]]
}
set level 0
set loads $enable_pins
set dbu [$block getDbUnitsPerMicron]
while {[llength $loads] > $fanout_limit} {
  set next {}
  set number 0
  foreach group [groups_of $loads $fanout_limit] {
    set xs [lmap pin $group {lindex [location [$pin getInst]] 0}]
    set ys [lmap pin $group {lindex [location [$pin getInst]] 1}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins [lmap pin $group {sta_pin $pin}] \
      -location [list $x $y] -buffer_name scan_en_${level}_$number -net_name scan_en_${level}_$number]
    lappend next [$buffer findITerm A]
    incr number
  }
  puts "scan_en level $level: $number buffers"
  set loads $next
  incr level
}
insert_buffer -buffer_cell $tree_buffer -net [$enable_net getName] -buffer_name scan_en_root -net_name scan_en_root

# legalize and repair the new nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(LAYOUT_DIR)/scan.odb
write_def $::env(LAYOUT_DIR)/scan.def
write_verilog $::env(LAYOUT_DIR)/scan.v
