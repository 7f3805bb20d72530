# Failing timing ends of one level at one corner, by class: inside the top, top to tile, tile to top, ports
# (and, for the tile itself, inside the tile). Reads the database, Liberty files, parasitics and constraints
# that sign-off timed (its effective constraints of the mode and corner), so that its slack is sign-off's.
#
# Environment: SC_ODB, SC_LIBS (space-separated), SC_SPEF, SC_SDC, SC_OUT (TSV), SC_SIDE (max or min),
# SC_LIMIT (report ends with slack below this, ns; default 0).
# Output: one row an end: slack, clock skew (launch less capture arrival, with the uncertainty and less
# the pessimism removed), class, start module, end module, startpoint, endpoint.

foreach name {SC_ODB SC_LIBS SC_SPEF SC_SDC SC_OUT SC_SIDE} {
    if {![info exists ::env($name)]} {
        puts "slack_classes: $name is not set"
        exit 1
    }
}
set limit 0.0
if {[info exists ::env(SC_LIMIT)]} {
    set limit $::env(SC_LIMIT)
}
foreach lib $::env(SC_LIBS) {
    read_liberty $lib
}
read_db $::env(SC_ODB)
read_spef $::env(SC_SPEF)
# sign-off writes its effective constraints in these units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SC_SDC)

# The module of a pin is its first hierarchy level; a tile instance is its own class.
proc module_of {name} {
    if {[string first / $name] < 0} {
        return "port"
    }
    set first [lindex [split $name ./] 0]
    # a register at the level's own top counts by its name, without its bit and cell suffix
    regsub {(\[[0-9]+\])?\$_.*$} $first {} first
    if {[string match {u_tile[0-9]*} $first]} {
        return "tile"
    }
    return $first
}

proc class_of {start end} {
    set from [module_of $start]
    set to [module_of $end]
    if {$from eq "port" || $to eq "port"} {
        return "ports"
    }
    if {$from eq "tile" && $to eq "tile"} {
        return "tile to tile"
    }
    if {$to eq "tile"} {
        return "top to tile"
    }
    if {$from eq "tile"} {
        return "tile to top"
    }
    return "inside"
}

set out [open $::env(SC_OUT) w]
puts $out "slack\tskew\tclass\tfrom\tto\tstartpoint\tendpoint"
set ends [find_timing_paths -path_delay $::env(SC_SIDE) -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
set count 0
foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    # launch less capture clock arrival, with the uncertainty and less the pessimism removed; ports have none
    set skew [expr {[catch {$end clk_skew} seconds] ? 0.0 : $seconds * 1e9}]
    puts $out [format "%.4f\t%.4f\t%s\t%s\t%s\t%s\t%s" $slack $skew [class_of $start $finish] [module_of $start] \
        [module_of $finish] $start $finish]
    incr count
}
close $out
puts "slack_classes: $count ends below $limit ns ($::env(SC_SIDE)) in $::env(SC_OUT)"
