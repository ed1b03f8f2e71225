# Hold buffer area

set prefix $::env(HOLD_BUFFER_PREFIX)
set limit $::env(HOLD_AREA_LIMIT_PCT)
puts "hold buffers: area of the $prefix<N> buffers in $::env(DEF) against the cell area, limit $limit%"
foreach file [concat $::env(LEF) $::env(DEF)] {
  if {![file exists $file]} {
    puts "hold buffers: FAIL (missing $file)"
    exit 1
  }
}
foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)

# add up areas
# Hold repair names each buffer that it inserts with the prefix and a number (hold123), and nothing else
# carries that name, so hold buffers are counted by name. Macros and physical cells are not cell area.
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      puts "hold buffers: FAIL ([$inst getName] is a [$master getName], not a buffer)"
      exit 1
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "hold buffers: FAIL (no standard cells)"
  exit 1
}

# report in square microns
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%d hold buffers, %.1f um2 of %.1f um2 cell area" $hold_count [expr {$hold_area / $square_um}] \
  [expr {$cell_area / $square_um}]]
if {$share >= $limit} {
  puts [format "hold buffers: FAIL (%.2f%% of cell area, limit %s%%)" $share $limit]
  exit 1
}
puts [format "hold buffers: PASS (%.2f%% of cell area)" $share]
exit 0
