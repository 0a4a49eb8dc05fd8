# Wire parasitics for the flow's estimates, per corner

# The platform gives Metal5 about half the capacitance that extraction finds
# on these layouts, and the top's long wires run on Metal4 and Metal5. The
# figures are the partition's fit to its routed nets, scaled as sign-off
# scales extraction (1.12 slow, 0.88 fast). Clock nets are routed on
# Metal4 and Metal5 (route_setup.tcl), so their estimate is the mean of
# those two. A session with one corner sets ::rc_corner first.
set rc_scales [dict create slow 1.12 fast 0.88]
if {[info exists ::rc_corner]} {
  set rc_scales [dict create $::rc_corner [dict get $rc_scales $::rc_corner]]
}
dict for {corner scale} $rc_scales {
  set corner_args [expr {[info exists ::rc_corner] ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.86000E-04
  } {
    set_layer_rc {*}$corner_args -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc {*}$corner_args -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc {*}$corner_args -clock -resistance 6.57738E-04 -capacitance [expr {1.76227E-04 * $scale}]
}
