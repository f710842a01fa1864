source [file join [file dirname [info script]] common.tcl]

read_stage floorplan
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails, M5 and M6 straps. The M6 straps are the supply pins. Where the level has a bond window, each VDD and
# VSS pair is centred on a line of the bond grid, so that it runs between two rows of bond pins. The offset is
# that of the first strap's centre line.
set core [$block getCoreArea]
set strap_width 0.288
set strap_spacing 0.096
set strap_offset 1.2
if {[info exists bond_sites]} {
  lassign [bond_window_origin] window_x window_y
  set pair_half [expr {($strap_width + $strap_spacing) / 2}]
  set lines [expr {floor(($window_y - [microns [$core yMin]]) / $bond_pitch)}]
  set strap_offset [expr {$window_y - $lines * $bond_pitch - [microns [$core yMin]] - $pair_half}]
  if {$strap_offset < 0.3} {
    set strap_offset [expr {$strap_offset + $bond_pitch}]
  }
}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 rails across their width. M5 straps over each macro join them to the M6 straps.
set macro_names [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_stage pdn
