source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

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
read_def $::env(SCAN_DEF)
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# The mode holds scan_en at a constant, which would stop its arrivals, so the constant is lifted here.
unset_case_analysis [get_ports scan_en]

# enable pins below the tree, through whatever buffers and inverters lie on it
proc passes_through {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} { return 0 }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set enable_pins {}
set tree_cells 0
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} { continue }
    if {[passes_through $inst]} {
      lappend nets [[$inst getFirstOutput] getNet]
      incr tree_cells
    } else {
      lappend enable_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin $enable_pins {
  set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  incr by_kind([lindex [split $pin /] end],$master)
}
foreach kind [lsort [array names by_kind]] {
  lassign [split $kind ,] pin_name master
  puts "scan_en_delay $corner: $by_kind($kind) pins $pin_name of $master"
}

# delay from the port, the later of rise and fall at each pin
set port [sta::find_pin scan_en]
set start [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
set latest ""
set latest_arrival -1e30
set earliest_arrival 1e30
foreach pin $enable_pins {
  set sta_pin [get_pins $pin]
  set arrival [expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $pin
  }
  set earliest_arrival [expr {min($earliest_arrival, $arrival)}]
}
puts [format "scan_en_delay %s: %d pins behind %d tree cells, latest %.3f ns at %s, earliest %.3f ns" $corner \
  [llength $enable_pins] $tree_cells [expr {$latest_arrival - $start}] [string map {\\ ""} $latest] [expr {$earliest_arrival - $start}]]
report_checks -path_delay max -from [get_ports scan_en] -to [get_pins $latest] -digits 3 -unconstrained
