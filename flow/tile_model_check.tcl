set_thread_count $env(THREADS)

# LIBRARIES
# One corner in the session, as the model was written
foreach lib $env(LIBS) {
  read_liberty $lib
}

# DESIGN
# The flat side is the tile with the partitions' netlists and parasitics, the model side the tile's Liberty cell in a
# wrapper with the same ports.
if {$env(SIDE) eq "flat"} {
  foreach level {xp_top xp_port xp_vport} {
    read_verilog [file join $env(FLAT) $level.v]
  }
  link_design xp_top
  read_spef [file join $env(FLAT) xp_top.spef]
  foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {$module in {xp_port xp_vport}} {
      read_spef -path [get_full_name $cell] [file join $env(FLAT) $module.spef]
    }
  }
} else {
  read_liberty $env(MODEL)
  read_verilog $env(WRAPPER)
  link_design xp_top_model
}

# CONSTRAINTS
# Port delays count from the clock's source on both sides. Once the tree is built, the constraints would take them
# from the register nearest the mean latency, and the model has no register.
set ::clock_tree_built 0
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# PORT SLACKS
set out [open $env(OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  puts $out [join [list $name [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $out
puts "port slacks of the $env(SIDE) tile: $env(OUT)"
