# Constraints of one mode (SIGNOFF_MODE) as plain SDC, evaluated on the routed level at every corner
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The port budgets count from the mean clock arrival once the tree is built, so each delay is written with
# the reference pin that the helper picks across all corners loaded here.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
write_sdc -digits 6 $::env(HANDOFF_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
