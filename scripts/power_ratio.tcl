# Idle over sustained standard-cell power
#
# Usage: DPR_ODB=3_place.odb [DPR_SDC=3_place.sdc] [DPR_SPEF=6_final.spef] [DPR_ACTIVITY=build/power]
#        [DPR_SUSTAINED_SAIF=sustained.saif] [DPR_IDLE_SAIF=idle.saif]
#        openroad -no_init -exit scripts/power_ratio.tcl
# The activity files come from scripts/power_activity.sh.

set limit 0.15
set project [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "power_ratio: $message"
  puts "POWER RATIO FAIL"
  exit 1
}

proc milliwatts {watts} {
  return [format "%.3f" [expr {$watts * 1e3}]]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Find the inputs
set odb [setting DPR_ODB $project/build/flow/results/sky130hd/dpr/base/3_place.odb]
if {![file isfile $odb]} {
  stop "no database at $odb"
}
set sdc [setting DPR_SDC [file rootname $odb].sdc]
if {![file isfile $sdc]} {
  stop "no constraints at $sdc"
}
set activity_dir [setting DPR_ACTIVITY $project/build/power]
set saif(sustained) [setting DPR_SUSTAINED_SAIF $activity_dir/sustained.saif]
set saif(idle) [setting DPR_IDLE_SAIF $activity_dir/idle.saif]
foreach window {sustained idle} {
  if {![file isfile $saif($window)]} {
    stop "no $window activity at $saif($window): run scripts/power_activity.sh first"
  }
}
set rc_script [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
if {![file isfile $rc_script]} {
  stop "no wire RC settings at $rc_script"
}

# Read one activity window
# Nets are keyed by their RTL name below dpr (macro read ports below "read/"),
# and unpacked arrays are kept with their index range and element width.
proc read_window {path} {
  set channel [open $path r]
  set scopes {}
  set nets [dict create]
  set arrays [dict create]
  set unit 1e-12
  set duration 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$} $line -> token high toggles]} {
      set path [lrange $scopes 0 end-1]
      if {[lrange $path 0 1] eq {dpr_tb dut}} {
        set prefix [join [lrange $path 2 end] .]
      } elseif {[lindex $path 0] eq "dpr_power_windows"} {
        set prefix read/[join [lrange $path 1 end] .]
      } else {
        continue
      }
      if {![regexp {^([^\[\\]+)(?:\[(\d+)\])?(?:\\\[(\d+)\\\])?$} $token -> base element bit]} {
        continue
      }
      set name [expr {$prefix eq "" ? $base : "$prefix.$base"}]
      if {$element ne ""} {
        set width [expr {$bit eq "" ? 1 : $bit + 1}]
        if {[dict exists $arrays $name]} {
          lassign [dict get $arrays $name] low high known
          set low [expr {min($low, $element)}]
          set high [expr {max($high, $element)}]
          set width [expr {max($width, $known)}]
        } else {
          lassign [list $element $element] low high
        }
        dict set arrays $name [list $low $high $width]
        append name "\[$element\]"
      }
      if {$bit ne ""} {
        append name "\[$bit\]"
      }
      dict set nets $name [list $toggles $high]
    } elseif {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> scope]} {
      lappend scopes $scope
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend scopes "(NET)"
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set scopes [lrange $scopes 0 end-1]
    } elseif {[regexp {^\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)} $line -> multiplier units]} {
      set unit [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $units]}]
    } else {
      regexp {^\(DURATION (\d+)\)} $line -> duration
    }
  }
  close $channel
  return [dict create ticks $duration seconds [expr {$duration * $unit}] nets $nets arrays $arrays]
}

puts "power_ratio: reading activity $saif(sustained) and $saif(idle)"
foreach window {sustained idle} {
  set activity($window) [read_window $saif($window)]
  set seconds($window) [dict get $activity($window) seconds]
  if {$seconds($window) <= 0 || [dict size [dict get $activity($window) nets]] == 0} {
    stop "$saif($window) holds no activity"
  }
  puts [format "power_ratio: %-9s window %.1f us, %d nets" $window [expr {$seconds($window) * 1e6}] \
    [dict size [dict get $activity($window) nets]]]
}
set run_record [file join [file dirname $saif(sustained)] run.txt]
if {[file isfile $run_record]} {
  set channel [open $run_record r]
  foreach line [split [string trim [read $channel]] "\n"] {
    puts "power_ratio: activity from $line"
  }
  close $channel
}

# Read the database
puts "power_ratio: reading $odb"
read_db $odb
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$instance getName]]} {
    stop "$odb holds a clock tree, and this estimate is made before the tree"
  }
}

# Read the typical and slow corners
# Power is usually compared at the typical corner. The slow corner of the
# timing targets is checked as well, because its leakage is far higher.
define_corners tt ss
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
set sram_views [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
puts "power_ratio: reading Liberty for tt_025C_1v80 and ss_100C_1v60, SRAM views typical only"
read_liberty -corner tt ${cells}__tt_025C_1v80.lib
read_liberty -corner ss ${cells}__ss_100C_1v60.lib
suppress_message STA 1140
foreach corner {tt ss} {
  foreach view $sram_views {
    read_liberty -corner $corner $view
  }
}
array set supply {tt 1.80 ss 1.60}
array set corner_name {tt "typical tt_025C_1v80" ss "slow ss_100C_1v60"}
# Take the extracted wires of a routed database when given, else estimate them
set spef [setting DPR_SPEF ""]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# Read the extracted parasitics for both corners, with the built tree propagated
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "power_ratio: no parasitics at $spef"
  }
  puts "power_ratio: reading parasitics $spef"
  foreach corner {tt ss} {
    read_spef -corner $corner $spef
  }
} else {
  # Estimate the wires from the placement
  # The estimator skips ideal clock nets, so the clocks are propagated while it
  # runs, which gives the clock nets their wire load, and made ideal again.
  source $rc_script
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_propagated_clock [all_clocks]
}

# Return a pin of an instance by its library pin name
proc instance_pin {instance name} {
  set found ""
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin lib_pin_name] eq $name} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# Tell whether a driver pin has any load
proc has_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "input"} {
      return 1
    }
  }
  return [expr {[llength [get_ports -quiet -of_objects $net]] > 0}]
}

# Return the name a register bit has in the simulation
# Registers keep their RTL names, but synthesis flattens unpacked arrays two
# ways: a memory becomes base[0][k] with element i in bits i*width and up, and
# an array kept as a wire becomes base[k] with the first element in the top
# bits, as in a packed copy of the array.
proc simulation_name {instance_name arrays} {
  set name [string map {\\ ""} [lindex [split $instance_name "\$"] 0]]
  if {![regexp {^(.*?)((?:\[\d+\])+)$} $name -> base indices] || ![dict exists $arrays $base]} {
    return $name
  }
  lassign [dict get $arrays $base] low high width
  set indices [regexp -all -inline {\d+} $indices]
  if {[llength $indices] == 2} {
    set flat [expr {[lindex $indices 0] * $width + [lindex $indices 1]}]
    set element [expr {$low + $flat / $width}]
  } elseif {[llength $indices] == 1} {
    set flat [lindex $indices 0]
    set element [expr {$high - $flat / $width}]
  } else {
    return $name
  }
  if {$width == 1} {
    return "$base\[$element\]"
  }
  return "$base\[$element\]\[[expr {$flat % $width}]\]"
}

# Match the netlist to the simulation
# Register outputs, clock gate outputs, macro read data and inputs are
# annotated from the simulation, and report_power propagates the rest.
puts "power_ratio: matching registers, clock gates, macro read ports and inputs by name"
set arrays [dict get $activity(sustained) arrays]
set sustained_nets [dict get $activity(sustained) nets]
set targets {}
set gated_clock_pins {}
set unmatched {}
set register_count 0
set gate_count 0
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  set instance_name [get_full_name $instance]
  if {[string match sky130_fd_sc_hd__*dlclkp* $cell]} {
    incr gate_count
    set pin [instance_pin $instance GCLK]
    set name "$instance_name.GCLK"
    if {$pin eq "" || ![dict exists $sustained_nets $name]} {
      stop "clock gate $instance_name has no GCLK activity in the simulation"
    }
    lappend targets [list pin $pin $name gate]
    lappend gated_clock_pins $pin {*}[get_pins -of_objects [$pin net]]
  } elseif {[string match sky130_sram_* $cell]} {
    regexp {^(.*)\.u_macro$} $instance_name -> wrapper
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      set port [get_property $pin lib_pin_name]
      if {![regexp {^(dout[01])\[(\d+)\]$} $port -> bus bit] || ![has_loads $pin]} {
        continue
      }
      set name "read/${wrapper}_$bus.data\[$bit\]"
      if {![dict exists $sustained_nets $name]} {
        stop "read port $instance_name/$port has no activity in the simulation"
      }
      lappend targets [list pin $pin $name macro]
    }
    $iterator finish
  } elseif {[dict exists $registers $instance_name]} {
    incr register_count
    set pin [instance_pin $instance Q]
    set clock_net [[instance_pin $instance CLK] net]
    set group [expr {$clock_net eq "NULL" ? "none" : [get_full_name $clock_net]}]
    set name [simulation_name $instance_name $arrays]
    if {$pin eq ""} {
      stop "register $instance_name has no Q pin"
    } elseif {[dict exists $sustained_nets $name]} {
      lappend targets [list pin $pin $name $group]
    } else {
      lappend unmatched [list $pin $group $instance_name]
    }
  }
}
set port_count 0
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set name [get_full_name $port]
  if {![dict exists $sustained_nets $name]} {
    stop "input $name has no activity in the simulation"
  }
  lappend targets [list port $port $name input]
  incr port_count
}
set matched [expr {$register_count - [llength $unmatched]}]
puts "power_ratio: $matched of $register_count registers matched, $gate_count clock gates, $port_count inputs"
foreach entry [lrange $unmatched 0 9] {
  puts "power_ratio:   no match for [lindex $entry 2], given its clock group's mean"
}
if {$register_count == 0 || $matched < 0.95 * $register_count} {
  stop "too few registers matched to the simulation"
}

# Hold unconnected inputs at 0
# The scan chains are stitched after placement, so the registers' scan enable
# and scan data pins are still open. Scan enable is 0 in functional operation,
# and left alone these pins would take the default input activity.
set open_inputs 0
foreach instance [get_cells *] {
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] eq "input" && [$pin net] eq "NULL"} {
      set_power_activity -pins $pin -density 0.0 -duty 0.0
      incr open_inputs
    }
  }
  $iterator finish
}
puts "power_ratio: $open_inputs unconnected inputs held at 0"

# Give the gated clock nets the slew the tree will have to meet
# Each gate still drives its whole branch alone, with a slew of several ns,
# and report_power caps a pin's activity at one transition per slew, which
# would cut the gated clocks below their clock rate. The design's transition
# limit (0.75 ns) is assigned instead; clock pin energies use the ideal slew.
foreach corner {tt ss} {
  set_assigned_transition -corner $corner 0.75 $gated_clock_pins
}

# Annotate one window
# A register without a match takes the mean activity of the matched registers
# on its clock net in that window.
proc annotate {window} {
  global activity seconds targets unmatched
  set nets [dict get $activity($window) nets]
  set ticks [dict get $activity($window) ticks]
  set time_unit [sta::time_ui_sta 1.0]
  set group_activity [dict create]
  foreach target $targets {
    lassign $target kind object name group
    if {![dict exists $nets $name]} {
      stop "$name is missing from the $window activity"
    }
    lassign [dict get $nets $name] toggles high
    set density [expr {$toggles / $seconds($window) * $time_unit}]
    set duty [expr {min(1.0, $high * 1.0 / $ticks)}]
    if {$kind eq "port"} {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
    if {$group ni {gate macro input}} {
      dict lappend group_activity $group [list $density $duty]
    }
  }
  foreach entry $unmatched {
    lassign $entry pin group
    set density 0.0
    set duty 0.0
    if {[dict exists $group_activity $group]} {
      set members [dict get $group_activity $group]
      foreach member $members {
        set density [expr {$density + [lindex $member 0] / [llength $members]}]
        set duty [expr {$duty + [lindex $member 1] / [llength $members]}]
      }
    }
    set_power_activity -pins $pin -density $density -duty $duty
  }
}

# Return the power of the nets from the clock ports at one corner
# Before the tree these nets have no driving cell, so report_power leaves them
# out. Their pin and wire load switches every cycle in both windows, and the
# tree that will drive it is standard-cell power, so it is added here. The
# tree's own buffers are not counted.
proc clock_port_power {corner} {
  global supply
  set scene [sta::find_scene $corner]
  set total 0.0
  foreach clock [all_clocks] {
    set period [expr {[get_property $clock period] * [sta::time_ui_sta 1.0]}]
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet [get_full_name $source]]
      if {$net eq ""} {
        stop "no net on clock source [get_full_name $source]"
      }
      set load [sta::Net_capacitance $net $scene max]
      set total [expr {$total + $load * $supply($corner) ** 2 / $period}]
    }
  }
  return $total
}

# Return the power of the annotated window at one corner
# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
proc window_power {corner} {
  set values [sta::design_power [sta::find_scene $corner]]
  set result [dict create]
  foreach group {sequential combinational clock macro} offset {7 11 15 19} {
    dict set result $group [lindex $values $offset]
  }
  dict set result leakage [expr {[lindex $values 2] - [lindex $values 18] - [lindex $values 22]}]
  dict set result cells [expr {[lindex $values 3] - [lindex $values 19] - [lindex $values 23]}]
  dict set result ports [clock_port_power $corner]
  dict set result total [expr {[dict get $result cells] + [dict get $result ports]}]
  return $result
}

# Return the idle register power by clock net, and the largest cells
proc idle_contributors {corner} {
  global targets unmatched
  set scene [sta::find_scene $corner]
  set group_of [dict create]
  foreach target $targets {
    lassign $target kind object name group
    if {$kind eq "pin" && $group ni {gate macro input}} {
      dict set group_of [get_full_name [$object instance]] $group
    }
  }
  foreach entry $unmatched {
    dict set group_of [get_full_name [[lindex $entry 0] instance]] [lindex $entry 1]
  }
  set groups [dict create]
  set cells {}
  foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {[string match sky130_sram_* $cell]} {
      continue
    }
    set power [lindex [sta::instance_power $instance $scene] 3]
    set name [get_full_name $instance]
    if {[dict exists $group_of $name]} {
      set group [dict get $group_of $name]
      if {![dict exists $groups $group]} {
        dict set groups $group [list 0 0.0]
      }
      lassign [dict get $groups $group] count total
      dict set groups $group [list [incr count] [expr {$total + $power}]]
    }
    lappend cells [list $power $name $cell]
  }
  set group_list {}
  dict for {group entry} $groups {
    lappend group_list [list $group {*}$entry]
  }
  return [list [lsort -real -decreasing -index 2 $group_list] [lrange [lsort -real -decreasing -index 0 $cells] 0 9]]
}

# Evaluate both windows at both corners
foreach window {sustained idle} {
  puts "power_ratio: annotating the $window window"
  annotate $window
  foreach corner {tt ss} {
    set power($window,$corner) [window_power $corner]
  }
}
puts "power_ratio: report_power for the idle window, $corner_name(tt)"
report_power -corner tt
lassign [idle_contributors tt] groups cells

# Report the figures
puts ""
puts "power_ratio: ESTIMATE on the placed netlist $odb"
puts "power_ratio: before the clock tree (ideal clocks, clock port nets as pin and wire load only),"
puts "power_ratio: wires estimated from placement, macros not counted, SRAM Liberty typical only"
set failures 0
foreach corner {tt ss} {
  puts ""
  puts "power_ratio: $corner_name($corner), standard-cell power in mW"
  puts [format "  %-36s %10s %10s" "" sustained idle]
  foreach item {sequential combinational clock ports total leakage macro} label {
    "registers" "combinational logic" "clock gates and gated clock nets" "clock port nets"
    "standard cells" "leakage, included above" "macros, not counted"
  } {
    puts [format "  %-36s %10s %10s" $label [milliwatts [dict get $power(sustained,$corner) $item]] \
      [milliwatts [dict get $power(idle,$corner) $item]]]
  }
  set sustained [dict get $power(sustained,$corner) total]
  if {$sustained <= 0} {
    stop "no sustained power at $corner"
  }
  set ratio($corner) [expr {[dict get $power(idle,$corner) total] / $sustained}]
  set without_ports [expr {[dict get $power(idle,$corner) cells] / [dict get $power(sustained,$corner) cells]}]
  puts [format "power_ratio: %s idle over sustained %.1f%% (%.1f%% without the clock port nets), limit %.0f%%" \
    $corner [expr {$ratio($corner) * 100}] [expr {$without_ports * 100}] [expr {$limit * 100}]]
  if {$ratio($corner) > $limit} {
    incr failures
  }
}

puts ""
puts "power_ratio: idle register power by clock net, $corner_name(tt)"
foreach entry [lrange $groups 0 11] {
  lassign $entry group count value
  puts [format "  %-30s %5d registers %10s mW" $group $count [milliwatts $value]]
}
puts "power_ratio: largest idle cells, $corner_name(tt)"
foreach entry $cells {
  lassign $entry value name cell
  puts [format "  %-44s %-28s %8.1f uW" $name $cell [expr {$value * 1e6}]]
}

# Check the ratio at both corners
puts ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "POWER RATIO %s: idle over sustained standard-cell power %.1f%% typical, %.1f%% slow, limit %.0f%% (estimate)" \
  $verdict [expr {$ratio(tt) * 100}] [expr {$ratio(ss) * 100}] [expr {$limit * 100}]]
exit [expr {$failures ? 1 : 0}]
