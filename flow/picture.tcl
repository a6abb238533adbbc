read_db $::env(PICTURE_ODB)

# the view needs the gui, which runs this procedure offscreen
proc save_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Shape Types/Pins" visible true

  # one colour a unit
  set group 0
  foreach unit {u_slicer u_splat u_grid_pass u_locator u_coarse_buffer u_gain_blend u_output_buffer u_register_file} {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }

  # the clock tree on a routed block
  if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        select -type Net -name [$net getName] -highlight $group
      }
    }
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 900.0}] $::env(PICTURE_PNG)
}

gui::show save_picture false
