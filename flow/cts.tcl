source [file join [file dirname [info script]] common.tcl]

read_stage place
# The kit's barred cells stay out of every repair. Scan flops are barred only from synthesis, so they may be sized.
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the next level sees one known pin load and drive.
# They are kept from the repairs, which would otherwise fold some into the logic or turn them into delay cells.
# Input buffers are BUFx4f. In xp_port legalizing sets one in five of them over 10 um from its pin, and the
# crossbar inputs cross the 40 um from their pins to the output registers beside the link pins.
# The placement's repair can put a hold buffer straight on a bond input, and buffer_ports then leaves that port
# without a buffer of its own, which a bond pin must have. Those hold buffers are taken out first, and the hold
# repairs below pad behind the port buffers. Other ports are left alone: in xp_port, taking such a buffer out as
# well cost 13 ps of setup on the link inputs, and sign-off's port buffer check passes there without it.
set port_hold_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || ![string match z_* [$bterm getName]]} continue
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match hold* $name]} {
      lappend port_hold_buffers $name
    }
  }
}
if {[llength $port_hold_buffers]} {
  puts "removing [llength $port_hold_buffers] hold buffers at input ports"
  remove_buffers {*}$port_hold_buffers
}
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_SL
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_SL
set_dont_touch [get_cells -quiet {input* output*}]
# A bond pin meets its port buffer alone, so the hold repairs buffer the bond inputs behind it.
foreach bterm [$block getBTerms] {
  if {[string match z_* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, which arrives well before the registers and costs
# hold buffers at every macro input. Their clock pins are taken off clk here and hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [macros] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend macro_clocks $iterm
    }
  }
}

# CLOCK TREE
# SLVT buffers: the 5% clock derates act on the whole insertion delay, which they cut from about 190 to 120 ps at SS.
set tree_buffer BUFx12f_ASAP7_75t_SL
set max_skew 25
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew $max_skew

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins. It copies the leaf buffer of the nearest register,
# with the same input net, so that the macro is clocked as that register is.
proc nearest_register_clock {block x y} {
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

set index 0
foreach inst [macros] {
  set pins [lsearch -all -inline -exact $macro_clocks [$inst findITerm wclk]]
  lappend pins {*}[lsearch -all -inline -exact $macro_clocks [$inst findITerm rclk]]
  if {$pins eq {}} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set register_clock [nearest_register_clock $block $x $y]
  set leaf [[$register_clock getNet] getFirstOutput]
  set leaf_buffer [$leaf getInst]
  set leaf_input {}
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $leaf_input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "macro [$inst getName]: clock from [$leaf_input getName] through [$buffer getName]"
  incr index
}

# GRANT REGISTERS ON A LATE LEAF
# An input budget launches at the reference register's late clock and is captured at the early clock, with no
# common path credited, so a register at the mean arrival loses 22 to 24 ps at SS. The registers behind sa_grant
# get one buffer after their leaf to make that up. Their own paths are internal and had 70 ps or more to spare.
set grant_registers {}
set visited {}
set nets [list [[$block findBTerm sa_grant] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[[$inst getMaster] isSequential]} {
      lappend grant_registers $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set grant_leaf [[[lindex $grant_registers 0] findITerm CLK] getNet]
set late_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clkbuf_grant]
set late_net [odb::dbNet_create $block clknet_grant]
$late_net setSigType CLOCK
foreach iterm [$late_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $grant_leaf
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $late_net
  }
}
set x 0
set y 0
foreach inst $grant_registers {
  [$inst findITerm CLK] connect $late_net
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
$late_buffer setLocation [expr {$x / [llength $grant_registers]}] [expr {$y / [llength $grant_registers]}]
$late_buffer setPlacementStatus PLACED
puts "grant registers: [llength $grant_registers] on [$late_net getName] from [$grant_leaf getName]"

global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# REPAIR
# Hold is repaired in both modes of the constraints, so that the scan chains' shift paths are repaired too. The
# macros' inputs need 50 ps of hold at every corner. Inputs that feed registers almost directly can't meet their
# setup budget at SS once they meet hold at FF, so hold is repaired without a margin, and wins.
set shift_sdc [string map {_func.sdc _shift.sdc} $env(SDC)]
repair_design
repair_timing -setup
repair_timing -hold
read_sdc $shift_sdc
repair_timing -hold
read_sdc $env(SDC)
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
set stage cts
source [file join [file dirname [info script]] figures.tcl]
report_clock_skew -setup > [file join $results reports cts.clock.txt]
report_clock_skew -hold >> [file join $results reports cts.clock.txt]
report_clock_latency >> [file join $results reports cts.clock.txt]
report_checks -corner ss -path_delay max -from [get_ports sa_grant] -format full_clock_expanded \
  >> [file join $results reports cts.clock.txt]

write_stage cts
