foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# The supply grid and the fill would hide the wiring, so only cells, partitions, signal wires and pins are drawn,
# at about 800 pixels across the tile.
set side [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$side / 800.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $env(IMAGE)
