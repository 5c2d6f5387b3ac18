# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and pins, with the power grid as it is
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $::env(IMAGE_FILE)
puts "picture written to $::env(IMAGE_FILE)"
