source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]
source [file join [file dirname [info script]] tile_feeds.tcl]

read_tile_corners
read_db [file join $results tile_place.odb]
read_sdc $env(SDC)
tile_limits
source $env(KIT)/setRC.tcl
# The kit's barred cells stay out of every repair. Scan flops are barred only from synthesis, so they may be sized.
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
# Settings of the layout tool that OpenROAD has no command for
source $env(TILE_SETTINGS)

# PARTITION CLOCK PINS
# The tree builder would put the partitions on a macro tree of their own, and their flops came out 85 ps after
# the top's. Their clock pins are taken off clk here and fed from the root of the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set partition_clocks {}
foreach inst [macros] {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq $clock_net} {
    $iterm disconnect
    lappend partition_clocks $iterm
  }
}

# CLOCK TREE
# The partitions' tree cell: SLVT keeps the 5% derates on the insertion delay small.
set tree_buffer BUFx12f_ASAP7_75t_SL
set max_skew 25
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew $max_skew

set ::clock_tree_built 1
read_sdc $env(SDC)
tile_limits
estimate_parasitics -placement

# PARTITIONS ON THE TREE
# The clock enters at the south-west corner, and the far partitions' pins lie up to 260 um from the tree's root,
# so they can't be clocked ahead of the top's registers by their own insertion delay. Each partition gets a feed
# from the root instead, a chain of tree buffers 60 um apart along the arms, and then the partitions' feeds and
# the register tree are delayed, a buffer at a time at their roots, until all meet the latest of them.
set clock_root [[$block findBTerm clk] getNet]
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal]} {
    set register_root [$iterm getInst]
  }
}
lassign [$register_root getLocation] root_x root_y
set feed_spacing [dbu 60]
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set span_x [expr {[$box xMin] - $root_x}]
  set span_y [expr {[$box yMin] - $root_y}]
  set length [expr {abs($span_x) + abs($span_y)}]
  set count [expr {max(1, int(ceil(double($length) / $feed_spacing)))}]
  set net $clock_root
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($span_x)} {
      set x [expr {$root_x + ($span_x < 0 ? -$along : $along)}]
      set y $root_y
    } else {
      set x [expr {$root_x + $span_x}]
      set y [expr {$root_y + ($span_y < 0 ? -1 : 1) * ($along - abs($span_x))}]
    }
    lassign [tree_buffer_from $net $x $y] buffer net
  }
  $iterm connect $net
}
estimate_parasitics -placement
# The partitions lead the top by 6 ps. With the registers of both levels aligned, the north link's outputs met
# setup by 0 to 4 ps after the routed repair, where the partitions' inputs from the top kept 37 ps or more in flat
# timing, and an earlier partition also widens hold at the bond inputs.
set feed_lead 6.0
set balance_lines [balance_feeds ss {estimate_parasitics -placement} 6.0 $feed_lead]
global_connect
detailed_placement
estimate_parasitics -placement
foreach line $balance_lines {
  puts $line
}

# REPAIR
repair_design
repair_timing -setup
repair_tile_hold
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
set stage tile_cts
source [file join [file dirname [info script]] figures.tcl]
set report [open [file join $results reports tile_cts.clock.txt] w]
foreach line $balance_lines {
  puts $report $line
}
close $report
report_clock_skew -setup >> [file join $results reports tile_cts.clock.txt]
report_clock_skew -hold >> [file join $results reports tile_cts.clock.txt]
report_clock_latency >> [file join $results reports tile_cts.clock.txt]
report_tile_paths [file join $results reports tile_cts.loops.txt]

write_stage tile_cts
