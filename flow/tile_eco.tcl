source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]
source [file join [file dirname [info script]] tile_feeds.tcl]

# ECO ON THE ROUTED TILE
# The routed tile's last setup misses are link flits between the tile's edge and a partition's pins, where the
# repairs on global routes left small buffers. They are repaired on the routed database with extracted
# parasitics; the rest of the layout and its wires stay as they are.
set ::clock_tree_built 1
read_tile_corners
read_db [file join $results tile_route.odb]
read_sdc $env(SDC)
tile_limits
source $env(KIT)/setRC.tcl
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
source $env(TILE_SETTINGS)
file mkdir [file join $results reports]

proc eco_slacks {label} {
  set line [format "%s: setup at ss %.1f ps (tns %.1f ps), hold at ff %.1f ps" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
  puts $line
  return $line
}

extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
set eco_lines [list [eco_slacks "routed tile"]]
report_checks -corner ss -path_delay max -group_path_count 20 -format end > [file join $results reports tile_eco.before.txt]

# The port buffers, the link repeaters and the nets that the placement kept stay as they are. They stand fixed
# among their neighbours, so they keep their size too.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# BALANCE BY SLACK
# On the routed tile a partition's feed takes one more delay buffer only where the partition's inputs miss setup,
# the buffer raises their slack, its outputs keep the floor of setup slack, and the hold slack at its inputs stays
# at the floor or above (or no lower than it was). The outputs leave through the link buffers and port buffers,
# which no repair changes, while the inputs come from the top's logic, which the repairs below can mend.
proc partition_slacks {name} {
  set in_setup 1e6
  set out_setup 1e6
  set in_hold 1e6
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[get_property $pin direction] eq "input"} {
      if {[string is double -strict $setup]} {
        set in_setup [expr {min($in_setup, $setup)}]
      }
      if {[string is double -strict $hold]} {
        set in_hold [expr {min($in_hold, $hold)}]
      }
    } elseif {[string is double -strict $setup]} {
      set out_setup [expr {min($out_setup, $setup)}]
    }
  }
  list $in_setup $out_setup $in_hold
}

proc undo_delay {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc balance_feeds_by_slack {floor most} {
  set lines {}
  foreach inst [macros] {
    set name [$inst getName]
    set head [branch_head [$inst findITerm clk]]
    lassign [partition_slacks $name] in_setup out_setup in_hold
    set before [format "inputs %.1f ps and outputs %.1f ps of setup, inputs %.1f ps of hold" \
      $in_setup $out_setup $in_hold]
    set added 0
    while {$added < $most && $in_setup < 0} {
      set buffer [delay_branch $head]
      lassign [partition_slacks $name] new_in new_out new_hold
      if {$new_in > $in_setup && $new_out >= $floor && $new_hold >= min($floor, $in_hold)} {
        set head $buffer
        lassign [list $new_in $new_out $new_hold] in_setup out_setup in_hold
        incr added
      } else {
        undo_delay $buffer
        break
      }
    }
    lappend lines [format "%s: %s; %d delay buffers, then %.1f, %.1f and %.1f ps" $name $before $added \
      $in_setup $out_setup $in_hold]
  }
  return $lines
}

# New and resized cells are placed among the others, which stay where they are, and their nets are routed again.
# The caller has started an incremental global route.
proc route_changes {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach cell $changed {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  if {[llength $changed]} {
    set_thread_count 3
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set_thread_count $::env(THREADS)
  }
  return [llength $changed]
}

proc cell_masters {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# CLOCK FEEDS ON EXTRACTED PARASITICS
# Neither placement estimates nor global routes predict the routed feeds to the partitions: flat timing of the
# routed tile had the partitions' registers 24 to 39 ps before the top's, where the global routes had read 0 to
# 35 ps. The feeds are balanced once more on the extraction, and the new delay buffers are placed and routed
# while every other cell and wire stays. Aimed within 4 ps on the tile of commit c36b1db, they moved the top's
# registers 14 ps later, which cost 15 ps of setup and left the cluster inputs 14 ps short of hold at FF in
# flat timing, so they were aimed within 12 ps. With the partitions' clock pins read midway between early and late,
# 12 ps still left them 5 to 20 ps before the top's registers in flat timing, whose mean arrival then falls 8 ps
# before the top's own and costs the tile's outputs as much. They were then aimed within 6 ps, as at the tree,
# but a delay buffer moves a feed by 13 ps: on the tile of commit aa901bc it set xp_vport 6 ps after the top's
# registers for a 7 ps shortfall, whose bond inputs then missed hold by 4.8 ps, and the setup repair below was
# taken back for it. Each feed now takes a buffer only where the partition's own slacks gain from it.
set tree_buffer BUFx12f_ASAP7_75t_SL
global_route -start_incremental
set feed_lines [balance_feeds_by_slack 3.0 3]

# SETUP AND HOLD
# The routed repair below refuses a layout with the bond terminals' router markers (RCX-0943), so the last setup
# misses and the hold buffers on the extracted parasitics are repaired here and placed and routed with the feeds,
# hold in both modes.
set eco_setup_margin 10
set eco_hold_margin 3
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
set cluster_inputs [get_nets {clu_req_in* clu_rdata_in*}]
unset_dont_touch $cluster_inputs
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc [string map {_func.sdc _shift.sdc} $env(SDC)]
tile_limits
repair_timing -hold -hold_margin $eco_hold_margin
read_sdc $env(SDC)
tile_limits
set_dont_touch $cluster_inputs
route_changes $cells_before
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
foreach line $feed_lines {
  puts "clock feeds: $line"
  lappend eco_lines "clock feeds on extracted parasitics: $line"
}
lappend eco_lines [eco_slacks "after the clock feeds"]

set eco_route_layers {M2 M7}
source $env(ROUTED_REPAIR)
read_sdc $env(SDC)
tile_limits
lappend eco_lines [eco_slacks "after repair, functional constraints"]
read_sdc [string map {_func.sdc _shift.sdc} $env(SDC)]
lappend eco_lines [format "scan shift: hold at ff %.1f ps" [worst_slack -min -corner ff]]
read_sdc $env(SDC)
tile_limits

set lost {}
foreach name [dict keys $cells_before] {
  if {[regexp {^(port_buffer|link_repeater)_} $name] && [$block findInst $name] eq "NULL"} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  error "the repair removed [llength $lost] kept buffers: [lrange $lost 0 9]"
}

# MARKER REPAIR
# The routed repair keeps a route that has fewer markers than its own, so markers of the route stage can stay
# among the north link's nets in the north strip and at the corners of the partitions. Each marker's signal nets,
# the bond terminals' own markers aside, and the signal nets of the cells within 2 um of it lose their wires and
# are routed again, with a new seed each round, for at most eight rounds. Once fewer than 50 markers are left,
# only the cells that touch a marker give their nets: on the tile of commit aa901bc a round took 1,411 nets for 3
# markers and left 70.
proc router_markers {report} {
  set nets {}
  set boxes {}
  if {![file exists $report]} {
    return [list {} {}]
  }
  set channel [open $report]
  set signals {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
      set signals [lsearch -all -inline -not -regexp $names {^(z_|VDD$|VSS$)}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] &&
        [llength $signals]} {
      lappend nets {*}$signals
      lappend boxes [list $x0 $y0 $x1 $y1]
      set signals {}
    }
  }
  close $channel
  list $boxes [lsort -unique $nets]
}
proc nets_near {boxes reach} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 < $bx0 - $reach || $x0 > $bx1 + $reach || $y1 < $by0 - $reach || $y0 > $by1 + $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend found [$net getName]
        }
      }
      break
    }
  }
  lsort -unique $found
}
set marker_report [file join $results reports tile_eco.drc.rpt]
proc repair_markers {first last} {
  set block [ord::get_db_block]
  file delete $::marker_report
  detailed_route -output_drc $::marker_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  lassign [router_markers $::marker_report] marker_boxes marker_nets
  set round $first
  while {[llength $marker_boxes] && $round <= $last} {
    set reach [expr {[llength $marker_boxes] < 50 ? 0.0 : 2.0}]
    set nets [lsort -unique [concat $marker_nets [nets_near $marker_boxes $reach]]]
    set nets [lsearch -all -inline -not -regexp $nets {^z_}]
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    file delete $::marker_report
    set_thread_count 3
    detailed_route -output_drc $::marker_report -bottom_routing_layer M2 -top_routing_layer M7 -or_seed $round \
      -verbose 1
    set_thread_count $::env(THREADS)
    lappend ::eco_lines "marker repair, round $round: [llength $nets] nets routed again for [llength $marker_boxes] markers"
    lassign [router_markers $::marker_report] marker_boxes marker_nets
    incr round
  }
  lappend ::eco_lines "router markers besides the bond terminals': [llength $marker_boxes]"
  extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
  lappend ::eco_lines [eco_slacks "after the marker repair"]
  return [llength $marker_boxes]
}
set marker_count [repair_markers 1 8]

# LAST SETUP REPAIR
# Rerouting the markers' nets moves wires of settled nets too: on the tile of commit aa901bc it cost 3 ps of setup
# inside the local port. Setup is repaired once more on the new extraction, and the changed cells are placed and
# routed, with their own marker repair.
if {[worst_slack -max -corner ss] < 0} {
  set cells_last [cell_masters]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  unset_dont_touch $cluster_inputs
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc [string map {_func.sdc _shift.sdc} $env(SDC)]
  tile_limits
  repair_timing -hold -hold_margin $eco_hold_margin
  read_sdc $env(SDC)
  tile_limits
  set_dont_touch $cluster_inputs
  set changed [route_changes $cells_last]
  extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
  lappend eco_lines "last setup repair: $changed cells new or resized"
  lappend eco_lines [eco_slacks "after the last setup repair"]
  set marker_count [repair_markers 9 14]
}

# VT SHARE
# At most 32% of the tile's own cells may be SLVT. The placement and repairs took 35%, so the SLVT cells with the
# most setup slack go to their LVT twin, whose footprint and pins are the same, until 30% are left. Clock cells
# and the kept port and link buffers stay. A swap needs no new wire.
set slvt_aim 30.0
set slvt_floor 40.0                     ;# ps of setup slack at SS that a swapped cell must have
set logic_cells 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic_cells
  if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch]} continue
  set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL"} continue
  set slack {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$inst getName]]} {
      set clocked 1
    }
    set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$clocked || $slack eq "" || $slack < $slvt_floor} continue
  lappend candidates [list $inst $twin $slack]
}
set slvt_cells 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock] &&
      ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set swaps [expr {max(0, $slvt_cells - int($slvt_aim / 100.0 * $logic_cells))}]
set swapped 0
set swapped_from [dict create]
set slack_before_swaps [worst_slack -max -corner ss]
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  if {$swapped >= $swaps} break
  lassign $candidate inst twin slack
  dict set swapped_from [$inst getName] [$inst getMaster]
  $inst swapMaster $twin
  incr swapped
}
# Each swapped cell had the slack alone, but a path can run through several: on the tile of commit aa901bc one in
# the local port lost 9.5 ps to its swaps and missed setup by 6.1 ps. The swaps on every path that ends below the
# slack before the swaps (or 3 ps, if that is more) are taken back.
set swap_floor [expr {min(3.0, $slack_before_swaps)}]
set taken_back 0
for {set pass 0} {$pass < 10 && [worst_slack -max -corner ss] < $swap_floor} {incr pass} {
  set reverted 0
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -slack_max $swap_floor] {
    foreach point [get_property $path points] {
      regsub {/[^/]+$} [get_full_name [get_property $point pin]] {} name
      if {[dict exists $swapped_from $name]} {
        [$block findInst $name] swapMaster [dict get $swapped_from $name]
        dict unset swapped_from $name
        incr reverted
      }
    }
  }
  if {!$reverted} break
  incr taken_back $reverted
}
set swapped [expr {$swapped - $taken_back}]
lappend eco_lines "SLVT swaps taken back on paths below [format %.1f $swap_floor] ps: $taken_back"
lappend eco_lines [format "SLVT: %d of %d cells before, %d swapped to LVT (%d had %.0f ps of slack), %.1f%% after" \
  $slvt_cells $logic_cells $swapped [llength $candidates] $slvt_floor \
  [expr {100.0 * ($slvt_cells - $swapped) / $logic_cells}]]
lappend eco_lines [eco_slacks "after the SLVT swaps"]

set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
lappend eco_lines "cells resized: $resized, cells added: $added"

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
# This stage's layout replaces the route stage's final files, which the GDS, the picture and sign-off read.
write_stage tile_eco
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog -remove_cells [list TAPCELL* FILLER*] [file join $results final.v]

# FIGURES
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
set stage tile_eco
source [file join [file dirname [info script]] figures.tcl]
report_tile_paths [file join $results reports tile_eco.loops.txt]
set report [open [file join $results reports tile_eco.txt] a]
foreach line $eco_lines {
  puts $line
  puts $report $line
}
close $report
