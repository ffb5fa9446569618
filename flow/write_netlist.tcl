source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DIR)/final.def

# Fill, decap, tap and antenna cells carry no logic and are left out by their LEF class.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set class [$master getType]
    if {$class in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $class]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "netlist: [llength $physical_only] physical-only masters left out: [lsort $physical_only]"

write_verilog -remove_cells $physical_only $::env(LAYOUT_DIR)/final.v
