source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

read_tile_stage tile_pdn
set block [ord::get_db_block]
# The kit's barred cells stay out of every repair, as in the partitions. Scan flops are barred only from synthesis.
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set_routing_layers -signal M2-M7 -clock M4-M7
# Settings of the layout tool that OpenROAD has no command for
source $env(TILE_SETTINGS)
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port but the bond ports and the clocks gets a buffer of the top's own beside its pin, and the
# north and south links get repeater stations. All are fixed before the global placement and kept from the
# repairs. The budgets' Repeater stations section derives their places and sizes.
source [file join [file dirname [info script]] tile_ports.tcl]
set port_pairs [insert_port_buffers]
set stations [dict merge [insert_link_repeaters $port_pairs n] [insert_link_repeaters $port_pairs s]]
global_connect

# PLACES
# A port buffer stands in the rows nearest its pin: the north strip above xp_vport, the rows beyond u_port_n or
# u_port_w for the cluster pins over them, the south arm's first rows, or the row of a west or east pin. A third
# repeater of each link output stands beside the partition's pin. The turn stations of each link spread over
# turn_band_depth of rows, below xp_vport for the north link and from turn_band_offset above u_port_s's pins for
# the south link, so that their runs cross the centre at many heights and not along the partitions' pin edges,
# where the crossbar pins leave. Packed into the first 10 um, the south link's runs left 1,119 router markers at
# u_port_s's corner. The north link's eastern bits, whose runs to u_port_n are longest, take the rows nearest
# xp_vport. The south link's runs to and from its port buffers grow with the stations' height: over 60 um of rows
# its outputs missed setup by 17.4 ps after routing, on runs of up to 163 um, so it takes 45 um. Over a partition the top has only M7, which cannot step aside, so a cell's pin on the run over it
# stands on the run's column.
init_row_spans
set die [$block getDieArea]

# NORTH LINK COLUMNS
# The north link's runs over xp_vport each take a clear M7 column, in the order of their pins. Their strip buffers
# and turn stations stand on that column, and the short wire from the pin to its buffer makes the step in the
# strip, where M4 and M6 are free. The pins themselves stand in mesh order, on every track of the link's span,
# and about a third of them lie over a terminal column or a supply track of the window.
set north_ports [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
  if {![string match n_* [$bterm getName]]} continue
  list $bterm [lindex [port_point $bterm] 0]
}]]
set columns [free_columns [llength $north_ports]]
set column_of [dict create]
foreach entry $north_ports column $columns {
  dict set column_of [[lindex $entry 0] getName] $column
}
set vport_box [[lindex [partition_insts xp_vport] 0] getBBox]
lassign [tile_arms] arm_x0 arm_x1
set bands [dict create]
set sides [dict create west {} east {}]
foreach {bterm buffer} $port_pairs {
  lassign [port_point $bterm] x y
  set edge [port_edge $bterm]
  if {$edge in {west east}} {
    dict lappend sides $edge [list $buffer $x $y]
    continue
  }
  set part [expr {[microns $x] < $arm_x0 ? "west" : ([microns $x] > $arm_x1 ? "east" : "arm")}]
  set inner [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
  set outer [expr {$inner eq "Y" ? "A" : "Y"}]
  if {[dict exists $column_of [$bterm getName]]} {
    set x [dict get $column_of [$bterm getName]]
  }
  dict lappend bands "$edge $part" [list $buffer $x [expr {$part eq "arm" ? $inner : $outer}]]
}
set turns [dict create n {} s {}]
set beside [dict create]
dict for {name station} $stations {
  set prefix [string index $name 0]
  set bterm [$block findBTerm $name]
  lassign [port_point $bterm] x
  if {[dict exists $column_of $name]} {
    set x [dict get $column_of $name]
  }
  dict lappend turns $prefix [list [dict get $station turn] $x [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]]
  if {[dict exists $station partition]} {
    set repeater [dict get $station partition]
    foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend beside [[$iterm getInst] getName] [list $repeater [lindex [iterm_point $iterm] 0] A]
      }
    }
  }
}
foreach part {u_port_n u_port_s u_port_w} {
  lappend partition_boxes $part [[$block findInst $part] getBBox]
}
set reaches [list \
  "north strip" [place_band [dict get $bands "north arm"] [$die yMax] down] \
  "south arm" [place_band [dict get $bands "south arm"] [$die yMin] up] \
  "west edge" [place_side [dict get $sides west] west] \
  "east edge" [place_side [dict get $sides east] east] \
  "north turn" [place_band [dict get $turns n] [$vport_box yMin] down [dict get $turn_band_depth north] west] \
  "south turn" [place_band [dict get $turns s] [expr {[[dict get $partition_boxes u_port_s] yMax] + [dbu $turn_band_offset]}] \
    up [dict get $turn_band_depth south]] \
  "beside u_port_n" [place_band [dict get $beside u_port_n] [[dict get $partition_boxes u_port_n] yMin] down] \
  "beside u_port_s" [place_band [dict get $beside u_port_s] [[dict get $partition_boxes u_port_s] yMax] up] \
  "north clusters" [place_band [dict get $bands "north west"] [[dict get $partition_boxes u_port_n] yMin] down] \
  "south clusters" [place_band [dict get $bands "south west"] [[dict get $partition_boxes u_port_w] yMax] up]]

# MIDDLE STATIONS
# Halfway between its turn station's pin and its partition pin, at the turn station's height, where the run
# crosses the arm
foreach part {n s} {
  set middles {}
  dict for {name station} $stations {
    if {[string index $name 0] ne $part || ![dict exists $station middle]} continue
    set turn [dict get $station turn]
    set input [expr {[[$block findBTerm $name] getIoType] eq "INPUT"}]
    set middle [dict get $station middle]
    set far [expr {$input ? [[$middle findITerm Y] getNet] : [[$middle findITerm A] getNet]}]
    set x_far {}
    foreach iterm [$far getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ($inst ne $middle && [string match link_repeater_* [$inst getName]])} {
        set x_far [lindex [iterm_point $iterm] 0]
      }
    }
    lassign [iterm_point [$turn findITerm [expr {$input ? "Y" : "A"}]]] x_turn y_turn
    lappend middles [list $middle [expr {($x_turn + $x_far) / 2}] $y_turn]
  }
  lappend reaches "[dict get {n north s south} $part] middle" [place_points $middles A]
}

# KEPT NETS
# A bond net is one via from its terminal down to xp_vport, and the wire from each port to its buffer stays as
# placed. So does every wire of the north and south links between their port buffers, stations and partition
# pins. A station's net into the top's own logic (the credit inputs) may take repair buffers, as may every other
# port buffer's inner net. The scan ports' nets are kept only after the stitch, which cannot join a kept net.
set kept_cells {}
set kept_nets {}
set scan_ports {}
foreach {bterm buffer} $port_pairs {
  lappend kept_cells $buffer
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lappend scan_ports $bterm
  } else {
    lappend kept_nets [escaped [[$bterm getNet] getName]]
  }
}
set link_cells {}
set link_nets {}
dict for {name station} $stations {
  set bterm [$block findBTerm $name]
  lappend link_cells [[lindex [[$bterm getNet] getITerms] 0] getInst] {*}[dict values $station]
  lappend kept_cells {*}[dict values $station]
}
foreach cell $link_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set inside 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock] && $inst ni $link_cells} {
        set inside 0
      }
    }
    if {$inside} {
      lappend kept_nets [escaped [$net getName]]
      lappend link_nets $net
    }
  }
}
set_dont_touch [get_cells [lmap cell $kept_cells {$cell getName}]]
set_dont_touch [get_nets [concat z_* [lsort -unique $kept_nets]]]

# LINK RUNS
# Over xp_vport a wire has only M7 and cannot step aside. Left to itself the router sent about 100 of the 654 runs
# between a north port buffer and its turn station round the partition on M3 (200 um and up to 210 ps), where a
# column was busy at one end, and it stepped south link runs along M2 to M4 through the centre (394 ps of slew at
# u_port_s). The kept link nets cannot take repair buffers, so each is held to M4 to M7 and to the span of its
# pins and a tenth, plus 5 um, by the router's own setting.
set link_layers M4-M7
set link_run_limits [dict create]
foreach net [lsort -unique $link_nets] {
  set box [$net getTermBBox]
  dict set link_run_limits [escaped [$net getName]] [format %.1f [expr {1.1 * [microns [expr {[$box dx] + [$box dy]}]] + 5}]]
}
source $env(LINK_ROUTING)

# TERMINAL COLUMNS
# The global router does not count the bond terminals, which are pins of other nets, as blockages. With the runs
# tied to cells at both ends it packed them into the terminal columns, where the detailed router then shorted
# 1,295 of them against terminals. The columns are blocked on M7 for the routers until the tile is routed.
set obstructions [block_terminal_columns $vport_box [[ord::get_db_tech] findLayer $bond_layer]]
puts "terminal columns: [llength $obstructions] M7 obstructions over xp_vport"
file mkdir [file join $results reports]
set report [open [file join $results reports tile_ports.txt] w]
foreach line [list \
    "port buffers: [expr {[llength $port_pairs] / 2}], link repeaters: [expr {[llength $kept_cells] - [llength $port_pairs] / 2}]" \
    "kept nets: [llength [lsort -unique $kept_nets]] besides the bond nets" \
    "largest distance from a pin or turn to its cell (um):" \
    {*}[lmap {place reach} $reaches {format "  %-16s %6.2f" $place $reach}]] {
  puts $line
  puts $report $line
}
close $report

# GLOBAL PLACEMENT
# The placer swells cells where the global route asks for more than routability_target of the tracks. Its default
# of 1.0 left the centre at up to 166% of what detailed routing fills with ease.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target \
  -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] tile_scan.tcl]
source [file join [file dirname [info script]] tile_scan_enable.tcl]

# PORT BUFFERS ON THE CHAINS
puts "scan chain ends moved behind their port buffers: [reattach_port_buffers $port_pairs]"
set_dont_touch [get_nets [lmap bterm $scan_ports {escaped [[$bterm getNet] getName]}]]
check_port_buffers

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
# The top's own cells and their share of the rows, setup at SS with the partitions as timing views
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# UNITS
# Where each of the top's own units landed, by the centre of its cells. The crossbar's cells carry no unit
# name, so the drivers of the partitions' crossbar inputs stand for it.
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![regexp {^u_[a-z_]+$} $unit]} continue
  set box [$inst getBBox]
  dict lappend units $unit [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach part [macros] {
  foreach iterm [$part getITerms] {
    if {![string match xb_in_flit* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
        set box [[$driver getInst] getBBox]
        dict lappend units "crossbar outputs" [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
}
set unit_lines {}
dict for {unit points} $units {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend unit_lines [format "  %-16s %6d cells, centre (%.1f, %.1f) in the %s" $unit [llength $points] $x $y \
    [region_of $x $y]]
}

# REPORT
file mkdir [file join $results reports]
set report [open [file join $results reports tile_place.txt] w]
foreach line [list \
  [format "tile %.2f um square, rows %.1f um2" [microns [[$block getDieArea] dx]] $row_area] \
  [format "cells %d, cell and tap area %.1f um2, utilization of the rows %.1f%%" $cells $cell_area \
    [expr {100.0 * $cell_area / $row_area}]] \
  [format "setup at ss: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]] \
  "units:" {*}$unit_lines] {
  puts $line
  puts $report $line
}
close $report
set setup [file join $results reports tile_place.setup.txt]
report_checks -path_delay max -group_path_count 30 -format end > $setup
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $setup
report_tile_paths [file join $results reports tile_place.loops.txt]

write_stage tile_place
