# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

# Every scan flop joins one of eight chains of equal length, except the flops
# of the synchronizers, whose scan inputs are tied low. The flops are cut by
# height into eight strips of equal count. Inside a strip a chain visits the
# hclk, then the clk_smp, then the clk_core registers, each group east along
# its lower half and back west along its upper half, so that it starts and
# ends near the west-edge scan pins. A lockup latch sits wherever the chain
# passes from one clock tree to another.

set block       [ord::get_db_block]
set chains      8
set domains     {hclk clk_smp clk_core}
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set tie_cell    sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_2
set output_gate sky130_fd_sc_hd__and2_2
set report_dir  $::env(REPORTS_DIR)

# The scan_out ports take the buffer that buffer_ports gives the other
# outputs, so that every output port has the same driver.
set output_buffer sky130_fd_sc_hd__clkdlybuf4s15_1

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "scan stitch: no master $name"
    }
    return $found
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Buffers for groups of nearby loads, each at the centre of its group, with
# the groups cut in rows of the core's shape. Returns the buffers' inputs.
proc spread {loads group_size buffer_cell prefix} {
    set block [ord::get_db_block]
    set entries {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend entries [list $iterm $x $y]
    }
    set groups [expr {([llength $entries] + $group_size - 1) / $group_size}]
    set rows   [expr {max(1, int(round(sqrt($groups / 2.0))))}]
    set per_row [expr {([llength $entries] + $rows - 1) / $rows}]
    set inputs {}
    set entries [lsort -integer -index 2 $entries]
    for {set row 0} {$row < $rows} {incr row} {
        set members [lsort -integer -index 1 [lrange $entries [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
        for {set first 0} {$first < [llength $members]} {incr first $group_size} {
            set group [lrange $members $first [expr {$first + $group_size - 1}]]
            set name ${prefix}_[llength $inputs]
            set buffer [odb::dbInst_create $block [master $buffer_cell] $name]
            set net [odb::dbNet_create $block ${name}_out]
            set x_sum 0
            set y_sum 0
            foreach entry $group {
                lassign $entry iterm x y
                $iterm connect $net
                incr x_sum $x
                incr y_sum $y
            }
            place_at $buffer [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            [$buffer findITerm X] connect $net
            lappend inputs [$buffer findITerm A]
        }
    }
    return $inputs
}

# Output net of a register, made if the register's Q is unused
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_q_[$inst getId]]
        $q connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set registers {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
        error "scan stitch: [$inst getName] has no rising-edge clock pin"
    }
    if {[regexp {^acr_(reset_)?sync\$} [[$inst getModule] getName]]} {
        lappend synchronizer_flops $inst
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {[lsearch -exact $domains $domain] < 0} {
        error "scan stitch: [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y $domain]
}
puts "scan stitch: [llength $registers] registers in chains, [llength $synchronizer_flops] synchronizer flops left out"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The port buffer, if placement added one, drives the enable.
set scan_en [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en getITerms] {
    if {[[$iterm getInst] findITerm X] ne "NULL" && [[[$iterm getInst] getMaster] getName] ne $tie_cell
        && [regexp {^input} [[$iterm getInst] getName]]} {
        set scan_en [[[$iterm getInst] findITerm X] getNet]
    }
}

# ----------------------------------------------------------------------------
# Synchronizer flops
# ----------------------------------------------------------------------------

# A scan path into a synchronizer's first stage would be a second foreign
# input there, so these flops keep their scan pins tied low.
foreach inst $synchronizer_flops {
    set tie [odb::dbInst_create $block [master $tie_cell] scan_tie_[$inst getId]]
    lassign [$inst getLocation] x y
    place_at $tie $x $y
    set low [odb::dbNet_create $block scan_tie_[$inst getId]_low]
    [$tie findITerm LO] connect $low
    [$inst findITerm SCE] connect $low
    [$inst findITerm SCD] connect $low
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set registers [lsort -integer -index 2 $registers]
set count     [llength $registers]
set lockups   0
set enables   {}

set chain_file [open $report_dir/scan_chains.txt w]
set order_file [open $report_dir/scan_order.txt w]
puts $chain_file "# chain  scan_in      scan_out      flops  lockups"
puts $order_file "# chain  position  domain    instance"

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $registers $first $last]

    # Order: by domain, then east along the lower half and west along the upper
    set order {}
    foreach domain $domains {
        set group [lsort -integer -index 2 [lsearch -all -inline -exact -index 3 $strip $domain]]
        set half  [expr {[llength $group] / 2}]
        lappend order {*}[lsort -integer -increasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
        lappend order {*}[lsort -integer -decreasing -index 1 [lrange $group $half end]]
    }

    # Scan input port through a buffer at the pin
    set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set buffer [odb::dbInst_create $block [master $port_buffer] scan_in_buffer_$chain]
    set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    place_at $buffer [expr {[[$block getCoreArea] xMin] + 2000}] [$pin_box yMin]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$buffer findITerm X] connect $previous
    set previous_domain ""
    set previous_inst ""
    set chain_lockups 0

    set position 0
    foreach entry $order {
        lassign $entry inst x y domain

        # Lockup latch, open while the previous register's clock is low
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set name lockup_${chain}_$chain_lockups
            set latch [odb::dbInst_create $block [master $lockup_cell] $name]
            lassign [$previous_inst getLocation] latch_x latch_y
            place_at $latch $latch_x $latch_y
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block ${name}_out]
            [$latch findITerm Q] connect $previous
            incr chain_lockups
            puts "scan stitch: chain $chain passes from $previous_domain to $domain through $name"
        }

        [$inst findITerm SCD] connect $previous
        lappend enables [$inst findITerm SCE]
        puts $order_file [format "%-7d  %-8d  %-8s  %s" $chain $position $domain [$inst getName]]
        set previous        [output_net $inst]
        set previous_domain $domain
        set previous_inst   $inst
        incr position
    }

    # Scan output port, freed of the RTL's tie and gated by the scan enable,
    # so that in functional mode it stays low rather than following a data
    # register that has no reset. A port buffer after the gate drives the
    # pin, as on every other output.
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[[$tie getMaster] getName] eq $tie_cell
            && [llength [lsearch -all -inline -not [lmap t [$tie getITerms] {$t getNet}] NULL]] == 0} {
            odb::dbInst_destroy $tie
        }
    }
    set gate [odb::dbInst_create $block [master $output_gate] scan_out_gate_$chain]
    set pin_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    place_at $gate [expr {[[$block getCoreArea] xMin] + 2000}] [$pin_box yMin]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $gated

    set buffer [odb::dbInst_create $block [master $output_buffer] scan_out_buffer_$chain]
    place_at $buffer [expr {[[$block getCoreArea] xMin] + 2000}] [$pin_box yMin]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $port_net

    puts $chain_file [format "%-7d  %-11s  %-12s  %-5d  %d" $chain scan_in\[$chain\] scan_out\[$chain\] \
                          [llength $order] $chain_lockups]
    incr lockups $chain_lockups
}
close $chain_file
close $order_file
puts "scan stitch: $chains chains of $count registers, $lockups lockup latches"
puts "scan stitch: scan_out ports driven by $chains gates and $output_buffer port buffers"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable reaches every scan flop. Two levels of buffers over groups of
# nearby flops keep placement repair from splitting one net of 21,000 pins,
# which its delay calculation handles in quadratic time.
set leaves [spread $enables 48 sky130_fd_sc_hd__buf_4 scan_enable_leaf]
foreach input [spread $leaves 24 sky130_fd_sc_hd__buf_8 scan_enable_branch] {
    $input connect $scan_en
}
puts "scan stitch: scan enable through [llength $leaves] leaf buffers"

global_connect
