set level $env(LEVEL)
set results $env(RESULTS)
set_thread_count $env(THREADS)
set spef [file join $results final.spef]
file delete -force $spef
read_db [file join $results final.odb]

# NETLIST
# The hand-off takes the netlist that the last layout stage wrote beside this database. It is written again here and
# must match, so that the parasitics name the same nets.
set netlist [file join $results reports extract_netlist.v]
file mkdir [file dirname $netlist]
write_verilog -remove_cells [list TAPCELL* FILLER*] $netlist
set texts {}
foreach file_name [list $netlist [file join $results final.v]] {
  set channel [open $file_name]
  lappend texts [read $channel]
  close $channel
}
file delete $netlist
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "extraction of $level: final.v is not the netlist of final.odb"
}

# PARASITICS
# A short or an open stops the extraction, and no SPEF is written.
extract_parasitics -ext_model_file $env(KIT)/rcx_patterns.rules
write_spef $spef
puts "parasitics of $level: $spef"
