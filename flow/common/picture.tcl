# Layout picture

# Read the kit's technology, cells and macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

# Draw the layout
read_def $::env(PICTURE_DEF)
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 1600}]
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
