read_db $env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Two logic cells in five swapped to their SLVT twins
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
  if {[incr index] % 5 < 2 && [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# The second register file 2 um east, and every cell between it and the first taken out: a plain channel of
# 12.8 um, and a lower utilization
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
lassign [$second getLocation] x y
$second setLocation [expr {$x + 2 * $micron}] $y
set left [[$first getBBox] xMax]
set right [[$second getBBox] xMin]
set bottom [[$second getBBox] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom} {
    odb::dbInst_destroy $inst
  }
}

# Every tenth remaining logic cell taken out, so the utilization falls well under the target
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
  if {[incr index] % 10 == 0} {
    odb::dbInst_destroy $inst
  }
}

write_db $env(OUT)
