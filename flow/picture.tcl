foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $env(IMAGE)
