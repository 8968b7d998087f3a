# Layout picture of one area

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set def_file $::env(DEF)
set image_file $::env(IMAGE)
set area $::env(AREA_UM)
if {![file exists $def_file]} {
  error "no layout at $def_file"
}

# Read the layout without timing views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Draw cells with their names, signal wires and pins, without tracks
set display_options {
  {Tracks/Pref false}
  {{Tracks/Non Pref} false}
  {Misc/Instances/Names true}
}
file mkdir [file dirname $image_file]
file delete -force $image_file
set option_words {}
foreach option $display_options {
  lappend option_words -display_option $option
}
save_image -area $area -width 1200 {*}$option_words $image_file
if {![file exists $image_file] || [file size $image_file] == 0} {
  error "no picture was written to $image_file"
}
puts "wrote $image_file"
