# SRAM read-data hold window

# Take read data as lost 1 ns after the macro's rising clock edge. The kit's
# SRAM model drives dout unknown then, an arc that its Liberty lacks, so every
# register that captures read data must clock within that 1 ns, less its hold
# time, the hold uncertainty and the reconvergence credit. The read-data path
# delay is left out, which errs on the safe side.
set window_ns 1.0
set project [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "check_r1_hold: $message"
  puts "R1 HOLD FAIL"
  exit 1
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Return the early arrival of the rising clock edge at a pin, at one corner
proc rising_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> name clock] && $name eq $corner} {
      set arrival [expr {[ns [$path arrival]] - [ns [[sta::find_clock $clock] time rise]]}]
    }
  }
  $paths finish
  return $arrival
}

# Check the inputs: DB, and optionally SDC, SPEF_SS with SPEF_FF, THREADS
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  stop "no database at '[expr {[info exists ::env(DB)] ? $::env(DB) : {}}]': set DB to a placed, clocked or routed .odb"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/dpr_func.sdc"}]
if {![file isfile $sdc]} {
  stop "no constraints at $sdc"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the database
puts "check_r1_hold: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]

# Read the slow and fast corners
define_corners ss ff
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
set sram_views [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
puts "check_r1_hold: reading Liberty for ss_100C_1v60 and ff_n40C_1v95"
read_liberty -corner ss ${cells}__ss_100C_1v60.lib
read_liberty -corner ff ${cells}__ff_n40C_1v95.lib
suppress_message STA 1140
foreach corner {ss ff} {
  foreach view $sram_views {
    read_liberty -corner $corner $view
  }
}

# Find the SRAM macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {![llength $macros]} {
  stop "the database holds no macro"
}
puts "check_r1_hold: [llength $macros] macros: [join $macros {, }]"

# Decide between a built tree and ideal clocks
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers} {
  set ::clock_tree_built 1
  puts "check_r1_hold: clock tree of $tree_buffers buffers, clocks propagated"
} else {
  puts "check_r1_hold: no clock tree in this database, so clocks are ideal and every arrival is its SDC latency (0 unless set)"
}

# Load parasitics
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
  puts "check_r1_hold: reading parasitics $::env(SPEF_SS) and $::env(SPEF_FF)"
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
} elseif {$tree_buffers} {
  puts "check_r1_hold: estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "check_r1_hold: no parasitics"
}

# Read the constraints
puts "check_r1_hold: reading $sdc"
read_sdc $sdc

# Measure the window at every read-data endpoint
sta::worst_slack_cmd min
set worst {}
foreach corner {ss ff} {
  puts ""
  puts "corner $corner: margin = $window_ns - (capture - macro) - hold - (uncertainty - crpr), ns"
  puts [format "%-44s %-52s %7s %7s %7s %7s %7s" macro_pin endpoint macro capture hold unc-crpr margin]
  set count 0
  foreach macro $macros {
    foreach port {dout0 dout1} {
      set pins [get_pins -quiet "$macro/${port}*"]
      if {![llength $pins]} {
        continue
      }
      set clock_pin "$macro/clk[string index $port end]"
      set macro_ns [rising_arrival [get_pins $clock_pin] $corner]
      if {$macro_ns eq ""} {
        stop "no clock reaches $clock_pin at $corner"
      }
      set ends [find_timing_paths -from $pins -path_delay min -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end check_role] ne "hold"} {
          continue
        }
        set start [get_full_name [[[$end path] start_path] pin]]
        set endpoint [get_full_name [$end pin]]

        # Take an ideal clock's latency as the timer does, not along the unbuffered net
        if {!$tree_buffers} {
          set macro_ns [ns [$end source_clk_latency]]
        }
        set capture_ns [ns [$end target_clk_delay]]
        set hold_ns [ns [$end margin]]
        set edge_ns [ns [[$end target_clk_edge] time]]
        set required_ns [ns [$end data_required_time]]
        set rest_ns [expr {$required_ns - $edge_ns - $capture_ns - $hold_ns}]
        set margin [expr {$window_ns - ($capture_ns - $macro_ns) - $hold_ns - $rest_ns}]
        puts [format "%-44s %-52s %7.3f %7.3f %7.3f %7.3f %7.3f" $start $endpoint $macro_ns $capture_ns $hold_ns $rest_ns $margin]
        incr count
        if {![llength $worst] || $margin < [lindex $worst 0]} {
          set worst [list $margin $corner $start $endpoint]
        }
      }
    }
  }
  if {!$count} {
    stop "no register captures SRAM read data at $corner"
  }
  puts "check_r1_hold: $corner: $count read-data endpoints"
}

# Judge the worst margin
lassign $worst margin corner start endpoint
puts ""
puts [format "check_r1_hold: worst margin %.3f ns at %s, from %s, at %s" $margin $endpoint $start $corner]
if {!$tree_buffers} {
  puts "check_r1_hold: clocks were ideal, so this holds only until the tree is built"
}
if {$margin < 0} {
  puts "R1 HOLD FAIL"
  exit 1
}
puts "R1 HOLD PASS"
