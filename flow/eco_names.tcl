# Name fix on the routed database

# Rename each net that shares its name with an instance. Verilog keeps nets and
# instances in one name space, so the netlist written from such a database
# cannot be read back. Only names change: no wire, cell or pin moves.
read_db $::env(DPR_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_clock
    incr renamed
  }
}
puts "eco_names: $renamed nets renamed apart from the instances of their name"
write_db $::env(DPR_ODB)
write_verilog $::env(DPR_NETLIST)

# Extract the parasitics again under the new names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DPR_RCX_RULES)
write_spef $::env(DPR_SPEF)
