# Netlist without scan outputs

read_db $::env(LOAD_DB)
set block [ord::get_db_block]

# Drop the scan outputs, which the RTL ties low, and write the rest without taps
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(EQUIV_NETLIST)
puts "functional netlist written to $::env(EQUIV_NETLIST)"
