# Timing view of one corner

source [file join [file dirname [info script]] handoff_setup.tcl]

# read the corner's libraries alone
# With a second corner loaded, a fast view can take the slow corner's clock to
# output, which hides hold misses at the chip level.
set corner $::env(CORNER)
foreach liberty [dict get $corner_liberty_files $corner] {
  read_liberty $liberty
}
read_db [file join $build_dir routed.odb]
puts "opened routed at corner $corner"

# constrain without port drivers, on the parasitics that are handed off
# The SDC has no set_driving_cell, since the model would count the driver
# into every arc and the chip would see its own driver twice.
read_constraints 1
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

# write the view
set model [file join $handoff_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $model.part
file rename -force $model.part $model
puts "wrote ${design}_$corner.lib"
