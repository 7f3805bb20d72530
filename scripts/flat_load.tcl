# Loads sdm_top flat in the timer: tile netlists and parasitics under each tile instance, at one corner

proc fail {reason} {
    if {![info exists ::check]} {
        set ::check flat_timing
    }
    puts "$::check: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc existing {path what} {
    if {![file isfile $path]} {
        fail "$what not found: $path"
    }
    return $path
}

set corner [setting FLAT_CORNER]
set top_run [setting FLAT_TOP build/signoff/sdm_top]
set tile_run [setting FLAT_TILE build/signoff/sdm_tile]
set tiles [setting FLAT_TILES "u_tile0 u_tile1 u_tile2 u_tile3"]
set sdc [setting FLAT_SDC flow/constraints/sdm_top.func.sdc]

# The functional mode as sign-off times it: the constraints then hold scan_en and test_mode at 0. Read
# as the layout flow reads them, scan_en stays a timed input at the functional period, and its tree
# into the tiles' clock gates missed by 0.075 ns at 8.0 ns on paths that only shift at 20 ns uses.
set ::env(SIGNOFF_MODE) func

# The port budgets count from the register nearest the mean clock arrival at the top's own registers
# (integration notes, section Clocks). Chosen in this flat view, that register would be picked among the
# tiles' registers as well and on a clock tree without its parasitics, which are read after the
# constraints. So each call of at_mean_arrival in the constraints takes the register that sign-off's
# constraints of the same corner chose on the top's routed view, and a copy of the constraints with
# that register named is read. Constraints without at_mean_arrival are read as they are.
proc port_reference_sdc {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set clocks [lsort -unique [regexp -all -inline -- {at_mean_arrival\s+[A-Za-z_][A-Za-z0-9_]*} $text]]
    if {![llength $clocks]} {
        return $path
    }
    set effective [existing $::top_run/timing/func/$::corner/effective.sdc "sign-off's constraints of the corner"]
    set handle [open $effective]
    set chosen [read $handle]
    close $handle
    foreach call $clocks {
        set clock [lindex $call 1]
        set found [regexp -all -inline -line -- "-clock \\\[get_clocks \\{$clock\\}\\\].*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $chosen]
        set names [lsort -unique [lmap {- name} $found { set name }]]
        if {[llength $names] != 1} {
            fail "expected one reference register of $clock in $effective, found [llength $names]"
        }
        set pin [lindex $names 0]
        puts "port reference of $clock at $::corner: $pin (sign-off's constraints)"
        set text [string map [list "\[$call\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    }
    if {[string match *at_mean_arrival* $text]} {
        fail "at_mean_arrival left in the copy of $path"
    }
    set handle [file tempfile copy flat_constraints.sdc]
    puts -nonewline $handle "# Written by scripts/flat_load.tcl from $path, with sign-off's port reference registers\n$text"
    close $handle
    return $copy
}

# Libraries of the corner. The SRAM views are named by their own temperature (fast is -55 C beside the
# cells' -40 C), so they are found by the corner's first word.
set role [lindex [split $corner _] 0]
set libs [list [existing [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib "cell library"]]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    set found [glob -nocomplain [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${role}_*.lib]
    if {[llength $found] != 1} {
        fail "expected one $role library of $macro, found [llength $found]"
    }
    lappend libs [lindex $found 0]
}
foreach lib $libs {
    read_liberty $lib
}

# netlists: the tile's module replaces the top's view of it as a macro
read_verilog [existing $tile_run/layout/final.v "tile netlist"]
read_verilog [existing $top_run/layout/final.v "top netlist"]
link_design sdm_top
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
        fail "no instance $tile in the top netlist"
    }
}

# constraints, then parasitics (a load set after the SPEF is timed wrongly until it is read again)
set ::clock_tree_built 1
set constraints [port_reference_sdc [existing $sdc "SDC"]]
read_sdc $constraints
if {$constraints ne $sdc} {
    file delete $constraints
}
set_propagated_clock [all_clocks]
read_spef [existing $top_run/parasitics/$corner.spef "top SPEF"]
set tile_spef [existing $tile_run/parasitics/$corner.spef "tile SPEF"]
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Every loaded net must carry parasitics, or a tile SPEF that missed its instance would pass unseen.
# Spare cells' open outputs are listed as unannotated too, so drivers without a net are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "unreadable parasitic annotation report"
}
set unannotated {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    # a driver whose net reaches no load (an SRAM port's unused outputs) has nothing to annotate
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]] + [llength [get_ports -quiet -of_objects [get_nets [get_full_name $net]]]] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics, for example [lindex $unannotated 0]"
}
