# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# load netlist
read_libraries
read_verilog $::env(NETLIST)
link_design $design

# set outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# measure core and grids
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# Pin-facing pairs need the west macro mirrored, which moves its origin, so each
# macro is placed by its lower left corner after the turn.
proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus FIRM
  puts [format "placed %-50s %-2s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# place data banks along the south edge
# The pairs stand back to back across the core, and the width left over goes
# into their seven pin channels.
set data_pairs [macro_pairs $data_macro $data_macro_count]
set data_master [[lindex $data_pairs 0 0] getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set pair_count [llength $data_pairs]
set data_channel [snap [expr {($core_right - $core_left) / $pair_count - 2 * $data_width}] $site_width]
set data_bottom [snap $core_bottom $m4_pitch]
puts [format "data pin channel %.3f um" $data_channel]
set x $core_left
foreach pair $data_pairs {
  lassign $pair west east
  place_macro_at $west $x $data_bottom MY
  place_macro_at $east [expr {$x + $data_width + $data_channel}] $data_bottom R0
  set x [expr {$x + 2 * $data_width + $data_channel}]
}
set band_bottom [expr {$data_bottom + $data_height + $macro_halo}]

# place syndrome banks mid-band
set syndrome_pairs [macro_pairs $syndrome_macro $syndrome_macro_count]
set syndrome_master [[lindex $syndrome_pairs 0 0] getMaster]
set syndrome_width [microns [$syndrome_master getWidth]]
set syndrome_height [microns [$syndrome_master getHeight]]
set syndrome_bottom [snap [expr {($band_bottom + $core_top - $syndrome_height) / 2}] $m4_pitch]
set pair_count [llength $syndrome_pairs]
set pair_width [expr {2 * $syndrome_width + $syndrome_channel}]
set index 0
foreach pair $syndrome_pairs {
  lassign $pair west east
  set center [expr {$core_left + ($core_right - $core_left) * (2 * $index + 1) / (2.0 * $pair_count)}]
  set x [snap [expr {$center - $pair_width / 2}] $site_width $core_left]
  place_macro_at $west $x $syndrome_bottom MY
  place_macro_at $east [expr {$x + $syndrome_width + $syndrome_channel}] $syndrome_bottom R0
  incr index
}

# keep cells out of channels and halos
foreach pair [concat $data_pairs $syndrome_pairs] {
  lassign [pair_box $pair] x0 y0 x1 y1
  create_blockage -region [list \
    [expr {max($x0 - $macro_halo, 0.0)}] [expr {max($y0 - $macro_halo, 0.0)}] \
    [expr {min($x1 + $macro_halo, $die_width)}] [expr {min($y1 + $macro_halo, $die_height)}]]
}

# cut rows and insert taps
# Rows shorter than the minimum are removed because they would get no tap. The
# bound is raised to the pin channel's width, so that no row is left inside a
# channel: its followpins could reach no strap there, since the channels are
# kept free of them.
set row_bound [expr {max($row_min_width, $data_channel)}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_bound

# place pins
place_design_pins $band_bottom

save_stage floorplan
