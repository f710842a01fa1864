source [file join [file dirname [info script]] flat_design.tcl]

# BOUND
# Every register of a boundary path group must be clocked within this window of the reference register that its
# level's budgets count from, and each partition instance's reference within it of the top's, at SS and FF. It is
# the tighter of the specification's two windows for registers on port paths in ASAP7 (30 ps, and 5% of the
# 888.8 ps period). The budgets of the two sides of a boundary add up to the whole period only if both references
# see the same edge.
set window 30.0
set corners {ss ff}

# Boundary path groups, by the interfaces of the budgets
set interfaces {
  {link input} {rx_valid rx_vc rx_flit z_rx_valid z_rx_vc z_rx_flit z_tx_credit}
  {link output} {rx_credit tx_valid tx_vc tx_flit z_rx_credit z_tx_valid z_tx_vc z_tx_flit}
  {crossbar input} {xb_in_valid xb_in_vc xb_in_flit}
  {crossbar output} {xb_out_flit}
  {allocator grant} {sa_grant}
  {allocator request} {sa_req_valid sa_req_vc sa_req_port}
}
set top_interfaces {
  {local input} {loc_rx_valid loc_rx_vc loc_rx_flit loc_tx_credit}
  {local output} {loc_rx_credit loc_tx_valid loc_tx_vc loc_tx_flit}
  {cluster input} {clu_req_in clu_rdata_in}
  {cluster output} {clu_req_out clu_rdata_out}
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc ps {value} {
  format "%.1f" $value
}

if {!$routed || !$tree} {
  fail "the top is not routed with its clock tree, so its clock arrivals are not those of the layout"
}
foreach fault $faults {
  fail "extraction met layout faults, so some nets are timed on approximate parasitics: $fault"
}

# {early late} of clk's rising edge at a pin, at each corner
proc arrivals {pin} {
  set times {}
  foreach corner $::corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      return {}
    }
    lappend times [list $early $late]
  }
  return $times
}

proc middle {times index} {
  lassign [lindex $times $index] early late
  expr {($early + $late) / 2}
}

# REGISTERS
# Each rising-edge register by level, the macros left out as the budgets' reference leaves them out
set level_of [dict create]
set arrival [dict create]
set members [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set register [get_full_name [get_cells -of_objects $pin]]
  set level top
  regexp {^([^/]+)/} $register -> level
  if {![dict exists $partitions $level]} {
    set level top
  }
  set times [arrivals $pin]
  if {![llength $times]} {
    fail "no arrival of clk's rising edge at $register"
    continue
  }
  dict set level_of $register $level
  dict set arrival $register $times
  dict lappend members $level $register
}
if {[lsort [dict keys $members]] ne [lsort [concat top [dict keys $partitions]]]} {
  error "flat clocks: registers found in [lsort [dict keys $members]], not in the top and every partition instance"
}

# REFERENCES
# As the budgets' reference pin: the register whose arrival lies nearest its level's mean at every corner
set reference [dict create]
dict for {level registers} $members {
  set means {}
  foreach index {0 1} {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [middle [dict get $arrival $register] $index]}]
    }
    lappend means [expr {$total / [llength $registers]}]
  }
  set best ""
  foreach register [lsort $registers] {
    set off 0.0
    foreach index {0 1} mean $means {
      set off [expr {max($off, abs([middle [dict get $arrival $register] $index] - $mean))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $register
      set best_off $off
    }
  }
  dict set reference $level [list $best $means]
}

proc offset {register index} {
  set level [dict get $::level_of $register]
  set reference [lindex [dict get $::reference $level] 0]
  expr {[middle [dict get $::arrival $register] $index] - [middle [dict get $::arrival $reference] $index]}
}

set lines {}
lappend lines "Clock arrival across the levels, $mode mode"
lappend lines ""
lappend lines "Arrival of clk's rising edge at each register's clock pin from the tile's clk port, midway between"
lappend lines "early and late. Every register of a boundary group must lie within [ps $window] ps of its level's"
lappend lines "reference register, and every partition's reference within [ps $window] ps of the top's."
lappend lines ""
lappend lines "=========  ======  =========  ========  ========  =========  =========  ======================================"
lappend lines "level      corner  registers  clk pin   mean      reference  reference  reference register"
lappend lines "                              (ps)      (ps)      (ps)       less the"
lappend lines "                                                             top's (ps)"
lappend lines "=========  ======  =========  ========  ========  =========  =========  ======================================"
set top_reference [lindex [dict get $reference top] 0]
set clock_pin_arrival [dict create]
foreach level [concat top [lsort [dict keys $partitions]]] {
  lassign [dict get $reference $level] register means
  set pin_times [arrivals [expr {$level eq "top" ? [get_ports clk] : [get_pins $level/clk]}]]
  if {![llength $pin_times]} {
    error "flat clocks: no arrival of clk at the clock pin of $level"
  }
  dict set clock_pin_arrival $level $pin_times
  foreach corner $corners index {0 1} {
    set time [middle [dict get $arrival $register] $index]
    set apart [expr {$time - [middle [dict get $arrival $top_reference] $index]}]
    set pin_time [ps [middle $pin_times $index]]
    lappend lines [format "%-9s  %-6s  %9d  %8s  %8s  %9s  %9s  %s" $level $corner \
      [llength [dict get $members $level]] $pin_time [ps [lindex $means $index]] [ps $time] [ps $apart] $register]
    if {abs($apart) > $window} {
      fail "$level's reference register is clocked [ps $apart] ps from the top's at $corner"
    }
  }
}
lappend lines "=========  ======  =========  ========  ========  =========  =========  ======================================"
lappend lines ""

# BOUNDARY GROUPS
# For each interface of each instance: the instance's own registers behind its pins and the registers on the far
# side that meet them (in the top, in other instances, or in the same one across the allocator loop), each
# against its own level's reference, the own ones against the top's reference too, and the spread of capture
# less launch.
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::arrival $register]} {
      dict set found $register 1
    }
  }
  dict keys $found
}

proc range_of {values} {
  if {![llength $values]} {
    return "-"
  }
  return "[ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]]"
}

set rule "=========  =================  ======  =====  ===============  =============  =============  =====  =============  =============="
lappend lines $rule
lappend lines "instance   interface          corner  own    own arrival      own from its   own from the   far    far side from  capture less"
lappend lines "                                     regs   (ps)             reference      top's          regs   theirs (ps)    launch (ps)"
lappend lines "                                                              (ps)           reference (ps)"
lappend lines $rule
set groups {}
dict for {instance module} $partitions {
  foreach {interface names} $interfaces {
    set pins {}
    foreach name $names {
      lappend pins {*}[get_pins -quiet [list $instance/$name $instance/$name\[*\]]]
    }
    if {[llength $pins]} {
      lappend groups $instance $interface $pins
    }
  }
}
foreach {interface names} $top_interfaces {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_ports -quiet [list $name $name\[*\]]]
  }
  if {![llength $pins]} {
    fail "the top has no ports of its $interface"
    continue
  }
  lappend groups top $interface $pins
}

foreach {instance interface pins} $groups {
  set input [expr {[get_property [lindex $pins 0] direction] eq "input"}]
  set ahead [registers_of [get_fanin -to $pins -startpoints_only]]
  set behind [registers_of [get_fanout -from $pins -endpoints_only]]
  set own {}
  foreach register [expr {$input ? $behind : $ahead}] {
    if {[dict get $level_of $register] eq $instance} {
      lappend own $register
    }
  }
  set far [expr {$instance eq "top" ? {} : ($input ? $ahead : $behind)}]
  if {![llength $own]} {
    fail "$instance $interface: no register of its own behind its pins"
    continue
  }
  set launch [expr {$input ? $far : $own}]
  set capture [expr {$input ? $own : $far}]
  foreach corner $corners index {0 1} {
    set own_offsets [lmap register $own {offset $register $index}]
    set far_offsets [lmap register $far {offset $register $index}]
    set spread "-"
    if {[llength $launch] && [llength $capture]} {
      set launch_times [lmap register $launch {middle [dict get $arrival $register] $index}]
      set capture_times [lmap register $capture {middle [dict get $arrival $register] $index}]
      set spread "[ps [expr {[tcl::mathfunc::min {*}$capture_times] - [tcl::mathfunc::max {*}$launch_times]}]] to\
 [ps [expr {[tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$launch_times]}]]"
    }
    set own_times [lmap register $own {middle [dict get $arrival $register] $index}]
    set top_time [middle [dict get $arrival $top_reference] $index]
    lappend lines [format "%-9s  %-17s  %-6s  %5d  %15s  %13s  %13s  %5d  %13s  %14s" $instance $interface $corner \
      [llength $own] [range_of $own_times] [range_of $own_offsets] \
      [range_of [lmap time $own_times {expr {$time - $top_time}}]] [llength $far] [range_of $far_offsets] $spread]
    foreach side [list $own $far] offsets [list $own_offsets $far_offsets] {
      foreach register $side value $offsets {
        if {abs($value) > $window} {
          fail "$instance $interface at $corner: $register is clocked [ps $value] ps from its reference"
          break
        }
      }
    }
  }
}
lappend lines $rule
lappend lines ""

# VERDICT
# The report ends on its verdict, which the Makefile reads, so a run that stops early never passes.
if {[llength $failures]} {
  lappend lines "Verdict: fail"
  lappend lines ""
  foreach failure $failures {
    lappend lines "* $failure"
  }
} else {
  lappend lines "Verdict: pass"
}
set report [open $env(REPORT) w]
foreach line $lines {
  puts $report $line
}
close $report
if {[llength $failures]} {
  error "flat clocks: [llength $failures] failures"
}
puts "flat clocks: pass"
