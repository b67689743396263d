# Designed clock trees

set ::ctree_buffer sky130_fd_sc_hd__clkbuf_16
set ::ctree_free_buffer sky130_fd_sc_hd__clkbuf_8
# A gate keeps at most this many registers, and a group of registers wider
# than the extent is split while both halves keep at least the minimum, or
# at a gap this wide that leaves each side this many registers
set ::ctree_gate_sinks 300
set ::ctree_gate_extent 400
set ::ctree_gate_min_sinks 40
set ::ctree_gap 60
set ::ctree_gap_points 30
# Free registers take a buffer, not a gate clone, so their groups are split by
# extent down to this many registers: release-1 kept clk_dac's 79 free
# registers, spread from x 30 to 1,919 um, on one buffer, whose local tree
# gave the clock's latest arrival (3.79 ns against 3.5).
set ::ctree_free_min_sinks 8
# Clocks other than clk_dac have insertion to spare (final-9: clk_adc 2.48,
# clk_pat 1.47 and clk_reg 2.27 ns against 3.5), so their branches are cut
# down to this extent and this many registers, gates as well as free groups.
# At 400 um, the builder's leaf nets under the sparse groups of clk_adc and
# clk_reg (u_capture's gate, u_regs' access gate, their free registers)
# spanned 300 to 1,000 um, and their registers took 0.17 to 0.34 ns of clock
# slew at tt on final-12's global route, against sign-off's 150 ps. On
# final-12's placement, tt slew on placement parasitics put 60 register clock
# pins over 150 ps with the limits above, 22 with 200 um and 8 registers, and
# none with 200 um and 2 (runs/clock-tree.rst).
# clk_dac's insertion stands at its limit, and a branch added there costs a
# tap level (runs/clock-tree.rst), so its branches keep the limits above.
set ::ctree_wide_clocks {clk_dac}
set ::ctree_sparse_extent 200
set ::ctree_sparse_min_sinks 2
# A group that wraps round a macro is cut into the macro's sides, where each
# side keeps this many registers: release-3's latest gated branch was a
# correlator clone of 261 registers round the north-east corner of window A,
# whose gate stood on the corner and ran its net round it.
set ::ctree_wrap_min_sinks 8
# A free register this far from every other free register of its clock takes
# a small buffer of its own beside it, and no builder tree. The port pull takes
# the foreign reset first stages to the die edge, 600 to 800 um from the rest:
# on final-16 they split clk_dac's free registers into 7 groups (4 on
# final-15) and clk_pat's into 4 (1), each with three clkbuf_16 of the
# builder's running in idle, and the groups that kept them had leaf nets that
# put 15 register clock pins over 150 ps at tt.
set ::ctree_lone_distance 300
set ::ctree_lone_buffer sky130_fd_sc_hd__clkbuf_4
# A free group of up to this many registers is driven by its free buffer
# alone, a clkbuf_16 above the smaller count. The builder gave each free group
# three to five clkbuf_16, which run in idle: on final-16's tree step the free
# groups of two to five registers of clk_pat, clk_adc and clk_reg took 0.02 to
# 0.06 mW each at tt, and clk_dac's groups of about 25 registers 0.09 to 0.17.
set ::ctree_direct_sinks 32
set ::ctree_direct_small 12
# Trunk buffers stand at most this far apart, in um of Manhattan wire
set ::ctree_trunk_step 1200
# Branch roots under one tap, and taps under one buffer of the level above.
# A tap takes up to the larger count before a second tap level is built: on
# final-16, clk_dac's 60 branches took a second level of two taps (54 on
# final-15, one level), which added 0.19 mW of idle power at tt.
set ::ctree_tap_roots 11
set ::ctree_tap_roots_max 14
set ::ctree_hub_fanout 5
# Branches of each clock, as {clock kind name input_pin net}, for the balancer
set ::ctree_branches {}
set ::ctree_direct_nets {}
set ::ctree_taps 0

proc ctree_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Centre of an instance in DBU
proc ctree_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean of a list of {x y ...} points
proc ctree_mean {points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Extent of a list of {x y ...} points: the larger of their x and y spans, in
# DBU, and the axis it lies on
proc ctree_extent {points} {
  set spans {}
  foreach axis {0 1} {
    set values [lmap point $points {lindex $point $axis}]
    lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  if {[lindex $spans 0] >= [lindex $spans 1]} {
    return [list [lindex $spans 0] 0]
  }
  return [list [lindex $spans 1] 1]
}

# The macro that a group of points wraps round: the group's bounding box
# takes in more than 20 um of the macro in both directions. Returns the
# macro's box as {x0 y0 x1 y1}, or nothing.
proc ctree_wrapped_macro {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set depth [ord::microns_to_dbu 20]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > $depth && $dy > $depth} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

# Cut a group that wraps round a macro into the macro's sides: each point
# goes to the side whose edge it lies beyond by the most. Returns the sides
# that hold points, or the group whole if a side would keep fewer than
# ctree_wrap_min_sinks. A cut at the median instead chopped every group near
# a macro into clones of 8 to 17 registers, and the extra branches needed a
# second level of taps (runs/clock-tree.rst).
proc ctree_cut_sides {points box} {
  lassign $box x0 y0 x1 y1
  set sides [dict create]
  foreach point $points {
    lassign $point x y
    set best west
    set beyond [expr {$x0 - $x}]
    foreach {side distance} [list east [expr {$x - $x1}] south [expr {$y0 - $y}] north [expr {$y - $y1}]] {
      if {$distance > $beyond} {
        set best $side
        set beyond $distance
      }
    }
    dict lappend sides $best $point
  }
  set groups [dict values $sides]
  foreach group $groups {
    if {[llength $group] < $::ctree_wrap_min_sinks} {
      return [list $points]
    }
  }
  return $groups
}

# Split points along their wider axis until each group holds at most
# max_count points and spans at most max_extent. A group is cut at its widest
# gap where that leaves both sides a few points and the gap is wide, so that
# registers placed apart beside a macro get a branch of their own, and else at
# its median while both halves keep min_count. A group that wraps round a
# macro is first cut into the macro's sides.
proc ctree_split {points max_count max_extent min_count} {
  set count [llength $points]
  if {$count >= 2 * $::ctree_wrap_min_sinks} {
    set box [ctree_wrapped_macro $points]
    if {[llength $box]} {
      set sides [ctree_cut_sides $points $box]
      if {[llength $sides] > 1} {
        set groups {}
        foreach side $sides {
          lappend groups {*}[ctree_split $side $max_count $max_extent $min_count]
        }
        return $groups
      }
    }
  }
  lassign [ctree_extent $points] extent axis
  if {$count <= $max_count && $extent <= $max_extent} {
    return [list $points]
  }
  set sorted [lsort -integer -index $axis $points]
  set cut 0
  set widest 0
  for {set index $::ctree_gap_points} {$index <= $count - $::ctree_gap_points} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest < [ord::microns_to_dbu $::ctree_gap]} {
    if {$count < 2 * $min_count && $count <= $max_count} {
      return [list $points]
    }
    set cut [expr {$count / 2}]
  }
  return [concat \
    [ctree_split [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_extent $min_count] \
    [ctree_split [lrange $sorted $cut end] $max_count $max_extent $min_count]]
}

# Partition points into a number of groups of nearly equal size, cutting
# along the wider axis
proc ctree_partition {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set axis [lindex [ctree_extent $points] 1]
  set sorted [lsort -integer -index $axis $points]
  set left [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $points]) * $left / $groups))}]
  return [concat [ctree_partition [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [ctree_partition [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

# Move a point out of any macro, to the nearest edge of its halo, and into the core
proc ctree_clear {x y} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 6]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}

# Place a buffer at a point, driven from a net unless the net is empty, and
# give it an output net of its own. Returns the output net.
proc ctree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [ctree_clear $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # Verilog keeps nets and instances in one name space
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  return $output
}

# Points of the sinks on a net, as {x y iterm}
proc ctree_sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list {*}[ctree_inst_centre [$iterm getInst]] $iterm]
    }
  }
  return $points
}

# Limits of a clock's branches: extent in um, and the fewest registers that
# a split leaves a gate clone and a free group
proc ctree_limits {clock} {
  if {$clock in $::ctree_wide_clocks} {
    return [list $::ctree_gate_extent $::ctree_gate_min_sinks $::ctree_free_min_sinks]
  }
  return [list $::ctree_sparse_extent $::ctree_sparse_min_sinks $::ctree_sparse_min_sinks]
}

# Clone a clock gate for each group of its registers after the first
proc ctree_clone_gate {gate clock} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  lassign [ctree_limits $clock] extent min_sinks
  set groups [ctree_split [ctree_sink_points $output] \
    $::ctree_gate_sinks [ord::microns_to_dbu $extent] $min_sinks]
  set gates {}
  set index 0
  foreach group $groups {
    lassign [ctree_mean $group] x y
    if {$index == 0} {
      set clone $gate
      set net $output
    } else {
      # The clone shares the gate's enables and clock, so each register keeps
      # the same enable term
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$index"]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $iterm ne [$gate findITerm GCLK]} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gate getName]_r${index}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [ctree_clear $x $y] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend gates [list $clone $net [llength $group]]
    incr index
  }
  if {$index > 1} {
    puts [format "clock_tree: %s cloned into %d gates of %s registers" [$gate getName] $index \
      [join [lmap entry $gates {lindex $entry 2}] ", "]]
  }
  return $gates
}

# Hang a node of the tap levels from a driver net: a root at depth 0, else a
# buffer at the node's centre that drives the nodes below
proc ctree_hang {clock node driver depth} {
  lassign $node x y payload
  if {$depth == 0} {
    lassign $payload x y kind inst input net
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $driver
    lappend ::ctree_branches [list $clock $kind [$inst getName] "[$inst getName]/[[$input getMTerm] getName]" [$net getName]]
    return
  }
  set name ctree_${clock}_tap${depth}_[incr ::ctree_taps]
  set net [ctree_buffer $name $::ctree_buffer $x $y $driver]
  foreach child $payload {
    ctree_hang $clock $child $net [expr {$depth - 1}]
  }
}

# Build the trunk, hub, taps and branch roots of one clock
proc ctree_build {clock} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  # Find the branch roots, each as {x y kind inst input_iterm net}: the clock
  # gates, cloned by region, and buffers for the free registers
  set roots {}
  set free {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      foreach entry [ctree_clone_gate $inst $clock] {
        lassign $entry gate net
        lappend roots [list {*}[ctree_inst_centre $gate] gate $gate [$gate findITerm CLK] $net]
      }
    } else {
      lappend free [list {*}[ctree_inst_centre $inst] $iterm]
    }
  }

  # Give each free register that stands alone a buffer of its own
  set lone_reach [ord::microns_to_dbu $::ctree_lone_distance]
  set grouped {}
  set index 0
  foreach point $free {
    lassign $point x y iterm
    set alone 1
    foreach other $free {
      lassign $other other_x other_y other_iterm
      if {$other_iterm ne $iterm && abs($other_x - $x) + abs($other_y - $y) <= $lone_reach} {
        set alone 0
        break
      }
    }
    if {!$alone} {
      lappend grouped $point
      continue
    }
    set name ctree_${clock}_lone$index
    set net [ctree_buffer $name $::ctree_lone_buffer $x $y ""]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $iterm disconnect
    $iterm connect $net
    lappend roots [list $x $y free $inst [$inst findITerm A] $net]
    lappend ::ctree_direct_nets [$net getName]
    incr index
  }
  set lone_count $index
  set free $grouped

  # Give each region of free registers a buffer of its own, as for the gates
  set index 0
  lassign [ctree_limits $clock] extent gate_min free_min
  foreach group [expr {[llength $free] ? [ctree_split $free $::ctree_gate_sinks \
      [ord::microns_to_dbu $extent] $free_min] : {}}] {
    lassign [ctree_mean $group] x y
    set name ctree_${clock}_free$index
    set direct [expr {[llength $group] <= $::ctree_direct_sinks
      && [lindex [ctree_extent $group] 0] <= [ord::microns_to_dbu $extent]}]
    set master [expr {$direct && [llength $group] > $::ctree_direct_small ? $::ctree_buffer : $::ctree_free_buffer}]
    set net [ctree_buffer $name $master $x $y ""]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend roots [list $x $y free $inst [$inst findITerm A] $net]
    if {$direct} {
      lappend ::ctree_direct_nets [$net getName]
    }
    incr index
  }

  # Group the roots under taps, and the taps under the next level up, until
  # the hub drives at most its fanout. Roots that one tap could take hang from
  # the hub directly: a single tap of clk_reg stood in the central region and
  # sent its net back past the template to the roots in the north channel.
  set level [lmap root $roots {list {*}[lrange $root 0 1] $root}]
  set levels {}
  while {[llength $level] > $::ctree_hub_fanout} {
    set fanout [expr {[llength $levels] ? $::ctree_hub_fanout : max($::ctree_tap_roots,
      min($::ctree_tap_roots_max, int(ceil(double([llength $level]) / $::ctree_hub_fanout))))}]
    set next {}
    set groups [expr {int(ceil(double([llength $level]) / $fanout))}]
    if {$groups == 1} {
      break
    }
    foreach group [ctree_partition $level $groups] {
      lappend next [list {*}[ctree_mean $group] $group]
    }
    lappend levels $next
    set level $next
  }
  lassign [ctree_mean $level] hub_x hub_y

  # Run the trunk from the pin towards the hub, along the pin's edge normal
  # first, with a buffer at the pin and one at most every trunk step. The last
  # of them drives the top level of taps from the hub point.
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$block getDieArea]
  set across_x [expr {$pin_x <= [$die xMin] || $pin_x >= [$die xMax]}]
  set dx [expr {$hub_x - $pin_x}]
  set dy [expr {$hub_y - $pin_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set steps [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $::ctree_trunk_step])))}]
  set hub_net [ctree_buffer ctree_${clock}_pin $::ctree_buffer $pin_x $pin_y $port_net]
  for {set step 1} {$step < $steps} {incr step} {
    set walked [expr {$length * $step / $steps}]
    if {$across_x} {
      set first [expr {min($walked, abs($dx))}]
      set x [expr {$pin_x + ($dx < 0 ? -$first : $first)}]
      set rest [expr {$walked - $first}]
      set y [expr {$pin_y + ($dy < 0 ? -$rest : $rest)}]
    } else {
      set first [expr {min($walked, abs($dy))}]
      set y [expr {$pin_y + ($dy < 0 ? -$first : $first)}]
      set rest [expr {$walked - $first}]
      set x [expr {$pin_x + ($dx < 0 ? -$rest : $rest)}]
    }
    set hub_net [ctree_buffer ctree_${clock}_trunk$step $::ctree_buffer $x $y $hub_net]
  }

  # Buffer each level from the hub down, and hang the roots on the lowest
  foreach node $level {
    ctree_hang $clock $node $hub_net [llength $levels]
  }
  puts [format "clock_tree: %s pin (%.0f %.0f) to hub (%.0f %.0f), %.0f um with %d trunk buffers, %d tap levels, %d branches, %d free registers, %d alone" \
    $clock [ctree_um $pin_x] [ctree_um $pin_y] [ctree_um $hub_x] [ctree_um $hub_y] [ctree_um $length] \
    [expr {$steps - 1}] [llength $levels] [llength $roots] [llength $free] $lone_count]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  ctree_build $clock
}

# The tree builder builds the local trees under the branch roots only, and
# none under the buffers that drive their registers alone
set builder_nets {}
foreach branch $::ctree_branches {
  if {[lindex $branch 4] ni $::ctree_direct_nets} {
    lappend builder_nets [lindex $branch 4]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lsort -unique $builder_nets]}"
puts "clock_tree: [llength $::ctree_branches] branches, [llength $builder_nets] of them handed to the tree builder"
