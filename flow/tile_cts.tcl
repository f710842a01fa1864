source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tile.tcl]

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

# CLOCK ARRIVALS
# Late arrival of the rising clk edge at a pin or port, at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $late
}

# Clock insertion of a partition at SS, from its view: midway between the early (registers) and late (macros)
# tree paths, at the fourth slew of the table, which is near the slew that the tree gives.
proc view_insertion {part} {
  set channel [open [partition_view $part _slow.lib]]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[^\"\]+)\""
    if {![regexp $pattern $text -> row]} {
      error "$part: no $type in its view"
    }
    lappend values [lindex [split $row ,] 3]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# FEEDS
# A tree buffer at x y that drives a new clock net from the given one, returned as {buffer net}
set feed_buffers 0
proc tree_buffer_from {net x y} {
  set block [ord::get_db_block]
  set index [incr ::feed_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_buffer] clkbuf_feed_$index]
  set output [odb::dbNet_create $block clknet_feed_$index]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list $buffer $output
}

# One more buffer ahead of the first cell of a branch, which makes the branch later by a buffer's delay. The new
# buffer becomes the branch's first cell.
proc delay_branch {head} {
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lassign [$head getLocation] x y
  lassign [tree_buffer_from [$input getNet] $x $y] buffer net
  $input disconnect
  $input connect $net
  return $buffer
}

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
set feeds [dict create]
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set span_x [expr {[$box xMin] - $root_x}]
  set span_y [expr {[$box yMin] - $root_y}]
  set length [expr {abs($span_x) + abs($span_y)}]
  set count [expr {max(1, int(ceil(double($length) / $feed_spacing)))}]
  set net $clock_root
  set head {}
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
    if {$head eq ""} {
      set head $buffer
    }
  }
  $iterm connect $net
  dict set feeds [$inst getName] [list $head [view_insertion [[$inst getMaster] getName]]]
}
estimate_parasitics -placement

# The top's registers as a whole follow one of them, since the whole register tree moves with its root.
set top_arrival [mean_clock_arrival clk ss]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set sample [get_pins [$inst getName]/CLK]
    break
  }
}
set sample_arrival [rise_arrival $sample ss]
proc registers_at {} {
  expr {$::top_arrival + [rise_arrival $::sample ss] - $::sample_arrival}
}
proc partition_at {name} {
  expr {[rise_arrival [get_pins $name/clk] ss] + [lindex [dict get $::feeds $name] 1]}
}

set aim [registers_at]
dict for {name feed} $feeds {
  set aim [expr {max($aim, [partition_at $name])}]
}
set tolerance 6.0
set added 0
dict for {name feed} $feeds {
  lassign $feed head insertion
  while {[partition_at $name] < $aim - $tolerance && $added < 100} {
    set head [delay_branch $head]
    incr added
    estimate_parasitics -placement
  }
}
while {[registers_at] < $aim - $tolerance && $added < 100} {
  set register_root [delay_branch $register_root]
  incr added
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
set balance_lines [list [format "aim %.1f ps at SS, %d delay buffers; registers at %.1f ps (mean %.1f before)" \
  $aim $added [registers_at] $top_arrival]]
dict for {name feed} $feeds {
  lappend balance_lines [format "%s: clock pin at %.1f ps at SS, its registers at %.1f ps (insertion %.1f)" $name \
    [rise_arrival [get_pins $name/clk] ss] [partition_at $name] [lindex $feed 1]]
}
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
