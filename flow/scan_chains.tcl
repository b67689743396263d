# Scan chain stitching

# Trace a clock pin back to its port through clock gates and buffers
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$driver getMTerm] getName] eq "GCLK" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [get_property [lindex [get_lib_cells */$master] 0] is_buffer] } {
      set net [[$inst findITerm A] getNet]
    } else {
      error "Scan: [$iterm getName] is clocked through $master [$inst getName]"
    }
  }
  error "Scan: clock of [$iterm getName] has no driver"
}

# Order flops by a nearest-neighbour walk from a start point. Each flop is
# {inst x y rank}.
proc scan_walk { flops x y } {
  set order {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop inst x y
  }
  return $order
}

# Return the center of a port pin
proc scan_pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Add a buffer for a scan port, placed at the port's pin inside the core,
# for global placement to move
# The flow buffers its ports before the chains are stitched, so a chain end
# joined to its port directly meets the port with no buffer: on final-9
# scan_in[7] met its first flop's SCD, and scan_out[0] and scan_out[6] hung
# on the last flop's Q net beside its other loads (a port register's output
# buffer, and logic). Sign-off's port-buffer item failed on all three, and
# the top-level load test missed hold at scan_out[0] by 0.020 ns at ff.
proc scan_port_buffer { block bterm name } {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  if { $master eq "NULL" } {
    error "Scan: no master sky130_fd_sc_hd__buf_2"
  }
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [scan_pin_center $bterm] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by clock and free their scan pins. A flop in a late
# clk_dac group gets the index of its pattern as rank, so that the latest
# group, listed first, leads its chain.
set block [ord::get_db_block]
set late_patterns [expr { [info exists ::env(DPR_LATE_GROUPS)] ? $::env(DPR_LATE_GROUPS) : {} }]
set flops [dict create clk_dac {} clk_adc {} clk_pat {} clk_reg {}]
set late_count [lrepeat [llength $late_patterns] 0]
set old_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    error "Scan: [$inst getName] is clocked from port $clock"
  }
  set rank [llength $late_patterns]
  if { $clock eq "clk_dac" } {
    set index 0
    foreach pattern $late_patterns {
      if { [string match $pattern [$inst getName]] } {
        set rank $index
        lset late_count $index [expr { [lindex $late_count $index] + 1 }]
        break
      }
      incr index
    }
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y $rank]
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] ne "NULL" } {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
}
foreach pattern $late_patterns count $late_count {
  if { $count == 0 } {
    error "Scan: late group $pattern matches no clk_dac flop"
  }
}

# Split clk_dac into five bands of equal count, bottom to top
set dac_flops [lsort -integer -index 2 [dict get $flops clk_dac]]
set members {}
for { set chain 0 } { $chain < 5 } { incr chain } {
  set first [expr { $chain * [llength $dac_flops] / 5 }]
  set last [expr { ($chain + 1) * [llength $dac_flops] / 5 - 1 }]
  lappend members [lrange $dac_flops $first $last]
}
lappend members [dict get $flops clk_adc] [dict get $flops clk_pat] [dict get $flops clk_reg]

# Stitch each chain from scan_in to scan_out
set scan_en [[$block findBTerm scan_en] getNet]
set list_path [expr { [info exists ::env(DPR_SCAN_CHAINS)] ? $::env(DPR_SCAN_CHAINS) : "$::env(RESULTS_DIR)/scan_chains.txt" }]
set list_file [open $list_path w]
set to_um [expr { 1.0 / [$block getDbUnitsPerMicron] }]
foreach chain {0 1 2 3 4 5 6 7} clock {clk_dac clk_dac clk_dac clk_dac clk_dac clk_adc clk_pat clk_reg} group $members {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { [llength $group] == 0 } {
    error "Scan: chain $chain has no $clock flops"
  }

  # Walk the late groups first, latest first, then the rest
  lassign [scan_pin_center $scan_in] x y
  set order {}
  for { set rank 0 } { $rank <= [llength $late_patterns] } { incr rank } {
    set part [scan_walk [lsearch -all -inline -integer -index 3 $group $rank] $x $y]
    if { [llength $part] > 0 } {
      lappend order {*}$part
      lassign [lindex $part end] inst x y
    }
  }

  # Move the last flop that may drive scan_out to the end. Any stage of a
  # synchronizer there fails the crossing check, since each stage but the
  # last must feed only the next (release-3's chain 7 ended on
  # u_player_done_sync.sync_stage[1], stage 2 of 3), a late flop must stay in
  # front, and a port register's Q net already carries a port.
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    lassign [lindex $order $index] inst x y rank
    set q_net [[$inst findITerm Q] getNet]
    if { ![string match *sync_meta* [$inst getName]] && ![string match *stage_meta* [$inst getName]]
      && ![string match *sync_stage* [$inst getName]]
      && $rank == [llength $late_patterns] && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0) } {
      break
    }
  }
  if { $index < 0 } {
    error "Scan: chain $chain has no flop that may end it"
  }
  set order [list {*}[lreplace $order $index $index] [lindex $order $index]]

  # Connect scan_in through its buffer, every Q to the next SCD, and the last
  # Q through a buffer to scan_out
  set in_buffer [scan_port_buffer $block $scan_in "scan_in_buf_$chain"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $net
  lassign [scan_pin_center $scan_in] last_x last_y
  set wire 0
  set position 0
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_en
    set net [[$inst findITerm Q] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
    set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
    lassign [list $x $y] last_x last_y
    puts $list_file "$chain $position [$inst getName] $clock"
    incr position
  }
  lappend old_nets [$scan_out getNet]
  $scan_out disconnect
  set out_buffer [scan_port_buffer $block $scan_out "scan_out_buf_$chain"]
  [$out_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$out_buffer findITerm X] connect $net
  $scan_out connect $net
  lassign [scan_pin_center $scan_out] x y
  set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
  puts [format "Scan: chain %d %s %5d flops, %7.1f mm" $chain $clock $position [expr { $wire * $to_um / 1000.0 }]]
}
close $list_file
puts "Scan: chain list in $list_path, each chain's ports buffered"
global_connect

# Remove the nets and tie cells that nothing reads any more
set removed 0
foreach net [lsort -unique $old_nets] {
  set pins [$net getITerms]
  set drivers [lmap iterm $pins { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }]
  if { [llength $drivers] < [llength $pins] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if { [llength [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue] } }]] == 0 } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Scan: $removed tie cells removed"
