# ============================================================================
# eco_pins.tcl : port wires restored and nets checked after ECO routing
# ============================================================================

# The detailed router of the ECO stage rerouted nets next to its changed
# ones, and for the clock port nets clk_core, clk_smp and hclk it wrote back
# the first path, which starts on the block pin, without its second point.
# Each kept a bare point on its pin and lost the wire to its first via, an
# open (route-16's ECO stage, runs/repair-1.rst section 5.4). This step finds
# a path of one point on a block pin and draws the wire again along the
# pin's track to the nearest shape of the same net on that layer. Where no
# such shape lies on the track, the stage stops.
read_db $::env(ECO_OUT)
set block [ord::get_db_block]

# Wire decoder codes
set op_path      0
set op_junction  1
set op_short     2
set op_vwire     3
set op_point     4
set op_point_ext 5
set op_via       6
set op_tech_via  7
set op_rect      8
set op_rule      11
set op_end       12

# Paths of one point, and every point where the net has a shape on a layer
proc wire_points {wire} {
    global op_path op_junction op_short op_vwire op_point op_point_ext op_via op_tech_via op_rect op_rule op_end
    set bare {}
    set points {}
    set wired [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule NULL
    set path {}
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op in [list $op_path $op_junction $op_short $op_vwire $op_end]} {
            if {[llength $path] == 1} {
                lappend bare [list $layer $rule {*}[lrange [lindex $path 0] 0 1]]
            } else {
                foreach point $path {
                    dict set wired [list $layer {*}[lrange $point 0 1]] 1
                }
            }
        }
        if {$op == $op_end} {
            break
        }
        if {$op in [list $op_path $op_junction $op_short $op_vwire]} {
            set layer [[$decoder getLayer] getName]
            set rule NULL
            set path {}
            # A branch starts at a point of the wire that the decoder does
            # not repeat, so one more point is a segment
            if {$op != $op_path} {
                lappend path branch
            }
        } elseif {$op == $op_rule} {
            set rule [$decoder getRule]
        } elseif {$op == $op_point || $op == $op_point_ext} {
            if {$op == $op_point} {
                set last [$decoder getPoint]
            } else {
                set last [$decoder getPoint_ext]
            }
            lappend path $last
            lappend points [list $layer {*}[lrange $last 0 1]]
        } elseif {$op == $op_rect} {
            # A patch gives the path a shape of its own
            lappend path $last
        } elseif {$op == $op_via || $op == $op_tech_via} {
            # A via adds a second point, so its path is not bare
            lappend path $last
            if {$op == $op_via} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend points [list [$side getName] {*}[lrange $last 0 1]]
            }
        }
    }

    # A bare point that another path of the layer passes through is joined
    set open {}
    foreach path $bare {
        lassign $path layer rule x y
        if {![dict exists $wired [list $layer $x $y]]} {
            lappend open $path
        }
    }
    return [list $open $points]
}

# Bare points that lie on one of the net's block pins
proc bare_pin_points {net} {
    set found {}
    lassign [wire_points [$net getWire]] bare points
    foreach path $bare {
        lassign $path layer rule x y
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer
                        && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                        lappend found [list $layer $rule $x $y [$bterm getName] [expr {[$box getDX] >= [$box getDY]}] $points]
                    }
                }
            }
        }
    }
    return $found
}

set repaired 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getBTermCount] == 0} {
        continue
    }
    foreach bare [bare_pin_points $net] {
        lassign $bare layer rule x y pin across points

        # Nearest shape of the net on the pin's track
        set target {}
        set distance -1
        foreach point $points {
            lassign $point point_layer point_x point_y
            if {$point_layer ne $layer || ($across && $point_y != $y) || (!$across && $point_x != $x)} {
                continue
            }
            set gap [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$gap > 0 && ($distance < 0 || $gap < $distance)} {
                set target [list $point_x $point_y]
                set distance $gap
            }
        }
        if {$target eq {}} {
            error "eco: [$net getName] has a bare point on pin $pin and no shape on its track"
        }

        # Same width and end extension as the router's wires
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        if {$rule ne "NULL"} {
            set width [$rule getWidth]
            $encoder newPath $tech_layer ROUTED $rule
        } else {
            set width [$tech_layer getWidth]
            $encoder newPath $tech_layer ROUTED
        }
        $encoder addPoint $x $y 0
        $encoder addPoint {*}$target [expr {$width / 2}]
        $encoder end
        puts "eco: [$net getName] wire from pin $pin ($x $y) to ($target) on $layer restored"
        incr repaired
    }
}

# No bare point may be left on a pin
set left 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getBTermCount] == 0} {
        continue
    }
    foreach bare [bare_pin_points $net] {
        puts "eco: [$net getName] still has a bare point on pin [lindex $bare 4]"
        incr left
    }
}
if {$left > 0} {
    error "eco: $left bare points on pins after the repair"
}
puts "eco: $repaired port wires restored"

# Every net with two pins or more must have wires. The detailed router
# skips a net that global routing gave no guides, and says nothing.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets without wires after routing: [lrange $unrouted 0 9]"
}
write_db $::env(ECO_OUT)
