# Netlist of a level from the database that sign-off extracted

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Fill, decap and tap cells have no signal pin and no parasitics, so they are
# left out as in sign-off's own export.
set physical {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {$signals} {
        incr cells
    } elseif {[$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "[$block getName]: $cells instances written, [llength [$block getInsts]] in the database"
