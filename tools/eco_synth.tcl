# laypnr script: the top's netlist of record, the base netlist changed by update_netlist until its
# registers, blocks and ports get the signals of the netlist that the present RTL synthesizes to;
# flow.mk sets the ECO_* variables

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_BASE)
link_design sdm_top
update_netlist $::env(ECO_TARGET)
write_verilog $::env(ECO_OUT)
