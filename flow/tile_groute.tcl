source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

read_tile_stage tile_place
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# Overflow is accepted here so that its places can be counted.
file mkdir [file join $results reports]
set congestion [file join $results reports tile_groute.congestion.rpt]
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose

# REGIONS
# The north arm is counted in two parts: over xp_vport, and the strip above it.
lassign [dict get [tile_regions] centre] x0 y0 x1 y1
set strip_bottom [microns [[[lindex [partition_insts xp_vport] 0] getBBox] yMax]]

# OVERFLOW BY REGION
# The router's report has one marker for each gcell edge short of tracks. Without overflow it writes none.
set overflow [dict create centre 0 north 0 strip 0 east 0 south 0 west 0 partitions 0]
if {![file exists $congestion]} {
  close [open $congestion w]
}
set markers [open $congestion]
set excess 0
while {[gets $markers line] >= 0} {
  regexp {congestion:(\d+)} $line -> excess
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> bx0 by0 bx1 by1]} {
    set y [expr {($by0 + $by1) / 2}]
    set region [region_of [expr {($bx0 + $bx1) / 2}] $y]
    if {$region eq "north" && $y > $strip_bottom} {
      set region strip
    }
    dict incr overflow $region $excess
  }
}
close $markers

# CROSSINGS OF THE CENTRE
# Nets whose routes cross each side of the centre, against the tracks of the layers that run across that side
set crossing [dict create west {} east {} south {} north {}]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set vertical [expr {[[$guide getLayer] getDirection] eq "VERTICAL"}]
    set gx0 [microns [$box xMin]]
    set gx1 [microns [$box xMax]]
    set gy0 [microns [$box yMin]]
    set gy1 [microns [$box yMax]]
    foreach {name line} [list west $x0 east $x1] {
      if {!$vertical && $gx0 < $line && $gx1 > $line && $gy1 > $y0 && $gy0 < $y1} {
        dict lappend crossing $name [$net getName]
      }
    }
    foreach {name line} [list south $y0 north $y1] {
      if {$vertical && $gy0 < $line && $gy1 > $line && $gx1 > $x0 && $gx0 < $x1} {
        dict lappend crossing $name [$net getName]
      }
    }
  }
}
proc side_tracks {direction low high} {
  set count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < 2 || $level > $::top_signal_level} continue
    if {[$layer getDirection] ne $direction} continue
    set tracks [[ord::get_db_block] findTrackGrid $layer]
    set coordinates [expr {$direction eq "VERTICAL" ? [$tracks getGridX] : [$tracks getGridY]}]
    foreach coordinate [lsort -integer -unique $coordinates] {
      if {[microns $coordinate] > $low && [microns $coordinate] < $high} {
        incr count
      }
    }
  }
  return $count
}

# REPORT
set lines [list [format "overflow: %d tracks in all" [tcl::mathop::+ {*}[dict values $overflow]]]]
dict for {name count} $overflow {
  lappend lines [format "  %-10s %6d" $name $count]
}
lappend lines [format "centre %.2f to %.2f by %.2f to %.2f um; nets across each side, against the tracks there:" \
  $x0 $x1 $y0 $y1]
foreach name {north east south west} {
  set direction [expr {$name in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  set span [expr {$name in {north south} ? [list $x0 $x1] : [list $y0 $y1]}]
  lappend lines [format "  %-10s %6d nets, %6d tracks" $name [llength [lsort -unique [dict get $crossing $name]]] \
    [side_tracks $direction {*}$span]]
}
estimate_parasitics -global_routing
lappend lines [format "setup at ss after global route: wns %.1f ps, tns %.1f ps" [worst_slack -max] \
  [total_negative_slack -max]]
set report [open [file join $results reports tile_groute.txt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_tile_paths [file join $results reports tile_groute.loops.txt]

write_stage tile_groute
