# Power grid

source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# connect supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# keep straps out of pin channels
# The grid generator cuts its straps at routing obstructions. These are removed
# again once the grid is built, so that the pin escapes can use the channels.
# The M6 straps also stop short of the macros' pin edges, where the escapes
# turn onto M6.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel_obstructions {}
foreach pair [concat [macro_pairs $data_macro $data_macro_count] \
                     [macro_pairs $syndrome_macro $syndrome_macro_count]] {
  lassign [pair_channel $pair] x0 y0 x1 y1
  foreach layer $strap_free_layers {
    set margin [expr {$layer eq "M6" ? $pin_edge_keepout : 0.0}]
    lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [database_units [expr {$x0 - $margin}]] [database_units $y0] \
      [database_units [expr {$x1 + $margin}]] [database_units $y1]]
  }
}

# build core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch 21.6 -offset 2.0

# M9 straps over the syndrome macros
# The M9 straps are the block's supply pins, so the drop at a macro follows its distance from them. The pitch is
# a quarter of the syndrome pairs' pitch, and the offset puts a VDD and a VSS strap over each macro of a pair,
# mesh_inset from its west edge.
set syndrome_pairs [macro_pairs $syndrome_macro $syndrome_macro_count]
set first_pair_x [lindex [pair_box [lindex $syndrome_pairs 0]] 0]
set second_pair_x [lindex [pair_box [lindex $syndrome_pairs 1]] 0]
set mesh_pitch [expr {($second_pair_x - $first_pair_x) / 4.0}]
set core_x [microns [[[ord::get_db_block] getCoreArea] xMin]]
set mesh_offset [expr {fmod($first_pair_x + $mesh_inset + $mesh_width / 2.0 - $core_x, $mesh_pitch)}]
puts [format "M9 mesh pitch %.3f um, offset %.3f um" $mesh_pitch $mesh_offset]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to the mesh through the M9 straps, since M6 and M8 both run east to
# west. The grid generator then warns of unrepaired M6 channels between the M8
# straps, which is expected. The stacked vias get a wider cut pitch than the
# generator's own, to meet the cut spacing of V6 to V8, and two columns at most,
# which keep their M7 pads within the 640 nm width of M7.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# reach macro supply pins
# The macros obstruct only M1 to M4, so straps on M5 cross them and take their M4 supply pins. Each macro draws
# several milliamperes, so its own M5 straps run at a finer pitch than the core's. Over the data macros the
# core's M6 passes on. Over the syndrome macros M6 is denser too, and joins the M9 straps above directly.
define_pdn_grid -name data_macros -macro -cells [list $data_macro] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

define_pdn_grid -name syndrome_macros -macro -cells [list $syndrome_macro] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid syndrome_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_stripe -grid syndrome_macros -layer M6 -width $strap_width -spacing 0.096 -pitch $syndrome_strap_pitch \
  -offset 0.5
add_pdn_connect -grid syndrome_macros -layers {M4 M5}
add_pdn_connect -grid syndrome_macros -layers {M5 M6}
add_pdn_connect -grid syndrome_macros -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

save_stage pdn
