# Flat timing across the hierarchy

set key $::env(FLAT_KEY)

proc fail {text} {
    puts "FAIL: $::key: $text"
    exit 1
}

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# Check the inputs
set blocks [env_list FLAT_BLOCKS]
set inputs [concat [env_list FLAT_LEFS] [env_list FLAT_LIBS] [env_list FLAT_NETLISTS] $::env(FLAT_SDC) [env_list FLAT_SPEF]]
if {[llength $blocks]} { lappend inputs $::env(FLAT_BLOCK_SPEF) }
foreach file $inputs {
    if {![file readable $file]} { fail "missing input $file" }
}
if {![llength [env_list FLAT_NETLISTS]] || ![llength [env_list FLAT_LIBS]]} { fail "no netlist or no library given" }

# Read the cells and both levels' netlists
puts "Flat timing: [llength [env_list FLAT_LIBS]] libraries, netlists [env_list FLAT_NETLISTS]"
foreach lef [env_list FLAT_LEFS] { read_lef $lef }
foreach library [env_list FLAT_LIBS] { read_liberty $library }
foreach netlist [env_list FLAT_NETLISTS] { read_verilog $netlist }
link_design -hier $::env(FLAT_TOP)

# Read each level's parasitics
foreach spef [env_list FLAT_SPEF] {
    puts "Flat timing: parasitics of $::env(FLAT_TOP) from $spef"
    read_spef $spef
}
foreach block $blocks {
    if {![llength [get_cells -quiet $block]]} { fail "no instance $block in $::env(FLAT_TOP)" }
    puts "Flat timing: parasitics of $block from $::env(FLAT_BLOCK_SPEF)"
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# Read the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the typical-only macros
# The top's constraints name only its own register files, and the bank's SRAMs take the same 10% when timed flat.
foreach macro [env_list FLAT_TYPICAL_MACROS] {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} continue
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}

# Count unannotated drivers with loads
# Unloaded outputs (spare SRAM bits, unread inputs, the second output of an adder) have nothing to time, so they
# are counted but not held against the allowance.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text -> \
        bare_count bare_text partial_count partial_text]} {
    fail "unreadable parasitic annotation report"
}
set bare [lsearch -all -inline -not [split [string trim $bare_text] \n] {}]
set partial [lsearch -all -inline -not [split [string trim $partial_text] \n] {}]
if {[llength $bare] != $bare_count || [llength $partial] != $partial_count} {
    fail "parasitic annotation report lists [llength $bare] and [llength $partial] drivers, and counts $bare_count and $partial_count"
}
set loaded {}
foreach name $bare {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
}
set unannotated [concat $loaded [lmap name $partial { string trim $name }]]
set allowance $::env(FLAT_ALLOWANCE)
set annotation [format "%d drivers without parasitics (%d with loads), %d partly" $bare_count [llength $loaded] $partial_count]
puts "Flat timing: $annotation, allowance $allowance"
if {[llength $unannotated]} { puts "Flat timing: unannotated with loads [lrange $unannotated 0 9]" }

# Read one figure of a report
proc figure {command pattern} {
    with_output_to_variable text { {*}$command }
    if {![regexp $pattern $text -> value]} { fail "unreadable report of '$command': [string trim $text]" }
    if {![string is double -strict $value]} { fail "'$command' gives $value" }
    return $value
}
set setup [figure {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
set hold [figure {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
set setup_tns [figure {report_tns -max -digits 3} {tns max (\S+)}]
set hold_tns [figure {report_tns -min -digits 3} {tns min (\S+)}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "Flat timing: setup %+.1f ps, TNS %.1f ps, %d failing endpoints" $setup $setup_tns $setup_failing]
puts [format "Flat timing: hold %+.1f ps, TNS %.1f ps, %d failing endpoints" $hold $hold_tns $hold_failing]

# Show the worst endpoints, and the worst path of a failing check
foreach {side failing} [list max $setup_failing min $hold_failing] {
    report_checks -path_delay $side -format end -group_path_count [expr {$failing ? 10 : 3}] -endpoint_path_count 1
    if {$failing} { report_checks -path_delay $side -format full_clock_expanded -digits 1 }
}

# List the boundary paths
# A level timed alone takes its port paths instead, so that the script can be tried on the bank by itself.
proc boundary_pins {block direction} {
    set pins {}
    foreach pin [get_pins -quiet $block/*] {
        if {[get_property $pin direction] ne $direction} continue
        if {[regsub {^.*/} [get_full_name $pin] {}] in [env_list FLAT_CLOCK_PINS]} continue
        lappend pins $pin
    }
    return $pins
}

proc kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    return [get_property [$pin instance] ref_name]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "# $key: every boundary path, worst setup and hold path to each endpoint (ps)"
puts $report "# group direction check slack startpoint endpoint endpoint_cell"
set groups [expr {[llength $blocks] ? $blocks : [list ports]}]
set summaries {}
set boundary_worst {}
foreach group $groups {
    foreach direction {out in} {
        if {$group eq "ports"} {
            set through [expr {$direction eq "in" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
        } else {
            set pins [boundary_pins $group [expr {$direction eq "in" ? "input" : "output"}]]
            if {![llength $pins]} { fail "no $direction pins on $group" }
            set through [list -through $pins]
        }
        set counts {}
        set worst {}
        set at_ports 0
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            dict set counts $check [llength $ends]
            foreach end $ends {
                set slack [get_property $end slack]
                set start [get_property $end startpoint]
                set finish [get_property $end endpoint]
                puts $report [format "%s %s %s %.2f %s %s %s" $group $direction $check $slack \
                    [get_full_name $start] [get_full_name $finish] [kind $finish]]
                if {![dict exists $worst $check] || $slack < [dict get $worst $check]} { dict set worst $check $slack }
                set far [expr {$direction eq "out" ? $finish : $start}]
                if {$check eq "setup" && $group ne "ports" && [$far is_top_level_port]} { incr at_ports }
            }
        }
        if {![dict get $counts setup] || ![dict get $counts hold]} { fail "no timed path $direction of $group" }
        set line [format "%s %s: %d paths, %d of them at a top port, setup %+.1f ps, hold %+.1f ps" $group $direction \
            [dict get $counts setup] $at_ports [dict get $worst setup] [dict get $worst hold]]
        puts "Flat timing: $line"
        lappend summaries $line
        foreach check {setup hold} {
            if {![dict exists $boundary_worst $check] || [dict get $worst $check] < [dict get $boundary_worst $check]} {
                dict set boundary_worst $check [dict get $worst $check]
            }
        }
    }
}
close $report

# Judge
set figures [format "setup %+.1f ps (TNS %.1f ps, %d failing), hold %+.1f ps (TNS %.1f ps, %d failing), boundary setup %+.1f ps and hold %+.1f ps, %s" \
    $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing [dict get $boundary_worst setup] [dict get $boundary_worst hold] $annotation]
set faults {}
if {$setup < 0 || $setup_failing} { lappend faults "negative setup slack" }
if {$hold < 0 || $hold_failing} { lappend faults "negative hold slack" }
if {[llength $unannotated] > $allowance} { lappend faults "[llength $unannotated] loaded drivers without parasitics, over the allowance of $allowance" }
if {[llength $faults]} { fail "[join $faults {, }]: $figures" }
puts "PASS: $key: $figures"
