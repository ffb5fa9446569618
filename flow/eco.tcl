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
read_db $::env(LAYOUT_DIR)/route.odb
source $rc_script

# Each corner reads the routed layout's own extraction, made from its DEF as sign-off makes it (flow/extract.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/route_$corner.spef
}

# The port budgets count from the register whose clock arrives nearest the mean, which the constraints choose
# as they are read, so they are read on the extracted clock nets.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# cell list
apply_cell_list $::env(DONT_USE)

# The margin covers the timing of new and rerouted nets, which the repair estimates from the global route. On
# the first layout timed on sign-off's extraction the ECO read the worst hold 0.017 ns better than the final
# extraction did; the margin allows three times that.
set hold_margin 0.05
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# cells as they stand
set block [ord::get_db_block]
foreach inst [$block getInsts] { set master_of([$inst getName]) [[$inst getMaster] getName] }

# edits
# capacitance limits less a margin
set cap_margin 15
remove_fillers
global_route -start_incremental

# port buffers
# Repair can take out a port's buffer (scan_in[4] lost the scan stage's one at the tree stage), and rst_ctrl_n,
# which reaches only its synchronizer, never had one. Every input whose net reaches a cell other than a buffer or
# a delay cell gets a buffer beside its pin, so that no input meets logic.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|antenna)} $master]} { set bare 1 }
  }
  if {!$bare} { continue }
  set box [$bterm getBBox]
  set margin [expr {5 * $dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set name [string map {[ _ ] _} [$bterm getName]]_port
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
  puts "port [$bterm getName]: buffer $name"
  incr port_buffers
}
puts "$port_buffers port buffers added"

# clock nets
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival_of {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  return ""
}
set moved_nets {}

# clock trims
# The tree stage trims every sub-tap up to the latest one on placement estimates, and the extraction finds some
# trimmed sub-taps up to 0.1 ns later than that estimate (on ivtc-flow-32 a gated sub-tap of the channel 3 luma
# store, with four trims, set both the insertion and the skew). Each clk_core sub-tap whose latest register lies
# more than trim_band over the median of the sub-tap means loses trims from the end of its chain, one for each
# trim_stage of excess, while it has any. The macros on such a sub-tap move with their flops.
set trim_band 0.08
set trim_stage 0.10
proc trim_chain {sub_tap} {
  set chain {}
  set net [[$sub_tap findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *_trim* [$driver getName]]} { break }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
proc registers_below {sub_tap} {
  set pins {}
  set nets [list [[$sub_tap findITerm X] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} { continue }
        if {[$master isSequential]} {
          lappend pins $iterm
        } elseif {[$inst getFirstOutput] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}
set sub_taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_.*_sub[0-9]+$} [$inst getName]]} { lappend sub_taps $inst }
}
set sub_tap_mean [dict create]
set sub_tap_latest [dict create]
foreach sub_tap $sub_taps {
  set times [lmap iterm [registers_below $sub_tap] {arrival_of $iterm}]
  if {![llength $times]} { continue }
  dict set sub_tap_mean [$sub_tap getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set sub_tap_latest [$sub_tap getName] [tcl::mathfunc::max {*}$times]
}
if {![dict size $sub_tap_mean]} { error "no clk_core sub-tap with registers found" }
set means [lsort -real [dict values $sub_tap_mean]]
set median [lindex $means [expr {[llength $means] / 2}]]
set trims_removed 0
dict for {name latest} $sub_tap_latest {
  set excess [expr {$latest - $median - $trim_band}]
  if {$excess <= 0} { continue }
  set sub_tap [$block findInst $name]
  set chain [trim_chain $sub_tap]
  set count [expr {min([llength $chain], int(ceil($excess / $trim_stage)))}]
  if {$count > 0} {
    # the trims next to the sub-tap go, and the sub-tap takes the input net of the last of them
    set input_net [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    [$sub_tap findITerm A] disconnect
    [$sub_tap findITerm A] connect $input_net
    foreach trim [lrange $chain 0 [expr {$count - 1}]] {
      set output_net [[$trim findITerm X] getNet]
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $output_net
    }
    lappend moved_nets $input_net
    incr trims_removed $count
  }
  puts [format "%s: latest register %.3f ns, %.3f over the median sub-tap; %d of %d trims taken out" $name $latest \
    [expr {$latest - $median}] $count [llength $chain]]
}
puts [format "clock trims: median sub-tap mean %.3f ns, %d trims taken out" $median $trims_removed]

# macro clock leads
# The tree stage joins each macro clock pin on placement estimates, and the routed leads came out up to 0.12 ns
# off them either way. A macro whose lead on the extraction lies outside macro_lead_band moves to the net above its
# capture flops whose lead comes nearest macro_lead, counting the wire to the clock pin as it is now. Where the
# macro has a clock buffer of its own, the buffer moves with it. At 7.5 ns the read data have 0.205 ns besides the
# lead, so the band starts at 0.17 ns. The buffer at a macro pin takes 0.155 to 0.165 ns off the lead (on the first
# layouts at 7.5 ns a lead of 0.303 ns fell to 0.148 ns behind sg13g2_buf_8 and to 0.140 ns behind sg13g2_buf_2),
# so only a lead over 0.32 ns is buffered, and the skew bar leaves the registers 0.25 ns (doc/plan.rst).
set macro_lead 0.215
set macro_lead_band {0.17 0.32}
set macro_buffer sg13g2_buf_8
set macro_buffer_delay 0.165
set earliest_lead_least 0.08
set buffer_out_below 0.15
set fanout_limit 8
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set clock_pin [clock_pin_of $macro]
  set leaves {}
  set times {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} { continue }
      dict incr leaves [[[clock_pin_of $flop] getNet] getName]
      lappend times [arrival_of [clock_pin_of $flop]]
    }
  }
  if {![llength $times]} { error "[$macro getName] drives no capture flop" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead [expr {$mean - [arrival_of $clock_pin]}]
  set earliest_lead [expr {[tcl::mathfunc::min {*}$times] - [arrival_of $clock_pin]}]
  if {$lead >= [lindex $macro_lead_band 0] && $lead <= [lindex $macro_lead_band 1]} { continue }
  set entry $clock_pin
  set own_buffer [$block findInst [$macro getName]_clock]
  if {$own_buffer ne "NULL" && [[$own_buffer findITerm X] getNet] eq [$clock_pin getNet]} {
    set entry [$own_buffer findITerm A]
  }
  set current [$entry getNet]

  # The macro's own buffer at its clock pin (about 0.13 ns) goes in where the lead is too long and out where it is
  # too short, which leaves the lead within the band whenever the buffer is shorter than the band is wide.
  # The read path binds at the earliest capture flop, so a buffer that would leave that flop less than
  # earliest_lead_least behind the macro stays out. On ivtc-flow-39 a mean lead of 0.332 ns was buffered while eight
  # flops of the same macro sat on a sub-tap 0.15 ns earlier, and their read paths missed 7.5 ns by 0.016 ns.
  if {$lead > [lindex $macro_lead_band 1] && $entry eq $clock_pin && \
      $earliest_lead - $macro_buffer_delay < $earliest_lead_least} {
    puts [format "%s leads its capture flops by %.3f ns and its earliest by %.3f ns; kept unbuffered" \
      [$macro getName] $lead $earliest_lead]
    continue
  }
  if {$lead > [lindex $macro_lead_band 1] && $entry eq $clock_pin} {
    set pin_box [$clock_pin getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] [$macro getName]_clock]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - round(12 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block [$macro getName]_clock_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm X] connect $clock_net
    $clock_pin connect $clock_net
    lappend moved_nets $current
    puts [format "%s leads its capture flops by %.3f ns; buffered at its clock pin" [$macro getName] $lead]
    continue
  }
  # A buffer taken out adds up to 0.2 ns, so it comes out only below the lead band of the clock check.
  if {$lead < $buffer_out_below && $entry ne $clock_pin} {
    set buffered [$clock_pin getNet]
    $clock_pin connect $current
    odb::dbInst_destroy $own_buffer
    odb::dbNet_destroy $buffered
    lappend moved_nets $current
    puts [format "%s leads its capture flops by %.3f ns; its clock buffer taken out" [$macro getName] $lead]
    continue
  }
  set wire [expr {[arrival_of $clock_pin] - [arrival_of [driver_of $current]]}]
  set best [list $lead $current]
  set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  for {set level 0} {$level < 5 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    # an inverter's output may lie in either phase, so a macro never joins there, nor behind a trim buffer,
    # whose delay the new load would change
    set inverted [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
    set trim [string match *_trim* [[$driver getInst] getName]]
    if {$net eq $current || ($loads < $fanout_limit && !$inverted && !$trim)} {
      set guess [expr {$mean - [arrival_of $driver] - $wire}]
      if {abs($guess - $macro_lead) < abs([lindex $best 0] - $macro_lead)} { set best [list $guess $net] }
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  lassign $best guess net
  puts [format "%s leads its capture flops by %.3f ns; %s, expected %.3f ns" [$macro getName] $lead \
    [expr {$net eq $current ? "kept" : "moved to [$net getName]"}] $guess]
  if {$net eq $current} { continue }
  $entry disconnect
  $entry connect $net
  lappend moved_nets $current $net
}

repair_design -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
# Without -hold_missed_only the repair also pads endpoints that already meet the margin, which took 3,607 cells
# on the release 1.2 layout that sign-off did not need.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# Every net on a new or resized cell, and every clock net that lost or gained a macro, loses its wires and is
# routed again.
set touched {}
foreach net $moved_nets { dict set touched [$net getName] $net }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas

write_db $::env(LAYOUT_DIR)/eco.odb
write_def $::env(LAYOUT_DIR)/eco.def

# New and rerouted nets keep the repair's estimates here; the hold ECO reads the extraction.
puts [format "after the ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns
set view [open $reports/eco_view.tsv w]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    puts $view [format "slack\t%s\t%.6f\t%s\t%s" $side [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $view
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/eco_paths.rpt
report_design_area
