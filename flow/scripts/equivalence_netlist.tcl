# Netlist of a saved stage for the equivalence check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EQUIV_ODB)

# The scan outputs are left out, as they are of the reference, whose RTL ties
# them low. Scan enable is held at 0 in the check.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(EQUIV_NETLIST)
