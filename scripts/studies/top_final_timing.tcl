# Study: the routed top's own timing in the layout tool, with one corner or both loaded
#
# Environment: STUDY_CORNERS (slow, fast, or "slow fast"), SLOW_LIBS and FAST_LIBS (cell, macro and bank views of
# each corner), STUDY_DB (routed database), STUDY_SDC (functional constraints), STUDY_SPEF (the flow's extraction).
# Used for runs/032, to compare the flow's view of the top with sign-off's; not part of any make target.

set corners $::env(STUDY_CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $::env([string toupper $corners]_LIBS) { read_liberty $lib }
}
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]
if {[llength $corners] > 1} {
    foreach corner $corners { read_spef -corner $corner $::env(STUDY_SPEF) }
} else {
    read_spef $::env(STUDY_SPEF)
}

foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    if {$corner eq "slow"} {
        puts [format "Study %s: setup at slow %.1f ps" [join $corners +] [worst_slack {*}$scene -max]]
        report_checks -path_delay max {*}[expr {[llength $corners] > 1 ? [list -scenes slow] : {}}] \
            -slack_max 40 -group_path_count 3 -format end
    } else {
        puts [format "Study %s: hold at fast %.1f ps" [join $corners +] [worst_slack {*}$scene -min]]
        report_checks -path_delay min {*}[expr {[llength $corners] > 1 ? [list -scenes fast] : {}}] \
            -slack_max 10 -group_path_count 3 -format end
    }
}
