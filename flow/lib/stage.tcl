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

# Run electrical repair with scan_en free
# Each mode's constraints hold scan_en constant by case analysis, which leaves its
# buffer tree with no slew in the timer, so slew repair would never buffer it and
# port buffering would pass it over. These steps lift the case analysis while they
# run and put it back after, so that timing repair and every report still see
# scan_en as the signed-off constraints do.
proc with_scan_enable_free {body} {
  set port [get_ports -quiet scan_en]
  set held [expr {$port ne "" && [info exists ::env(SDC)] && $::env(SDC) ne ""}]
  if {$held} {
    unset_case_analysis $port
  }
  set status [catch {uplevel 1 $body} result options]
  if {$held} {
    set_case_analysis $::scan_enable_value $port
  }
  return -options $options $result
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
