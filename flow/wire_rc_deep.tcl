# Wire values of the deep-history derivative, from the extraction of its routed layout
# Written by scripts/wire_correlation.py from 39833 nets; run make deep-wire-correlation to see the fit.
# Resistance per um is the nominal fit, and capacitance per um the nominal fit times the corner's factor.

set_layer_rc -corner slow -layer Metal2 -resistance 9.17023e-04 -capacitance 1.76175e-04
set_layer_rc -corner slow -layer Metal3 -resistance 1.57990e-03 -capacitance 2.18239e-04
set_layer_rc -corner slow -layer Metal4 -resistance 8.61084e-04 -capacitance 1.95361e-04
set_layer_rc -corner slow -layer Metal5 -resistance 8.51661e-04 -capacitance 1.65857e-04
set_wire_rc -corner slow -signal -resistance 2.23968e-03 -capacitance 1.96108e-04
set_wire_rc -corner slow -clock -resistance 2.50190e-03 -capacitance 1.50964e-04

set_layer_rc -corner fast -layer Metal2 -resistance 9.17023e-04 -capacitance 1.38423e-04
set_layer_rc -corner fast -layer Metal3 -resistance 1.57990e-03 -capacitance 1.71473e-04
set_layer_rc -corner fast -layer Metal4 -resistance 8.61084e-04 -capacitance 1.53498e-04
set_layer_rc -corner fast -layer Metal5 -resistance 8.51661e-04 -capacitance 1.30316e-04
set_wire_rc -corner fast -signal -resistance 2.23968e-03 -capacitance 1.54085e-04
set_wire_rc -corner fast -clock -resistance 2.50190e-03 -capacitance 1.18615e-04
