# Scan flops

# Swap every flop for its mux-D scan twin; the chains are stitched after placement
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

# Take the single-output twin where the inverted output is left open.
# scan_replace picks Q and Q_N flops (sdfrbp, sdfsbp, sedfxbp) at the slow
# and fast corners, whatever the dont_use list; they are larger. The twin has
# other pins, so each such flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set rebuilt_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(sky130_fd_sc_hd__s(?:df[rs]|edfx))bp_([0-9]+)$} $master_name -> stem drive]
    || [[$inst findITerm Q_N] getNet] ne "NULL" } {
    continue
  }
  set twin [$db findMaster ${stem}tp_$drive]
  if { $twin eq "NULL" } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set rebuilt [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$rebuilt findITerm $pin] connect $net
  }
  incr rebuilt_count
}
puts "Scan: $rebuilt_count flops rebuilt as their single-output twin"

# Hand the next stage the synthesized SDC. scan_replace rebuilds every flop
# under its old name, so an exception that held the old flops is left empty,
# and write_sdc would turn it into a blanket or unreadable command. The
# synthesized SDC names the flops, which keep their names.
rename orfs_write_sdc orfs_write_sdc_from_memory
proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
  puts "Scan: $output_file copied from 1_synth.sdc"
}

# Count the flops by kind
set scan {}
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {__(s(?:df|edf)[a-z]+)_} $master -> kind] } {
    dict incr scan $kind
  } elseif { [regexp {__(df|edf)} $master] } {
    incr plain
  }
}
puts "Scan: [join [lmap {kind count} $scan { format "%d %s" $count $kind }] {, }], $plain plain flops"
