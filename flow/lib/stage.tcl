# Stage helpers

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

proc open_stage {stage} {
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
  read_db [file join $::build_dir $stage.odb]
  puts "opened $stage"
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
  report_design_area
  puts "saved $stage"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# Open a stage with both corners, for the stages from the clock tree on
proc open_stage_corners {stage} {
  define_corners slow fast
  foreach liberty $::liberty_files {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::fast_liberty_files {
    read_liberty -corner fast $liberty
  }
  read_db [file join $::build_dir $stage.odb]
  puts "opened $stage at corners slow and fast"
}

# Read the constraints and wire values
# Port budgets count from the mean clock arrival once the tree is built, which the
# constraints learn from ::clock_tree_built.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  # aclk is generated from the clk port with no path between the two ports, as
  # the block receives both from outside, so its warning is held back.
  suppress_message STA 1062
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc report_path {name} {
  file mkdir [file join $::build_dir reports]
  return [file join $::build_dir reports $name]
}
