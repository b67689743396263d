# Placement density by bin

# Usage: DPR_ODB=placed.odb DPR_BIN=50 openroad -no_init -exit flow/density.tcl
read_db $::env(DPR_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [ord::microns_to_dbu [expr { [info exists ::env(DPR_BIN)] ? $::env(DPR_BIN) : 50 }]]
set columns [expr { int(ceil(double([$core dx]) / $bin)) }]
set rows [expr { int(ceil(double([$core dy]) / $bin)) }]

# Add the overlap of a box with each bin it touches to an array
proc spread { array_name x0 y0 x1 y1 {unit ""} } {
  upvar $array_name sums
  global bin columns rows core
  set first_column [expr { max(0, ($x0 - [$core xMin]) / $bin) }]
  set last_column [expr { min($columns - 1, ($x1 - 1 - [$core xMin]) / $bin) }]
  set first_row [expr { max(0, ($y0 - [$core yMin]) / $bin) }]
  set last_row [expr { min($rows - 1, ($y1 - 1 - [$core yMin]) / $bin) }]
  for { set column $first_column } { $column <= $last_column } { incr column } {
    set left [expr { max($x0, [$core xMin] + $column * $bin) }]
    set right [expr { min($x1, [$core xMin] + ($column + 1) * $bin) }]
    for { set row $first_row } { $row <= $last_row } { incr row } {
      set bottom [expr { max($y0, [$core yMin] + $row * $bin) }]
      set top [expr { min($y1, [$core yMin] + ($row + 1) * $bin) }]
      if { $right > $left && $top > $bottom } {
        set area [expr { double($right - $left) * ($top - $bottom) }]
        set key "$column,$row"
        if { ![info exists sums($key)] } {
          set sums($key) 0.0
        }
        set sums($key) [expr { $sums($key) + $area }]
        if { $unit ne "" } {
          upvar units units
          if { ![info exists units($key,$unit)] } {
            set units($key,$unit) 0.0
          }
          set units($key,$unit) [expr { $units($key,$unit) + $area }]
        }
      }
    }
  }
}

# Sum the row area and the cell area of each bin. Rows are cut under the
# macros and their halos, so the row area is the room left for cells.
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  spread free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set unit logic
  regexp {^(u_[a-z_]+)[.]} [$inst getName] -> unit
  set box [$inst getBBox]
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit
}

# Report the densest bins with at least a quarter of their area in rows
set table {}
foreach key [array names free] {
  set open $free($key)
  if { $open < 0.25 * $bin * $bin } {
    continue
  }
  set used [expr { [info exists cells($key)] ? $cells($key) : 0.0 }]
  lappend table [list $key [expr { $used / $open }]]
}
set table [lsort -real -decreasing -index 1 $table]
set over 0
foreach entry $table {
  if { [lindex $entry 1] > 0.55 } {
    incr over
  }
}
set size [ord::dbu_to_microns $bin]
puts [format "Density: %d bins of %.0f um, %d above 55%%" [llength $table] $size $over]
foreach entry [lrange $table 0 14] {
  lassign $entry key density
  lassign [split $key ,] column row
  set named {}
  foreach name [array names units "$key,*"] {
    lappend named [list [lindex [split $name ,] 2] $units($name)]
  }
  set named [lsort -real -decreasing -index 1 $named]
  set leaders [lmap item [lrange $named 0 1] { lindex $item 0 }]
  puts [format "Density: %5.1f%% at x %6.0f y %6.0f um  %s" [expr { 100 * $density }] \
    [expr { [ord::dbu_to_microns [$core xMin]] + $column * $size }] \
    [expr { [ord::dbu_to_microns [$core yMin]] + $row * $size }] [join $leaders ", "]]
}
