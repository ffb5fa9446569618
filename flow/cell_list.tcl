#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/cell_list.tcl LIBERTY OUTDIR"
    exit 2
}
lassign $argv liberty outdir

proc read_cells {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    # open groups, innermost last
    set stack {}
    set cells {}
    set cell ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> kind name]} {
            set name [string trim $name " \""]
            set parent [lindex $stack end 0]
            lappend stack [list $kind $name]
            if {$kind eq "cell" && $parent eq "library"} {
                set cell $name
                dict set cells $cell [dict create groups {} pins {} attributes {}]
            } elseif {$cell ne "" && $parent eq "cell"} {
                set groups [dict get $cells $cell groups]
                lappend groups $kind
                dict set cells $cell groups $groups
                if {$kind eq "pin"} {
                    set pin $name
                    dict set cells $cell pins $pin {}
                }
            }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            set depth [llength $stack]
            set here [lindex $stack end 0]
            if {$here eq "cell" && $depth == 2} {
                dict set cells $cell attributes $key $value
            } elseif {$here eq "pin" && $depth == 3 && $pin ne ""} {
                dict set cells $cell pins $pin $key $value
            }
        }
        set closing [regexp -all {\}} $line]
        for {set i 0} {$i < $closing} {incr i} {
            set kind [lindex $stack end 0]
            set stack [lrange $stack 0 end-1]
            if {$kind eq "cell"} {set cell ""}
            if {$kind eq "pin"} {set pin ""}
        }
    }
    if {[llength $stack] != 0} {
        error "$path: unbalanced braces at the end of the file"
    }
    return $cells
}

proc pins_of {data direction} {
    set names {}
    dict for {name pin} [dict get $data pins] {
        if {[dict exists $pin direction] && [dict get $pin direction] eq $direction} {
            lappend names $name
        }
    }
    return [lsort $names]
}

proc attribute {data key} {
    set attributes [dict get $data attributes]
    if {[dict exists $attributes $key]} {return [dict get $attributes $key]}
    return ""
}

proc signature {data} {
    set words [list in [pins_of $data input]]
    foreach name [pins_of $data output] {
        set pin [dict get $data pins $name]
        foreach key {function three_state} {
            if {[dict exists $pin $key]} {lappend words $name.$key [string map {" " ""} [dict get $pin $key]]}
        }
    }
    return $words
}

# classify
set cells [read_cells $liberty]
if {[dict size $cells] == 0} {
    puts stderr "cell_list: no cells in $liberty"
    exit 1
}

set kind {}
dict for {name data} $cells {
    set groups [dict get $data groups]
    set inputs [pins_of $data input]
    set outputs [pins_of $data output]
    set inouts [pins_of $data inout]
    if {[attribute $data is_filler_cell] eq "true"} {
        dict set kind $name filler
    } elseif {[attribute $data is_decap_cell] eq "true"} {
        dict set kind $name decap
    } elseif {[attribute $data is_tap_cell] eq "true"} {
        dict set kind $name tap
    } elseif {[llength $outputs] == 0 && [llength $inouts] == 0 && [llength $inputs] > 0} {
        dict set kind $name antenna
    } elseif {[llength $inputs] == 0 && [llength $outputs] > 0} {
        dict set kind $name tie
    } elseif {[attribute $data clock_gating_integrated_cell] ne ""} {
        set test 0
        dict for {pin_name pin} [dict get $data pins] {
            if {[dict exists $pin clock_gate_test_pin]} {set test 1}
        }
        dict set kind $name [expr {$test ? "scan_gate" : "gate"}]
    } elseif {"ff" in $groups || "ff_bank" in $groups} {
        dict set kind $name [expr {"test_cell" in $groups ? "scan_flop" : "flop"}]
    } elseif {"latch" in $groups || "statetable" in $groups} {
        dict set kind $name latch
    } elseif {[llength $inouts] > 0 && [llength $outputs] == 0} {
        # a bus keeper holds state with no clock, so it counts as sequential
        dict set kind $name keeper
    } else {
        dict set kind $name logic
    }
}

# families of one footprint must share a function
set families {}
dict for {name data} $cells {
    if {[dict get $kind $name] ne "logic"} continue
    set footprint [attribute $data cell_footprint]
    if {$footprint eq ""} {set footprint [regsub {_[0-9]+$} $name {}]}
    set drive 1
    regexp {_([0-9]+)$} $name -> drive
    dict lappend families $footprint [list $name $drive [signature $data]]
}
dict for {footprint members} $families {
    set first [lindex $members 0 2]
    foreach member $members {
        if {[lindex $member 2] ne $first} {
            puts stderr "cell_list: [lindex $member 0] differs in function from [lindex $members 0 0] in family $footprint"
            exit 1
        }
    }
}

# rules
set reason {}
dict for {footprint members} $families {
    set drives [lmap member $members {lindex $member 1}]
    set weakest [tcl::mathfunc::min {*}$drives]
    set strongest [tcl::mathfunc::max {*}$drives]
    foreach member $members {
        lassign $member name drive
        set inputs [llength [pins_of [dict get $cells $name] input]]
        if {$inputs > 4} {
            dict set reason $name "more than four inputs"
        } elseif {$drive == $weakest && $strongest > $weakest} {
            dict set reason $name "smallest drive"
        }
    }
}
dict for {name class} $kind {
    if {$class in {flop gate latch keeper}} {
        dict set reason $name "sequential"
    }
}

# write the lists
file mkdir $outdir
set dont_use [lsort [dict keys $reason]]
set approved {}
foreach name [lsort [dict keys $cells]] {
    if {![dict exists $reason $name]} {lappend approved $name}
}

set handle [open [file join $outdir dont_use.txt] w]
puts $handle [join $dont_use \n]
close $handle
set handle [open [file join $outdir approved.txt] w]
puts $handle [join $approved \n]
close $handle

set counts {}
dict for {name why} $reason {dict incr counts $why}
puts "cell_list: [dict size $cells] cells in [file tail $liberty]"
dict for {why count} $counts {puts [format "cell_list: %4d removed, %s" $count $why]}
puts [format "cell_list: %4d approved" [llength $approved]]
