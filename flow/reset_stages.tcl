# Foreign reset stages

# Feed the foreign reset stages of each reset pin through a buffer of their own
# The reset order bounds the path from the pin to these stages to 1.5 ns, but
# hold repair delays the ports' release into their own domains and put its
# delay cells on the buffer tree that the stages shared (3.0 ns at ss). A
# buffer on the pin's net that drives only these stages keeps them ahead of
# any such cell, and no port meets a register without a buffer. Buffers left
# without a load are removed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![regexp {^u_(dac|adc|pat|reg)_reset_(dac|adc|pat|reg)_sync\.sync_meta} [$inst getName] -> source] } {
    continue
  }
  set port_net [[$block findBTerm rst_${source}_n] getNet]
  set stage_net [$block findNet reset_stages_${source}]
  if { $stage_net eq "NULL" } {
    set stage_net [odb::dbNet_create $block reset_stages_${source}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] reset_stages_${source}_buffer]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $stage_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  set data [$inst findITerm D]
  set old_net [$data getNet]
  if { $old_net eq $stage_net } {
    continue
  }
  $data disconnect
  $data connect $stage_net
  while { $old_net ne $port_net && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { ![regexp {__(buf|clkbuf|dlygate)} [[$driver getMaster] getName]] } {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  puts "Placement: [$inst getName] fed from rst_${source}_n through reset_stages_${source}_buffer"
}
global_connect
