# Placement settings

# Keep tie cells one site clear of their neighbours (npc.2 beside some cells)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Tie the cells added since the grid was built to the supplies
global_connect

# Collect the register behind a port and the buffers between them
proc port_chain { net direction depth } {
  set chain {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] != ($direction eq "output") } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__s?e?df} $master] } {
      lappend chain $inst
    } elseif { $depth > 0 && [regexp {__(buf|clkbuf|clkdlybuf[a-z0-9]*|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_} $master] } {
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if { $next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL" || $next_net eq $net } {
          continue
        }
        set found [port_chain $next_net $direction [expr { $depth - 1 }]]
        if { [llength $found] > 0 } {
          lappend chain $inst {*}$found
        }
      }
    }
  }
  return $chain
}

source $::env(DPR_FLOW_DIR)/reset_stages.tcl

set block [ord::get_db_block]

# Pull each port register and its buffers next to the pin. The timing-driven
# placer leaves some beside the logic they feed, hundreds of microns inside.
# Of a reset port's registers only the foreign domains' first stages come,
# whose path from the pin the reset order bounds to 1.5 ns, with the whole
# repeater chain that placement may have put in front of a far one.
set core [$block getCoreArea]
set die [$block getDieArea]
set reach [ord::microns_to_dbu $::env(DPR_PORT_REGISTER_DISTANCE)]
set inset [ord::microns_to_dbu 12]
set pulled 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk_|scan_)} [$bterm getName]] } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set target_x [expr { min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set target_y [expr { min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set direction [expr { [$bterm getIoType] eq "INPUT" ? "input" : "output" }]
  set reset [string match rst_* [$bterm getName]]
  set depth [expr { $reset ? 12 : 3 }]
  foreach inst [port_chain $net $direction $depth] {
    if { $reset && [regexp {__s?e?df} [[$inst getMaster] getName]] && ![regexp {_reset_(dac|adc|pat|reg)_sync\.sync_meta} [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { abs($x - $pin_x) + abs($y - $pin_y) > $reach } {
      $inst setLocation $target_x $target_y
      incr pulled
    }
  }
}
puts "Placement: $pulled port registers and buffers pulled next to their pins"
