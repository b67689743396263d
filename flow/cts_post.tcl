# Skew schedule and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source [expr {[info exists ::env(DPR_SCHEDULE)] ? $::env(DPR_SCHEDULE) : "$flow_dir/schedule.tcl"}]

# Time the built tree
# The flow has unset SDC_FILE by now, so the constraints come from DPR_SDC.
set ::clock_tree_built 1
set ::schedule_corner [sta::cmd_scene]
set ::schedule_buffer sky130_fd_sc_hd__clkbuf_16
set ::schedule_delays 0

set block [ord::get_db_block]

# Propagate the clocks before estimating
# Clock nets were left without wire parasitics while the clocks were ideal,
# and an estimate taken before set_propagated_clock keeps them that way.
source $::env(DPR_SDC)
estimate_parasitics -placement
sta::find_timing

# Return the mid arrival of a clock's rising edge at a pin, at the slow corner
proc schedule_arrival {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  set arrivals {}
  foreach side {min max} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name]
          && $corner eq $::schedule_corner && $name eq $clock} {
        lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
      }
    }
    $paths finish
    if {![llength $found]} {
      error "cts_post: no $clock edge reaches [get_full_name $pin]"
    }
    lappend arrivals [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]
}

# Return the ungated tree nets of a clock as {net driver_pin arrival}
# Nets behind a clock gate are left out, because a macro must not stop with the
# unit that owns the gate, and so are the nets of the balancing delays, whose
# branch a hang buffer would make late again. The clock port's own net comes
# first, with the pin buffer's input standing for its driver, so that a hang
# buffer can stand beside the pin buffer: at final-13's tree step no net of
# clk_adc's tree brought u_window_a's write port, 1.4 mm away with a repeater
# on the way, in early enough (0.501 ns late).
proc schedule_tree_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set port_net [[$block findBTerm $port] getNet]
  # flow/clock_tree.tcl names the pin buffer
  set pin [get_pins ctree_${clock}_pin/A]
  lappend found [list $port_net $pin [schedule_arrival $pin $clock]]
  set queue [list $port_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [$output getNet]
      if {[string match ctree_delay_* [$inst getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
      lappend found [list [$output getNet] $pin [schedule_arrival $pin $clock]]
    }
  }
  return $found
}

# Return the centre of a pin in DBU
proc schedule_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pick the tree net that gives a pin the wanted arrival through a hang buffer
# The buffer's delay is modelled as a base plus a part per micron of the wire
# from the net's driver to the pin.
proc schedule_pick {nets wanted location model} {
  lassign $location x y
  lassign $model base per_micron
  set best {}
  foreach candidate $nets {
    lassign $candidate net pin arrival
    lassign [schedule_location [sta::sta_to_db_pin $pin]] px py
    set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
    set score [expr {abs($arrival + $base + $per_micron * $distance - $wanted) + 1e-5 * $distance}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $candidate]
    }
  }
  return [lindex $best 1]
}

# Balance the branches of the designed trees before the schedule measures
# the mean register arrivals
source $flow_dir/clock_balance.tcl

# Find the mean arrival of each scheduled clock's unscheduled flops
set scheduled {}
foreach entry $::dpr_schedule {
  lassign $entry group clock query
  foreach pin [get_pins $query] {
    lappend scheduled [get_full_name $pin]
  }
}
foreach entry $::dpr_schedule {
  set clock [lindex $entry 1]
  if {[info exists mean($clock)]} {
    continue
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[string match *dlclkp* [get_name [get_lib_cells -of_objects [$pin instance]]]]
        || [get_full_name $pin] in $scheduled} {
      continue
    }
    lappend arrivals [schedule_arrival $pin $clock]
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set tree($clock) [schedule_tree_nets $clock]
  puts [format "cts_post: %s mean flop arrival %.3f ns over %d flops, %d ungated tree nets" \
    $clock $mean($clock) [llength $arrivals] [llength $tree($clock)]]
}

# Hang each scheduled pin from a buffer on the tree net that gives its offset
# The buffer is placed at the net's driver and drives the wire to the pin, so
# the tree net only sees one more input.
set model {0.15 0.0004}
set hangs {}
foreach entry $::dpr_schedule {
  lassign $entry group clock query offset
  set index 0
  foreach pin [get_pins $query] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "cts_post: $name is still connected, so the pre-tree hook did not run"
    }
    set target [expr {$mean($clock) + $offset}]
    set candidate [schedule_pick $tree($clock) $target [schedule_location $iterm] $model]
    # Name the net apart from its buffer, as Verilog keeps nets and instances in one name space
    set buffer schedule_${group}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::schedule_buffer] $buffer]
    set output [odb::dbNet_create $block ${buffer}_clock]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $iterm connect $output
    set ::schedule_sink($buffer) $iterm
    set ::schedule_repeaters($buffer) {}
    dict set hangs $name [list $clock $target $buffer $candidate]
    dict set offsets $name $offset
    dict set best $name {}
    incr index
  }
}

# Repeat the wire from a hang buffer to its macro pin
# The hang buffer stands at its tree net's driver, 0.4 to 1.9 mm from the pin
# (final-12's tree step), and a clkbuf_16 alone drove 1.8 mm there with
# 0.9 ns of slew at ss on placement parasitics (1.25 ns routed on final-9),
# against the SDC's 0.75 ns. A repeater is put in for every 900 um of the
# distance, on the L from the buffer to the pin, so that no stage drives more
# than 900 um: 1.2 mm alone read 0.52 ns on final-12's global route. Each
# clkbuf_16 costs about 0.25 ns at ss: with one every 400 um the delay model
# rose from 0.00035 to 0.00096 ns/um, and the write ports of u_bank1_lo and
# u_window_a, far from their clocks' trees, came 0.76 to 0.84 ns late even
# from the pin buffers' nets.
set ::schedule_repeat_span 900.0
proc schedule_repeat {buffer} {
  set block [ord::get_db_block]
  set sink $::schedule_sink($buffer)
  foreach name $::schedule_repeaters($buffer) {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set ::schedule_repeaters($buffer) {}
  set output [[[$block findInst $buffer] findITerm X] getNet]
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  lassign [[$block findInst $buffer] getLocation] x y
  lassign [schedule_location $sink] px py
  set dx [expr {$px - $x}]
  set dy [expr {$py - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {int([ord::dbu_to_microns $length] / $::schedule_repeat_span)}]
  set feed $output
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($dx)} {
      set rx [expr {$x + ($dx < 0 ? -$along : $along)}]
      set ry $y
    } else {
      set rx $px
      set ry [expr {$y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set name schedule_repeat_${buffer}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::schedule_buffer] $name]
    $inst setLocation [expr {int($rx)}] [expr {int($ry)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    lappend ::schedule_repeaters($buffer) $name
    set feed $net
  }
  $sink connect $feed
}

# Move a hang buffer onto a tree net, beside the net's driver, and repeat
# its wire to the pin again
proc schedule_move {buffer candidate} {
  lassign $candidate net driver
  set inst [[ord::get_db_block] findInst $buffer]
  set input [$inst findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [schedule_location [sta::sta_to_db_pin $driver]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  schedule_repeat $buffer
}

dict for {name hang} $hangs {
  schedule_move [lindex $hang 2] [lindex $hang 3]
}

# Correct the hangs from their measured arrivals
# Each pass fits the wire part of the buffer model to the measured delays and
# picks again. Hangs on one net load each other, so a pick can overshoot, and
# the best net seen for each pin is kept at the end.
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  sta::find_timing
  set samples {}
  set open 0
  dict for {name hang} $hangs {
    lassign $hang clock target buffer candidate
    lassign $candidate net driver feed
    set arrival [schedule_arrival [get_pins $name] $clock]
    set error [expr {$arrival - $target}]
    puts [format "cts_post: pass %d %-28s from %-36s target %6.3f arrival %6.3f error %+.3f" \
      $pass $name [$net getName] $target $arrival $error]
    if {![llength [dict get $best $name]] || abs($error) < [lindex [dict get $best $name] 0]} {
      dict set best $name [list [expr {abs($error)}] $candidate]
    }
    lassign [schedule_location [sta::sta_to_db_pin $driver]] dx dy
    lassign [schedule_location [sta::sta_to_db_pin [get_pins $name]]] px py
    set distance [ord::dbu_to_microns [expr {abs($px - $dx) + abs($py - $dy)}]]
    lappend samples [list $distance [expr {$arrival - $feed}]]
    dict set measured $name [list $distance [expr {$arrival - $feed}]]
    if {abs($error) > 0.05} {
      incr open
    }
  }
  if {!$open || $pass == 6} {
    break
  }

  # Fit delay = base + per_micron * distance by least squares
  set count [llength $samples]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach sample $samples {
    lassign $sample distance delay
    set sx [expr {$sx + $distance}]
    set sy [expr {$sy + $delay}]
    set sxx [expr {$sxx + $distance * $distance}]
    set sxy [expr {$sxy + $distance * $delay}]
  }
  set spread [expr {$count * $sxx - $sx * $sx}]
  set per_micron [expr {$spread > 0 ? max(0.0, ($count * $sxy - $sx * $sy) / $spread) : 0.0}]
  set model [list [expr {($sy - $per_micron * $sx) / $count}] $per_micron]
  puts [format "cts_post: hang buffer model %.3f ns + %.5f ns/um" {*}$model]

  # Keep each buffer's own base, since the macro pins load them differently
  dict for {name hang} $hangs {
    lassign $hang clock target buffer candidate
    lassign [dict get $measured $name] distance delay
    set own [list [expr {$delay - [lindex $model 1] * $distance}] [lindex $model 1]]
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set choice [schedule_pick $tree($clock) $target [schedule_location $pin] $own]
    if {[lindex $choice 0] ne [lindex $candidate 0]} {
      schedule_move $buffer $choice
      dict set hangs $name [list $clock $target $buffer $choice]
    }
  }
}

# Restore the best net of each hang
set restored 0
dict for {name hang} $hangs {
  lassign $hang clock target buffer candidate
  set choice [lindex [dict get $best $name] 1]
  if {[lindex $choice 0] ne [lindex $candidate 0]} {
    schedule_move $buffer $choice
    incr restored
  }
}
puts "cts_post: $restored hangs restored to their best net"

# Pad the early hangs with delay cells
# The designed trees give few ungated nets, a tap level apart, so a hang
# buffer often lands well before its offset. The first cell takes longer, as
# it is driven from the tap's slow edge.
set unit 0.17
set first 0.25
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  sta::find_timing
  set padded 0
  dict for {name hang} $hangs {
    lassign $hang clock target buffer
    set arrival [schedule_arrival [get_pins $name] $clock]
    set error [expr {$arrival - $target}]

    # Move a late hang to the latest net that brings it in early, to be padded
    if {$error > 0.1 && $pass == 1} {
      lassign [lindex $hang 3] net driver feed
      set choice {}
      foreach candidate $tree($clock) {
        set predicted [expr {$arrival - $feed + [lindex $candidate 2]}]
        if {$predicted <= $target - 0.05 && (![llength $choice] || [lindex $candidate 2] > [lindex $choice 2])} {
          set choice $candidate
        }
      }
      if {[llength $choice]} {
        schedule_move $buffer $choice
        dict set hangs $name [list $clock $target $buffer $choice]
        incr padded
      }
      continue
    }
    if {$error >= -0.1} {
      continue
    }
    # A read port keeps up to 0.8 of the first cell early, since its early
    # edge gives its half-cycle read path more time and the read-data hold
    # window is checked on its own. A write port gains nothing from an early
    # edge, so it is padded once it is 0.6 of the first cell early: at 0.8,
    # u_window_a's write port stood 0.201 and 0.222 ns early at ss (final-10,
    # and the read-offset probe), over the 0.2 ns tolerance.
    set keep [expr {[dict get $offsets $name] < 0 ? 0.8 : 0.6}]
    set chain [string match schedule_delay_* [[[[$block findInst $buffer] findITerm A] getNet] getName]]
    set cells [expr {$chain ? int(floor((0.03 - $error) / $unit)) : ($error > -$keep * $first ? 0 : 1 + max(0, int(floor((0.03 - $error - $first) / $unit))))}]
    # Put the cells in by odb: insert_buffer stopped here with EST-0104 on a
    # hang net of one load
    set input [[$block findInst $buffer] findITerm A]
    lassign [[$block findInst $buffer] getLocation] x y
    for {set cell 0} {$cell < $cells} {incr cell} {
      set delay schedule_delay_${buffer}_[incr ::schedule_delays]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $delay]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set feed [$input getNet]
      set net [odb::dbNet_create $block ${delay}_clock]
      $net setSigType CLOCK
      $input disconnect
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $net
      $input connect $net
      incr padded
    }
  }
  puts "cts_post: pass $pass, $padded late hangs moved or delay cells put in front of early ones"
  if {!$padded} {
    break
  }
}

# Report the final offsets
estimate_parasitics -placement
sta::find_timing
dict for {name hang} $hangs {
  lassign $hang clock target
  set arrival [schedule_arrival [get_pins $name] $clock]
  puts [format "cts_post: final %-28s offset %+.3f ns, error %+.3f ns" \
    $name [expr {$arrival - $mean($clock)}] [expr {$arrival - $target}]]
}

# Repair setup and hold on the scheduled tree
# The SDC is read again so that the port budgets count from the final arrivals.
source $::env(DPR_SDC)
repair_timing_helper
detailed_placement
global_connect
