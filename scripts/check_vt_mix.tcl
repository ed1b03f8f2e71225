# Threshold voltage mix

set limit $::env(SLVT_LIMIT_PCT)
puts "vt mix: SLVT share of the standard cells in $::env(NETLIST), limit $limit%"
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# count cells by threshold voltage
# Macros and physical cells (taps, fill, decaps) have no threshold voltage and are left out.
set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0 physical 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    dict incr counts macro
  }
}
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
if {$total == 0} {
  puts "vt mix: FAIL (no standard cells)"
  exit 1
}

# report shares
foreach vt {RVT LVT SLVT} {
  puts [format "%-5s %7d cells  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts "left out: [dict get $counts macro] macros, [dict get $counts physical] physical cells"
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  puts [format "vt mix: FAIL (SLVT %.1f%% of %d cells, limit %s%%)" $share $total $limit]
  exit 1
}
puts [format "vt mix: PASS (SLVT %.1f%% of %d cells)" $share $total]
exit 0
