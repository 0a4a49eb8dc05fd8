# Read-back of one level's timing views at one corner and mode, in sta
# (the channel block's at its early or late side)

set handoff $::env(HANDOFF_DIR)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)

proc port_names {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [get_name [$members next]]
            }
            $members finish
        } else {
            lappend names [get_name $port]
        }
    }
    $ports finish
    return [lsort $names]
}

# Output of a script as a string. Unlike with_output_to_variable, this one
# runs the script in the caller's scope and passes its errors on.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -options $options $result
    }
    return $text
}

# write_timing_model gives the supplies as plain input pins rather than
# pg_pin groups, so they are taken out of the comparison and named.
proc compare_ports {label file view ports} {
    set supplies [lmap name {VDD VSS} { expr {$name in $view && $name ni $ports ? $name : [continue]} }]
    set view [lmap name $view { expr {$name in $supplies ? [continue] : $name} }]
    if {[llength $supplies]} {
        puts "readback $label: $file has the supplies as signal pins: $supplies"
    }
    if {$view ne $ports} {
        set missing [lmap name $ports { expr {$name in $view ? [continue] : $name} }]
        set extra [lmap name $view { expr {$name in $ports ? [continue] : $name} }]
        error "$label: $file differs from the netlist, missing {$missing}, extra {$extra}"
    }
    puts "readback $label: $file has the netlist's [llength $ports] ports"
}

if {$level eq "rwv_channel"} {
    read_liberty $handoff/channel/rwv_channel_$corner.lib
    read_verilog $handoff/channel/rwv_channel.v
    link_design rwv_channel
    set cell [get_lib_cells rwv_channel_$corner/rwv_channel]
    set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    compare_ports "rwv_channel $corner" rwv_channel_$corner.lib [port_names $cell] $ports
    puts "readback rwv_channel $corner: [llength [$cell timing_arc_sets]] timing arc sets"
    exit
}

set mode $::env(READBACK_MODE)
set label "$level $corner $mode"
set spef $handoff/$level/${level}_$corner.spef
if {[info exists ::env(READBACK_SPEF)]} {
    set spef $::env(READBACK_SPEF)
}

# Kit libraries, and the partition's view at the top
lassign [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner] \
    cells_pvt sram_pvt
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cells_pvt.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${corner}_$sram_pvt.lib
}
if {$level eq "rwv_top"} {
    read_liberty $handoff/rwv_group/rwv_group_$corner.lib
}

# Netlist. A cell without Liberty would be linked as an empty box.
read_verilog $handoff/$level/$level.v
link_design $level
set libraries {}
foreach instance [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $instance]
    if {$cell in {"" NULL}} {
        error "$label: [get_full_name $instance] ([get_name [$instance cell]]) has no Liberty cell"
    }
    dict incr libraries [get_full_name [get_property $cell library]]
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
puts "readback $label: [llength [get_cells *]] instances ($libraries), [llength $ports] ports"

# Parasitics. A net that the SPEF names but the netlist lacks is only a
# warning in sta, so every message of the reader fails the step.
set messages [captured { read_spef $spef }]
set messages [split [string trim $messages] \n]
if {[llength $messages]} {
    error "$label: [llength $messages] messages reading [file tail $spef], first: [lindex $messages 0]"
}
set annotation [captured { report_parasitic_annotation -report_unannotated }]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$partial} {
    error "$label: $partial drivers are only partly annotated"
}

# Unconnected outputs and dummy clock loads drive no net or a net without
# loads, so only a driver whose net has loads counts as missing.
set loaded 0
set listed [lrange [split $annotation \n] 1 $unannotated]
foreach name $listed {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} {
        error "$label: no pin [string trim $name] for an unannotated driver"
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set pins [$net connected_pin_iterator]
    set count 0
    while {[$pins has_next]} {
        $pins next
        incr count
    }
    $pins finish
    if {$count > 1} {
        incr loaded
        puts "no parasitics: [string trim $name]"
    }
}
if {$loaded} {
    error "$label: $loaded loaded nets have no parasitics in [file tail $spef]"
}
puts "readback $label: [file tail $spef] annotates every loaded net ($unannotated drivers without load)"

# Constraints, read from the level's own folder with a routed clock tree
set ::clock_tree_built 1
read_sdc $level.$mode.sdc
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        set worst($side) "no path"
    } else {
        set worst($side) "[format %.3f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
    }
}
set checks [split [captured { check_setup -verbose -unconstrained_endpoints }] \n]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [lindex $checks 0] -> unconstrained
set examples [lmap line [lrange $checks 1 3] { string trim $line }]
if {$unconstrained} {
    set examples ", e.g. [join $examples {, }]"
}
puts "readback $label: setup $worst(max)"
puts "readback $label: hold $worst(min)"
puts "readback $label: [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns setup TNS"
puts "readback $label: $unconstrained unconstrained endpoints$examples"
if {$unconstrained} {
    puts [join [lrange $checks 1 end] \n]
}

# The level's own Liberty view against its netlist
read_liberty $handoff/$level/${level}_$corner.lib
compare_ports $label ${level}_$corner.lib [port_names [get_lib_cells ${level}_$corner/$level]] $ports
