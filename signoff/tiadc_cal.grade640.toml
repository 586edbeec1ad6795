# modes of the 640 MS/s grade: core and lane clocks at 6.25 ns, the passing bus at half a cycle each side, and every
# crossing bounded by one core period
[[mode]]
name = "func"
sdc = ["constraints/tiadc_cal.func.sdc"]
vars = { PERIOD_NS = "6.25", BUS_NS = "3.125", CROSSING_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/tiadc_cal.shift.sdc"]

# the scan ports' budget in functional mode, where they carry nothing: half a core cycle
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.125]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.125]
load_ff = 20.0
