# ============================================================================
# timing_classes.tcl
# Endpoint paths and clock arrivals for the records
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set database $::env(CLASS_DATABASE)
set out      $build/reports/classes_$database
file mkdir $out

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# The functional mode as sign-off reads it, scan shift held off. A database
# without a SPEF beside it is routed globally first.
set clock_tree_built 1
load_stage $database $corners
set_case_analysis 0 [get_ports $scan_enable]

if {[file exists $build/$database.spef]} {
    read_spef $build/$database.spef
    set parasitics extracted
} else {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $out/congestion.rpt
    estimate_parasitics -global_routing
    set parasitics global_route
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One path for each endpoint under the slack bound (ps), setup at SS and
# hold at FF, with the clock arrivals at both ends and the data path's cells
set slack_bound 60.0
set paths [open $out/paths.tsv w]
puts $paths [join {check slack start end launch_arrival capture_arrival cells data_delay worst_cell} \t]

foreach {check side corner} {setup max ss hold min ff} {
    foreach path_end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $slack_bound] {
        set points [get_property $path_end points]
        set start_pin [get_property [lindex $points 0] pin]
        set end_pin [get_property [lindex $points end] pin]
        set launch [get_property [lindex $points 0] arrival]

        # A register's launch is its clock pin's arrival, not its output's
        set launch_clock $launch
        if {![get_property $start_pin is_port]} {
            set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "is_clock == 1"]
            if {[llength $clock_pins]} {
                set launch_clock [get_property [lindex $clock_pins 0] arrival_${side}_rise]
            }
        }
        set arrival [get_property [lindex $points end] arrival]
        set clock_pin [get_property $path_end endpoint_clock_pin]
        set capture ""
        if {$clock_pin ne "" && $clock_pin ne "NULL"} {
            set capture [format %.1f [get_property $clock_pin arrival_${side}_rise]]
        }

        # Cells of the data path, and the slowest single stage
        set cells 0
        set worst_stage 0.0
        set worst_cell ""
        set previous $launch
        foreach point [lrange $points 1 end] {
            set time [get_property $point arrival]
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                incr cells
                if {$time - $previous > $worst_stage} {
                    set worst_stage [expr {$time - $previous}]
                    set worst_cell [get_property [get_cells -of_objects $pin] ref_name]
                }
            }
            set previous $time
        }
        puts $paths [join [list $check [format %.1f [get_property $path_end slack]] \
                               [get_full_name $start_pin] [get_full_name $end_pin] \
                               [format %.1f $launch_clock] $capture $cells \
                               [format %.1f [expr {$arrival - $launch}]] $worst_cell] \t]
    }
}
close $paths

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Worst setup at SS and hold at FF of each port group, whatever its slack
set port_groups {
    west_stream_control {from {est_valid est_kind est_last}}
    west_stream_data    {from {est_data* est_carrier*}}
    est_ready           {to   {est_ready}}
    report_stream       {to   {rpt_*}}
    axi_inputs          {from {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                               s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}}
    axi_outputs         {to   {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                               s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}}
    scan_in             {from {scan_in*}}
    scan_out            {to   {scan_out*}}
}
set ports [open $out/ports.tsv w]
puts $ports [join {group check slack start end} \t]
dict for {group selection} $port_groups {
    lassign $selection direction names
    foreach {check side corner} {setup max ss hold min ff} {
        set path_end [lindex [find_timing_paths -scenes $corner -path_delay $side -$direction [get_ports $names] \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            error "timing_classes: no $check path $direction $group"
        }
        set points [get_property $path_end points]
        puts $ports [join [list $group $check [format %.1f [get_property $path_end slack]] \
                               [get_full_name [get_property [lindex $points 0] pin]] \
                               [get_full_name [get_property [lindex $points end] pin]]] \t]
    }
}
close $ports

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrival of every register and bank clock pin, late at SS and early at FF
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals [join {clock pin late early} \t]
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        puts $arrivals [join [list $clock [get_full_name $pin] \
                                  [format %.1f [get_property $pin arrival_max_rise]] \
                                  [format %.1f [get_property $pin arrival_min_rise]]] \t]
    }
}
close $arrivals

set summary [open $out/session.txt w]
puts $summary "database $database"
puts $summary "parasitics $parasitics"
foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
        puts $summary [format "wns %s %s %.1f" [$scene name] $check [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
    }
}
close $summary
puts "classes: $out"
