set block [ord::get_db_block]

# ORDER
# A serpentine over bands of 5.4 um, cut into equal pieces. Chains stay in one clock domain: every scan flop must
# hang on the clk port's net.
set band [dbu 5.4]
set clock [[$block findBTerm clk] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm CLK] getNet] ne $clock} {
      error "scan stitch: [$inst getName] is not clocked by clk"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
if {$length > 1000} {
  puts "Warning: scan chains of $length flops, over 1000"
}

# The RTL ties scan_out low: take the tie cells and their buffers off the port's net.
proc free_output {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  $port disconnect
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [$input getBTerms] eq {}} {
        set source [[lindex [$input getITerms] 0] getInst]
        if {[string match TIE* [[$source getMaster] getName]]} {
          odb::dbInst_destroy $source
          odb::dbNet_destroy $input
        }
      }
    }
  }
  if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
    odb::dbNet_destroy $net
  }
}

# CHAINS
# Each flop inverts in shift, so a chain of an odd length gives scan_out inverted. reports/scan_chains.txt lists
# every chain in order for the shift test.
file mkdir [file join $results reports]
set listing [open [file join $results reports scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  puts $listing "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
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
close $listing
puts "scan stitch: [llength $flops] flops in $scan_chains chains of up to $length"
