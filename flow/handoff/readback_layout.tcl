# Read-back of one level's physical views and netlist, in OpenROAD

set handoff $::env(HANDOFF_DIR)
set level $::env(READBACK_LEVEL)
set folder [dict get {rwv_group rwv_group rwv_top rwv_top rwv_channel channel} $level]

proc signal_pins {master} {
    set names {}
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            lappend names [$pin getName]
        }
    }
    return [lsort $names]
}

# Kit, then the hand-off's abstracts
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $handoff/rwv_group/rwv_group.lef
read_lef $handoff/rwv_top/rwv_top.lef
read_lef $handoff/channel/rwv_channel.lef
set db [ord::get_db]
set micron [expr {double([[$db getTech] getDbUnitsPerMicron])}]
foreach name {rwv_group rwv_top rwv_channel} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no macro $name in the hand-off's LEF"
    }
    puts [format "readback %s: LEF macro %s, %.2f x %.2f um, %d signal pins" $level $name \
        [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}] [llength [signal_pins $master]]]
}

# Netlist
read_verilog $handoff/$folder/$level.v
link_design $level
set block [ord::get_db_block]
set kinds {}
set blocks {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    dict incr kinds [$master getType]
    if {[$master isBlock]} {
        dict incr blocks [$master getName]
    }
}
puts "readback $level: [llength [$block getInsts]] instances ($kinds), blocks ($blocks)"

# Ports of the netlist against the pins of the level's abstract
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [signal_pins [$db findMaster $level]]
set missing [lmap name $ports { expr {$name in $pins ? [continue] : $name} }]
set extra [lmap name $pins { expr {$name in $ports ? [continue] : $name} }]
if {$level eq "rwv_channel"} {
    # Only the north pins under the top are known, so the clock inputs of
    # the channel block have no pin in its abstract yet.
    if {[llength $extra]} {
        error "rwv_channel.lef has pins that the stub lacks: $extra"
    }
    puts "readback $level: [llength $pins] LEF pins on the stub's ports, stub ports without a pin: $missing"
} else {
    if {[llength $missing] || [llength $extra]} {
        error "$level.lef differs from the netlist, missing {$missing}, extra {$extra}"
    }
    puts "readback $level: $level.lef has the netlist's [llength $ports] ports"
}

# The channel block abuts the top's south edge, so each of its pins must sit
# on the top's pin of the same name, on the same layer.
if {$level eq "rwv_channel"} {
    set top [$db findMaster rwv_top]
    set channel [$db findMaster rwv_channel]
    set matched 0
    foreach name $pins {
        set box [lindex [[lindex [[$channel findMTerm $name] getMPins] 0] getGeometry] 0]
        set top_pin [$top findMTerm $name]
        if {$top_pin eq "NULL"} {
            error "rwv_channel pin $name is not a pin of rwv_top"
        }
        set found 0
        foreach top_box [[lindex [$top_pin getMPins] 0] getGeometry] {
            if {[$top_box yMin] == 0 && [$top_box xMin] == [$box xMin] && [$top_box xMax] == [$box xMax]
                && [[$top_box getTechLayer] getName] eq [[$box getTechLayer] getName]} {
                set found 1
            }
        }
        if {!$found} {
            error "rwv_channel pin $name is not under the top's pin"
        }
        incr matched
    }
    puts "readback $level: $matched pins under the top's south pins"
}
