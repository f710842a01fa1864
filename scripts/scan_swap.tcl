set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# SWAP
# SDFH has only QN, which gives the inverse of D exactly as DFFHQN's does, so the swap keeps the function and
# needs no inverter. SI stays open until the chains are stitched after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
    lappend flops [list $inst $suffix]
  }
}

foreach entry $flops {
  lassign $entry inst suffix
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    error "scan swap: no SDFH$suffix in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
}
puts "scan swap: [llength $flops] flops"
