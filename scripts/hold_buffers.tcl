# Hold buffer area

set limit_pct 8.0

proc stop {message} {
  puts "hold_buffers: $message"
  puts "HOLD BUFFERS FAIL"
  exit 1
}

# Read the database
if {![info exists ::env(DPR_DB)] || ![file isfile $::env(DPR_DB)]} {
  stop "set DPR_DB to a clocked or routed .odb"
}
puts "hold_buffers: reading $::env(DPR_DB)"
read_db $::env(DPR_DB)
set block [ord::get_db_block]

# Sum the standard-cell area and the hold buffers
# Hold repair names its buffers hold*. Delay cells are counted too, since an
# ECO mends hold with them under other names, but the port buffers (input*,
# output*) are left out, because the flow places delay cells there.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_named 0
set hold_delay 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    continue
  }
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$inst getName]
  set delay_cell [regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]
  if {[string match hold* $name]} {
    incr hold_named
  } elseif {$delay_cell && ![regexp {^(input|output)[0-9]+$} $name]} {
    incr hold_delay
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}
if {!$cell_count || $cell_area <= 0} {
  stop "no standard cell in the database"
}

# Judge the share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d standard cells, %.0f um2 (%d fill, tap and other physical cells left out)" \
  $cell_count $cell_area $skipped]
puts [format "hold_buffers: %d hold* cells and %d other delay cells, %.0f um2" $hold_named $hold_delay $hold_area]
puts [format "hold_buffers: %.2f%% of standard-cell area, limit %.1f%%" $share $limit_pct]
if {$share >= $limit_pct} {
  puts "HOLD BUFFERS FAIL"
  exit 1
}
puts "HOLD BUFFERS PASS"
