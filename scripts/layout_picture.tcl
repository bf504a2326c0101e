# Picture of a routed layout from its DEF

foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Microns per pixel for the asked width
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([$block getDbUnitsPerMicron]) / $::env(PICTURE_WIDTH)}]

# Cells, macros and the clock tree's wires; signal wires, fill, supply stripes and pin names
# would hide the rest.
# Display controls need the main window, so the drawing runs inside it.
proc draw_picture {resolution} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_FILE)
}
gui::show "draw_picture $resolution" false
