# bad input of the weight-stage check: the functional constraints with the weight stage
# given two cycles, which the check must reject
source constraints/dpf_func.sdc

set_multicycle_path 2 -setup -from [get_cells {u_jbf.window_row*held*}] -to [get_cells {u_jbf.lane_row*u_tap.weight*}]
set_multicycle_path 1 -hold -from [get_cells {u_jbf.window_row*held*}] -to [get_cells {u_jbf.lane_row*u_tap.weight*}]
