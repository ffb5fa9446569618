source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_db $::env(LAYOUT_DIR)/pins.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The macros bring their supplies up on Metal4 from edge to edge. Metal5 straps across each macro pick them up
# and join the TopMetal1 straps of the core grid that pass over it. The core grid has no Metal5 straps, because
# they would run parallel to the rails, and pdngen then leaves the rails beside them unconnected in the column
# gaps (PDN-0179) or joins them along their whole length through every layer.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(LAYOUT_DIR)/pdn.odb
write_def $::env(LAYOUT_DIR)/pdn.def
