# the released constraints at 118.8 MHz
[[mode]]
name = "func"
sdc = ["constraints/dpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpf_shift.sdc"]
