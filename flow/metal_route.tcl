source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checks.tcl
set out $::env(PNR_OUT)
set_thread_count $threads

# A scratch database from the edited DEF: the router changes every net that it may
# route, so each net but those of this pass becomes a special net whose wires are fixed
# shapes. Only the pass's routes leave this session. The first pass stays under the
# change's top layer.
set pass $::env(PNR_METAL_PASS)
set top_layer [expr {$pass == 1 ? $metal_layer_max : $signal_layer_max}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out/[expr {$pass == 1 ? "metal_edit" : "metal_edit_2"}].def
set block [ord::get_db_block]

set changed_file [open $out/reports/metal_nets_$pass.txt]
set changed {}
foreach name [split [string trim [read $changed_file]] "\n"] {
    dict set changed $name 1
}
close $changed_file

# held nets: every shape of a wire becomes a box or a via of a special wire
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin_box [$via getBBox]
                odb::dbSBox_create $special_wire $via \
                    [expr {[$shape xMin] - [$origin_box xMin]}] [expr {[$shape yMin] - [$origin_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held, nets to route: [dict size $changed]"

if {[dict size $changed] > 0} {
    set_routing_layers -signal $signal_layer_min-$top_layer -clock $clock_layer_min-$top_layer
    set tech [[ord::get_db] getTech]
    set change_level [[$tech findLayer $metal_layer_max] getRoutingLevel]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    foreach {layer adjustment} $grt_adjustment {
        if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }

    # The second pass leaves the kept wires above the change's top layer where they are,
    # and the global router gives their branches no room there.
    if {$pass == 2} {
        foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {[$layer getType] eq "ROUTING" && $level > $change_level && $level <= $top_level} {
                set_global_routing_layer_adjustment [$layer getName] 1.0
            }
        }
    }
    global_route -critical_nets_percentage 0 -verbose
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $top_layer \
        -or_seed $route_seed -output_drc $out/reports/metal_route_${pass}_drc.rpt -verbose 1
    set violations [router_violations $out/reports/metal_route_${pass}_drc.rpt]
    if {$violations > 0} {
        fail "$violations router violations on the changed nets"
    }
}

# the held nets' copies go, so that only the changed nets carry wires out
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getName] eq $power_net || [$net getName] eq $ground_net} {
        continue
    }
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
}
write_def $out/metal_route_$pass.def
