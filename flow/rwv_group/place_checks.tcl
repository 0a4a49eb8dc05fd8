# Placed partition: constraints of each mode, legality and supplies

set results build/rwv_group/results
if {[info exists ::env(CHECK_RESULTS)]} {
    set results $::env(CHECK_RESULTS)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib
read_db $results/3_place.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# The mode's SDC is read as committed. Any warning while reading it, such as
# a name that matches nothing, fails the check.
set mode func
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
}
set sdc constraints/rwv_group.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
utl::redirectStringBegin
set status [catch {read_sdc $sdc} message]
set output [utl::redirectStringEnd]
puts $output
if {$status} {
    lappend failures "$mode: $sdc does not read: $message"
}
foreach line [split $output "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        lappend failures "$mode: $line"
    }
}

# unconstrained endpoints, ports without delays, unclocked registers, loops
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose
set output [utl::redirectStringEnd]
puts $output
foreach line [split $output "\n"] {
    if {[regexp {^Warning} $line]} {
        lappend failures "$mode: $line"
    }
}
report_checks -path_delay max -group_path_count 1 -format end
report_tns
report_wns

# The layout is judged once, with the functional mode.
if {$mode eq "func"} {

# banks: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lappend banks $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $banks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $banks]} {incr j} {
        set a [[lindex $banks $i] getBBox]
        set b [[lindex $banks $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $banks $i] getName] and [[lindex $banks $j] getName] overlap"
        }
    }
}

# standard cells: legal, every one placed
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies: every supply pin on its net, both nets whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}
}

if {[llength $failures]} {
    puts "PLACE CHECKS FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "PLACE CHECKS PASSED"
