# Top scan flop swap

namespace eval top {
    variable block [ord::get_db_block]
    variable db [ord::get_db]

    # Rebuild one flop as its scan twin under the same name
    proc swap_flop {inst scan_master scan_enable} {
        variable block
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
        }
        set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
        odb::dbInst_destroy $inst
        $twin rename $name
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $scan_enable
        return $twin
    }

    # Is a flop one of the stages kept out of scan (TOP_SCAN_EXCLUDE, a list of patterns)
    proc excluded {name} {
        foreach pattern $::env(TOP_SCAN_EXCLUDE) {
            if {[string match $pattern $name]} { return 1 }
        }
        return 0
    }

    # Swap every flop that has a scan twin, but the synchronizer and reset stages
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { utl::error FLW 921 "no scan_en net" }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} continue
        if {[excluded [$inst getName]]} continue
        set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
        if {$scan_master eq "NULL"} { utl::error FLW 922 "no scan twin for $master" }
        swap_flop $inst $scan_master $scan_enable
        incr swapped
    }

    # Check that only synchronizer and reset stages stay plain
    # The reset synchronizers and the reset stages keep their asynchronous clear, for which the kit has no scan
    # flop.
    set kept {}
    set unexpected {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} continue
        if {[excluded [$inst getName]]} {
            lappend kept "[$inst getName] ($master)"
        } else {
            lappend unexpected "[$inst getName] ($master)"
        }
    }
    puts "Scan swap: $swapped flops swapped, [llength $kept] synchronizer and reset stages kept"
    foreach line $kept { puts "Scan swap: kept $line" }
    if {[llength $unexpected]} {
        utl::error FLW 923 "[llength $unexpected] flops without a scan twin: [lrange $unexpected 0 9]"
    }
}
