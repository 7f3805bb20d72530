# A stage's database as DEF and netlist; the second netlist lacks LAYOUT_REMOVE_PORTS, for the equivalence check
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $::env(LAYOUT_REMOVE_PORTS) {
        if {$name eq $port || [string first "$port\[" $name] == 0} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog $::env(LAYOUT_EQ_NETLIST)
