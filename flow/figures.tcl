# COUNTS
set block [ord::get_db_block]

set cells 0
set logic 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]

proc vt_count {block tag} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "*_ASAP7_75t_$tag" $name] && ![string match FILLER* $name]} {
      incr count
    }
  }
  return $count
}

# REPORT
# Printed and written to reports/STAGE.txt, with the worst paths beside it
set lines {}
lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
lappend lines [format "cells %d (scan flops %d), taps %d, macros %d" $cells $flops $taps [llength [macros]]]
lappend lines [format "Vt: RVT %d, LVT %d, SLVT %d (%.1f%%)" [vt_count $block R] [vt_count $block L] \
  [vt_count $block SL] [expr {100.0 * [vt_count $block SL] / $cells}]]
lappend lines [format "area: cells and taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "setup at ss: wns %.1f ps, tns %.1f ps" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
lappend lines [format "hold at ff: worst %.1f ps, tns %.1f ps" \
  [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]

file mkdir [file join $results reports]
set report [open [file join $results reports $stage.txt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -format end > [file join $results reports $stage.setup.txt]
report_checks -corner ss -path_delay max -group_path_count 10 -fields {fanout cap slew} >> [file join $results reports $stage.setup.txt]
report_checks -corner ff -path_delay min -group_path_count 10 > [file join $results reports $stage.hold.txt]
