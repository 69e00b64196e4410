# bad input of the weight-stage check: one window register's paths to the weights cut,
# which the check must find although every weight register is still reached
source constraints/dpf_func.sdc

set_false_path -from [get_cells {u_jbf.window_row*2*window_column*3*guide_held.held_guide*0*}] -to [get_cells {u_jbf.lane_row*u_tap.weight*}]
