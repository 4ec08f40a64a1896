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

# The net at the head of a chain of buffers: a clock root, an inverter, or
# the output of a clock gate. A pin may only move to a leaf of its own clock,
# never behind a gate that its present net does not pass through.
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver [net_driver_term $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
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

        # Leaf nets of the read registers, the most common first, among those
        # of the pin's own clock; failing those, the leaves of the registers
        # that drive its inputs (a port that is only written, or read into
        # registers behind a clock gate).
        set source [clock_source [$clock_pin getNet]]
        set leaf "NULL"
        foreach kind {read drive} {
            set leaves [dict create]
            foreach iterm [$macro getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getNet] eq "NULL"} continue
                if {$kind eq "read" && [string match "${port}_DOUT*" $pin]} {
                    foreach load [[$iterm getNet] getITerms] {
                        if {![$load isInputSignal] || [[$load getMTerm] getName] ni {D SCD}} continue
                        set clock [[$load getInst] findITerm CLK]
                        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                            dict incr leaves [[$clock getNet] getName]
                        }
                    }
                } elseif {$kind eq "drive" && [regexp "^${port}_(ADDR|DIN|MEN|WEN|REN)" $pin]} {
                    set driver [net_driver_term [$iterm getNet]]
                    if {$driver eq ""} continue
                    set clock [[$driver getInst] findITerm CLK]
                    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                        dict incr leaves [[$clock getNet] getName]
                    }
                }
            }
            foreach {leaf_name count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
                set candidate [$block findNet $leaf_name]
                if {[clock_source $candidate] eq $source} {
                    set leaf $candidate
                    break
                }
            }
            if {$leaf ne "NULL"} break
        }
        if {$leaf eq "NULL"} {
            puts "SRAM clock pin [$macro getName]/${port}_CLK kept: no register of its clock reads or drives it"
            continue
        }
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
