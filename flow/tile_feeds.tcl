# CLOCK ARRIVALS
# Arrival of the rising clk edge at a pin or port, at one corner, midway between early and late as the top's mean
# arrival is taken. The late arrival alone put the partitions' registers about 9 ps later than they are, so the
# balance left them 20 to 35 ps before the top's in flat timing.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Clock insertion of a partition at SS. Its view session wrote the mean arrival at its registers with an ideal
# clock edge, and its view's earliest tree path gives what a real edge adds, at the fourth slew of the table
# (20 ps), which is near the slew that the tree gives at the partitions' pins. A trial's abstract has no mean, and
# takes the midway between the early (registers) and late (macros) tree paths at that slew instead, which read 5
# to 10 ps over the registers' mean in flat timing and left the partitions' registers early.
proc view_insertion {part} {
  set channel [open [partition_view $part _slow.lib]]
  set text [read $channel]
  close $channel
  set rows {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[^\"\]+)\""
    if {![regexp $pattern $text -> row]} {
      error "$part: no $type in its view"
    }
    lappend rows [split $row ,]
  }
  lassign $rows early late
  set measured [partition_view $part _slow.clock]
  if {[file exists $measured]} {
    set channel [open $measured]
    set mean [string trim [read $channel]]
    close $channel
    return [expr {$mean + [lindex $early 3] - [lindex $early 0]}]
  }
  expr {([lindex $early 3] + [lindex $late 3]) / 2}
}

# FEEDS
# A tree buffer at x y that drives a new clock net from the given one, returned as {buffer net}
proc tree_buffer_from {net x y} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst clkbuf_feed_$index] ne "NULL" || [$block findNet clknet_feed_$index] ne "NULL"} {
    incr index
  }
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

# The first cell of the branch that ends at an input pin: the branch is a chain of single loads back to the net
# where the clock forks, and its head is the chain's cell on that net
proc branch_head {iterm} {
  set net [$iterm getNet]
  set head {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set head [$driver getInst]
    set input [lindex [lmap pin [$head getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set net [$input getNet]
    if {[llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] > 1} {
      break
    }
  }
  if {$head eq ""} {
    error "no clock branch ends at [[$iterm getInst] getName]"
  }
  return $head
}

# BALANCE
# The partitions' registers (clock pin plus the view's insertion) and the top's registers (their mean, which
# moves with the register tree's root) are brought within the tolerance of the latest of them, a buffer at a time
# at the head of each branch. The partitions are aimed the given lead before the top's registers. The parasitics
# are estimated again after each buffer by the given command. Returns the report lines.
proc balance_feeds {corner estimate tolerance lead} {
  set feeds [dict create]
  foreach inst [macros] {
    set iterm [$inst findITerm clk]
    dict set feeds [$inst getName] [list [branch_head $iterm] [view_insertion [[$inst getMaster] getName]]]
  }
  set heads [lmap feed [dict values $feeds] {lindex $feed 0}]
  set fork [[lindex [lmap pin [[lindex $heads 0] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  set register_roots {}
  foreach iterm [$fork getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $heads} {
      lappend register_roots [$iterm getInst]
    }
  }
  if {[llength $register_roots] != 1} {
    error "the clock fork [$fork getName] has [llength $register_roots] branches besides the partitions' feeds"
  }
  set register_root [lindex $register_roots 0]

  set top_arrival [mean_clock_arrival clk $corner]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set sample [get_pins [$inst getName]/CLK]
      break
    }
  }
  set sample_arrival [rise_arrival $sample $corner]
  set registers_at {expr {$top_arrival + [rise_arrival $sample $corner] - $sample_arrival}}
  set partition_at {expr {[rise_arrival [get_pins $name/clk] $corner] + [lindex [dict get $feeds $name] 1]}}

  set lines {}
  set aim [eval $registers_at]
  dict for {name feed} $feeds {
    lappend lines [format "%s: registers at %.1f ps before balancing" $name [eval $partition_at]]
    set aim [expr {max($aim, [eval $partition_at] + $lead)}]
  }
  lappend lines [format "top registers at %.1f ps before balancing" [eval $registers_at]]
  set added 0
  dict for {name feed} $feeds {
    set head [lindex $feed 0]
    while {[eval $partition_at] + $lead < $aim - $tolerance && $added < 100} {
      set head [delay_branch $head]
      incr added
      eval $estimate
    }
  }
  while {[eval $registers_at] < $aim - $tolerance && $added < 100} {
    set register_root [delay_branch $register_root]
    incr added
    eval $estimate
  }
  lappend lines [format "aim %.1f ps at %s, partitions %.1f ps before it, %d delay buffers; top registers at %.1f ps" \
    $aim $corner $lead $added \
    [eval $registers_at]]
  dict for {name feed} $feeds {
    lappend lines [format "%s: clock pin at %.1f ps, its registers at %.1f ps (insertion %.1f)" $name \
      [rise_arrival [get_pins $name/clk] $corner] [eval $partition_at] [lindex $feed 1]]
  }
  return $lines
}
