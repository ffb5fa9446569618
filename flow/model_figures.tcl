source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(MODEL_CORNER)
switch $corner {
  slow { set cells slow_1p08V_125C; set sram slow_1p08V_125C }
  typ  { set cells typ_1p20V_25C; set sram typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set sram fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}

# design
# With MODEL_LIB the block is its timing model, one instance in a wrapper with the same ports. Without it the block
# is the routed layout with its extracted wires.
set ports {}
set port_file [open $::env(MODEL_PORTS) r]
foreach line [split [read $port_file] "\n"] {
  if {[llength $line] == 2} { lappend ports $line }
}
close $port_file
if {![llength $ports]} { error "$::env(MODEL_PORTS) lists no port" }

if {[info exists ::env(MODEL_LIB)]} {
  set side model
  read_liberty $::env(MODEL_LIB)

  set widths {}
  set directions {}
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
      set name $base
    } else {
      dict set widths $name 0
    }
    dict set directions $name [string tolower $direction]
  }
  set wrapper [file rootname $::env(MODEL_FIGURES)].v
  set verilog [open $wrapper w]
  puts $verilog "module ${top_module}_model ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $verilog "  [dict get $directions $name] $range$name;"
  }
  puts $verilog "  $top_module block ([join [lmap name [dict keys $widths] {format .%s(%s) $name $name}] {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $wrapper
  link_design ${top_module}_model
} else {
  set side routed
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty $sram_dir/lib/${sram_master}_$sram.lib
  read_def $::env(LAYOUT_DIR)/final.def
  read_spef $::env(MODEL_SPEF)
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr unrouted }
  }
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
      || $bare > $unrouted || $partial} {
    error "the SPEF leaves routed nets without parasitics:\n$annotation"
  }
}

# constraints
# The model already holds the block's derates, so they come off again on the model's side.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
if {$side eq "model"} { unset_timing_derate }

# Each figure is what the model's arc stands for: setup and hold without the clock uncertainty, counted from the
# clock edge at the block's pin, and clock to output at the output's load. Every port with a path is measured.
proc report {args} {
  with_output_to_variable text {report_checks {*}$args -format full_clock_expanded -digits 5}
  return $text
}

proc value {text label} {
  set found {}
  foreach line [split $text "\n"] {
    set pattern "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+(?:\[v^\] )?$label\$"
    if {[regexp $pattern $line -> delta time]} { lappend found [list $delta $time] }
  }
  return $found
}

proc check_figure {port text kind} {
  if {[string match "*No paths found*" $text]} { return {} }
  if {![regexp {Endpoint: .*?clocked by (\S+)\)} $text -> clock]} { error "$port: no endpoint clock in\n$text" }
  set edges [value $text "clock $clock \\((?:rise|fall) edge\\)"]
  set uncertainty [value $text "(?:inter-)?clock uncertainty"]
  set pessimism [value $text "clock reconvergence pessimism"]
  set external [value $text "input external delay"]
  set required [regexp -inline {\s(-?[0-9.]+)\s+data required time} $text]
  if {[llength $edges] < 1 || [llength $uncertainty] != 1 || [llength $pessimism] != 1 || [llength $external] != 1
      || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival] || [llength $required] != 2} {
    error "$port: the $kind report cannot be read\n$text"
  }
  set edge [lindex $edges end 1]
  set required [lindex $required 1]
  set data [expr {$arrival - [lindex $external 0 1]}]
  set removed [expr {[lindex $uncertainty 0 0] + [lindex $pessimism 0 0]}]
  if {$kind eq "setup"} {
    set figure [expr {$data - ($required - $edge) + $removed}]
  } else {
    set figure [expr {($required - $edge) - $removed - $data}]
  }
  return [list $clock $figure]
}

proc output_figure {port text} {
  if {[string match "*No paths found*" $text]} { return {} }
  if {![regexp {Startpoint: .*?clocked by (\S+)\)} $text -> clock]} { error "$port: no start clock in\n$text" }
  set edges [value $text "clock $clock \\((?:rise|fall) edge\\)"]
  if {![llength $edges] || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "$port: the output report cannot be read\n$text"
  }
  return [list $clock [expr {$arrival - [lindex $edges 0 1]}]]
}

# port figures
set figures [open $::env(MODEL_FIGURES) w]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach port $ports {
  lassign $port name direction
  if {$name in $clocks || [string match rst_* $name]} { continue }
  set pin [get_ports $name]
  if {$direction eq "INPUT"} {
    foreach {kind delay} {setup max hold min} {
      set figure [check_figure $name [report -from $pin -path_delay $delay] $kind]
      if {[llength $figure]} { puts $figures [list $name $kind {*}$figure] }
    }
  } else {
    foreach {kind delay} {output_late max output_early min} {
      set figure [output_figure $name [report -to $pin -path_delay $delay]]
      if {[llength $figure]} { puts $figures [list $name $kind {*}$figure] }
    }
  }
}

# clock pins
foreach clock $clocks {
  with_output_to_variable text {report_net -digits 5 $clock}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} { error "$clock: no capacitance in\n$text" }
  puts $figures [list $clock capacitance $clock [expr {$high eq "" ? $low : $high}]]

  # The model's tree delays lie inside the block, so only its side counts them in.
  set internal [expr {$side eq "model" ? "-include_internal_latency" : ""}]
  with_output_to_variable text {report_clock_latency -clock $clock -digits 5 {*}$internal}
  if {![regexp {rise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> low high]} {
    error "$clock: no latency in\n$text"
  }
  puts $figures [list $clock insertion_early $clock $low]
  puts $figures [list $clock insertion_late $clock $high]
}
close $figures
puts "model_figures: $side $corner, [llength $ports] ports"
