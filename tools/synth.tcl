# gatesyn tools/synth.tcl OUTDIR FILELIST TOP ZONES THREADS CELLDIR SDC
lassign $argv outdir filelist top zones threads celldir sdc
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_1P_512x64_c2_bm_bist

proc read_names {path} {
    set handle [open $path r]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

set dont_use [read_names $celldir/dont_use.txt]
set approved [read_names $celldir/approved.txt]

# scan twins
# The mapper takes no scan flop, so it maps onto the plain twins (sg13g2_dfrbpq_1 for sg13g2_sdfrbpq_1), which
# are swapped for the scan flops as soon as the netlist is written.
set twins {}
foreach cell $dont_use {
    set scan [regsub {^sg13g2_} $cell sg13g2_s]
    if {$scan in $approved} {dict set twins $cell $scan}
}

# libraries
set barred {}
foreach cell $dont_use {
    if {![dict exists $twins $cell]} {lappend barred $cell}
}
read_liberty -dont_use $barred $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib

# the kit marks the clock gate dont_use, and the RTL instantiates it
unset_dont_use sg13g2_slgcp_1

# the technology LEF keeps the wire load model out
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $pdk/sg13g2_sram/lef/$macro.lef
set_thread_count $threads

# design
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_ctrl_n}
read_rtl -top $top -parameter ZONES=$zones {*}[read_names $filelist]
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $sdc

# The scan flop adds about 0.2 ns to every register path at the slow corner (setup 0.37 against 0.21 ns, and a
# slower clock to output), which the mapper cannot see on the plain twin.
set_path_margin 0.2 -to [all_registers]

# build
file delete -force $outdir/stages
file mkdir $outdir/stages
synthesize -stages $outdir/stages
write_netlist $outdir/stages/$top.plain.v
report_results > $outdir/results.txt
report_cell_usage -flat > $outdir/cells.txt
report_design_area > $outdir/area.txt
report_estimate -path_count 4 > $outdir/estimate.txt
report_checks -path_count 10 -group_path_count 10 -digits 3 > $outdir/paths.txt
report_checks -path_count 1000 -group_path_count 1000 -format end -digits 3 > $outdir/ends.txt
report_wns -digits 3 > $outdir/wns.txt
report_tns -digits 3 >> $outdir/wns.txt

# scan flops
# The scan data and enable pins go to the tie-low net that the netlist already has, as for every other constant
# pin, and stay there until the chains are stitched after placement.
set handle [open $outdir/stages/$top.plain.v r]
set lines [split [read $handle] \n]
close $handle
set tie ""
for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[regexp {^\s*sg13g2_tielo\s} [lindex $lines $i]] && [regexp {\.L_LO\((\S+)\s*\)} [lindex $lines $i+1] -> tie]} break
}
set swapped {}
set count 0
foreach line $lines {
    if {[regexp {^(\s*)(sg13g2_\w+)(\s.*\($)} $line -> indent cell rest] && [dict exists $twins $cell]} {
        if {$tie eq ""} {
            lappend swapped "  wire scan_tie_low;" "  sg13g2_tielo scan_tie (" "    .L_LO(scan_tie_low)" "  );"
            set tie scan_tie_low
        }
        lappend swapped "$indent[dict get $twins $cell]$rest" "    .SCE($tie)," "    .SCD($tie),"
        incr count
        continue
    }
    lappend swapped $line
}
set handle [open $outdir/$top.v w]
puts -nonewline $handle [join $swapped \n]
close $handle
puts "synth: $count flops swapped for scan flops, scan pins on $tie"

# figures of the scan netlist
set area {}
foreach library [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib] {
    set handle [open $library r]
    set cell ""
    foreach line [split [read $handle] \n] {
        regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell
        if {$cell ne "" && ![dict exists $area $cell] && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
            dict set area $cell $value
        }
    }
    close $handle
}
set used {}
foreach line $swapped {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell] && [dict exists $area $cell]} {dict incr used $cell}
}
set figures {cells 0 logic_cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 cell_area_um2 0.0 macro_area_um2 0.0}
dict for {cell number} $used {
    dict incr figures cells $number
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {dict incr figures buffers $number}
    if {[string match sg13g2_tie* $cell]} {dict incr figures ties $number}
    if {[string match sg13g2_sdf* $cell]} {dict incr figures registers $number}
    if {$cell eq "sg13g2_slgcp_1"} {dict incr figures clock_gates $number}
    set where cell_area_um2
    if {$cell eq $macro} {
        dict incr figures macros $number
        set where macro_area_um2
    }
    dict set figures $where [expr {[dict get $figures $where] + $number * [dict get $area $cell]}]
}
dict set figures logic_cells [expr {[dict get $figures cells] - [dict get $figures buffers] - [dict get $figures ties]}]
dict set figures area_um2 [expr {[dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]}]
set handle [open $outdir/summary.txt w]
dict for {key value} $figures {
    puts $handle [format "%-16s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
dict for {cell number} [lsort -stride 2 -index 0 $used] {puts $handle [format "%-16s %d" $cell $number]}
close $handle
