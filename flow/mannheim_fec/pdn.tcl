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
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel_obstructions {}
foreach pair [concat [macro_pairs $data_macro $data_macro_count] \
                     [macro_pairs $syndrome_macro $syndrome_macro_count]] {
  lassign [pair_channel $pair] x0 y0 x1 y1
  foreach layer $strap_free_layers {
    lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]]
  }
}

# build core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 2.0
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
# The macros obstruct only M1 to M4, so the core's M5 straps cross them and take
# their M4 supply pins.
define_pdn_grid -name macros -macro -cells [list $data_macro $syndrome_macro] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

save_stage pdn
