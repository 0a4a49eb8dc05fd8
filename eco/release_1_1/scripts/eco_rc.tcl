# Wire parasitics for the partition ECO's estimates
#
# Nets that the ECO routed carry 1.15 times the wire capacitance that the
# placement estimate gives them (sign-off's extraction against
# estimate_parasitics -placement, over 651 such nets of the first fix
# round's database), where release 1.0's nets match it. So the slow corner,
# which setup repair reads, takes the partition's figures (with sign-off's
# slow-corner scale of 1.12) times 1.15. The fast corner keeps them, since
# more capacitance there would flatter hold.
set eco_wire_scale 1.15
foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.86000E-04
} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * 1.12 * $eco_wire_scale}]
}
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.12 * $eco_wire_scale}]
