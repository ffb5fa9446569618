source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
switch $corner {
  slow { set std_lib sg13g2_stdcell_slow_1p08V_125C; set sram_lib ${sram_master}_slow_1p08V_125C }
  typ  { set std_lib sg13g2_stdcell_typ_1p20V_25C; set sram_lib ${sram_master}_typ_1p20V_25C }
  fast { set std_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_lib ${sram_master}_fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}

# one corner and one mode a session, on the extraction of flow/extract.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform_dir/lib/$std_lib.lib
read_liberty $platform_dir/lib/$sram_lib.lib
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# worst endpoints of each side
set report [open $::env(TIMING_REPORT) w]
foreach side {max min} {
  set count 0
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count $::env(TIMING_ENDPOINTS) -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    puts $report [format "slack\t%s\t%.6f\t%s\t%s" $side [get_property $path_end slack] $endpoint $startpoint]
    incr count
  }
  if {$count == 0} { error "no $side path" }
  puts [format "timing %s %s at %s ns: worst %s slack %.3f ns" $::env(MODE) $corner $::env(CORE_PERIOD_NS) $side \
    [sta::worst_slack -$side]]
}

# clock arrival at every register and macro clock pin
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1} { continue }
    puts $report [format "sink\t%s\t%s\t%.6f" $clocks [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $report
