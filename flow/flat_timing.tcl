set_thread_count $env(THREADS)
set flat $env(FLAT)
set mode $env(MODE)
set routed $env(ROUTED)
set tree $env(TREE)

# LIBRARIES
# Setup and hold are both timed at both corners.
define_corners ss ff
foreach lib $env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $env(LIBS_FF) {
  read_liberty -corner ff $lib
}

# NETLISTS
# The top's netlist instantiates the partitions by module name, so their netlists make the hierarchy.
foreach level {xp_top xp_port xp_vport} {
  read_verilog [file join $flat $level.v]
}
link_design xp_top

# PARASITICS
# Each partition's extracted file is read once for every instance of it.
set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module in {xp_port xp_vport}} {
    lappend partitions [get_full_name $cell] $module
  }
}
if {[llength $partitions] != 10} {
  error "flat timing: found partition instances [dict keys $partitions], not four xp_port and one xp_vport"
}
read_spef [file join $flat xp_top.spef]
dict for {instance module} $partitions {
  read_spef -path $instance [file join $flat $module.spef]
}
set unannotated [string map {.rst .unannotated.txt} $env(REPORT)]
report_parasitic_annotation -report_unannotated > $unannotated

# CONSTRAINTS
# Once the top has its clock tree, every tree is timed as built. Before that the clocks stay ideal, since the
# top's clock nets would skew every boundary path.
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC)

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
}
set faults {}
foreach level {xp_top xp_port xp_vport} {
  set note [file join $flat $level.spef.faults]
  if {[file exists $note]} {
    set channel [open $note]
    lappend faults [string trim [read $channel]]
    close $channel
  }
}
foreach fault $faults {
  lappend lines "FAULTS: $fault. Its nets there are timed on approximate parasitics, so the run is no pass."
  lappend lines ""
}
proc ps {value} {
  format "%.1f" $value
}
lappend lines "======  ========  ========  ========  ========"
lappend lines "corner  setup     setup     hold      hold"
lappend lines "        WNS (ps)  TNS (ps)  WNS (ps)  TNS (ps)"
lappend lines "======  ========  ========  ========  ========"
set worst 0.0
foreach corner {ss ff} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set worst [expr {min($worst, $setup, $hold)}]
  set setup_total [total_negative_slack -max -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  lappend lines [format "%-6s  %8s  %8s  %8s  %8s" $corner [ps $setup] [ps $setup_total] [ps $hold] [ps $hold_total]]
}
lappend lines "======  ========  ========  ========  ========"
lappend lines ""

# BOUNDARY SLACK
# The worst setup slack at SS and hold slack at FF of the paths through each port of a partition instance, by
# direction and by port group. A group that no constrained path passes shows a dash.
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
    lappend by_side [format "%-9s  %-7s  %8s  %8s" $instance $side [worst_through $pins max ss] \
      [worst_through $pins min ff]]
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

set report [open $env(REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -corner ss -group_path_count 10 -format end > [string map {.rst .setup.txt} $env(REPORT)]
report_checks -path_delay min -corner ff -group_path_count 10 -format end > [string map {.rst .hold.txt} $env(REPORT)]

# VERDICT
if {[llength $faults]} {
  error "flat timing, $mode mode: parasitics extracted from a layout with faults, no pass"
}
if {!$routed} {
  error "flat timing, $mode mode: degraded run on an unrouted top, no pass"
}
if {$worst < 0} {
  error [format "flat timing, %s mode: worst slack %.1f ps" $mode $worst]
}
puts "flat timing, $mode mode: pass"
