# the west stack of five memories and three channels sets the least height
set west_stack [expr {5 * $sram_height + $channel_a + $channel_b + $channel_c + 2 * $macro_gap}]
set east_stack [expr {3 * $sram_height + $channel_d + $channel_e + $macro_gap}]
if {$core_height < $west_stack} {
    fail "core height $core_height um is below the west stack of $west_stack um"
}

# west column: W0 and W1 face channel A, W2 and W3 face channel B, W4 faces channel C

# Height left over above the west stack widens channel A, which takes the input
# registers and two pin edges, and where the flying-pixel removal is placed.
set spare [snap_down [expr {max(0.0, $core_height - $west_stack - 5 * $row_height)}] $row_height]
set west_y(0) 0.0
set channel_a_bottom $sram_height
set west_y(1) [snap_up [expr {$channel_a_bottom + $channel_a + $spare}] $row_height]
set channel_a_top $west_y(1)
set west_y(2) [snap_up [expr {$west_y(1) + $sram_height + $macro_gap}] $row_height]
set channel_b_bottom [expr {$west_y(2) + $sram_height}]
set west_y(3) [snap_up [expr {$channel_b_bottom + $channel_b}] $row_height]
set west_y(4) [snap_up [expr {$west_y(3) + $sram_height + $macro_gap}] $row_height]
set channel_c_bottom [expr {$west_y(4) + $sram_height}]
set west_orient {MX R0 MX R0 MX}
if {$channel_c_bottom + $channel_c > $core_height + 1e-6} {
    fail "channel C does not fit under the core top"
}
for {set i 0} {$i < 5} {incr i} {
    place_macro -macro_name [dict get $macros [lindex $west_column $i]] \
        -location [list $x0 [expr {$y0 + $west_y($i)}]] -orientation [lindex $west_orient $i] -exact
}

# east column from the top: C faces channel E, H1 and H0 face channel D
set channel_e_top $core_height
set east_y(2) [snap_down [expr {$core_height - $channel_e - $sram_height}] $row_height]
set channel_e_bottom [expr {$east_y(2) + $sram_height}]
set east_y(1) [snap_down [expr {$east_y(2) - $macro_gap - $sram_height}] $row_height]
set channel_d_top $east_y(1)
set east_y(0) [snap_down [expr {$east_y(1) - $channel_d - $sram_height}] $row_height]
set channel_d_bottom [expr {$east_y(0) + $sram_height}]
set east_orient {MX R0 MX}
for {set i 0} {$i < 3} {incr i} {
    place_macro -macro_name [dict get $macros [lindex $east_column $i]] \
        -location [list $east_x [expr {$y0 + $east_y($i)}]] -orientation [lindex $east_orient $i] -exact
}

# input pins beside channel A, output pins beside channel E
set west_region "left:[expr {$y0 + $channel_a_bottom + $macro_halo}]-[expr {$y0 + $channel_a_top - $macro_halo}]"
set east_region "right:[expr {$y0 + $channel_e_bottom + $macro_halo}]-[expr {$y0 + $channel_e_top}]"

# channels in die coordinates, for the reports and the checker
set channels [dict create \
    A [list $x0 [expr {$y0 + $channel_a_bottom}] [expr {$x0 + $sram_width}] [expr {$y0 + $channel_a_top}]] \
    B [list $x0 [expr {$y0 + $channel_b_bottom}] [expr {$x0 + $sram_width}] [expr {$y0 + $west_y(3)}]] \
    C [list $x0 [expr {$y0 + $channel_c_bottom}] [expr {$x0 + $sram_width}] [expr {$y0 + $core_height}]] \
    D [list $east_x [expr {$y0 + $channel_d_bottom}] [expr {$east_x + $sram_width}] [expr {$y0 + $channel_d_top}]] \
    E [list $east_x [expr {$y0 + $channel_e_bottom}] [expr {$east_x + $sram_width}] [expr {$y0 + $channel_e_top}]] \
    central [list [expr {$x0 + $sram_width + $macro_halo}] $y0 [expr {$east_x - $macro_halo}] [expr {$y0 + $core_height}]]]

set stack_report [list \
    [format "west stack               %.2f um, %.2f um spare to channel A" $west_stack $spare] \
    [format "east stack               %.2f um" $east_stack]]
