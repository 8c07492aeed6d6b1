decap cell capacitance at the typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* each cell alone on a 1.2 V supply with a small-signal source
vdd8 supply8 0 dc 1.2 ac 1
x8 supply8 0 sg13g2_decap_8
vdd4 supply4 0 dc 1.2 ac 1
x4 supply4 0 sg13g2_decap_4

.ac dec 1 1e6 1e6
.control
run
let decap_8_ff = -imag(i(vdd8)) / (2 * pi * 1e6) * 1e15
let decap_4_ff = -imag(i(vdd4)) / (2 * pi * 1e6) * 1e15
print decap_8_ff decap_4_ff
.endc
.end
