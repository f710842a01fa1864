set level $env(LEVEL)
set_thread_count $env(THREADS)
set out $env(OUT)
file mkdir [file dirname $out]
if {!$env(ROUTED)} {
  foreach lib [concat $env(LIBS_SS) $env(VIEWS)] {
    read_liberty $lib
  }
}
read_db $env(DATABASE)

# NETLIST
write_verilog -remove_cells [list TAPCELL* FILLER*] [file join [file dirname $out] $level.v]

# PARASITICS
# A routed level is extracted with the kit's rules. An unrouted one gets the estimate from its global routes, or
# from its placement before those, which also needs the libraries' pin loads and the kit's wire resistance and
# capacitance.
# A layout with shorts or opens is still extracted, and the fault is noted beside the file, so that flat timing
# reports it and does not pass.
file delete -force $out.faults
if {$env(ROUTED)} {
  set rules $env(KIT)/rcx_patterns.rules
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    set note [open $out.faults w]
    puts $note "$message: the extraction of $level met faults of its layout, listed in its log"
    close $note
    extract_parasitics -ext_model_file $rules -allow_connection_faults
  }
  write_spef $out
} else {
  source $env(KIT)/setRC.tcl
  set routes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set routes 1
      break
    }
  }
  if {$routes} {
    estimate_parasitics -global_routing -spef_file $out
  } else {
    estimate_parasitics -placement -spef_file $out
  }
  puts "parasitics of $level estimated from its [expr {$routes ? "global routes" : "placement"}]"
}
puts "parasitics of $level: $out"
