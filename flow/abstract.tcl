set part $env(PART)
set results $env(RESULTS)
set_thread_count $env(THREADS)
file mkdir $results

# PLACED PARTITION AT SS
# One corner in the session, so the view carries only that corner's delays.
foreach lib $env(LIBS_SS) {
  read_liberty $lib
}
read_db $env(PART_DB)
set ::skip_driving_cells 1
read_sdc $env(PART_SDC)
source $env(KIT)/setRC.tcl
estimate_parasitics -placement

# VIEWS
# M1 to M6 belong to the partition and are closed over its whole outline. Its pins and supply straps stay open.
write_abstract_lef -bloat_occupied_layers [file join $results $part.lef]
write_timing_model -library_name ${part}_slow [file join $results ${part}_slow.lib]
report_checks -path_delay max -group_path_count 5 -format end
