# Top layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the partitions, cells, pins and top wires at about 700 pixels across
# The partitions' own layouts are not read, so each shows as its outline and pins.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 700.0}] $::env(IMAGE_FILE)
puts "picture written to $::env(IMAGE_FILE)"
