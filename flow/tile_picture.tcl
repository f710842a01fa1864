foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# The supply grid would hide the cells, so only cells, partitions and pins are drawn.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $env(IMAGE)
