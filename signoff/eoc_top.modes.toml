# eoc_top at 118 MHz (releases 1.0 and 1.1): modes

[[mode]]
name = "func"
sdc = ["constraints/eoc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eoc_top_capture.sdc"]

