# Cells and wires of a database, for the ECO's before-and-after report

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

set handle [open $::env(ECO_DUMP)_cells.tsv w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
set die [$block getDieArea]
puts $handle [join [list die die 0 0 R0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]
close $handle

# A net's wire by its count of shapes and vias and its length of encoded data
set handle [open $::env(ECO_DUMP)_nets.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set shape none
    } else {
        set shape [list [$wire count] [$wire length]]
    }
    puts $handle "[$net getName]\t$shape"
}
close $handle
puts "[llength [$block getInsts]] cells, [llength [$block getNets]] nets"
