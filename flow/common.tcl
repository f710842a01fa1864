set level $env(LEVEL)
set results $env(RESULTS)
set_thread_count $env(THREADS)
source [file join [file dirname [info script]] $level.tcl]

# Libraries of both corners: setup is judged at SS and hold at FF.
proc read_libraries {} {
  define_corners ss ff
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
  }
}

proc read_stage {stage} {
  read_libraries
  read_db [file join $::results $stage.odb]
  read_sdc $::env(SDC)
  source $::env(KIT)/setRC.tcl
}

proc write_stage {stage} {
  write_db [file join $::results $stage.odb]
  write_def [file join $::results $stage.def]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Lower left corner of the bond window, centred in the die, in microns
proc bond_window_origin {} {
  set die [[ord::get_db_block] getDieArea]
  set side [expr {$::bond_sites * $::bond_pitch}]
  list [expr {([microns [$die xMin]] + [microns [$die xMax]] - $side) / 2}] \
       [expr {([microns [$die yMin]] + [microns [$die yMax]] - $side) / 2}]
}
