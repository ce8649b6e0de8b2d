SDFHx1 capture near the metastable point

* Models and cells, linked into the run folder
.control
pre_osdi bsimcmg.osdi
.endc
.include models.pm
.include cells.sp

* Corner and stimulus
.temp 100
.param supply=0.63 offset=0 data_rise=1
.param slew=25p first_edge=50p clock_fall=150p test_edge=300p
.param old={supply*(1-data_rise)} new={supply*data_rise}

vdd vdd 0 pwl(0 0 10p {supply})
vss vss 0 0
vse se 0 0
vsi si 0 0
vreset reset 0 0

* Capture the old value, then the test edge
vclk clk 0 pwl(0 0 {first_edge-slew/2} 0 {first_edge+slew/2} {supply}
+ {clock_fall-slew/2} {supply} {clock_fall+slew/2} 0
+ {test_edge-slew/2} 0 {test_edge+slew/2} {supply})
vd d 0 pwl(0 {old} {test_edge+offset-slew/2} {old} {test_edge+offset+slew/2} {new})

* First stage, extracted view
xfirst vss vdd clk se d si first_qn SDFHx1_ASAP7_75t_R

* Load as placed: reset gate, second stage scan input and wire
xgate first_qn reset vdd vss second_d NOR2x1_ASAP7_75t_R_schematic
xsecond clk second_d second_qn se first_qn vdd vss SDFHx1_ASAP7_75t_R_schematic
cwire first_qn 0 1f
csecond second_qn 0 1f

* The tight tolerances stop the operating point from converging at TT,
* so the run starts from zero and ramps the supply
.options reltol=1e-4 vntol=1e-9
.tran 1p 800p uic
.control
run
wrdata capture.txt v(clk) v(first_qn)
quit
.endc
.end
