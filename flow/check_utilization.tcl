source [file join [file dirname [info script]] settings.tcl]

set target 0.62
set synthesized_tolerance 0.005
set most_routed 0.70

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
  puts "check_utilization: FAIL, $::env(CHECK_DEF) has no core"
  exit 1
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

# synthesized: every instance of the netlist
set synthesized 0.0
set macro_area 0.0
set instances 0
set netlist [open $::env(CHECK_NETLIST) r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> cell]} { continue }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { continue }
  set synthesized [expr {$synthesized + [master_area $master]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [master_area $master]}] }
  incr instances
}
close $netlist
if {!$instances} {
  puts "check_utilization: FAIL, no cell of the kit in $::env(CHECK_NETLIST)"
  exit 1
}

# routed: every placed instance but the fillers
set routed 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set routed [expr {$routed + [master_area $master]}]
}

set failures 0
set synthesized_share [expr {$synthesized / $core_area}]
set routed_share [expr {$routed / $core_area}]
puts [format "check_utilization: core %.0f um2" $core_area]
puts [format "check_utilization: synthesized %.0f um2 in %d instances, %.2f %% (target %.1f %%, tolerance %.1f)" \
  $synthesized $instances [expr {100 * $synthesized_share}] [expr {100 * $target}] [expr {100 * $synthesized_tolerance}]]
puts [format "check_utilization: routed %.0f um2 without %d fillers, %.2f %% (at most %.1f %%)" \
  $routed $fillers [expr {100 * $routed_share}] [expr {100 * $most_routed}]]
if {$synthesized_share > $target + $synthesized_tolerance} { incr failures }

# the outline's basis, the frozen netlist's cell area
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
  set frozen_share [expr {($::env(CELL_AREA_UM2) + $macro_area) / $core_area}]
  puts [format "check_utilization: frozen netlist %.0f um2 of cells, %.2f %% (target %.1f %%, tolerance %.1f)" \
    $::env(CELL_AREA_UM2) [expr {100 * $frozen_share}] [expr {100 * $target}] [expr {100 * $synthesized_tolerance}]]
  if {abs($frozen_share - $target) > $synthesized_tolerance} { incr failures }
}
if {$routed_share > $most_routed} { incr failures }
if {$failures} {
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
