source [file join [file dirname [info script]] common.tcl]

set corner $env(CORNER)
file mkdir [file join $results reports]

# ONE CORNER
# Only this corner is loaded: with several in one session, every view would get the slow clock-to-output.
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db [file join $results final.odb]

# The driving cell is left out of the constraints, since the view would count it into every arc.
set ::clock_tree_built 1
set ::skip_driving_cells 1
read_sdc $env(SDC)
source $env(KIT)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $env(KIT)/rcx_patterns.rules

# VIEWS
write_timing_model -library_name ${level}_$corner [file join $results ${level}_$corner.lib]
if {$corner eq "slow"} {
  # M1 to M6 are closed over the whole outline. The signal pins stay as placed and the M6 straps are the supply pins.
  write_abstract_lef -bloat_occupied_layers [file join $results $level.lef]
}

# CLOCK INSERTION
# The mean arrival of clk at the registers from the clock pin, midway between early and late, for the top's feed
# balance. The view's clock tree paths give only the earliest and latest register.
set insertion [open [file join $results ${level}_$corner.clock] w]
puts $insertion [format "%.2f" [mean_clock_arrival clk]]
close $insertion

# REPORT
set slowest_clock_pin 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest_clock_pin} {
    set slowest_clock_pin $slew
  }
}
set lines {}
lappend lines [format "%s: setup %.1f ps, hold %.1f ps, slowest register clock pin %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min] $slowest_clock_pin]
set report [open [file join $results reports views_$corner.txt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_clock_skew >> [file join $results reports views_$corner.txt]
report_clock_latency >> [file join $results reports views_$corner.txt]
