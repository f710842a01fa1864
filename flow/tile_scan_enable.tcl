# PORT BUFFER
set enable_root ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
    set enable_root [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$enable_root eq ""} {
  error "scan enable: scan_en reaches no port buffer"
}

# SINKS
# scan_en is held by case analysis in both modes, so the repairs see no slew on it, and the buffers and inverters
# that they put on it are taken out. Their loads become the tree's sinks. A sink behind an odd count of inverters
# would have had its enable inverted, so it stops the stage.
set enable_sinks {}
set enable_partition_sinks {}
set enable_removed {}
set pending [list $enable_root 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} [$master getName] -> kind] && ![$inst isDoNotTouch]} {
      lappend enable_removed $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      continue
    }
    if {$inverted} {
      error "scan enable: [$inst getName]/$pin sits behind an odd count of inverters"
    }
    if {[string match SDFH* [$master getName]] && $pin eq "SE"} {
      lappend enable_sinks $iterm
    } elseif {[$master isBlock] && $pin eq "scan_en"} {
      lappend enable_partition_sinks $iterm
    } else {
      error "scan enable: [$inst getName]/$pin ([$master getName]) is neither a scan enable nor a partition's\
        scan_en"
    }
  }
}

foreach iterm [concat $enable_sinks $enable_partition_sinks] {
  $iterm disconnect
}
foreach inst $enable_removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable: [llength $enable_sinks] scan enables and [llength $enable_partition_sinks] partition pins,\
  [llength $enable_removed] buffers and inverters of the repairs removed"

# GROUPING
# Items are {x y iterm}. A set is cut at the median along the longer side of its box until each part holds at
# most limit items, which gives parts of equal count that follow the density of the sinks.
proc enable_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set parts [expr {([llength $items] + $limit - 1) / $limit}]
  set cut [expr {[llength $items] * ($parts / 2) / $parts}]
  concat [enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [enable_groups [lrange $sorted $cut end] $limit]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer of the given master at the centre of each group, driving a new net to the group's inputs. The
# buffers' inputs are returned as the items of the level above.
proc enable_level {groups level master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set index [llength [lsearch -all $::enable_buffers scan_enable_buffer_${level}_*]]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend ::enable_buffers [$buffer getName]
    lappend ::enable_nets [$net getName]
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  return $inputs
}

# LEAVES
# A leaf drives at most 32 scan enables of 1.02 fF, so with the wire of its cluster it carries about 45 fF. A
# partition's scan_en pin loads 20 to 26 fF alone, as much as a whole cluster, so each gets a leaf of its own
# beside the pin.
set enable_leaf_sinks 32
set enable_leaf_master BUFx8_ASAP7_75t_R
set enable_partition_master BUFx6f_ASAP7_75t_R
set enable_buffers {}
set enable_nets {}
set items [lmap iterm $enable_sinks {concat [iterm_centre $iterm] $iterm}]
set leaves [enable_level [enable_groups $items $enable_leaf_sinks] 1 $enable_leaf_master]
set partition_leaves [lmap iterm $enable_partition_sinks {
  list [concat [iterm_centre $iterm] $iterm]
}]
set items [concat $leaves [enable_level $partition_leaves 1 $enable_partition_master]]
set enable_level_rows [list [list 1 0 [llength $leaves] $enable_leaf_master] \
  [list 1 [llength $leaves] [llength $partition_leaves] $enable_partition_master]]

# BRANCHES AND ROOT
# The levels above share one fanout, the smallest that reaches a single root in as many levels as a fanout of 8
# needs.
set enable_branch_master BUFx6f_ASAP7_75t_R
set enable_root_master BUFx16f_ASAP7_75t_R
set levels_above 1
while {8 ** $levels_above < [llength $items]} {
  incr levels_above
}
set enable_fanout 2
while {$enable_fanout ** $levels_above < [llength $items]} {
  incr enable_fanout
}
set level 1
while {[llength $items] > 1} {
  incr level
  set groups [enable_groups $items $enable_fanout]
  set master [expr {[llength $groups] == 1 ? $enable_root_master : $enable_branch_master}]
  set items [enable_level $groups $level $master]
  lappend enable_level_rows [list $level 0 [llength $items] $master]
}
[lindex $items 0 2] connect $enable_root

global_connect
detailed_placement
set_dont_touch [get_cells $enable_buffers]
set_dont_touch [get_nets [concat [$enable_root getName] $enable_nets]]

# REPORT
# The tree is timed with scan_en free, since a held net shows no slew.
set ::scan_free 1
read_sdc $env(SDC)
tile_limits
estimate_parasitics -placement
set enable_lines [list "scan enable tree: [llength $enable_buffers] buffers in $level levels,\
  fanout $enable_fanout above the leaves"]
set worst_pins [dict create SE 0.0 scan_en 0.0]
foreach entry [lreverse $enable_level_rows] {
  lassign $entry level first count master
  set worst_slew 0.0
  set worst_load 0.0
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [get_nets scan_enable_net_${level}_$index]
    set worst_load [expr {max($worst_load, [$net capacitance [sta::cmd_corner] max])}]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      set name [lindex [split [get_full_name $pin] /] end]
      if {[dict exists $worst_pins $name]} {
        dict set worst_pins $name [expr {max([dict get $worst_pins $name], $slew)}]
      }
    }
  }
  lappend enable_lines [format "  level %d: %3d x %-20s load up to %5.1f fF, slew at its loads up to %5.1f ps" \
    $level $count $master [expr {$worst_load * 1e15}] $worst_slew]
}
set root_pin [get_pins [lindex $enable_buffers end]/A]
lappend enable_lines [format "  port buffer: load %5.1f fF, slew at the root %5.1f ps" \
  [expr {[[get_nets [$enable_root getName]] capacitance [sta::cmd_corner] max] * 1e15}] \
  [get_property $root_pin slew_max]]
lappend enable_lines [format "  worst slew at a scan enable %.1f ps, at a partition's scan_en %.1f ps" \
  [dict get $worst_pins SE] [dict get $worst_pins scan_en]]
unset ::scan_free
read_sdc $env(SDC)
tile_limits

file mkdir [file join $results reports]
set report [open [file join $results reports tile_scan_enable.txt] w]
foreach line $enable_lines {
  puts $line
  puts $report $line
}
close $report
