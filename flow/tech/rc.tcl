# Per-layer wire and via parasitics, in kohm/um, pF/um and kohm per cut
#
# Source: the kit's OpenRCX rules, $PDK_ROOT/sky130A/libs.tech/openlane/
# rules.openrcx.sky130A.max.calibre for the slow corner and .min.calibre for the fast
# corner, the same rules that extract the routed block at those corners. Resistance is the
# RESOVER table of each layer at minimum width. Capacitance is that of a minimum-width wire
# over the layer below, with a neighbour one free track away on each side, so
# C = 2 (cc + fr) from the OVER table at a spacing of two pitches less one width. Via
# resistance per cut is the kit's technology LEF (sky130_fd_sc_hd__nom.tlef), which the
# database carries. These values are to be correlated against extraction of the routed block.

# Slow corner
set_layer_rc -corner ss_100C_1v60 -layer met1 -resistance 1.665e-03 -capacitance 1.698e-04
set_layer_rc -corner ss_100C_1v60 -layer met2 -resistance 1.665e-03 -capacitance 1.690e-04
set_layer_rc -corner ss_100C_1v60 -layer met3 -resistance 2.322e-04 -capacitance 1.930e-04
set_layer_rc -corner ss_100C_1v60 -layer met4 -resistance 2.322e-04 -capacitance 1.847e-04
set_layer_rc -corner ss_100C_1v60 -layer met5 -resistance 2.416e-05 -capacitance 3.056e-04

set_layer_rc -corner ss_100C_1v60 -via mcon -resistance 9.30e-03
set_layer_rc -corner ss_100C_1v60 -via via -resistance 4.50e-03
set_layer_rc -corner ss_100C_1v60 -via via2 -resistance 3.41e-03
set_layer_rc -corner ss_100C_1v60 -via via3 -resistance 3.41e-03
set_layer_rc -corner ss_100C_1v60 -via via4 -resistance 0.38e-03

# Fast corner
set_layer_rc -corner ff_n40C_1v95 -layer met1 -resistance 9.367e-04 -capacitance 1.383e-04
set_layer_rc -corner ff_n40C_1v95 -layer met2 -resistance 9.367e-04 -capacitance 1.258e-04
set_layer_rc -corner ff_n40C_1v95 -layer met3 -resistance 1.270e-04 -capacitance 1.552e-04
set_layer_rc -corner ff_n40C_1v95 -layer met4 -resistance 1.270e-04 -capacitance 1.402e-04
set_layer_rc -corner ff_n40C_1v95 -layer met5 -resistance 1.436e-05 -capacitance 2.055e-04

set_layer_rc -corner ff_n40C_1v95 -via mcon -resistance 9.30e-03
set_layer_rc -corner ff_n40C_1v95 -via via -resistance 4.50e-03
set_layer_rc -corner ff_n40C_1v95 -via via2 -resistance 3.41e-03
set_layer_rc -corner ff_n40C_1v95 -via via3 -resistance 3.41e-03
set_layer_rc -corner ff_n40C_1v95 -via via4 -resistance 0.38e-03

# Wires before global routing
# Placement estimates take signals as routed on met2 and met3 and clocks on met3 and met4.
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}
