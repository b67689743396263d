# Clock repairs on the routed database

# Sourced by flow/eco_round.tcl. The tree step sets the tree from placement
# estimates; on final-15's and final-20's routed databases these kinds of
# clock figure stood outside their limits, and each is mended here at its
# cause:
# - clk_dac's insertion on final-20 (3.939 ns at ss against 3.5): its trunk
#   and tap buffers each drive a long net alone (the drive split below).
# - clk_dac's insertion on final-15 (3.664 ns at ss): the balancer's delay
#   cells on branches under one slow tap net put their registers late; a
#   branch whose latest register is past the target loses delay cells.
# - the clk_adc write ports of both windows (0.30 and 0.35 ns early against a
#   tolerance of 0.2): they hang from the clock pin's own net, whose routed
#   wire is short; each gets delay cells in front of its pin.
# - three register clock pins over sign-off's 150 ps slew at tt: two reset
#   synchronizers 480 um from their leaf buffer, one capture synchronizer
#   alike; the registers of a leaf net that far get a buffer beside them,
#   fed from the net above their leaf buffer, which goes if it is left with
#   no load.
# Arrivals are read at the slow corner, the largest of the session's two, as
# get_property gives them: the late arrival with the SDC's derating, whose
# mid arrival is the late one over the late derating, since the tree has no
# SRAM cell in it.

set ::eco_clock_cell sky130_fd_sc_hd__clkbuf_2
set ::eco_clock_leaf_cell sky130_fd_sc_hd__clkbuf_4
set ::eco_clock_split_cell sky130_fd_sc_hd__clkbuf_16
# The SDC's late derating (constraints/environment.sdc)
set ::eco_clock_late 1.05
# A clkbuf_2 delay cell at ss, as the balancer measured it on final-14's tree:
# the step of a removal
set ::eco_clock_step 0.17
# A clkbuf_2 delay cell in front of a write port, as routed: two of them moved
# the ports of u_window_a and u_window_b by 0.550 and 0.456 ns at ss on
# final-15's detailed route (fin16's clock round), where 0.17 a cell had been
# taken, and put u_window_a 0.246 ns late
set ::eco_clock_port_step 0.25
# Insertion target: the 3.5 ns limit less 0.05 ns for the reroute
set ::eco_clock_insertion 3.45
# Offsets are mended past 0.18 ns, inside the 0.2 ns tolerance
set ::eco_clock_offset 0.18
# Leaf reach: a register farther than this from its leaf buffer, in um
# The three register clock pins over sign-off's slew limit on final-15 stand
# 481 to 544 um from their leaf buffers. At 300 um a buffer also went in front
# of u_sequencer.out_blank (308 um, within the limit), which it put at
# 3.543 ns against clk_dac's insertion limit of 3.5 (fin16's clock round).
set ::eco_clock_reach 400

# Late arrival of a clock's rising edge at a pin, in ns
proc eco_late {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    error "eco_clock: no arrival at [get_full_name $pin]"
  }
  return $late
}

# The cell that drives a net, or NULL
proc eco_net_driver {net} {
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return [$driver getInst]
      }
    }
  }
  return NULL
}

# The cell that drives an instance's clock or data input, through one net
proc eco_driver {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      set driver [eco_net_driver [$iterm getNet]]
      if {$driver ne "NULL"} {
        return $driver
      }
    }
  }
  return NULL
}

# The delay cells from a register or macro clock pin up to the clock root,
# nearest the pin first: the balancer's (ctree_delay_*) by default, or the
# schedule's and the rounds' in front of a port (schedule_delay_*,
# eco_clock_delay_*), by a list of name patterns
proc eco_delay_chain {pin {patterns ctree_delay_*}} {
  set chain {}
  # From the driver of the pin's own net: a macro has two clock pins
  set inst [eco_net_driver [[sta::sta_to_db_pin $pin] getNet]]
  while {$inst ne "NULL"} {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend chain $inst
        break
      }
    }
    set inst [eco_driver $inst]
  }
  return $chain
}

# A chain of delay cells in front of a pin, named PREFIX_INDEX on from
# index, at location (um); return the next index
proc eco_delay_cells {pin_name cells location prefix index} {
  for {set cell 0} {$cell < $cells} {incr cell} {
    set name ${prefix}_$index
    insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -load_pins [get_pins $pin_name] \
      -buffer_cell $::eco_clock_cell -location $location -buffer_name $name -net_name ${name}_clock
    puts "eco_clock: $name in front of $pin_name"
    incr index
  }
  return $index
}

# Take a buffer out, its loads and guides onto its input net; return that
# net's name
proc eco_remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  if {[llength [$out_net getBTerms]]} {
    error "eco_clock: [$out_net getName] reaches a port"
  }
  eco_copy_guides $out_net $in_net
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  puts "eco_clock: removed delay cell $name"
  return [$in_net getName]
}

# Registers and macro clock pins of a clock, less the clock gates
proc eco_clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {![string match *dlclkp* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Drive split: a trunk or tap buffer of the tree step (ctree_<clock>_trunk*,
# ctree_<clock>_tap*) of a clock whose latest register is past the insertion
# target, with an output slew at ss above this, shares its loads with a second
# clkbuf_16 beside it, fed from its own input net. On final-20 clk_dac's trunk
# buffer and four of its five taps each drove 0.35 to 0.44 pF, 0.30 to 0.40 pF
# of it wire to loads up to 1,000 um apart, with output slews of 0.54 to
# 0.68 ns at ss; the trunk stage took 0.70 ns and the tap stage 0.85 to
# 0.93 ns, and the clock gates' branches under the taps, three clkbuf_16
# levels each, put their registers at up to 3.94 ns.
set ::eco_clock_split_slew 0.45
proc eco_clock_split {} {
  set block [ord::get_db_block]
  set reroute {}
  set index 0
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    set latest 0
    foreach pin [eco_clock_sinks $clock] {
      set latest [expr {max($latest, [eco_late $pin])}]
    }
    if {$latest <= $::eco_clock_insertion} {
      continue
    }
    # Trunk first: a tap's second buffer is fed from the tap's input net as
    # the trunk's split leaves it
    set drivers {}
    foreach level {trunk tap} {
      foreach inst [$block getInsts] {
        if {[string match ctree_${clock}_${level}* [$inst getName]]} {
          lappend drivers $inst
        }
      }
    }
    foreach driver $drivers {
      set name [$driver getName]
      set slew [get_property [get_pins $name/X] slew_max_rise]
      if {![string is double -strict $slew]} {
        error "eco_clock: no slew at $name/X"
      }
      if {$slew <= $::eco_clock_split_slew} {
        continue
      }
      set net [[$driver findITerm X] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          if {!$found} {
            error "eco_clock: no location of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
          lappend loads [list $iterm $x $y]
        }
      }
      if {[llength $loads] < 2} {
        continue
      }
      # Two halves at the median of the loads' wider extent; the second
      # buffer takes the upper half
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $loads]
      set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
      set pins [lmap load $moved {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
      set parent [[$driver findITerm A] getNet]
      set box [$driver getBBox]
      set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
      set split eco_clock_split_$index
      insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $::eco_clock_split_cell \
        -location $location -buffer_name $split -net_name ${split}_clock
      # insert_buffer appends a number to the names it is given
      set buffer [eco_net_driver [[lindex $moved 0 0] getNet]]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $parent
      set split_net [[$buffer findITerm X] getNet]
      eco_copy_guides $net $split_net
      if {[$net getNonDefaultRule] ne "NULL"} {
        $split_net setNonDefaultRule [$net getNonDefaultRule]
      }
      puts [format "eco_clock: %s beside %s (output slew %.3f ns at ss) drives %d of its %d loads, from %s" \
        [$buffer getName] $name $slew [llength $moved] [llength $loads] [$parent getName]]
      lappend reroute [$net getName] [$split_net getName] [$parent getName]
      incr index
    }
  }
  return $reroute
}

# Mend the four kinds, the drive split only if split is 1 (a clock round);
# return the names of the nets whose wires must go. ::eco_clock_split_done
# tells whether a drive was split.
set ::eco_clock_split_done 0
proc eco_clock_repair {{split 0}} {
  global eco_clock_late eco_clock_step
  sta::find_timing
  set reroute [expr {$split ? [eco_clock_split] : {}}]
  # Arrivals read before a split are stale: the offsets and the insertion
  # wait for the next round, which reads the split routed
  set ::eco_clock_split_done [expr {[llength $reroute] > 0}]
  set arrivals [expr {!$::eco_clock_split_done}]
  if {!$arrivals} {
    puts "eco_clock: drives split; the schedule offsets and the insertion are left to the next round"
  }
  source $::env(DPR_FLOW_DIR)/schedule.tcl
  set scheduled {}
  foreach entry $::dpr_schedule {
    foreach pin [get_pins [lindex $entry 2]] {
      lappend scheduled [get_full_name $pin]
    }
  }

  # Schedule offsets: delay cells in front of a port that comes too early,
  # and out of the schedule's chain in front of a port that comes too late
  set inserts {}
  set late_ports [dict create]
  foreach entry [expr {$arrivals ? $::dpr_schedule : {}}] {
    lassign $entry group clock query offset
    set mids {}
    foreach pin [eco_clock_sinks $clock] {
      if {[get_full_name $pin] ni $scheduled} {
        lappend mids [expr {[eco_late $pin] / $eco_clock_late}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    foreach pin [get_pins $query] {
      set error [expr {[eco_late $pin] / $eco_clock_late - $mean - $offset}]
      set cells [expr {$error < -$::eco_clock_offset ? max(1, int(round(-$error / $::eco_clock_port_step))) : 0}]
      puts [format "eco_clock: %-28s %s offset error %.3f ns, %d delay cells" [get_full_name $pin] $clock $error $cells]
      if {$cells > 0} {
        lappend inserts [list [get_full_name $pin] $cells]
      }
      # A late port loses the schedule's delay cells nearest it
      if {$error > $::eco_clock_offset} {
        # The rounds' own delay cells in front of a port count as the
        # schedule's: after final-20's drive split one clkbuf_2 put the
        # surface write port from 0.270 ns early to 0.314 ns late
        set chain [eco_delay_chain $pin {schedule_delay_* eco_clock_delay_*}]
        set cells [expr {min([llength $chain], max(1, int(round($error / $::eco_clock_port_step))))}]
        puts [format "eco_clock: %-28s %s is late, %d of its %d schedule delay cells out" [get_full_name $pin] $clock $cells [llength $chain]]
        if {$cells > 0} {
          set key [lmap inst $chain {$inst getName}]
          if {![dict exists $late_ports $key] || [dict get $late_ports $key] < $cells} {
            dict set late_ports $key $cells
          }
        }
      }
    }
  }

  # Trunk halves: a trunk buffer and the drive split's second buffer beside
  # it, fed from the same net, drive halves of unequal wire. After final-20's
  # split the east half (six loads within 450 um) put its registers at 2.80
  # to 3.02 ns at ss and the west half (five loads up to 950 um away) at 3.14
  # to 3.57 ns, a skew of 0.81 ns against 0.6. The earlier half gets delay
  # cells in front of its buffer, one a port step of its registers' mean lead.
  set balances {}
  foreach clock [expr {$arrivals ? [lmap c [all_clocks] {get_name $c}] : {}}] {
    foreach trunk [[ord::get_db_block] getInsts] {
      if {![string match ctree_${clock}_trunk* [$trunk getName]]} {
        continue
      }
      set pair [list $trunk]
      foreach iterm [[[$trunk findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match eco_clock_split_* [[$iterm getInst] getName]]} {
          lappend pair [$iterm getInst]
        }
      }
      if {[llength $pair] != 2} {
        continue
      }
      set names [lmap inst $pair {$inst getName}]
      set lates [dict create]
      foreach pin [eco_clock_sinks $clock] {
        # Macros out: every scheduled pin is a macro's
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          continue
        }
        set inst [eco_net_driver [[sta::sta_to_db_pin $pin] getNet]]
        while {$inst ne "NULL" && [$inst getName] ni $names} {
          set inst [eco_driver $inst]
        }
        if {$inst ne "NULL"} {
          dict lappend lates [$inst getName] [eco_late $pin]
        }
      }
      if {[dict size $lates] != 2} {
        continue
      }
      set means [lmap name $names {expr {[tcl::mathop::+ {*}[dict get $lates $name]] / [llength [dict get $lates $name]] / $eco_clock_late}}]
      set lead [expr {abs([lindex $means 0] - [lindex $means 1])}]
      set early [lindex $names [expr {[lindex $means 0] < [lindex $means 1] ? 0 : 1}]]
      set cells [expr {int(round($lead / $::eco_clock_port_step))}]
      puts [format "eco_clock: %s halves, mean mid arrivals %.3f (%s) and %.3f ns (%s); %s leads by %.3f ns, %d delay cells" \
        $clock [lindex $means 0] [lindex $names 0] [lindex $means 1] [lindex $names 1] $early $lead $cells]
      if {$lead > $::eco_clock_offset && $cells > 0} {
        lappend balances [list $early $cells]
      }
    }
  }

  # Insertion: delay cells out of the branches whose latest register is late.
  # A clock's target is the insertion limit less the margin, or the latest
  # arrival of a register with no delay cell above it if that is later:
  # below it a removal gains no insertion and only widens the skew. On
  # final-19 a third of clk_dac's registers, on the clock gates' branches,
  # arrive at up to 3.936 ns at ss with no delay cell above them, and the
  # limit alone took 77 delay cells out.
  set removals [dict create]
  foreach clock [expr {$arrivals ? [lmap c [all_clocks] {get_name $c}] : {}}] {
    set target $::eco_clock_insertion
    set bare ""
    # Registers only: all_registers gives a macro's clock pins under each of
    # its two clocks, and the schedule above times the macros
    set registers {}
    foreach pin [eco_clock_sinks $clock] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend registers $pin
      }
    }
    foreach pin $registers {
      set late [eco_late $pin]
      if {$late > $target && ![llength [eco_delay_chain $pin]]} {
        set target $late
        set bare [get_full_name $pin]
      }
    }
    if {$bare ne ""} {
      puts [format "eco_clock: %s insertion target %.3f ns, the arrival at %s, which has no delay cell above it" $clock $target $bare]
    }
    foreach pin $registers {
      set late [eco_late $pin]
      if {$late <= $target} {
        continue
      }
      set chain [eco_delay_chain $pin]
      set cells [expr {min([llength $chain], int(ceil(($late - $target) / ($eco_clock_step * $eco_clock_late))))}]
      set key [lmap inst $chain {$inst getName}]
      if {![dict exists $removals $key] || [dict get $removals $key] < $cells} {
        dict set removals $key $cells
      }
    }
  }

  # Leaf reach: a buffer beside the registers far from their leaf buffer
  set leaves {}
  set reach [ord::microns_to_dbu $::eco_clock_reach]
  set seen {}
  foreach clock [lmap c [all_clocks] {get_name $c}] {
    foreach pin [eco_clock_sinks $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {[[[$iterm getInst] getMaster] isBlock] || [$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      set driver [eco_driver [$iterm getInst]]
      # A leaf buffer of an earlier round is left as it stands
      if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]
          || [string match eco_clock_leaf_* [$driver getName]]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set far {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
          lappend far $load
        }
      }
      if {[llength $far]} {
        lappend leaves [list [$net getName] $far]
      }
    }
  }

  # Edit: removals first, since they take nets away
  foreach key [dict keys $late_ports] {
    dict set removals $key [dict get $late_ports $key]
  }
  dict for {key cells} $removals {
    foreach name [lrange $key 0 [expr {$cells - 1}]] {
      lappend reroute [eco_remove_buffer [[ord::get_db_block] findInst $name]]
    }
  }
  set index 0
  foreach entry $inserts {
    lassign $entry pin_name cells
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lappend reroute [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set index [eco_delay_cells $pin_name $cells $location eco_clock_delay $index]
  }
  set index 0
  foreach entry $balances {
    lassign $entry name cells
    lappend reroute [get_name [get_nets -of_objects [get_pins $name/A]]]
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set index [eco_delay_cells $name/A $cells [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      eco_clock_balance $index]
  }
  set index 0
  foreach entry $leaves {
    lassign $entry net_name far
    set xs [lmap load $far {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $far {lindex [[$load getInst] getLocation] 1}]
    set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    set pins [lmap load $far {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    set name eco_clock_leaf_$index
    set leaf_driver [eco_driver [[lindex $far 0] getInst]]
    set parent [[$leaf_driver findITerm A] getNet]
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $::eco_clock_leaf_cell \
      -location $location -buffer_name $name -net_name ${name}_clock
    # Feed the new buffer from the net above the leaf buffer, so that the far
    # registers keep their number of stages: hung from the leaf net, it put
    # clk_adc's and clk_reg's skew at 0.683 and 0.636 ns (fin16c's clock
    # round). The parent net takes the leaf net's guides for the long wire.
    set buffer [eco_driver [[lindex $far 0] getInst]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $parent
    set leaf_net [[ord::get_db_block] findNet $net_name]
    eco_copy_guides $leaf_net $parent
    puts "eco_clock: [$buffer getName] drives [llength $far] registers of $net_name, $::eco_clock_reach um or more from its buffer, from [$parent getName]"
    lappend reroute [$parent getName]
    # A leaf buffer left with no load goes, with its net: on final-15 each of
    # the four leaf nets held only its far registers, and the router stopped
    # on their buffers' outputs (DRT-0222, fin16d)
    if {[llength [$leaf_net getITerms]] == 1 && ![llength [$leaf_net getBTerms]]} {
      puts "eco_clock: [$leaf_driver getName] drives nothing now and is removed"
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $leaf_net
    } else {
      lappend reroute $net_name
    }
    incr index
  }
  return [lsort -unique $reroute]
}
