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

# A buffer between a port and everything else on its net. For an input the cells move to the new inner net; for
# an output the port does, and the two nets then trade names, so that the port's net keeps the port's name: a
# netlist joins a net to the port of its name, and a port left on a net of another name shorted its buffer's
# output to its input (752 loops at sign-off). Trading names, not cells, keeps the nets' order in the database as
# it was in the routed run of this flow.
proc insert_port_buffer {bterm buffer inner} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set port_name [$net getName]
    set inner_name [$inner getName]
    $net rename ${inner_name}_in
    $inner rename $port_name
  }
}

# PORT BUFFERS
# Every port that reaches the top's own logic gets a buffer of its own, which the repairs keep, so that the
# logic inside sees one known driver or load at each port. A bond net reaches xp_vport's own port buffers through
# one via, and a link port that goes only to a partition reaches that partition's port buffers, so neither gets
# one here; nor do the clocks, whose trees start at their ports, and the north link's control and credit pins,
# which get theirs below xp_vport after placement. The buffers are placed with the rest.
set port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set port_buffers {}
set port_buffer_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[regexp {^(z_|clk$|pclk$)} $name] || [regexp {^n_(rx|tx)_(valid|vc|credit)} $name]} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set index [llength $port_buffers]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  insert_port_buffer $bterm $buffer [odb::dbNet_create $block port_net_$index]
  lappend port_buffers [$buffer getName]
  dict set port_buffer_nets $name [[[$buffer findITerm A] getNet] getName]
}
global_connect
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"

# UNBUFFERED NETS
# A bond net is one via from its terminal down to xp_vport. The cluster buses keep the nets between their pins
# and registers as placed: an input's from its pin to its port buffer, and an output's from its register to its
# port buffer, whose own wire then runs straight along M7 over the partition to the pin.
set_dont_touch [get_nets {z_* clu_rdata_in* clu_req_in*}]
set_dont_touch [get_nets -quiet [lmap name [dict keys $port_buffer_nets] {
  if {![string match clu_*_out* $name]} continue
  dict get $port_buffer_nets $name
}]]

# PLACEMENT AND REPAIR
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] tile_scan.tcl]
source [file join [file dirname [info script]] tile_scan_enable.tcl]

# NORTH LINK BUFFERS
# The north link's pins lie over xp_vport, where no cell can stand, and the repairs put the first buffer of a
# credit input as far as the centre, so that the pin drove 60 fF. Each control and credit pin of the north link
# gets a buffer of its own just below xp_vport at the pin's x, which leaves only the M7 wire over the partition
# unbuffered. The repairs keep these buffers. The flit bits run to u_port_n's pins and get none: 654 such
# buffers in a few rows below xp_vport more than doubled the router's markers.
set link_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set vport_bottom [[[lindex [partition_insts xp_vport] 0] getBBox] yMin]
set buffer_y [expr {$vport_bottom - [dbu [lindex $partition_halo 1]] - [$link_buffer getHeight]}]
set link_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![regexp {^n_(rx|tx)_(valid|vc|credit)} [$bterm getName]] || $net eq "NULL"} continue
  set index [llength $link_buffers]
  set buffer [odb::dbInst_create $block $link_buffer link_buffer_$index]
  insert_port_buffer $bterm $buffer [odb::dbNet_create $block link_net_$index]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] $buffer_y
  $buffer setPlacementStatus PLACED
  lappend link_buffers [$buffer getName]
}
global_connect
set_dont_touch [get_cells $link_buffers]
puts "north link: [llength $link_buffers] pin buffers below xp_vport"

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
