source [file join [file dirname [info script]] common.tcl]

# DESIGN
foreach lef $env(LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $env(NETLIST)
link_design $level
read_sdc $env(SDC)
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesized cells, the extra area of their scan twins and the macros at the level's
# utilization, in the plan's aspect ratio. A level whose placement adds more than its repair saves sizes the
# cells by its measured growth.
set cell_area 0.0
set macro_area 0.0
set site {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$site eq "" && [$master getSite] ne "NULL"} {
    set site [$master getSite]
  }
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set twin [[ord::get_db] findMaster SDFH$suffix]
    set cell_area [expr {$cell_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
if {[info exists placement_growth]} {
  set cell_area [expr {$cell_area * $placement_growth}]
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
if {[info exists core_sites]} {
  set core_width [expr {$core_sites * $site_width}]
}
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 as sized, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $env(KIT)/openRoad/make_tracks.tcl

# MACROS
# Mirrored pairs along the north edge from the west corner. The kit's macro has its pins on the west edge, so MY
# turns them east: each pair faces a shared channel that opens south toward the logic, and the backs of
# neighbouring pairs stand two sites apart. An odd macro at the end faces the open core. Each macro starts on the
# site grid, and place_macro puts its pins on M4 tracks.
set core [$block getCoreArea]
set x [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set index 0
foreach inst [macros] {
  set x [expr {[microns [$core xMin]] + ceil(([dbu $x] - [$core xMin]) / double([dbu $site_width])) * $site_width}]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $macro_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    # Backs that abut on the site grid stand a few nm apart, which breaks the spacing between their full-size
    # obstructions on M1 to M3. Two sites clear the wide-metal spacing.
    set x [expr {$x + $width + 2 * $site_width}]
  }
  $inst setPlacementStatus LOCKED
  incr index
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
source [file join $env(SCRIPTS) scan_swap.tcl]

write_stage floorplan
