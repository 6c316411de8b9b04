# Wire RC of the top's upper layers, from its routed and extracted wiring
# Median of the nets longer than 100 um that run at least 80% on the layer, via stacks included, written by
# scripts/fit_wire_rc.py from the routed top of run 27 (12af927). The kit's table gives Metal5 half of this
# capacitance and TopMetal1 none, so the crossbar and bank nets, which cross the bank field on these two
# layers, read far too fast in the global route's estimate.
set_layer_rc -layer Metal5 -resistance 7.966E-04 -capacitance 1.778E-04
set_layer_rc -layer TopMetal1 -resistance 6.924E-04 -capacitance 1.481E-04
