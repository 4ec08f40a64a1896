# =============================================================================
# clock_root.tcl : test clock muxes beside their clock pads
# =============================================================================

# The core_clk mux is the root of the core tree and stands just inside the
# core above its pad, in the gap of row S1; the smp_clk mux stands beside its
# pad on the west edge.

proc clock_mux_of {port} {
    global block
    set pad ""
    foreach iterm [[$block findNet $port] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad [$iterm getInst]
        }
    }
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            return [list $pad [$iterm getInst]]
        }
    }
    error "no test clock mux behind the $port pad"
}

set core_box [$block getCoreArea]

# A place on the row that holds y, snapped to its sites, in the row's orientation
proc place_on_row {inst x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set site [[$row getSite] getWidth]
            set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $snapped [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row under [$inst getName] at $x $y"
}

lassign [clock_mux_of core_clk] pad mux
set pad_box [$pad getBBox]
place_on_row $mux [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [expr {[$core_box yMin] + 5000}]

lassign [clock_mux_of smp_clk] pad mux
set pad_box [$pad getBBox]
place_on_row $mux [expr {[$core_box xMin] + 10000}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
