#!/usr/bin/env tclsh

set interfaces {vin_ vout_ fs_ csr_ scan_}
set kinds {setup hold output_late output_early}
set clock_kinds {capacitance insertion_early insertion_late}
set relative 0.02
set absolute 0.005

proc read_figures {path} {
  set figures {}
  set file [open $path r]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} { continue }
    if {[catch {llength $line} count] || $count != 4 || ![string is double -strict [lindex $line 3]]} {
      error "$path: unreadable line: $line"
    }
    lassign $line port kind clock value
    if {[dict exists $figures $port $kind]} { error "$path: $port $kind given twice" }
    dict set figures $port $kind [list $clock $value]
  }
  close $file
  if {![dict size $figures]} { error "$path: no figure" }
  return $figures
}

proc interface_of {port} {
  foreach prefix $::interfaces {
    if {[string match $prefix* $port]} { return $prefix }
  }
  return ""
}

set table_path [lindex $argv 0]
set runs [lrange $argv 1 end]
if {$table_path eq "" || ![llength $runs] || [llength $runs] % 3} {
  puts stderr "usage: compare_model.tcl TABLE CORNER ROUTED MODEL \[CORNER ROUTED MODEL ...\]"
  exit 2
}

# every figure of both sides
set rows {}
set faults {}
foreach {corner routed_path model_path} $runs {
  set routed [read_figures $routed_path]
  set model [read_figures $model_path]
  set ports [lsort -unique [concat [dict keys $routed] [dict keys $model]]]
  foreach port $ports {
    set port_kinds [lsort -unique [concat [expr {[dict exists $routed $port] ? [dict keys [dict get $routed $port]] : {}}] \
                                          [expr {[dict exists $model $port] ? [dict keys [dict get $model $port]] : {}}]]]
    foreach kind $port_kinds {
      if {![dict exists $routed $port $kind]} {
        lappend faults "$corner $port $kind: in the model only"
        continue
      }
      if {![dict exists $model $port $kind]} {
        lappend faults "$corner $port $kind: in the routed layout only"
        continue
      }
      lassign [dict get $routed $port $kind] routed_clock routed_value
      lassign [dict get $model $port $kind] model_clock model_value
      if {$routed_clock ne $model_clock} {
        lappend faults "$corner $port $kind: clock $model_clock in the model, $routed_clock in the layout"
        continue
      }
      set limit [expr {$relative * abs($routed_value)}]
      if {$kind ne "capacitance"} { set limit [expr {max($limit, $absolute)}] }
      set difference [expr {$model_value - $routed_value}]
      set over [expr {abs($difference) > $limit}]
      if {$over} {
        lappend faults [format "%s %s %s %s: model %.4f, routed %.4f, off by %.4f (limit %.4f)" \
          $corner $port $kind $routed_clock $model_value $routed_value $difference $limit]
      }
      lappend rows [list $corner $port $kind $routed_clock $model_value $routed_value $difference $limit $over]
    }
  }

  # coverage
  foreach prefix $interfaces {
    set compared [lsort -unique [lmap row $rows {
      expr {[lindex $row 0] eq $corner && [interface_of [lindex $row 1]] eq $prefix ? [lindex $row 1] : [continue]}
    }]]
    if {[llength $compared] < 2} { lappend faults "$corner: only [llength $compared] ports of ${prefix}* compared" }
  }
  foreach clock {clk_core clk_ctrl} {
    foreach kind $clock_kinds {
      if {![llength [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 1 \
          [lsearch -all -inline -exact -index 0 $rows $corner] $clock] $kind]]} {
        lappend faults "$corner $clock $kind: not compared"
      }
    }
  }
}

# full table
set table [open $table_path w]
puts $table [format "%-6s %-22s %-15s %-9s %10s %10s %10s %8s" corner port arc clock model routed difference limit]
foreach row $rows {
  lassign $row corner port kind clock model_value routed_value difference limit over
  puts $table [format "%-6s %-22s %-15s %-9s %10.4f %10.4f %10.4f %8.4f%s" \
    $corner $port $kind $clock $model_value $routed_value $difference $limit [expr {$over ? " over" : ""}]]
}
close $table

# worst port of each interface and arc, and the clock pins
set line [join [lmap width {6 17 15 5 9 9 10 7} {string repeat = $width}]]
puts $line
puts [format "%-6s %-17s %-15s %5s %9s %9s %10s %7s" Corner Port Arc Ports Model Routed Difference Limit]
puts $line
foreach {corner routed_path model_path} $runs {
  set corner_rows [lsearch -all -inline -exact -index 0 $rows $corner]
  foreach prefix $interfaces {
    foreach kind $kinds {
      set group [lmap row $corner_rows {
        expr {[interface_of [lindex $row 1]] eq $prefix && [lindex $row 2] eq $kind ? $row : [continue]}
      }]
      if {![llength $group]} { continue }
      set worst [lindex $group 0]
      foreach row $group {
        if {abs([lindex $row 6]) / [lindex $row 7] > abs([lindex $worst 6]) / [lindex $worst 7]} { set worst $row }
      }
      lassign $worst -> port -> clock model_value routed_value difference limit
      puts [format "%-6s %-17s %-15s %5d %9.4f %9.4f %10.4f %7.4f" $corner $port $kind [llength $group] \
        $model_value $routed_value $difference $limit]
    }
  }
  foreach row $corner_rows {
    lassign $row -> port kind clock model_value routed_value difference limit
    if {$kind in $clock_kinds} {
      puts [format "%-6s %-17s %-15s %5d %9.4f %9.4f %10.4f %7.4f" $corner $port $kind 1 \
        $model_value $routed_value $difference $limit]
    }
  }
}
puts $line

foreach fault $faults { puts "compare_model: $fault" }
puts "compare_model: [llength $rows] figures compared, [llength $faults] faults, full table in $table_path"
exit [expr {[llength $faults] > 0}]
