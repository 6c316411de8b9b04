# Wire capacitance of the top's upper layers, from its routed and extracted wiring
# The capacitance is the median over the nets longer than 100 um that run at least 80% on the layer, written by
# scripts/fit_wire_rc.py from the routed top of run 27 (12af927). The kit's table gives Metal5 half of it and
# TopMetal1 no entry, so the crossbar and bank nets, which cross the bank field on these two layers, read far
# too fast in the global route's estimate. Resistance stays as the table has it for Metal5, and TopMetal1 takes
# the extraction rules' value for its 1.64 um wire.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.778E-04
set_layer_rc -layer TopMetal1 -resistance 1.098E-05 -capacitance 1.481E-04
