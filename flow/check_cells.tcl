#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh flow/check_cells.tcl NETLIST CELLDIR \[MACRO ...\]"
    exit 2
}
set netlist [lindex $argv 0]
set celldir [lindex $argv 1]
set macros [lrange $argv 2 end]
if {![llength $macros]} {set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}}

proc read_file {path} {
    if {[catch {open $path r} handle]} {
        puts stderr "check_cells: $handle"
        exit 2
    }
    set text [read $handle]
    close $handle
    return $text
}

proc read_list {path} {
    set names {}
    foreach line [split [read_file $path] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {lappend names $line}
    }
    return $names
}

set approved [read_list [file join $celldir approved.txt]]
set dont_use [read_list [file join $celldir dont_use.txt]]
if {![llength $approved]} {
    puts stderr "check_cells: the approved list in $celldir is empty"
    exit 2
}
foreach name $approved {set allowed($name) approved}
foreach name $dont_use {set allowed($name) off}
foreach name $macros {set allowed($name) macro}

# statements of the netlist
set text [read_file $netlist]
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
regsub -all {\(\*.*?\*\)} $text { } text
regsub -all {#\s*\((?:[^()]|\([^()]*\))*\)} $text { } text

set modules {}
foreach {match name} [regexp -all -inline {(?:^|[\s;])module\s+(\\\S+|[A-Za-z_][\w$]*)} $text] {
    lappend modules $name
}
if {![llength $modules]} {
    puts stderr "check_cells: no module in $netlist"
    exit 2
}

set keywords {module endmodule input output inout wire reg tri wand wor supply0 supply1 assign
    parameter localparam defparam specify endspecify timescale genvar generate endgenerate}
set instances 0
set failures 0
set used {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} continue
    if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(} $statement -> cell instance]} continue
    if {$cell in $keywords || $cell in $modules} continue
    incr instances
    dict incr used $cell
    if {![info exists allowed($cell)]} {
        puts "check_cells: $instance ($cell) is not a cell of the kit"
        incr failures
    } elseif {$allowed($cell) eq "off"} {
        puts "check_cells: $instance ($cell) is off the approved list"
        incr failures
    }
}

if {$instances == 0} {
    puts stderr "check_cells: no instance in $netlist"
    exit 2
}
if {$failures} {
    puts "check_cells: FAIL, $failures of $instances instances in $netlist"
    exit 1
}
puts "check_cells: PASS, $instances instances of [dict size $used] cells in $netlist"
