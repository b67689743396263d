# Clock tree report

set insertion_limit 3.5
set skew_limit 0.6
set offset_tolerance 0.2
set window_ns 1.0
set project [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "clock_report: $message"
  puts "CLOCK REPORT FAIL"
  exit 1
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Return the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock} {
  set arrivals {}
  set edge [ns [[sta::find_clock $clock] time rise]]
  foreach side {min max} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
        lappend found [expr {[ns [$path arrival]] - $edge}]
      }
    }
    $paths finish
    if {[llength $found]} {
      lappend arrivals [tcl::mathfunc::$side {*}$found]
    }
  }
  if {[llength $arrivals] != 2} {
    stop "no $clock rising edge reaches [get_full_name $pin]"
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Check the inputs
foreach {name description} {DPR_DB "a clocked or routed .odb" DPR_CORNER "ss or ff"} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "set $name to $description"
  }
}
if {![file isfile $::env(DPR_DB)]} {
  stop "no database at $::env(DPR_DB)"
}
set corner $::env(DPR_CORNER)

# Judge the tree at ss only
# The targets for insertion, skew and offsets stand at the slow corner, where
# the offsets are set. At ff they are printed for information, and only the
# read-data hold windows are judged.
set judge_tree [expr {$corner eq "ss"}]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
  ss {set cell_lib $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib}
  ff {set cell_lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib}
  default {stop "DPR_CORNER is '$corner', not ss or ff"}
}
set sdc [expr {[info exists ::env(DPR_SDC)] ? $::env(DPR_SDC) : "$project/constraints/dpr_func.sdc"}]
set views [expr {[info exists ::env(DPR_VIEWS)] ? $::env(DPR_VIEWS) : "$project/build/views/flow"}]
set sram_libs [glob -nocomplain $views/sky130_sram_*.lib]
if {[llength $sram_libs] != 3} {
  stop "expected three SRAM Liberty views in $views, found [llength $sram_libs]"
}
if {![file isfile $sdc]} {
  stop "no constraints at $sdc"
}
set_thread_count [expr {[info exists ::env(DPR_THREADS)] ? $::env(DPR_THREADS) : 4}]

# Read the database and one corner
puts "clock_report: reading $::env(DPR_DB)"
read_db $::env(DPR_DB)
set block [ord::get_db_block]
puts "clock_report: reading [file tail $cell_lib] and the SRAM views in $views"
read_liberty $cell_lib
suppress_message STA 1140
foreach view $sram_libs {
  read_liberty $view
}

# Find the built tree
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {!$tree_buffers} {
  stop "no clock tree in this database"
}
set ::clock_tree_built 1
puts "clock_report: clock tree of $tree_buffers buffers"

# Load parasitics
if {[info exists ::env(DPR_SPEF)] && $::env(DPR_SPEF) ne ""} {
  if {![file isfile $::env(DPR_SPEF)]} {
    stop "no parasitics at $::env(DPR_SPEF)"
  }
  puts "clock_report: reading parasitics $::env(DPR_SPEF)"
  read_spef $::env(DPR_SPEF)
  set parasitics [file tail $::env(DPR_SPEF)]
} else {
  puts "clock_report: estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Read the constraints and the schedule
puts "clock_report: reading $sdc"
source $sdc
source $project/flow/schedule.tcl

# Sort the sinks of each clock
set scheduled {}
foreach entry $::dpr_schedule {
  lassign $entry group clock query
  set pins [get_pins -quiet $query]
  if {![llength $pins]} {
    stop "schedule group $group matches no pin"
  }
  foreach pin $pins {
    lappend scheduled [get_full_name $pin]
    set pin_clock([get_full_name $pin]) $clock
  }
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock $clocks {
  set flops($clock) {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match *dlclkp* $cell] || [get_full_name $pin] in $scheduled} {
      continue
    }
    lappend flops($clock) $pin
  }
  if {![llength $flops($clock)]} {
    stop "no unscheduled flop on $clock"
  }
}

# Measure insertion delay and skew
sta::worst_slack_cmd max
puts ""
puts "Corner $corner, parasitics from $parasitics, arrivals of the rising edge in ns"
puts "(insertion is the latest late arrival at any sink; skew is the spread of the unscheduled flops' mid arrivals, from first to last)"
puts [format "%-8s %6s %9s %7s %7s %7s %7s %7s %7s %7s" clock flops insertion limit first mean last skew limit result]
set failures 0
foreach clock $clocks {
  set mids {}
  set latest 0.0
  foreach pin $flops($clock) {
    lassign [clock_arrival $pin $clock] early late
    lappend mids [expr {($early + $late) / 2}]
    set latest [expr {max($latest, $late)}]
  }
  foreach entry $::dpr_schedule {
    lassign $entry group group_clock query
    if {$group_clock eq $clock} {
      foreach pin [get_pins $query] {
        set latest [expr {max($latest, [lindex [clock_arrival $pin $clock] 1])}]
      }
    }
  }
  set mean_arrival($clock) [mean $mids]
  set first [tcl::mathfunc::min {*}$mids]
  set last [tcl::mathfunc::max {*}$mids]
  set skew [expr {$last - $first}]
  set result [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {!$judge_tree} {
    set result "info"
  }
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%-8s %6d %9.3f %7.2f %7.3f %7.3f %7.3f %7.3f %7.2f %7s" $clock [llength $mids] $latest \
    $insertion_limit $first $mean_arrival($clock) $last $skew $skew_limit $result]
}

# Measure the scheduled groups against their offsets
puts ""
puts "Scheduled groups, mid arrival less the mean of the clock's unscheduled flops, tolerance $offset_tolerance ns"
puts [format "%-22s %-8s %-28s %7s %8s %7s %7s" group clock pin offset arrival error result]
foreach entry $::dpr_schedule {
  lassign $entry group clock query offset
  foreach pin [get_pins $query] {
    lassign [clock_arrival $pin $clock] early late
    set relative [expr {($early + $late) / 2 - $mean_arrival($clock)}]
    set error [expr {$relative - $offset}]
    set result [expr {abs($error) <= $offset_tolerance ? "pass" : "FAIL"}]
    if {!$judge_tree} {
      set result "info"
    }
    if {$result eq "FAIL"} {
      incr failures
    }
    puts [format "%-22s %-8s %-28s %7.2f %8.3f %7.3f %7s" $group $clock [get_full_name $pin] \
      $offset $relative $error $result]
  }
}

# Measure the read-data hold window of each macro read port
# Read data is taken as lost 1 ns after the macro clock's rising edge, an arc
# that the macro Liberty lacks. The capturing flop must clock within that time
# less its hold, the hold uncertainty and the skew, judged early macro against
# late flop. The data path delay is left out, which errs on the safe side.
sta::worst_slack_cmd min
puts ""
puts "R1 read-data hold window: $window_ns - (capture - macro) - hold - (uncertainty - crpr), worst endpoint per port"
puts [format "%-28s %5s %7s %7s %7s %7s %7s %-44s %7s" macro port macro capture hold unc-crpr window endpoint result]
set read_ports 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach inst [lsort $macros] {
  foreach port {0 1} {
    set pins {}
    foreach pin [get_pins -quiet "$inst/dout$port*"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    if {![info exists pin_clock($inst/clk$port)]} {
      stop "$inst/clk$port is in no schedule group"
    }
    set clock $pin_clock($inst/clk$port)
    set macro_ns [lindex [clock_arrival [get_pins $inst/clk$port] $clock] 0]
    set worst {}
    foreach end [find_timing_paths -from $pins -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$end check_role] ne "hold"} {
        continue
      }
      set capture_ns [ns [$end target_clk_delay]]
      set hold_ns [ns [$end margin]]
      set edge_ns [ns [[$end target_clk_edge] time]]
      set rest_ns [expr {[ns [$end data_required_time]] - $edge_ns - $capture_ns - $hold_ns}]
      set window [expr {$window_ns - ($capture_ns - $macro_ns) - $hold_ns - $rest_ns}]
      if {![llength $worst] || $window < [lindex $worst 0]} {
        set worst [list $window $capture_ns $hold_ns $rest_ns [get_full_name [$end pin]]]
      }
    }
    if {![llength $worst]} {
      stop "no hold check from $inst/dout$port"
    }
    lassign $worst window capture_ns hold_ns rest_ns endpoint
    set result [expr {$window >= 0 ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
      incr failures
    }
    incr read_ports
    puts [format "%-28s %5s %7.3f %7.3f %7.3f %7.3f %7.3f %-44s %7s" $inst dout$port $macro_ns $capture_ns \
      $hold_ns $rest_ns $window $endpoint $result]
  }
}
if {!$read_ports} {
  stop "no macro read port found"
}

# Give the verdict
puts ""
if {$failures} {
  puts "clock_report: $failures figures outside their limits at $corner"
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "clock_report: all figures within their limits at $corner"
puts "CLOCK REPORT PASS"
