set block [ord::get_db_block]

# DOMAINS
# The top's own chains follow the partitions' in the scan ports: clk takes chains 21 to 29 and pclk chain 30.
# The synchronizers' flops were never swapped, so every scan flop must hang on one of the two clock ports.
set domains [list clk {21 22 23 24 25 26 27 28 29} pclk {30}]
set band [dbu 5.4]

set flops [dict create]
foreach {clock_port chains} $domains {
  dict set flops $clock_port {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set found 0
  foreach {clock_port chains} $domains {
    if {$clock_net eq [[$block findBTerm $clock_port] getNet]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      dict lappend flops $clock_port [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
      set found 1
    }
  }
  if {!$found} {
    error "scan stitch: [$inst getName] is clocked by neither [dict keys $domains]"
  }
}

# TIED OUTPUTS
# The RTL ties each scan_out low: the tie cell and its net go before the port is driven by its chain.
proc free_output {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  if {[$net getBTerms] ne {}} {
    return
  }
  # The net that the port leaves gives up the port's name, which the chain's net takes in a netlist.
  if {[$net getName] eq [$port getName]} {
    $net rename "[$port getName]_unused"
  }
  set ties [lmap iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm getInst
  }]
  if {[llength $ties] == [llength [$net getITerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# CHAINS
# A serpentine over bands of 5.4 um, cut into equal pieces. SDFH has only QN, so a chain of odd length gives its
# scan_out inverted. reports/tile_scan_chains.txt lists every chain in order for the shift test.
file mkdir [file join $results reports]
set listing [open [file join $results reports tile_scan_chains.txt] w]
foreach {clock_port chains} $domains {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops $clock_port]]]]
  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
  if {$length > 1000} {
    puts "Warning: scan chains on $clock_port of $length flops, over 1000"
  }
  foreach chain $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    set first [expr {($chain - [lindex $chains 0]) * $length}]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    puts $listing "chain $chain on $clock_port: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
    foreach entry $members {
      set inst [lindex $entry 3]
      puts $listing "  [$inst getName]"
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    free_output $block $output
    $output connect $previous
  }
  puts "scan stitch: [llength $ordered] flops on $clock_port in [llength $chains] chains of up to $length"
}
close $listing
