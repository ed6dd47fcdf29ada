# CLOCK WIRE RC
# Medians per um of run H's routed trunk nets in sign-off's slow-corner extraction, 169 nets over 300 um: 0.196 fF
# and 0.355 ohm. With met3's median over all nets (0.230 fF, 0.232 ohm), which counts the coupling of crowded signal
# wiring, the tree stage estimated bar 3's spine taps 0.32 ns later than they routed; with these, 0.20 ns.
set_wire_rc -clock -resistance 0.000355 -capacitance 0.000196
