# LAYER RC
# Medians per layer of the kit's maximum OpenRCX extraction of run B's routed block (wire length per layer against
# each net's extracted capacitance and resistance), with the kit's cut resistances. On that block the global-route
# estimate then read -1.60 ns worst setup where the maximum extraction read -0.97 ns; the platform's values read
# +0.06 ns. The 90th percentile read -2.63 ns and would have sent repair after delays that routing never makes.
set_layer_rc -layer li1 -capacitance 0.0001614 -resistance 0.09098
set_layer_rc -layer met1 -capacitance 0.000197 -resistance 0.001664
set_layer_rc -layer met2 -capacitance 0.0001748 -resistance 0.001665
set_layer_rc -layer met3 -capacitance 0.0002297 -resistance 0.0002315
set_layer_rc -layer met4 -capacitance 0.0002088 -resistance 0.0002306
set_layer_rc -layer met5 -capacitance 0.000222 -resistance 2.416e-05
set_layer_rc -via mcon -resistance 0.00945
set_layer_rc -via via -resistance 0.00483
set_layer_rc -via via2 -resistance 0.0036
set_layer_rc -via via3 -resistance 0.00341
set_layer_rc -via via4 -resistance 0.00038
set_wire_rc -signal -layer met1
set_wire_rc -clock -layer met3
