# Verilog netlist of a placed or routed DEF, without tap and fill cells

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_VERILOG)
