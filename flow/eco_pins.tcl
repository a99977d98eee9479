# ============================================================================
# eco_pins.tcl : cut wires restored and nets checked after ECO routing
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

# ----------------------------------------------------------------------------
# Wires cut inside a net
# ----------------------------------------------------------------------------

# The same fault cut four clock nets of the tree inside the tree, all with
# the trunk's non-default rule, at points away from any pin: each path came
# back as a single point, so both ends of a lost wire stay as points of one
# layer on one track (route-16, runs/repair-1.rst section 5.5). For a net
# with such a point this step joins its pieces again: it takes the shortest
# wire along a track between a single point and a point of another piece of
# the net on that layer, or a via where points of two adjacent layers of two
# pieces meet, until the net is one piece. Where that cannot be done, the
# stage stops.

# Shapes of a wire as elements, each a list of {layer x1 y1 x2 y2}
# rectangles, with the points of its paths as {layer x y element} and its
# single points as {layer x y rule element}
proc wire_shapes {wire} {
    global op_path op_junction op_short op_vwire op_point op_point_ext op_via op_tech_via op_rect op_rule op_end
    set tech [ord::get_db_tech]
    set elements {}
    set anchors {}
    set singles {}
    set junctions [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule NULL
    set width 0
    set last {}
    set count 0
    set shaped 0
    while {1} {
        set op [$decoder next]
        if {$op in [list $op_path $op_junction $op_short $op_vwire $op_end] && $layer ne ""} {
            if {$count == 1 && !$shaped} {
                lassign $last x y
                set half [expr {$width / 2}]
                lappend elements [list [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
                lappend singles [list $layer $x $y $rule [expr {[llength $elements] - 1}]]
                lappend anchors [list $layer $x $y [expr {[llength $elements] - 1}]]
            }
        }
        if {$op == $op_end} {
            break
        }
        if {$op in [list $op_path $op_junction $op_short $op_vwire]} {
            set layer [[$decoder getLayer] getName]
            set rule NULL
            set width [[$tech findLayer $layer] getWidth]
            set count 0
            set shaped 0
            set last {}
            set virtual [expr {$op == $op_vwire}]
            if {$op != $op_path} {
                set last [dict get $junctions [$decoder getJunctionValue]]
                set count 1
                set shaped 1
            }
        } elseif {$op == $op_rule} {
            set rule [$decoder getRule]
            set width [$rule getWidth]
        } elseif {$op == $op_point || $op == $op_point_ext} {
            if {$op == $op_point} {
                lassign [$decoder getPoint] x y
                set ext [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y ext
            }
            if {$last ne {} && !$virtual} {
                lassign $last x0 y0 ext0
                set half [expr {$width / 2}]
                if {$y0 == $y} {
                    set box [list $layer [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] [expr {$y - $half}] \
                                 [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}]]
                } else {
                    set box [list $layer [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] \
                                 [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}]]
                }
                lappend elements [list $box]
                set shaped 1
                lappend anchors [list $layer $x0 $y0 [expr {[llength $elements] - 1}]]
                lappend anchors [list $layer $x $y [expr {[llength $elements] - 1}]]
            }
            set virtual 0
            set last [list $x $y $ext]
            dict set junctions [$decoder getJunctionId] $last
            incr count
        } elseif {$op == $op_via || $op == $op_tech_via} {
            if {$op == $op_via} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lassign $last x y
            set boxes {}
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {[$box_layer getType] eq "ROUTING"} {
                    lappend boxes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            lappend elements $boxes
            foreach box $boxes {
                lappend anchors [list [lindex $box 0] $x $y [expr {[llength $elements] - 1}]]
            }
            # The path goes on from the via on its other layer
            if {[[$via getBottomLayer] getName] eq $layer} {
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$via getBottomLayer] getName]
            }
            set width [[$tech findLayer $layer] getWidth]
            if {$rule ne "NULL"} {
                set layer_rule [[$rule getNonDefaultRule] getLayerRule [$tech findLayer $layer]]
                if {$layer_rule ne "NULL"} {
                    set rule $layer_rule
                    set width [$rule getWidth]
                } else {
                    set rule NULL
                }
            }
            set last [list $x $y [expr {$width / 2}]]
            dict set junctions [$decoder getJunctionId] $last
            set shaped 1
        } elseif {$op == $op_rect} {
            # The Tcl interface gives no patch's corners. A patch lies on its
            # path's last point, so a square of the wire's width stands in.
            lassign $last x y
            set half [expr {$width / 2}]
            lappend elements [list [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
            set shaped 1
        }
    }
    return [list $elements $anchors $singles]
}

# Root of an element in the union of pieces
proc piece_root {parents_name element} {
    upvar $parents_name parents
    while {[dict get $parents $element] != $element} {
        set element [dict get $parents $element]
    }
    return $element
}

# Pieces of a net from its wire and its pins, as a dict from element to root.
# Elements are numbered as wire_shapes gives them, then one for each pin.
proc net_pieces {net elements} {
    set shapes $elements
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend shapes $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes $boxes
    }

    set parents [dict create]
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        dict set parents $index $index
    }
    for {set first 0} {$first < [llength $shapes]} {incr first} {
        foreach box_a [lindex $shapes $first] {
            lassign $box_a layer_a ax1 ay1 ax2 ay2
            for {set second [expr {$first + 1}]} {$second < [llength $shapes]} {incr second} {
                foreach box_b [lindex $shapes $second] {
                    lassign $box_b layer_b bx1 by1 bx2 by2
                    if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                        set root_a [piece_root parents $first]
                        set root_b [piece_root parents $second]
                        if {$root_a != $root_b} {
                            dict set parents $root_b $root_a
                        }
                    }
                }
            }
        }
    }
    set roots [dict create]
    dict for {element parent} $parents {
        dict set roots $element [piece_root parents $element]
    }
    return $roots
}

proc piece_count {roots} {
    return [llength [lsort -unique [dict values $roots]]]
}

# Vias of the net, by the pair of layers they join
proc net_vias {wire} {
    global op_end op_via op_tech_via
    set vias [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $op_end} {
        if {$op == $op_via || $op == $op_tech_via} {
            set via [expr {$op == $op_via ? [$decoder getVia] : [$decoder getTechVia]}]
            set pair [lsort [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]
            if {![dict exists $vias $pair]} {
                dict set vias $pair [list [expr {$op == $op_via}] $via]
            }
        }
    }
    return $vias
}

proc join_pieces {net} {
    set tech [ord::get_db_tech]
    set joins 0
    while {1} {
        lassign [wire_shapes [$net getWire]] elements anchors singles
        set roots [net_pieces $net $elements]
        if {[piece_count $roots] == 1} {
            return $joins
        }

        # Shortest join from a single point to a point of another piece
        set best {}
        set best_length -1
        foreach single $singles {
            lassign $single layer x y rule element
            set root [dict get $roots $element]
            set across [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
            foreach anchor $anchors {
                lassign $anchor anchor_layer anchor_x anchor_y anchor_element
                if {[dict get $roots $anchor_element] == $root} {
                    continue
                }
                if {$anchor_layer eq $layer && (($across && $anchor_y == $y) || (!$across && $anchor_x == $x))} {
                    set length [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
                    set kind wire
                } elseif {$anchor_layer ne $layer && $anchor_x == $x && $anchor_y == $y
                          && abs([[$tech findLayer $anchor_layer] getRoutingLevel] - [[$tech findLayer $layer] getRoutingLevel]) == 1} {
                    set length 0
                    set kind via
                } else {
                    continue
                }
                if {$best_length < 0 || $length < $best_length} {
                    set best [list $kind $layer $rule $x $y $anchor_layer $anchor_x $anchor_y]
                    set best_length $length
                }
            }
        }
        if {$best eq {}} {
            error "eco: [$net getName] is in [piece_count $roots] pieces, and no track joins them"
        }

        lassign $best kind layer rule x y anchor_layer anchor_x anchor_y
        set tech_layer [$tech findLayer $layer]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        if {$rule ne "NULL"} {
            $encoder newPath $tech_layer ROUTED $rule
        } else {
            $encoder newPath $tech_layer ROUTED
        }
        $encoder addPoint $x $y
        if {$kind eq "wire"} {
            $encoder addPoint $anchor_x $anchor_y
        } else {
            set pair [lsort [list $layer $anchor_layer]]
            set vias [net_vias [$net getWire]]
            if {![dict exists $vias $pair]} {
                error "eco: [$net getName] has no via from $layer to $anchor_layer to copy"
            }
            lassign [dict get $vias $pair] block_via via
            if {$block_via} {
                $encoder addVia $via
            } else {
                $encoder addTechVia $via
            }
        }
        $encoder end
        puts "eco: [$net getName] $kind from ($x $y) on $layer to ($anchor_x $anchor_y) on $anchor_layer restored"
        incr joins
    }
}

set joined 0
set cut_nets 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [wire_points [$net getWire]] bare points
    if {[llength $bare] == 0} {
        continue
    }
    lassign [wire_shapes [$net getWire]] elements anchors singles
    if {[piece_count [net_pieces $net $elements]] == 1} {
        continue
    }
    incr cut_nets
    incr joined [join_pieces $net]
}
puts "eco: $cut_nets nets cut inside, joined again by $joined wires and vias"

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
