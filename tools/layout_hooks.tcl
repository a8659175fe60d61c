# CLOCK TREE
# The layout tool's tree builder takes a slew and skew target of its own. Options: buffers_only leaves
# inverters out of the tree, and latency_as_lead builds set_clock_latency on sink pins into the tree.
proc build_clock_tree {standard slew skew {features {}}} {
    set options [list -max_slew $slew -max_skew $skew]
    if {"buffers_only" in $features} {
        lappend options -no_inverters
    }
    if {"latency_as_lead" in $features} {
        lappend options -latency_as_skew
    }
    clock_tree_synthesis {*}$standard {*}$options
}

# ROUTING
proc keep_on_layers {net layers} {
    set_net_routing -layers $layers $net
}

proc check_routing_rules {report} {
    detailed_route -check_only -output_drc $report
}

# EXTRACTION
# Opens and shorts do not stop the extraction: the router's checks and the flow check report them.
proc extract_despite_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

proc extract_for_timing {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# REPAIR
# The layout tool's repair also sizes the drivers of ports under case analysis when told to.
proc repair_design_with_case_ports {args} {
    repair_design {*}$args -case_ports
}

# Hold repair on the extracted wires of a routed design. The layout tool routes the cells that it adds,
# extracts again and takes back a round that ends worse. Design repair is left out, since it sharpens the
# edges into the memories by taking hold cells out.
proc repair_hold_on_routes {margin rules} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] -skip_design
}

# Setup, hold and limits on the extracted wires of a routed design, with a round for any gain, since the last
# misses are a few endpoints close to zero.
proc repair_all_on_routes {margin rules} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] -all_gains
}

# As above, with the slew and capacitance repair aiming the given percentages under the limits, for the wires of
# an ECO that extraction reads longer than the router's estimate.
proc repair_all_on_routes_with_margins {margin rules slew_margin cap_margin} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] -all_gains \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# The layout tool's repair weighs area against period, and by default stops on paths that a little area would
# mend. The setting is stored in the design, so later stages keep it.
proc weigh_period_over_area {area_per_period} {
    set_opt_config -area_per_period $area_per_period -effort high
}
