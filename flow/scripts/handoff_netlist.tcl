# Netlists of a routed level: one for timing without the physical-only cells, one for LVS with them
read_db $::env(HANDOFF_DB)

# Fill, decap, well-tap and end-cap masters carry no logic. Antenna diodes stay in the timing netlist,
# because each has a Liberty pin load and the SPEF connects to it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
puts "physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_TIMING_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
