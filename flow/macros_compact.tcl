# Both columns stand on the core's south edge: a pair facing the lower channel, the
# macro gap, and a pair facing the upper channel, whose top macro meets the north edge.
# The lower channels line up across the die (A and D), and so do the upper (B and E).
set orient {MX R0 MX R0}
foreach side {west east} column [list $west_column $east_column] x [list $x0 $east_x] \
    lower [list $channel_a $channel_d] upper [list $channel_b $channel_e] {
    set y(0) 0.0
    set y(1) [snap_up [expr {$sram_height + $lower}] $row_height]
    set y(2) [snap_up [expr {$y(1) + $sram_height + $macro_gap}] $row_height]
    set y(3) [snap_down [expr {$core_height - $sram_height}] $row_height]
    set upper_height [expr {$y(3) - $y(2) - $sram_height}]
    if {$upper_height < $upper - 1e-6} {
        fail "the $side upper channel of $upper_height um is below $upper um"
    }
    for {set i 0} {$i < 4} {incr i} {
        place_macro -macro_name [dict get $macros [lindex $column $i]] \
            -location [list $x [expr {$y0 + $y($i)}]] -orientation [lindex $orient $i] -exact
    }
    set lower_box($side) [list $x [expr {$y0 + $sram_height}] [expr {$x + $sram_width}] [expr {$y0 + $y(1)}]]
    set upper_box($side) [list $x [expr {$y0 + $y(2) + $sram_height}] [expr {$x + $sram_width}] [expr {$y0 + $y(3)}]]
}

# input pins beside channel A, output pins beside channel E
lassign $lower_box(west) - bottom - top
set west_region "left:[expr {$bottom + $macro_halo}]-[expr {$top - $macro_halo}]"
lassign $upper_box(east) - bottom - top
set east_region "right:[expr {$bottom + $macro_halo}]-[expr {$top - $macro_halo}]"

# channels in die coordinates, for the reports and the checker
set channels [dict create A $lower_box(west) B $upper_box(west) D $lower_box(east) E $upper_box(east) \
    central [list [expr {$x0 + $sram_width + $macro_halo}] $y0 [expr {$east_x - $macro_halo}] [expr {$y0 + $core_height}]]]

set stack_report [list \
    [format "column                   4 x %.2f um, channels %.2f and %.2f um" $sram_height \
        [expr {[lindex $lower_box(west) 3] - [lindex $lower_box(west) 1]}] \
        [expr {[lindex $upper_box(west) 3] - [lindex $upper_box(west) 1]}]]]
