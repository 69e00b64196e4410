# design and views
set design dpf
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
set sram_lefs [list $sram_lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set typical_libs [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Liberty files of the outline's memories at one corner, such as slow_1p08V_125C
proc sram_libs {corner} {
    return [lmap master $::sram_masters {
        file join $::env(PDK_ROOT) ihp-sg13g2/libs.ref/sg13g2_sram/lib ${master}_$corner.lib
    }]
}
set rcx_rules $platform/rcx_patterns.rules
set capacitance_spread {slow 1.12 fast 0.88}
set rc_script $platform/setRC.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set threads 8

# floorplan
set site CoreSite
set aspect_min 1.2
set aspect_max 1.6

# margins of whole sites and rows, so that the rows keep the cells' track grid
set core_margin_x 10.08
set core_margin_y 11.34
set macro_gap 10.0
set macro_halo 5.0
set channel_density_max 0.60
set sram_regex {^u_([a-z]+)[./]u_([a-z0-9]+)[./]u_macro$}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {s_axis_*}
set east_pins {m_axis_* frame_error}
set south_pins {clk rst_n test_mode scan_*}
set south_pin_span 300.0

# tracks: the cells' own grid on the lower layers
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set m5_core_width 1.2
set m5_core_pitch 75.6
set m5_sram_width 2.0
set m5_sram_pitch 18.9
set tm1_width 4.0
set tm1_pitch 75.6
set tm1_offset 20.0

# routing
set signal_layer_min Metal1
set signal_layer_max TopMetal1
set clock_layer_min Metal2
set clock_layer_max Metal5

# Metal1 holds the rails and the cells' pins, so the router counts only a fifth of its tracks
set grt_adjustment {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.2 TopMetal1 0.2}

# scan
set scan_pairs {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# placement
set place_density 0.60
set tie_separation 2.0

# scan stitching after placement
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 8
set scan_out_buffer sg13g2_buf_2
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set sync_first_stage {u_reset_sync.stage1*}
set sync_second_stage {u_reset_sync.stage2*}

# scan enable tree, fanout within the kit's limit of 8
set scan_enable_fanout 8
set scan_enable_leaf_buffer sg13g2_buf_2
set scan_enable_trunk_buffer sg13g2_buf_4

# clock tree
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_gate_cell sg13g2_slgcp_1

# repair
set setup_margin 0.05
set hold_margin 0.1
set hold_buffer_percent 10

# antennas, fill and detailed routing
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 1

# routed ECO: the slack that it asks for, its rounds, and the delay cells that it
# puts before late inputs (the longer one above a deficit of 0.1 ns)
set eco_setup_target 0.0
set eco_hold_target 0.05
set eco_rounds 3
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_long_delay_cell sg13g2_dlygate4sd3_1
set eco_long_delay_above 0.1

# outline, channels and macro columns of the layout that OUTLINE names, and its own
# settings, which take the place of those above
set outline frozen
if {[info exists ::env(OUTLINE)]} {
    set outline $::env(OUTLINE)
}
set macro_arrangement $outline
source [file dirname [info script]]/outline_$outline.tcl
