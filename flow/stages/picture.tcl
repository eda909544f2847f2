# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF_FILE)

# Draw cells and macros without tracks and wires, but for a partition's
# M6 supply pins
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M7 Layers/M8 Layers/M9 Tracks/Pref {Tracks/Non Pref}}
if {[info exists ::env(BLOCK_LEFS)]} { lappend hidden Layers/M6 }

# Draw the signal wires of a routed level, above the rails of M1
if {[info exists ::env(SHOW_WIRES)]} {
  set hidden {Layers/M1 Layers/M7 Layers/M8 Layers/M9 Tracks/Pref {Tracks/Non Pref}}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# Scale so that a cell is a few pixels wide on the top's wide die too
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
set resolution [expr {min(0.15, $width / 1600.0)}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
