# netlist for the functional comparison: no taps, and no scan outputs, which the RTL ties to 0
read_db $::env(ODB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
