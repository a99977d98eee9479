# ============================================================================
# supplies.tcl : connect supply pins, stop on any left open
# ============================================================================

# Cells added by repair and the tree come without supply connections, so the
# grid's global connection rules are applied again after each stage.
global_connect

set unconnected 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    utl::error FLW 903 "$unconnected supply pins are unconnected."
}

# Before placement only the macros and taps can be judged against the grid.
foreach net {VDD VSS} {
    if {$unplaced > 0} {
        check_power_grid -net $net -floorplanning
    } else {
        check_power_grid -net $net
    }
}
