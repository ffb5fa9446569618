source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set out_dir $::env(HOLD_DIR)
file mkdir $out_dir
set cell_table $out_dir/hold_cells.tsv
set endpoint_table $out_dir/hold_endpoints.tsv
set slack_table $out_dir/hold_slacks.tsv

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.(u_[A-Za-z0-9_]+)} $name -> top unit]} { return $top.$unit }
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> top]} { return $top }
  if {![string match */* $name]} { return port }
  return top
}

proc tap_of_sub_tap {sub_tap} {
  if {[regexp {^(.*)_sub[0-9]+$} $sub_tap -> tap]} { return $tap }
  return $sub_tap
}

proc fail {message} {
  puts stderr "hold_cells: $message"
  exit 1
}

if {![info exists ::env(HOLD_TABLES_ONLY)]} {
  # stage of each hold cell
  # HOLD_STAGES is a list of stage and DEF pairs in flow order, and the last stage takes every hold cell that no
  # earlier DEF holds.
  set stage_of [dict create]
  set stages {}
  foreach {stage def} $::env(HOLD_STAGES) {
    lappend stages $stage
    if {$def eq ""} { continue }
    if {![file readable $def]} { fail "cannot read $def" }
    set found [exec grep -oE {^ *- hold[0-9]+ } $def]
    foreach {dash name} $found {
      if {![dict exists $stage_of $name]} { dict set stage_of $name $stage }
    }
  }
  set last_stage [lindex $stages end]

  # one corner and one mode, on the given extraction
  set corner $::env(HOLD_CORNER)
  switch $corner {
    slow { set std_lib sg13g2_stdcell_slow_1p08V_125C; set sram_lib ${sram_master}_slow_1p08V_125C }
    typ  { set std_lib sg13g2_stdcell_typ_1p20V_25C; set sram_lib ${sram_master}_typ_1p20V_25C }
    fast { set std_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_lib ${sram_master}_fast_1p32V_m55C }
    default { fail "unknown corner $corner" }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $platform_dir/lib/$std_lib.lib
  read_liberty $platform_dir/lib/$sram_lib.lib
  read_def $::env(HOLD_DEF)
  read_spef $::env(HOLD_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]

  # The layout stages leave scan_en free so that shift paths get their hold repair, and the cells are traced in
  # the same view.
  if {[info exists ::env(HOLD_SCAN_FREE)] && $::env(HOLD_SCAN_FREE)} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }
  puts [format "hold_cells: worst hold %.3f ns at %s" [sta::worst_slack -min] $corner]

  set block [ord::get_db_block]

  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  # The kit's LEF marks no clock pin, so the names stand in.
  proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK A_CLK}} { return $iterm }
    }
    return NULL
  }

  # The sub-tap is the first buffer named *_sub<n> above a clock pin.
  set sub_tap_cache [dict create]
  proc sub_tap_of {iterm} {
    global sub_tap_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set start [$net getName]
    if {[dict exists $sub_tap_cache $start]} { return [dict get $sub_tap_cache $start] }
    set result root
    for {set level 0} {$level < 40} {incr level} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} { break }
      set inst [$driver getInst]
      if {[regexp {_sub[0-9]+$} [$inst getName]]} {
        set result [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
      set net [$input getNet]
    }
    dict set sub_tap_cache $start $result
    return $result
  }

  proc inst_of_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} { return NULL }
    # the database keeps the DEF's escaped brackets, which the timer's names drop
    set name [string range $name 0 $slash-1]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    return $inst
  }

  proc clock_arrivals {inst} {
    if {$inst eq "NULL"} { return {port - - -} }
    set iterm [clock_pin_of $inst]
    if {$iterm eq "NULL"} { return {none - - -} }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    return [list [sub_tap_of $iterm] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  # chains of hold cells
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend hold_cells $inst }
  }
  if {![llength $hold_cells]} { fail "no hold cells in $::env(HOLD_DEF)" }
  set heads {}
  foreach inst $hold_cells {
    set input [$inst findITerm A]
    set driver [driver_of [$input getNet]]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} { continue }
    lappend heads $inst
  }

  # worst hold path into each load behind a chain
  # Every path into a load pin passes its one driver, so the worst path to a load of the chain's last cell runs
  # through the chain. A query to a pin is far faster than one through it, which is kept for the rest.
  set covered [dict create]
  set endpoints [dict create]
  set cell_rows {}
  proc stage_name {cell} {
    global stage_of last_stage
    return [expr {[dict exists $stage_of $cell] ? [dict get $stage_of $cell] : $last_stage}]
  }
  proc record {path_end} {
    global covered endpoints cell_rows
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set previous $launch
    set hold_delay 0.0
    foreach point $points {
      set time [get_property $point arrival]
      set name [get_full_name [get_property $point pin]]
      set cell [string range $name 0 [string last / $name]-1]
      if {[string match hold* $cell] && ![dict exists $covered $cell]} {
        set db_inst [[ord::get_db_block] findInst $cell]
        if {$db_inst ne "NULL" && [string match */[[[output_of $db_inst] getMTerm] getName] $name]} {
          set delay [expr {$time - $previous}]
          set hold_delay [expr {$hold_delay + $delay}]
          dict set covered $cell 1
          lappend cell_rows [list $cell [[$db_inst getMaster] getName] [stage_name $cell] $endpoint $startpoint $delay]
        }
      }
      set previous $time
    }
    if {![dict exists $endpoints $endpoint]} {
      lassign [clock_arrivals [inst_of_pin $startpoint]] launch_sub_tap launch_early launch_late
      lassign [clock_arrivals [inst_of_pin $endpoint]] capture_sub_tap capture_early capture_late
      if {$launch_sub_tap eq "port"} { set launch_early $launch }
      dict set endpoints $endpoint [list $startpoint $slack $launch $arrival [expr {$arrival - $slack}] $hold_delay \
        $launch_sub_tap $launch_early $launch_late $capture_sub_tap $capture_early $capture_late]
    } else {
      set row [dict get $endpoints $endpoint]
      lset row 5 [expr {[lindex $row 5] + $hold_delay}]
      dict set endpoints $endpoint $row
    }
  }
  proc sta_pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  proc worst_to {pin} {
    return [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  }
  proc worst_through {pin} {
    return [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  }
  set done 0
  foreach head $heads {
    set queue [list $head]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net [[output_of $inst] getNet]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend queue $load
          continue
        }
        if {[dict exists $covered [$inst getName]] && [llength [$net getITerms]] <= 2} { continue }
        set path_end [worst_to [sta_pin_of $iterm]]
        if {$path_end eq ""} { set path_end [worst_through [sta_pin_of [output_of $inst]]] }
        if {$path_end ne ""} { record $path_end }
      }
    }
    if {[incr done] % 1000 == 0} { puts "hold_cells: $done chains, [dict size $covered] cells traced" }
  }
  foreach inst $hold_cells {
    if {[dict exists $covered [$inst getName]]} { continue }
    set path_end [worst_through [sta_pin_of [output_of $inst]]]
    if {$path_end ne ""} {
      record $path_end
    }
    if {![dict exists $covered [$inst getName]]} {
      dict set covered [$inst getName] 1
      lappend cell_rows [list [$inst getName] [[$inst getMaster] getName] [stage_name [$inst getName]] untimed - 0]
    }
  }
  puts "hold_cells: [dict size $covered] cells on [dict size $endpoints] endpoints"

  set file [open $cell_table w]
  puts $file "cell\tmaster\tstage\tendpoint\tstartpoint\tdelay_ns"
  foreach row $cell_rows { puts $file [join $row \t] }
  close $file
  set file [open $endpoint_table w]
  puts $file "endpoint\tstartpoint\tslack_ns\tstart_ns\tarrival_ns\trequired_ns\thold_delay_ns\tlaunch_sub_tap\tlaunch_early_ns\tlaunch_late_ns\tcapture_sub_tap\tcapture_early_ns\tcapture_late_ns"
  dict for {endpoint row} $endpoints { puts $file [join [concat [list $endpoint] $row] \t] }
  close $file

  # every endpoint near the hold limit, for comparison with the stages' own views
  set file [open $slack_table w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 400000 -endpoint_path_count 1 -slack_max 0.5] {
    puts $file [format "%.6f\t%s\t%s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  close $file
}

# tables
proc read_table {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set file [open $path r]
  set header [split [gets $file] \t]
  set rows {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { fail "$path: unparsed line: $line" }
    set row [dict create]
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $file
  return $rows
}
set cells [read_table $cell_table]
set endpoint_rows [read_table $endpoint_table]
if {![llength $cells]} { fail "no hold cells traced" }

set by_endpoint [dict create]
foreach row $endpoint_rows { dict set by_endpoint [dict get $row endpoint] $row }

# cells by stage and kind
set counts [dict create]
foreach row $cells {
  set kind [expr {[string match sg13g2_dlygate* [dict get $row master]] ? "delay" : "buffer"}]
  dict incr counts [dict get $row stage],$kind
  dict incr counts [dict get $row stage],all
  dict incr counts all,$kind
  dict incr counts all,all
}
set summary [open $out_dir/hold_summary.txt w]
puts $summary "cells by stage: stage, buffers, delay cells, all"
foreach stage [lsort -unique [lmap row $cells {dict get $row stage}]] {
  puts $summary [format "  %-8s %6d %6d %6d" $stage [expr {[dict exists $counts $stage,buffer] ? [dict get $counts $stage,buffer] : 0}] \
    [expr {[dict exists $counts $stage,delay] ? [dict get $counts $stage,delay] : 0}] [dict get $counts $stage,all]]
}
puts $summary [format "  %-8s %6d %6d %6d" all [dict get $counts all,buffer] [dict get $counts all,delay] [dict get $counts all,all]]

# cells by unit of the endpoint
set units [dict create]
foreach row $cells { dict incr units [unit_of [dict get $row endpoint]] }
puts $summary "\ncells by unit of the endpoint"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $summary [format "  %-24s %6d" $unit $count]
}

# path groups
# The skew is the capture clock's early arrival less the launch clock's, both at the early derate, so that the
# 5% between early and late is left in the hold requirement with the hold time and the uncertainty. The need is
# the hold delay that takes the path from its slack without hold cells to zero, and skew covers as much of it as
# it is long.
proc add_to {dict_name key values} {
  upvar $dict_name groups
  if {![dict exists $groups $key]} { dict set groups $key [lrepeat [llength $values] 0.0] }
  set sums [dict get $groups $key]
  set index 0
  foreach value $values {
    lset sums $index [expr {[lindex $sums $index] + $value}]
    incr index
  }
  dict set groups $key $sums
}
set tap_groups [dict create]
set unit_groups [dict create]
set relation_groups [dict create]
set totals {0 0 0.0 0.0 0.0 0.0 0.0}
foreach row $cells {
  set endpoint [dict get $row endpoint]
  if {![dict exists $by_endpoint $endpoint]} { continue }
  set path [dict get $by_endpoint $endpoint]
  dict with path {}
  set share [expr {[dict get $row delay_ns] / max(1e-6, $hold_delay_ns)}]
  if {[string is double -strict $capture_early_ns] && [string is double -strict $launch_early_ns]} {
    set skew [expr {$capture_early_ns - $launch_early_ns}]
  } else {
    set skew 0.0
  }
  set need [expr {max(0.0, $hold_delay_ns - $slack_ns)}]
  set from_skew [expr {min($need, max(0.0, $skew))}]
  set values [list 1 $share [expr {$share * $hold_delay_ns}] [expr {$share * ($slack_ns - $hold_delay_ns)}] \
    [expr {$share * $skew}] [expr {$share * $need}] [expr {$share * $from_skew}]]
  add_to tap_groups "[tap_of_sub_tap $launch_sub_tap] -> [tap_of_sub_tap $capture_sub_tap]" $values
  add_to unit_groups "[unit_of $startpoint] -> [unit_of $endpoint]" $values
  if {$launch_sub_tap eq $capture_sub_tap} {
    set relation "same sub-tap"
  } elseif {[tap_of_sub_tap $launch_sub_tap] eq [tap_of_sub_tap $capture_sub_tap]} {
    set relation "same tap, other sub-tap"
  } elseif {$launch_sub_tap in {port none root}} {
    set relation "from $launch_sub_tap"
  } elseif {$capture_sub_tap in {port none root}} {
    set relation "to $capture_sub_tap"
  } else {
    set relation "other tap"
  }
  add_to relation_groups $relation $values
  set totals [lmap total $totals value $values {expr {$total + $value}}]
}
proc report_groups {summary title groups limit} {
  puts $summary "\n$title: cells, endpoints, means of hold delay, slack without it, skew and need (ns), share of need from skew"
  set rows {}
  dict for {key sums} $groups { lappend rows [concat [list $key] $sums] }
  foreach row [lrange [lsort -real -index 1 -decreasing $rows] 0 $limit-1] {
    lassign $row key count endpoints delay bare skew need from_skew
    puts $summary [format "  %-44s %6d %6.0f %7.3f %7.3f %7.3f %7.3f %5.0f%%" $key [expr {int($count)}] $endpoints \
      [expr {$delay / max(1e-9, $endpoints)}] [expr {$bare / max(1e-9, $endpoints)}] [expr {$skew / max(1e-9, $endpoints)}] \
      [expr {$need / max(1e-9, $endpoints)}] [expr {100.0 * $from_skew / max(1e-9, $need)}]]
  }
}
report_groups $summary "by relation of the sub-taps" $relation_groups 10
report_groups $summary "by launch tap and capture tap" $tap_groups 20
report_groups $summary "by launch unit and capture unit" $unit_groups 20
lassign $totals count endpoints delay bare skew need from_skew
puts $summary [format "\nall: %d cells on %.0f endpoints, hold delay %.1f ns, need %.1f ns, %.1f ns of it skew (%.0f%%)" \
  [expr {int($count)}] $endpoints $delay $need $from_skew [expr {100.0 * $from_skew / max(1e-9, $need)}]]
close $summary
puts [read [open $out_dir/hold_summary.txt]]
