# Both columns stand on the core's south edge: a pair facing the lower channel, the
# macro gap, and a pair facing the upper channel, whose top macro meets the north edge.
# The lower channels line up across the die (A and D), and so do the upper (B and E).
# Each position takes its own macro's height, since release 5.0 mixes two depths.
set orient {MX R0 MX R0}
foreach side {west east} column [list $west_column $east_column] x [list $x0 $east_x] \
    lower [list $channel_a $channel_d] upper [list $channel_b $channel_e] {
    set height {}
    foreach key $column {
        set master [[[ord::get_db_block] findInst [dict get $macros $key]] getMaster]
        lappend height [expr {[$master getHeight] / double($dbu)}]
    }
    set y(0) 0.0
    set y(1) [snap_up [expr {[lindex $height 0] + $lower}] $row_height]
    set y(2) [snap_up [expr {$y(1) + [lindex $height 1] + $macro_gap}] $row_height]
    set y(3) [snap_down [expr {$core_height - [lindex $height 3]}] $row_height]
    set upper_height [expr {$y(3) - $y(2) - [lindex $height 2]}]
    if {$upper_height < $upper - 1e-6} {
        fail "the $side upper channel of $upper_height um is below $upper um"
    }
    for {set i 0} {$i < 4} {incr i} {
        place_macro -macro_name [dict get $macros [lindex $column $i]] \
            -location [list $x [expr {$y0 + $y($i)}]] -orientation [lindex $orient $i] -exact
    }
    set lower_box($side) [list $x [expr {$y0 + [lindex $height 0]}] [expr {$x + $sram_width}] [expr {$y0 + $y(1)}]]
    set upper_box($side) [list $x [expr {$y0 + $y(2) + [lindex $height 2]}] [expr {$x + $sram_width}] [expr {$y0 + $y(3)}]]
}

# input pins beside channel A, output pins beside channel E
lassign $lower_box(west) - bottom - top
set west_region "left:[expr {$bottom + $macro_halo}]-[expr {$top - $macro_halo}]"
lassign $upper_box(east) - bottom - top
set east_region "right:[expr {$bottom + $macro_halo}]-[expr {$top - $macro_halo}]"

# channels in die coordinates, for the reports and the checker
set channels [dict create A $lower_box(west) B $upper_box(west) D $lower_box(east) E $upper_box(east) \
    central [list [expr {$x0 + $sram_width + $macro_halo}] $y0 [expr {$east_x - $macro_halo}] [expr {$y0 + $core_height}]]]

set stack_report {}
foreach side {west east} {
    lappend stack_report [format "%-24s channels %.2f and %.2f um" "$side column" \
        [expr {[lindex $lower_box($side) 3] - [lindex $lower_box($side) 1]}] \
        [expr {[lindex $upper_box($side) 3] - [lindex $upper_box($side) 1]}]]
}
