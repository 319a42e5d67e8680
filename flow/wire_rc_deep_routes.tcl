# Global-route wire values of the deep-history derivative, from the extraction of its routed layout
# Written by scripts/wire_correlation.py --route-probes from 42065 nets and their global routes; run make
# deep-wire-correlation to see the fit.
# The values price the lengths and vias that estimate_parasitics -global_routing takes, which differ from
# the detailed routes, so they belong with that estimate and not with the one from placement.
# Resistance per um and per via is the nominal fit, and capacitance per um the nominal fit times the corner's factor.

set_layer_rc -corner slow -layer Metal2 -resistance 6.56652e-04 -capacitance 1.69753e-04
set_layer_rc -corner slow -layer Metal3 -resistance 8.56988e-04 -capacitance 1.83219e-04
set_layer_rc -corner slow -layer Metal4 -resistance 7.52631e-04 -capacitance 1.62190e-04
set_layer_rc -corner slow -layer Metal5 -resistance 5.27398e-04 -capacitance 1.57838e-04
set_layer_rc -corner slow -via Via1 -resistance 1.46945e-02
set_layer_rc -corner slow -via Via2 -resistance 1.46945e-02
set_layer_rc -corner slow -via Via3 -resistance 1.46945e-02
set_layer_rc -corner slow -via Via4 -resistance 1.46945e-02

set_layer_rc -corner fast -layer Metal2 -resistance 6.56652e-04 -capacitance 1.33377e-04
set_layer_rc -corner fast -layer Metal3 -resistance 8.56988e-04 -capacitance 1.43958e-04
set_layer_rc -corner fast -layer Metal4 -resistance 7.52631e-04 -capacitance 1.27435e-04
set_layer_rc -corner fast -layer Metal5 -resistance 5.27398e-04 -capacitance 1.24016e-04
set_layer_rc -corner fast -via Via1 -resistance 1.46945e-02
set_layer_rc -corner fast -via Via2 -resistance 1.46945e-02
set_layer_rc -corner fast -via Via3 -resistance 1.46945e-02
set_layer_rc -corner fast -via Via4 -resistance 1.46945e-02
