source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# A fresh session from the DEF and the LEFs, because the layout stages' wire estimates overwrite the technology's
# layer and via resistances in their databases.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal_spef $::env(EXTRACT_SPEF)_nominal.spef
write_spef $nominal_spef

# The corners differ only in capacitance, as at sign-off: the SPEF's capacitance unit is scaled.
foreach {corner scale} $corner_capacitance {
  set nominal [open $nominal_spef r]
  set scaled [open $::env(EXTRACT_SPEF)_$corner.spef.new w]
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $scaled "*C_UNIT $scale PF"
      break
    }
    puts $scaled $line
  }
  if {[eof $nominal]} { error "$nominal_spef has no line *C_UNIT 1 PF" }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  file rename -force $::env(EXTRACT_SPEF)_$corner.spef.new $::env(EXTRACT_SPEF)_$corner.spef
  puts "extract: $::env(EXTRACT_SPEF)_$corner.spef, capacitance x $scale"
}
file delete $nominal_spef
