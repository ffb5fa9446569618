source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set out_dir $::env(SPEED_DIR)
file mkdir $out_dir

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.(u_[A-Za-z0-9_]+)} $name -> top unit]} { return $top.$unit }
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> top]} { return $top }
  if {![string match */* $name]} { return port }
  return top
}

# register, macro, port or clock-gate enable, from the pin's instance
proc kind_of {pin_name} {
  if {[string first / $pin_name] < 0} { return port }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  # the database keeps the escapes of the DEF (rdata\[21\]), which the timer's names drop
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match sg13g2_slgcp* [$master getName]]} { return clock_gate }
  # the masters' sequential flag is not set in every reader, so flops go by name (sg13g2_sdfrbpq_1 and the like)
  if {[$master isSequential] || [regexp {^sg13g2_s?df} [$master getName]]} { return register }
  return logic
}

# one corner, the functional mode, on the final extraction
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_def $::env(SPEED_DEF)
read_spef $::env(SPEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]

# every setup endpoint within the window of failing
set window $::env(SPEED_WINDOW_NS)
set table [open $out_dir/endpoints.tsv w]
puts $table "slack\tendpoint\tstartpoint\tunit\tlaunch\tcapture\tcapture_clock"
set count 0
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $window -sort_by_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set clock [get_property $path_end endpoint_clock]
  set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_full_name $clock]}]
  puts $table [format "%.6f\t%s\t%s\t%s\t%s\t%s\t%s" [get_property $path_end slack] $endpoint $startpoint \
    [unit_of $endpoint] [kind_of $startpoint] [kind_of $endpoint] $clock_name]
  incr count
}
close $table
puts "speed_paths: $count setup endpoints within $window ns of failing at $::env(CORE_PERIOD_NS) ns"
puts [format "speed_paths: worst setup slack %.3f ns" [sta::worst_slack -max]]

# the worst paths in full, clock paths expanded, for their make-up
report_checks -path_delay max -group_path_count $::env(SPEED_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins} -digits 4 > $out_dir/worst_paths.rpt

# the worst path from and to each kind of port
foreach {name ports} [list video_in [get_ports {vin_* vout_frame_req* vout_line_req*}] \
                           video_out [get_ports {vout_valid* vout_data* vout_film* vout_blank*}] \
                           fs_in [get_ports -filter "direction == input" fs_*] \
                           fs_out [get_ports -filter "direction == output" fs_*] \
                           csr_in [get_ports -filter "direction == input" csr_*] \
                           csr_out [get_ports -filter "direction == output" csr_*]] {
  set side [expr {[string match *_in $name] ? "-from" : "-to"}]
  report_checks -path_delay max $side $ports -group_path_count 1 -format full_clock_expanded -fields {input_pins} \
    -digits 4 > $out_dir/port_$name.rpt
}
