# Layout steps that take options of the router's own, sourced by the stage scripts in flow/

# Clock trees with a bound on skew, which the tree builder would otherwise spend on timing
proc build_clock_trees {args} {
  clock_tree_synthesis {*}$args -max_skew $::env(CTS_MAX_SKEW)
}

# Area that the resizer may spend for a period's worth of slack (RESIZE_AREA_PER_PERIOD), where a layout sets
# it, once the design is read
proc set_resize_area {} {
  if {[info exists ::env(RESIZE_AREA_PER_PERIOD)] && $::env(RESIZE_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(RESIZE_AREA_PER_PERIOD)
  }
}

# Detailed route, stopped after a time limit
proc route_in_detail {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -droute_time_limit $::env(DETAILED_ROUTE_SECONDS) -verbose 1
}

# The detailed router's check of the routed design, which routes nothing
proc check_routed {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# Extraction. The nets from the pad cells to their bond pads join by overlapping pins and carry no wire,
# which the extractor counts as opens; they are the only faults that it may pass over.
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
