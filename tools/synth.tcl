# Synthesis of mannheim_fec

# Run from the project's root as: gatesyn tools/synth.tcl OUT LIBDIR UNITS FILES..
# UNITS 1 keeps each fec_* module whole, for the cell counts of the units only.
lassign $argv out libdir units
set files [lrange $argv 3 end]
set top mannheim_fec

# Read the SS libraries, RVT first for its units, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
read_liberty $libdir/fakeram_256x128.lib
read_liberty $libdir/fakeregfile_64x64.lib

# Bar cells that the scan swap can't replace, and the platform's own exclusions
# Every flop must have a scan twin (SDFH, SDFL). DFFHQx4, DFFLQx4, the set-reset flop and the latches have
# none. The flow swaps in the scan flops, and the RTL instantiates its own clock gates, which stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Keep every flop RVT, the flavour that the scan swap maps and the clock tree is balanced for
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# Price leaky twins higher, and count port budgets from the registers' clock
# With leakage at 0.3, SLVT is taken only where a path needs it, well below the specification's 28% of cells.
# The SDC counts port delays from the mean clock arrival at the registers, so the tree's depth is no part of
# a port path, and its latency here is 0.
set_layout_estimate -figures {leak_price 0.3 latency 0}

# Keep registers as written, for the equivalence and sign-off register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}

if {$units} {
  set_keep_hierarchy fec_*
}

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff constraints/func.sdc

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Cell and instance name of every cell line of a netlist
proc netlist_cells {file} {
  set cells {}
  set netlist [open $file]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> cell name]} {
      lappend cells $cell $name
    }
  }
  close $netlist
  return $cells
}

# Build the units apart and count the cells under each instance of the top
if {$units} {
  synthesize
  report_cell_usage > $out/units_by_module.txt
  write_netlist -flat -paths $out/units.v

  set cells {}
  set instances {}
  foreach {cell name} [netlist_cells $out/units.v] {
    set path [split $name .]
    if {[llength $path] > 1} {
      set unit [regsub {\[\d+\]$} [lindex $path 0] {}]
      dict set instances $unit [lindex $path 0] 1
    } else {
      set unit "(top level)"
      dict set instances $unit $top 1
    }
    dict incr cells $unit
  }
  set report [open $out/units.txt w]
  puts $report [format "%-24s %9s %9s" unit instances cells]
  set total 0
  dict for {unit count} $cells {
    incr total $count
    puts $report [format "%-24s %9d %9d" $unit [dict size [dict get $instances $unit]] $count]
  }
  puts $report [format "%-24s %9s %9d" total "" $total]
  close $report
} else {
  # Build the flat netlist
  synthesize -stages $out/stages
  report_results > $out/results.txt
  report_checks -path_count 20 > $out/paths.txt
  report_estimate > $out/estimate.txt
  report_cell_usage > $out/cells.txt
  write_netlist $out/$top.v

  # Count cells by threshold voltage, macros aside
  set flavours {}
  set logic 0
  foreach {cell name} [netlist_cells $out/$top.v] {
    if {![regexp {_ASAP7_75t_(\w+)$} $cell -> flavour]} continue
    dict incr flavours $flavour
    incr logic
  }
  set report [open $out/vt.txt w]
  puts $report [format "%-8s %9s %7s" flavour cells share]
  dict for {flavour count} $flavours {
    puts $report [format "%-8s %9d %6.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
  }
  close $report
}
