source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
# The release bars lie 5% inside the specification's limits, so that an ECO on the released layout can still add
# a clock cell.
set limit_insertion 3.0
set limit_skew 0.6
set most_insertion 2.85
set most_skew 0.57
# The lead band at slow is the part of the skew bar left to the macros (doc/plan.rst, Clock skew).
set macro_lead_range [expr {$::env(CORNER) eq "slow" ? {0.15 0.32} : {0.0 0.35}}]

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

# the routed layout's extraction (flow/extract.tcl) where there is one, else estimates from the placement
set block [ord::get_db_block]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  return NULL
}

proc arrival {inst} {
  set iterm [clock_pin_of $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk_core] < 0} { return "" }
  return [get_property $pin arrival_max_rise]
}

# every clk_core sink: registers and macro clock pins
set arrivals {}
set macros {}
set latest ""
set earliest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst }
  if {![$master isSequential] && ![$master isBlock]} { continue }
  if {[string match sg13g2_slgcp* [$master getName]]} { continue }
  set time [arrival $inst]
  if {$time eq ""} { continue }
  lappend arrivals $time
  if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [$inst getName]] }
  if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time [$inst getName]] }
}
if {![llength $arrivals]} {
  puts "check_clocks: FAIL, no clk_core sink found at $corner"
  exit 1
}

set failures 0
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "check_clocks %s: %d clk_core sinks, parasitics %s" $corner [llength $arrivals] $parasitics]
puts [format "check_clocks %s: insertion %.3f ns at %s (bar %.2f, limit %.1f)" $corner $insertion [lindex $latest 1] \
  $most_insertion $limit_insertion]
puts [format "check_clocks %s: skew %.3f ns, earliest %.3f ns at %s (bar %.2f, limit %.1f)" $corner $skew \
  [lindex $earliest 0] [lindex $earliest 1] $most_skew $limit_skew]
puts [format "check_clocks %s: worst setup slack %.3f ns, hold slack %.3f ns (not judged here)" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {$insertion > $most_insertion} { incr failures }
if {$skew > $most_skew} { incr failures }

# each macro against its capture flops, found through any buffers on the read data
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

lassign $macro_lead_range least_lead most_lead
foreach macro $macros {
  set flops [capture_flops $macro]
  set macro_time [arrival $macro]
  if {![llength $flops] || $macro_time eq ""} {
    puts "check_clocks $corner: [$macro getName] has no timed clock or no capture flop"
    incr failures
    continue
  }
  set times [lmap inst $flops {arrival $inst}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set lead [expr {$mean - $macro_time}]
  set verdict [expr {$lead >= $least_lead && $lead <= $most_lead ? "ok" : "MISS"}]
  puts [format "check_clocks %s: %-34s %.3f ns ahead of %d capture flops (%.2f to %.2f) %s" $corner \
    [$macro getName] $lead [llength $times] $least_lead $most_lead $verdict]
  if {$verdict ne "ok"} { incr failures }
}

if {$failures} {
  puts "check_clocks $corner: FAIL, $failures misses"
  exit 1
}
puts "check_clocks $corner: PASS"
