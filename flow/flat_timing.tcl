source [file join [file dirname [info script]] flat_design.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc ps {value} {
  format "%.1f" $value
}

# ANNOTATION
# A driver without parasitics is timed on an estimate. Only drivers whose net has no load may go without.
set unannotated_file [string map {.rst .unannotated.txt} $env(REPORT)]
report_parasitic_annotation -report_unannotated > $unannotated_file
set channel [open $unannotated_file]
set annotation [split [read $channel] \n]
close $channel
set counted 0
set loaded {}
foreach line $annotation {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr counted
    if {$kind eq "partially unannotated" && $count > 0} {
      fail "$count drivers are annotated only in part"
    }
    continue
  }
  set pin [get_pins -quiet $line]
  if {![llength $pin]} {
    set pin [get_ports -quiet $line]
  }
  if {![llength $pin]} {
    fail "unread line of the annotation report: $line"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 ||
      [llength [get_ports -quiet -of_objects $net]])} {
    lappend loaded $line
  }
}
if {$counted != 2} {
  fail "the annotation report has not both of its counts"
}
if {[llength $loaded]} {
  fail "nets with loads but no parasitics, timed on estimates: [llength $loaded]\
 ([join [lrange $loaded 0 2] ", "])"
}

# SUMMARY
set lines {}
lappend lines "Flat timing of xp_top, $mode mode"
lappend lines ""
if {!$routed} {
  lappend lines "DEGRADED: the top is not routed, so its wires are estimated from $env(TOP_DATABASE)."
  lappend lines [expr {$tree ? "The clocks run through the trees as built." :
    "The clocks are ideal, since the top has no clock tree yet."}]
  lappend lines "These figures are estimates and no pass. The partitions are extracted from their routes."
  lappend lines ""
  fail "the top is not routed, so its parasitics are estimates"
}
foreach fault $faults {
  lappend lines "FAULTS: $fault. Its nets there are timed on approximate parasitics, so the run is no pass."
  lappend lines ""
  fail "extraction met layout faults: $fault"
}
lappend lines "======  ========  ========  ========  ========"
lappend lines "corner  setup     setup     hold      hold"
lappend lines "        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)"
lappend lines "======  ========  ========  ========  ========"
foreach corner {ss ff} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set setup_total [total_negative_slack -max -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  lappend lines [format "%-6s  %8s  %8s  %8s  %8s" $corner [ps $setup] [ps $setup_total] [ps $hold] [ps $hold_total]]
  foreach check {setup hold} slack [list $setup $hold] {
    # No path at all leaves the worst slack at the timer's infinity.
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "no $check path at $corner"
    } elseif {$slack < 0} {
      fail "$check at $corner misses by [ps [expr {-$slack}]] ps"
    }
  }
}
lappend lines "======  ========  ========  ========  ========"
lappend lines ""

# BOUNDARY SLACK
# The worst setup slack at SS and hold slack at FF of the paths through each port of a partition instance, by
# direction and by port group. A group that no constrained path passes shows a dash. Every instance must have
# constrained paths through both its inputs and its outputs.
proc worst_through {pins delay corner} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "-" : [ps $worst]}
}
set by_side {}
set by_group {}
dict for {instance module} $partitions {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    regsub {\[\d+\]$} $port "" group
    if {$group eq "clk"} continue
    set direction [get_property $pin direction]
    dict lappend groups [list $direction $group] $pin
  }
  foreach direction {input output} side {inputs outputs} {
    set pins {}
    dict for {key members} $groups {
      if {[lindex $key 0] eq $direction} {
        lappend pins {*}$members
      }
    }
    set setup [worst_through $pins max ss]
    set hold [worst_through $pins min ff]
    lappend by_side [format "%-9s  %-7s  %8s  %8s" $instance $side $setup $hold]
    foreach check {setup hold} worst [list $setup $hold] {
      if {$worst eq "-"} {
        fail "$instance has no constrained $check path through its $side"
      }
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key direction group
    set pins [dict get $groups $key]
    lappend by_group [format "%-9s  %-6s  %-12s  %8s  %8s" $instance $direction $group \
      [worst_through $pins max ss] [worst_through $pins min ff]]
  }
}
lappend lines "=========  =======  ========  ========"
lappend lines "instance   ports    setup at  hold at"
lappend lines "                    SS (ps)   FF (ps)"
lappend lines "=========  =======  ========  ========"
lappend lines {*}$by_side
lappend lines "=========  =======  ========  ========"
lappend lines ""
lappend lines "=========  ======  ============  ========  ========"
lappend lines "instance   side    ports         setup at  hold at"
lappend lines "                                 SS (ps)   FF (ps)"
lappend lines "=========  ======  ============  ========  ========"
lappend lines {*}$by_group
lappend lines "=========  ======  ============  ========  ========"
lappend lines ""

# TILE PORTS
# The worst setup slack at SS and hold slack at FF of the paths from each input group and to each output group of
# the tile, so that the top's own budgets can be read beside the partitions'.
set port_groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name "" group
  if {$group in {clk pclk}} continue
  dict lappend port_groups [list [get_property $port direction] $group] $port
}
set by_port {}
foreach key [lsort [dict keys $port_groups]] {
  lassign $key direction group
  set ports [dict get $port_groups $key]
  set setup "-"
  set hold "-"
  foreach check {setup hold} delay {max min} corner {ss ff} {
    set worst ""
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $side $ports -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      set $check [ps $worst]
    }
  }
  lappend by_port [format "%-6s  %-14s  %8s  %8s" $direction $group $setup $hold]
}
lappend lines "======  ==============  ========  ========"
lappend lines "tile    ports           setup at  hold at"
lappend lines "                        SS (ps)   FF (ps)"
lappend lines "======  ==============  ========  ========"
lappend lines {*}$by_port
lappend lines "======  ==============  ========  ========"
lappend lines ""

# PATHS
set setup_file [string map {.rst .setup.txt} $env(REPORT)]
set hold_file [string map {.rst .hold.txt} $env(REPORT)]
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $setup_file
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $hold_file
foreach file [list $setup_file $hold_file] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string trim $text] eq "" || [string match "*No paths found*" $text]} {
    fail "[file tail $file] lists no path"
  }
}

# VERDICT
# The report ends on its verdict line, which the Makefile reads, so a run that stops early never passes.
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
  puts $line
  puts $report $line
}
close $report
if {[llength $failures]} {
  error "flat timing, $mode mode: [llength $failures] failures"
}
puts "flat timing, $mode mode: pass"
