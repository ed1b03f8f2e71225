# Layout picture

source [file join [file dirname [info script]] .. flow mannheim_fec setup.tcl]

# read placed layout
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
puts "read $::env(DEF)"

# draw cells, macros and pins without the grid
# Four pixels a micron keep a row of cells over one pixel high, which the viewer
# needs to draw the cells at all.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
puts "wrote $::env(IMAGE)"
