# Wire parasitics for the flow's estimates, per corner

# The platform's Metal5 capacitance (0.086 fF/um) is half of what extraction
# gives on this layout (0.186 fF/um, fitted over 2,990 routed nets of the first
# route), and the band's long wires run on Metal5. Sign-off scales the
# extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, so
# the estimates do the same.
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} {
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 1.86000E-04
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}

# The banks' inputs need more hold than the estimates show: the first route
# met hold at +0.05 ns in the flow and missed it by 0.25 ns at sign-off on
# A_DIN. The extra 0.35 ns at their clock pins is for repair only. Their
# inputs have over 5 ns of setup slack.
set_clock_uncertainty -hold 0.4 [get_pins u_bank*.u_sram/A_CLK]
