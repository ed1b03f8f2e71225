# Equivalence job for eqcheck

# Run by tclsh as: eqcheck.tcl WORK NETLIST PHYSICAL LIBRARY..
# WORK/in already holds ref.v, ref.v.boxes, ref.findings and the stages of synthesis. The netlist is copied
# there without its scan outputs, which the reference lacks too, and without the instances of the cells that
# match a pattern of PHYSICAL, and WORK/job.yaml is written.
lassign $argv work netlist physical_cells
set libraries [lrange $argv 3 end]
set top mannheim_fec
set removed_ports {scan_out}

# Copy the netlist without the removed output ports
# The ports become plain wires, so the chain ends that drive them stay connected.
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
  error "no module $top in $netlist"
}
set ports [string range $text {*}$header]
foreach port $removed_ports {
  set declaration "(\\n\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;"
  if {![regsub $declaration $text "\\1wire\\2 $port;" text]} {
    error "no output $port in $netlist"
  }
  set ports [string trim [regsub -all "\\s*,\\s*$port\\M|$port\\s*,\\s*" $ports ""]]
}
set text [string replace $text {*}$header $ports]

# Drop the taps and fill of a routed netlist
# The libraries have no view of them, and they have no signal pins. One that has a connection is refused.
set dropped 0
foreach pattern $physical_cells {
  set instance "\\n\\s*[string map {* \\w*} $pattern]\\s+\\S+\\s*\\((\[^;\]*)\\)\\s*;"
  foreach {whole pins} [regexp -all -inline $instance $text] {
    if {[string match {*.*(*} $pins]} {
      error "physical cell with connections in $netlist: [string trim $whole]"
    }
  }
  incr dropped [regsub -all $instance $text "" text]
}
puts "eqcheck.tcl: dropped $dropped instances of $physical_cells from [file tail $netlist]"
set copy [open $work/in/net.v w]
puts -nonewline $copy $text
close $copy

# Copy the libraries beside the netlist
set names {}
foreach library $libraries {
  file copy -force $library $work/in
  lappend names "'in/[file tail $library]'"
}

# Let an x of the reference take any value where the reference holds one
set golden_x free
set findings [open $work/in/ref.findings]
foreach line [split [read $findings] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

# Write the job
# Two clocks need control_rule off, so glitches and the clk-aclk crossings are left to timing sign-off.
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join $names {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'aclk'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/stages'\]
budget_wall_s: 900
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $job
