# One repair round on the routed database

# Run by flow/eco.sh (make eco-rounds, and make final after the detailed
# route) through the flow's environment. Reads DPR_ECO_IN and makes one round
# of kind DPR_ECO_KIND:
#   figures  extract only: the figures of DPR_ECO_IN, and its parasitics
#   clock    the clock repairs (flow/eco_clock.tcl) with the drive split and
#            hold repair (none after a split), and the detailed route of what
#            changed
#   timing   the detours (as in a detour round), the clock repairs, then
#            design, setup and hold repair, and the detailed route of what
#            changed
#   antenna  diodes on the antenna faults, and the detailed route
#   full     timing, then antenna, in one session
#   area     buffers that neither timing nor the design rules need taken
#            out, up to DPR_ECO_AREA um2, and the nets they joined routed
#            again
#   detour   the nets whose global route went the long way round, with
#            their pins clear of the macros, routed again inside their pins'
#            bounding box
#   reroute  the cells in DPR_ECO_CELLS moved to the nearest free sites
#            DPR_ECO_SHIFT um to their right, with DPR_ECO_RESET_STAGES 1 the
#            foreign reset stages given their buffers (flow/reset_stages.tcl),
#            and the wires of the nets these touch and of the nets in
#            DPR_ECO_NETS taken off and routed again
# A round reads the parasitics that the session before extracted
# (DPR_ECO_SPEF), writes DPR_ECO_OUT, and then extracts it into
# DPR_ECO_OUT's .spef for the next. Each session prints a figures line:
#   eco: <before|after> setup <ns> hold <ns> rules <count> antennas <count>
# flow/eco.sh keeps a round only if its figures are better.
#
# Nothing is extracted ahead of a detailed route in the same session: the
# extraction orders every wire into long paths (a 2-point path per segment
# before it, up to 60 points after it on final-15's detailed route), after
# which the router reads paths that turn at a zero wire extension as
# diagonal segments and stops with DRT-1010, as release-3's and final-8's
# rounds did. It also drops the router's patch rectangles.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DPR_ECO_IN)] 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(DPR_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

source $::env(DPR_FLOW_DIR)/eco_procs.tcl
source $::env(DPR_FLOW_DIR)/eco_clock.tcl
source $::env(DPR_FLOW_DIR)/spare_buffers.tcl

# The global route's settings, for the antenna repair's global route of the
# nets it changes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 $::env(DPR_GRT_MET1)
set_global_routing_layer_adjustment met2 $::env(DPR_GRT_MET2)
set_global_routing_layer_adjustment met3 $::env(DPR_GRT_MET3)
set_global_routing_layer_adjustment met4 $::env(DPR_GRT_MET4)
set_routing_layers -signal met1-met4 -clock met3-met4

# Detailed routing, once per session
# On a routed database read back, the router stops with DRT-1231 (pin
# without access point) at reset pins of sdfrtp flops whose existing wires
# reach into a worker that holds none of the pin's access points; on
# final-15's detailed route, unchanged, it stopped at one pin, and at two
# more once that pin's net had no wires. Their nets are routed again from
# their guides. A second detailed route in the same session must not follow
# a stopped one: the router keeps the stopped run's shapes, and its counts
# then hold faults that are not in the database it writes. pE4's clock round
# after two such tries in one session reported 87 violations, and the
# router's own check of the database it wrote, read in a session of its
# own, found none but the three li1 notches that final-15's detailed route
# has as well (runs/routed-eco.rst). So a stop writes the nets of the pins
# it names to DPR_ECO_OUT's .access file and ends the session with exit
# code 3, and flow/eco.sh runs the round again in a new session with those
# nets in DPR_ECO_UNROUTE, whose wires come off before the route.
# Violations that the detailed route of the round left
set ::eco_route_violations 0
rename detailed_route eco_detailed_route_once
proc detailed_route { args } {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if { ![file readable $log] } {
    error "eco: no log at $log to read the router's messages from"
  }
  if { [info exists ::env(DPR_ECO_UNROUTE)] && [llength $::env(DPR_ECO_UNROUTE)] } {
    eco_unroute $::env(DPR_ECO_UNROUTE)
    puts "eco: wires taken off [llength $::env(DPR_ECO_UNROUTE)] nets whose pins an earlier session's route could not reach"
  }
  if { ![catch { eco_detailed_route_once {*}$args } message] } {
    set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} [exec cat $log]]
    if { ![llength $counts] } {
      error "eco: the detailed route's log gives no violation count"
    }
    set ::eco_route_violations [lindex $counts end]
    return
  }
  if { ![string match *DRT-1231* $message] && ![string match *DRT-0206* $message] } {
    error $message
  }
  set nets {}
  # A route that ends in a broken net (DRT-0206) is taken again the same
  # way: the second timing round after final-20's drive split stopped so on
  # _18541_, a net the round had not touched
  foreach { all net } [regexp -all -inline {checkConnectivity break, net (\S+)} [exec cat $log]] {
    if { $net ni $nets } {
      lappend nets $net
    }
    puts "eco: the detailed route stopped on a broken net (DRT-0206), net $net"
  }
  foreach { all pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco: no net at pin $pin"
    }
    set net [[$iterm getNet] getName]
    if { $net ni $nets } {
      lappend nets $net
    }
    puts "eco: the detailed route stopped at $pin (DRT-1231), net $net"
  }
  if { ![llength $nets] } {
    error "eco: the detailed route stopped on DRT-1231 or DRT-0206, and the log names no pin or net"
  }
  set file [open [file rootname $::env(DPR_ECO_OUT)].access w]
  puts $file [join $nets \n]
  close $file
  exit 3
}

# The x and y lists of a net's pins: each cell pin's mean point and each
# port pin's centre, in database units
proc eco_pin_points { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list $xs $ys]
}

# Guides over a net's pins' box, one gcell wider all round on the global
# route's grid, on met1 to met4, and on li1 at each cell pin, where the
# router reaches it; the net's own guides go
proc eco_box_guides { net } {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set gcell [expr {int([ord::microns_to_dbu 6.9])}]
  set layers [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
  lassign [eco_pin_points $net] xs ys
  $net clearGuides
  set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $gcell - 1) * $gcell)}]
  set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $gcell - 1) * $gcell)}]
  set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $gcell + 2) * $gcell)}]
  set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $gcell + 2) * $gcell)}]
  foreach index {1 2 3 4} {
    odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {min(4, $index + 1)}]] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set guide [odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] \
      [odb::new_Rect [expr {$x / $gcell * $gcell}] [expr {$y / $gcell * $gcell}] \
        [expr {min([$die xMax], ($x / $gcell + 1) * $gcell)}] [expr {min([$die yMax], ($y / $gcell + 1) * $gcell)}]] 0]
    $guide setIsConnectedToTerm 1
  }
}

# Signal nets of two pins or more that have no wire
proc eco_unrouted { } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The round's detailed route, of what it changed
# Nets that it leaves with no wire take guides over their pins' box and are
# routed once more: final-19's first timing round with the detours routed
# clean in ten passes and left _18374_ and _18375_ with no wire, which the
# second route, in their pins' box, joined clean in two passes.
proc eco_route { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(DPR_ECO_ROUTE_END_ITERATION)
  set unrouted [eco_unrouted]
  if {![llength $unrouted]} {
    return
  }
  puts "eco: [llength $unrouted] nets left with no wire: [join $unrouted {, }]; routed again in their pins' box"
  foreach name $unrouted {
    eco_box_guides [[ord::get_db_block] findNet $name]
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(DPR_ECO_ROUTE_END_ITERATION)
}

# Print a figures line from the parasitics loaded
proc eco_figures { label } {
  set rules [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set antennas [check_antennas]
  puts [format "eco: %s setup %.3f hold %.3f rules %d antennas %d" \
    $label [worst_slack -max] [worst_slack -min] $rules $antennas]
}

# Extract the database and load the result; only after the last route
proc eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Take the wires off nets by name; a net that an edit took away is skipped
proc eco_unroute { names } {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Names of the signal nets on cells that are new or whose master, place or
# orientation differ from the cell_states taken before
proc changed_nets { before } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Copy one net's guides onto another
proc eco_copy_guides { from to } {
  foreach guide [$from getGuides] {
    set copy [odb::dbGuide_create $to [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
}
# Guides for nets that have none: those of the net that feeds the cell that
# drives them, through chains of new cells
proc eco_inherit_guides { } {
  set copied 1
  set total 0
  while { $copied } {
    set copied 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net isSpecial] || [llength [$net getGuides]] || [$net getTermCount] < 2 } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set parent [$input getNet]
          if { [$input isInputSignal] && $parent ne "NULL" && [llength [$parent getGuides]] } {
            eco_copy_guides $parent $net
            incr copied
            incr total
            break
          }
        }
      }
    }
  }
  puts "eco: guides copied to $total nets"
}

# The timing part of a round: the detours, the clock repairs, then the design
# repairs, then the new and resized cells legalized with every other cell
# held, the wires taken off every net that a new, resized or moved cell
# touches, and those nets routed again
# No global route: the incremental one of a session that read a routed
# database starts from an empty grid, so that its guides for the changed
# nets ignore the wires that stay. A net keeps its own guides, a new net
# takes those of the net that feeds it, and the router joins pins outside
# them. For the clock repairs alone on final-15 this left 87 violations
# after 12 passes, against 170 with the incremental route and 504 with one
# guide box over each changed net's pins (runs/routed-eco.rst).
proc eco_timing { {repairs 1} } {
  set before [cell_states]
  set detoured [eco_detour_prepare]
  set reroute [eco_clock_repair [expr {!$repairs}]]
  lappend reroute {*}$detoured
  if { $repairs } {
    # No buffer under x4 in the design repair, allowed again for hold
    # repair: the session times the nets it changes without parasitics
    # (EST-0027, wire load models), so the repair sizes a buffer for a load
    # it does not see. On fin16b's timing round it put a clkbuf_1 into a
    # 1,500 um net of the bank0 read address (0.348 pF, 6.3 ns slew, setup
    # -4.39 ns at ss); with clkbuf_1 and buf_1 barred, fin16c's put a
    # clkbuf_2 there (0.320 pF, 2.1 ns, setup -1.29 ns). The wire-length
    # limit set out of reach changed nothing there (the same 9 buffers in
    # 69 nets in both rounds).
    set weak [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
    set_dont_use $weak
    repair_design -max_wire_length 100000
    unset_dont_use $weak
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
  }
  # Hold repair in every round: a leaf buffer puts its registers later, and
  # on final-15 the capture synchronizers' scan inputs then missed hold by
  # up to 0.087 ns at ff on the flow's extraction (pE4's clock round).
  # Not after a drive split: the session times the split nets' new halves
  # with no wire and the old halves with their whole wire, so that it sees
  # skew between the halves that the route does not make; the next round
  # repairs hold on their extraction.
  if { $::eco_clock_split_done } {
    puts "eco: no hold repair after the drive split"
  } else {
    repair_timing -hold -hold_margin 0.05 -repair_tns 100
  }
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]]
         && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] } {
      lappend kept $inst
    }
  }
  set locked [lock_cells $kept]
  # With every kept cell held, final-19's second timing round could not
  # legalize one resized flop (DPL-0036 at u_correlator.slot_word[0][595]);
  # the kept cells within 10 um of a new or resized cell are then freed
  if { [catch { detailed_placement } message] } {
    unlock_cells $locked
    set changed {}
    set margin [expr { int([ord::microns_to_dbu 10]) }]
    set held_names [dict create]
    foreach inst $kept {
      dict set held_names [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![dict exists $held_names [$inst getName]] } {
        set box [$inst getBBox]
        lappend changed [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
          [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
      }
    }
    set held {}
    foreach inst $kept {
      set box [$inst getBBox]
      set near 0
      foreach area $changed {
        lassign $area x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          set near 1
          break
        }
      }
      if { !$near } {
        lappend held $inst
      }
    }
    puts "eco: detailed placement with every kept cell held failed ($message); again with [expr { [llength $kept] - [llength $held] }] kept cells within 10 um of [llength $changed] new or resized cells free"
    set locked [lock_cells $held]
    detailed_placement
  }
  unlock_cells $locked
  lappend reroute {*}[changed_nets $before]
  set reroute [lsort -unique $reroute]
  eco_unroute $reroute
  puts "eco: wires taken off [llength $reroute] nets"
  eco_inherit_guides
  eco_route
}

# The antenna part: diodes at free sites, every other cell held
# Left free, the placer shifted the diodes' neighbours too, and after
# final-3's 1,445 diodes the detailed route began again at 32,487
# violations. The repair routes the repaired nets globally itself; their
# wires stay, and the detailed route joins the diodes to them.
proc eco_antenna { } {
  set locked [lock_cells [[ord::get_db_block] getInsts]]
  set repaired [repair_antennas]
  unlock_cells $locked
  if { $repaired } {
    eco_route
  }
}

# The area part: buffers that the design does not need, taken out
# The buffers are chosen by flow/spare_buffers.tcl on the extracted
# parasitics, up to DPR_ECO_AREA um2. Each pair of nets keeps the guides of
# both, and loses its wires.
proc eco_area { } {
  set block [ord::get_db_block]
  lassign [spare_buffers $::env(DPR_ECO_AREA)] chosen area
  set names {}
  set nets {}
  foreach buffer $chosen {
    lassign $buffer inst in out
    eco_copy_guides $in $out
    eco_copy_guides $out $in
    lappend names [$inst getName]
    lappend nets [$in getName] [$out getName]
  }
  # An empty list would take out every buffer, the clock trees too
  if { ![llength $names] } {
    error "eco: no buffer to take out"
  }
  remove_buffers {*}$names
  foreach name $names {
    if { [$block findInst $name] ne "NULL" } {
      error "eco: buffer $name is still in the design"
    }
  }
  eco_unroute $nets
  puts "eco: wires taken off [llength [lsort -unique $nets]] nets"
  eco_route
}

# The detour part: nets whose route is more than twice their pins' half
# perimeter and 150 um longer, with at most 16 pins and their bounding box
# clear of the macros, lose their wires and guides and take guides over that
# box on met1 to met4, with li1 at each cell pin. The global route sends such
# nets round the channel between bank1_hi and the template: on final-19 the
# clk_reg leaf net of u_reg_reset_sync.stage_meta ran 2,004 um for a half
# perimeter of 601 um (818 ps of slew at tt), the read data of u_window_a's
# dout1[2] 380 um for 26 um (64.9 fF against the pin's 27.6), and the net of
# the eleven diodes ANTENNA_411 to 421 1,542 um for 486 um (1.257 ns of slew).
# Nets over a macro are left alone: their way round is the macros' blockage.
# A net so mended carries the property dpr_detour, and later rounds, which
# cannot read its length from the box guides, leave it alone. Returns the
# nets' names.
# On its own (a detour round) it broke hold on final-19: the clk_reg leaf net
# routed short clocks u_reg_reset_sync.stage_meta 0.5 ns earlier at ss, and its
# next stage missed hold by 0.10 ns at ff, with no hold repair in the round;
# the timing round therefore makes it first, before the clock repairs.
set ::eco_detour_ratio 2.0
set ::eco_detour_excess 150
set ::eco_detour_pins 16
proc eco_detour_prepare { } {
  set block [ord::get_db_block]
  set gcell [expr {int([ord::microns_to_dbu 6.9])}]
  set macros {}
  set margin [expr {int([ord::microns_to_dbu 1])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [odb::dbIntProperty_find $net dpr_detour] ne "NULL"} {
      continue
    }
    lassign [eco_pin_points $net] xs ys
    if {[llength $xs] < 2 || [llength $xs] > $::eco_detour_pins} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set perimeter [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
    # The route's length, read from its guides: a guide box is one gcell wide
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + [ord::dbu_to_microns [expr {max([$box dx], [$box dy]) - $gcell}]]}]
    }
    if {$length <= $::eco_detour_ratio * $perimeter || $length - $perimeter <= $::eco_detour_excess} {
      continue
    }
    set clear 1
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    lappend chosen $net
    puts [format "eco: detour %s, route %.1f um, pins' half perimeter %.1f um, %d pins" \
      [$net getName] $length $perimeter [llength $xs]]
  }
  foreach net $chosen {
    odb::dbWire_destroy [$net getWire]
    odb::dbIntProperty_create $net dpr_detour 1
    eco_box_guides $net
  }
  puts "eco: wires and guides taken off [llength $chosen] nets, guides over their pins' box"
  return [lmap net $chosen {$net getName}]
}

# A detour round: the detours alone, and the detailed route
proc eco_detour { } {
  if {![llength [eco_detour_prepare]]} {
    error "eco: no net goes the long way round"
  }
  eco_route
}

set kind $::env(DPR_ECO_KIND)
if { $kind eq "figures" } {
  eco_extract [file rootname $::env(DPR_ECO_IN)].spef
  eco_figures after
  exit
}
if { $kind ni {clock reroute detour timing antenna full area} } {
  error "eco: DPR_ECO_KIND is $kind, not figures, clock, reroute, detour, timing, antenna, full or area"
}
read_spef $::env(DPR_ECO_SPEF)
eco_figures before

if { $kind eq "clock" } {
  eco_timing 0
}
if { $kind eq "reroute" } {
  set reroute $::env(DPR_ECO_NETS)
  set before [cell_states]
  if { [info exists ::env(DPR_ECO_RESET_STAGES)] && $::env(DPR_ECO_RESET_STAGES) } {
    set locked [lock_cells [[ord::get_db_block] getInsts]]
    source $::env(DPR_FLOW_DIR)/reset_stages.tcl
    detailed_placement
    unlock_cells $locked
  }
  set moved {}
  foreach name $::env(DPR_ECO_CELLS) {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } {
      error "eco: no cell $name to move"
    }
    lappend moved $inst
  }
  if { [llength $moved] } {
    set locked [lock_cells [[ord::get_db_block] getInsts]]
    foreach inst $moved {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { $x + [ord::microns_to_dbu $::env(DPR_ECO_SHIFT)] }] $y
    }
    detailed_placement
    unlock_cells $locked
    foreach inst $moved {
      puts "eco: [$inst getName] moved to [$inst getLocation]"
    }
  }
  lappend reroute {*}[changed_nets $before]
  set reroute [lsort -unique $reroute]
  eco_unroute $reroute
  puts "eco: wires taken off [llength $reroute] nets to route them again"
  eco_inherit_guides
  eco_route
}
if { $kind eq "detour" } {
  eco_detour
}
if { $kind in {timing full} } {
  eco_timing
}
if { $kind eq "area" } {
  eco_area
}
if { $kind in {antenna full} } {
  eco_antenna
}
if { ![design_is_routed] } {
  error "eco: the database has unrouted nets after the round"
}
# flow/eco.sh keeps no round whose detailed route left violations
puts "eco: violations $::eco_route_violations"
write_db $::env(DPR_ECO_OUT)
eco_extract [file rootname $::env(DPR_ECO_OUT)].spef
eco_figures after
