source [file join [file dirname [info script]] common.tcl]

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the constraints is counted. One that finds nothing, and was not asked to be quiet,
# is a failure.
read_libraries
read_db [file join $results place.odb]
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}
source $env(KIT)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set block [ord::get_db_block]
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "constraints: [string trim $line]"
  }
}

# MACROS
# Inside the core, on the placement grid, fixed, in an orientation that the rows allow, and clear of each other
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros [macros]
foreach inst $placed_macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the placement or manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $placed_macros {
    if {[string compare $name [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $results reports grid_$net.rpt]} message]} {
    lappend failures "grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "layout checks: [llength $failures] failures"
}
puts "layout checks: pass"
