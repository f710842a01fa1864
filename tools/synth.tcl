set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# LIBRARIES
# The first library sets the time unit (ps), so the macro's view, in ns, comes last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
# A behavioural model of the macro, or a partition that is hardened apart, may sit among the sources. It stays a
# box, so that the Liberty cell or the partition's own layout is used.
set boxes {}
foreach file $env(SYNTH_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach macro $env(SYNTH_MACROS) {
    if {[regexp "module\\s+$macro\\M" $text]} {
      lappend boxes $macro
    }
  }
}
set box_options {}
foreach macro [lsort -unique $boxes] {
  lappend box_options -blackbox $macro
}
read_rtl -top $top {*}$box_options $env(SYNTH_FILES)

# REGISTERS
# Registers pair by name with the RTL, keep their polarity and are never merged, so the sign-off RTL check and the
# equivalence check can follow every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# BUILD
# The constraints source the sign-off procedures for port budgets from /opt/signoff.
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize

report_results
report_cell_usage > $env(SYNTH_STAT)
write_register_record $env(SYNTH_RECORD)
write_netlist $out
