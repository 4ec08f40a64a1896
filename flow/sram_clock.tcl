# =============================================================================
# sram_clock.tcl : SRAM clock pins moved beside their read registers
# =============================================================================

# The tree builder gives the macros a shorter branch of their own, which
# clocks them early. Each SRAM clock pin is moved to a new buffer beside the
# leaf buffer of its read registers, so pin and registers see one arrival.

set block [ord::get_db_block]

proc net_driver_term {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers left driving nothing after the move are taken out, up the tree.
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [net_driver_term $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set inst
}]
set moved 0
foreach macro $macros {
    foreach port {A B} {
        set clock_pin [$macro findITerm ${port}_CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue

        # Leaf nets of the read registers, the most common first; a port that
        # is only written takes those of the registers that drive its inputs.
        set leaves [dict create]
        foreach iterm [$macro getITerms] {
            if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || [[$load getMTerm] getName] ni {D SCD}} continue
                set clock [[$load getInst] findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                    dict incr leaves [[$clock getNet] getName]
                }
            }
        }
        if {![dict size $leaves]} {
            foreach iterm [$macro getITerms] {
                if {![regexp "^${port}_(ADDR|DIN|MEN|WEN)" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                set driver [net_driver_term [$iterm getNet]]
                if {$driver eq ""} continue
                set clock [[$driver getInst] findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                    dict incr leaves [[$clock getNet] getName]
                }
            }
        }
        if {![dict size $leaves]} continue
        set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
        set leaf [$block findNet $leaf_name]
        set driver [net_driver_term $leaf]
        if {$driver eq ""} continue
        set leaf_buffer [$driver getInst]
        set old_net [$clock_pin getNet]
        if {$old_net eq $leaf} continue

        $clock_pin disconnect
        if {[regexp {^sg13g2_(buf|inv)_} [[$leaf_buffer getMaster] getName]]} {
            # A sibling of the leaf buffer, same cell and same input
            set name "sram_clock_[incr moved]"
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            $clock_pin connect $net
            set box [$clock_pin getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        } else {
            $clock_pin connect $leaf
            incr moved
        }
        remove_dangling $old_net
    }
}
global_connect
puts "SRAM clock pins moved: $moved"
