source [file join [file dirname [info script]] common.tcl]

# ECO ON THE ROUTED LAYOUT
# The last setup misses of a partition are a few picoseconds on paths of one or two gates behind a port buffer
# (crossbar data and grant into their registers, link data out of them). They are repaired on the routed layout
# with extracted parasitics, so that the rest of the layout and its wires stay as they are.
set ::clock_tree_built 1
read_stage route
set_dont_use [lsearch -all -inline -not $env(DONT_USE) SDF*]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set shift_sdc [string map {_func.sdc _shift.sdc} $env(SDC)]
file mkdir [file join $results reports]

proc eco_slacks {label} {
  set line [format "%s: setup at ss %.1f ps (tns %.1f ps), hold at ff %.1f ps" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
  puts $line
  return $line
}

extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
set eco_lines [list [eco_slacks "routed layout"]]
report_checks -corner ss -path_delay max -group_path_count 20 -format end > [file join $results reports eco.before.txt]

# The port buffers stay in place and on their nets; only their size may change here.
set port_buffers [get_cells -quiet {input* output*}]
unset_dont_touch $port_buffers
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Fillers come out for the repair and go back after it. Hold is aimed at with the route stage's 3 ps of extra
# hold uncertainty, for the room that sign-off's extraction needs.
remove_fillers
set_clock_uncertainty -hold 13 [get_clocks clk]
set eco_route_layers {M2 M6}
set eco_setup_margin 5
set eco_hold_margin 0
source $env(ROUTED_REPAIR)
read_sdc $env(SDC)
lappend eco_lines [eco_slacks "after repair, functional constraints"]

# Scan shift: its hold paths are the functional ones plus the chains, which the repair did not see.
read_sdc $shift_sdc
lappend eco_lines [format "scan shift: hold at ff %.1f ps" [worst_slack -min -corner ff]]
read_sdc $env(SDC)

# Every port keeps its buffer.
set lost {}
foreach name [dict keys $masters_before] {
  if {[string match input* $name] || [string match output* $name]} {
    if {[$block findInst $name] eq "NULL"} {
      lappend lost $name
    }
  }
}
if {[llength $lost]} {
  error "the repair removed [llength $lost] port buffers: [lrange $lost 0 9]"
}
set_dont_touch $port_buffers
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
lappend eco_lines "cells resized: $resized, cells added: $added"

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FINAL DATABASE
# This stage's layout replaces the route stage's final files, which the views and the GDS read.
write_stage eco
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog -remove_cells [list TAPCELL* FILLER*] [file join $results final.v]

# FIGURES
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules
set stage eco
source [file join [file dirname [info script]] figures.tcl]
set report [open [file join $results reports eco.txt] a]
foreach line $eco_lines {
  puts $line
  puts $report $line
}
close $report
