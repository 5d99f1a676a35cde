read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)

# FUNCTIONAL COPY
# The RTL ties scan_out low and the equivalence check compares functional mode alone, so this copy has no scan outputs.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_FUNC_FILE)
