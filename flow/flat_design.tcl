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
  error "flat design: found partition instances [dict keys $partitions], not four xp_port and one xp_vport"
}
read_spef [file join $flat xp_top.spef]
dict for {instance module} $partitions {
  read_spef -path $instance [file join $flat $module.spef]
}

# CONSTRAINTS
# Once the top has its clock tree, every tree is timed as built. Before that the clocks stay ideal, since the
# top's clock nets would skew every boundary path.
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC)

# Layout faults that the extraction of each level noted
set faults {}
foreach level {xp_top xp_port xp_vport} {
  set note [file join $flat $level.spef.faults]
  if {[file exists $note]} {
    set channel [open $note]
    lappend faults [string trim [read $channel]]
    close $channel
  }
}
