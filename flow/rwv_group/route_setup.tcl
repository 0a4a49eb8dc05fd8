# Tracks and layer adjustments for global and detailed routing

# The kit's tracks miss the cell grid (0.48 um sites, 3.78 um rows), so
# Metal1 to Metal5 are laid out again on it. Metal4 keeps 0.42 um across,
# the pitch of the partition's pins.
set block [ord::get_db_block]
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        odb::dbTrackGrid_destroy $grid
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.42 -y_offset 0.0 -y_pitch 0.42

# Metal2 carries most pin access, so the global router keeps it lightly
# loaded, which shortens detailed routing. At 0.65 and 0.5 on Metal2 and
# Metal3 the reroute after timing repair at global route overflowed
# (GRT-0116), so both keep a little more room.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] slew_limit.tcl]
