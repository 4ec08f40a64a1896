# =============================================================================
# scan_swap.tcl : flops to scan flops, connections kept
# =============================================================================

# The scan flops have two pins more, so each flop is made anew under its own
# name with its old connections; SCD and SCE stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master_name]} continue
    set scan_master [$db findMaster [dict get $scan_flops $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan swap: $swapped flops"
