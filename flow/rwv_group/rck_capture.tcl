# rck capture tree: built by hand at the rck pin, before the tree builder runs

# The placer spreads the 32 capture flops and both rck muxes over the west
# column, up to 650 um from the rck pin, because their outputs feed the FIFO
# write sides. Here they move back to the south edge under their lanes, each
# mux output feeds two buffers of eight flops, and everything else on rck_clk
# hangs behind rck_fifo_buffer. The tree builder then only sees that buffer's
# net as rck, so it neither buffers the capture nets nor delays them to match
# the deeper FIFO branch.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height 3.78
set core_y0 [[$block getCoreArea] yMin]
set buffer_master [$db findMaster sg13g2_buf_4]
set lane_delay_master [$db findMaster sg13g2_dlygate4sd3_1]

proc pin_x {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_at {inst x row} {
    upvar core_y0 core_y0 row_height row_height units units
    $inst setLocation [expr {int($x)}] [expr {int($core_y0 + $row * $row_height * $units)}]
    $inst setPlacementStatus PLACED
}

proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is missing"
    }
    return $inst
}

set rise_mux [find_instance $block u_rck_mux.u_mux]
set fall_mux [find_instance $block u_rck_fall_mux.u_mux]
set inverter [find_instance $block u_rck_inv.u_inv]
set rise_net [[$rise_mux findITerm X] getNet]
set fall_net [[$fall_mux findITerm X] getNet]
set rck_x [pin_x $block rck]

# capture flops by edge and lane
set capture [dict create]
foreach {edge net} [list rise $rise_net fall $fall_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {![regexp "^u_lane_capture\\.(data|valid)_${edge}\\\\?\\\[(\\d)\\\\?\\\]" $name -> kind lane]} continue
        dict set capture $edge $kind $lane [$iterm getInst]
    }
    foreach kind {data valid} {
        if {![dict exists $capture $edge $kind] || [dict size [dict get $capture $edge $kind]] != 8} {
            error "rck_${edge}: expected 8 $kind capture flops"
        }
    }
}

# FIFO write sides behind one buffer
set capture_flops {}
dict for {kind lanes} [dict get $capture rise] {
    lappend capture_flops {*}[dict values $lanes]
}
set fifo_pins {}
foreach iterm [$rise_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $capture_flops} continue
    lappend fifo_pins $iterm
}
set fifo_net [odb::dbNet_create $block rck_fifo_clk]
$fifo_net setSigType CLOCK
foreach iterm $fifo_pins {
    $iterm disconnect
    $iterm connect $fifo_net
}
set fifo_buffer [odb::dbInst_create $block $buffer_master rck_fifo_buffer]
[$fifo_buffer findITerm A] connect $rise_net
[$fifo_buffer findITerm X] connect $fifo_net

# The capture tree and the lane delay cells stay where they are put, because
# a move of 300 um loaded the rising mux with 74 fF and made the rising
# branch 0.3 ns later than the falling one. Each lane gets a delay cell in
# place of its input buffer, so that its data arrive about 0.15 ns ahead
# of the capture clock at both corners.
set fixed [list $rise_mux $fall_mux $inverter $fifo_buffer]
set lane_delays {}

# Rows from the core's south edge: lane input buffers, eight rows of capture
# flops, then muxes and capture buffers. Each kind of flop takes two rows,
# even lanes in the first and odd lanes in the second, because lanes of one
# kind are only 16.8 um apart and a flop is up to 19.2 um wide. Resizing a
# held flop then leaves room beside it.
set rows [dict create rise_data 1 rise_valid 3 fall_data 5 fall_valid 7]
foreach edge {rise fall} {
    set mux_net [expr {$edge eq "rise" ? $rise_net : $fall_net}]
    foreach half {west east} lanes {{7 6 5 4} {3 2 1 0}} {
        set buffer [odb::dbInst_create $block $buffer_master rck_${edge}_capture_$half]
        set net [odb::dbNet_create $block rck_${edge}_capture_${half}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $mux_net
        [$buffer findITerm X] connect $net
        set xs {}
        foreach lane $lanes {
            foreach kind {data valid} {
                set flop [dict get $capture $edge $kind $lane]
                set clock_pin [$flop findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $net
                set x [pin_x $block "rd_${kind}\[$lane\]"]
                lappend xs $x
                place_at $flop $x [expr {[dict get $rows ${edge}_$kind] + $lane % 2}]
                lappend fixed $flop

                # the lane's input buffer
                foreach iterm [[[$flop findITerm D] getNet] getITerms] {
                    set driver [$iterm getInst]
                    if {![$iterm isOutputSignal] || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} continue
                    set input [[$driver findITerm A] getNet]
                    if {$input ne "NULL" && [llength [$input getBTerms]]} {
                        if {[[$driver getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
                            $driver swapMaster $lane_delay_master
                        }
                        place_at $driver $x 0
                        lappend fixed $driver
                        lappend lane_delays $driver
                    }
                }
            }
        }
        place_at $buffer [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {$edge eq "rise" ? 9 : 10}]
        lappend fixed $buffer
    }
}
place_at $rise_mux $rck_x 9
place_at $inverter $rck_x 10
place_at $fall_mux [expr {$rck_x + 6 * $units}] 10
place_at $fifo_buffer $rck_x 11

# Both clock ports meet two cells, the muxes or the inverter, so each gets a
# buffer of its own at the pin, as every switching port must.
foreach port {rck scan_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $buffer_master ${port}_port_buffer]
    set net [odb::dbNet_create $block ${port}_buffered]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set row [expr {[$box yMin] > $core_y0 ? [expr {int(([[$block getCoreArea] yMax] - $core_y0) / ($row_height * $units)) - 1}] : 0}]
    place_at $buffer [pin_x $block $port] $row
}

global_connect
detailed_placement
check_placement -verbose
foreach inst [lsort -unique $fixed] {
    $inst setPlacementStatus FIRM
}
foreach inst [lsort -unique $lane_delays] {
    $inst setDoNotTouch 1
}

# The tree builder times rck from the FIFO buffer in this session only. The
# SDC read after the tree restores it at the port.
create_clock -name rck -period 10.0 [get_pins rck_fifo_buffer/X]
puts "rck capture: 32 flops on four buffers, [llength $fifo_pins] pins behind rck_fifo_buffer"
