# ------------------------------------------------------------------------------
# parasitics.tcl
# Layer and wire RC of the flow's estimates
# ------------------------------------------------------------------------------

# Resistance (kohm) and capacitance (pF) per micron of each routing layer,
# the installed sky130hd platform's values correlated to extraction. Global
# route estimates need the lower layers too: clock drops ran on met1 and met2.
set layer_resistance  {li1 7.176e-02 met1 8.929e-04 met2 8.929e-04 met3 1.567e-04 met4 1.567e-04}
set layer_capacitance {li1 1.499e-04 met1 1.72375e-04 met2 1.36233e-04 met3 2.14962e-04 met4 1.48128e-04}

dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]
}
set_wire_rc -signal -layer  met2
set_wire_rc -clock  -layers {met3 met4}
