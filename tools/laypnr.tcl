# laypnr's forms of the layout steps that flow/common.tcl gives in plain
# OpenROAD commands; tools/flow.mk names this file in LAYOUT_HOOKS

# Estimates follow the extraction rules. By the platform's wire values alone
# they read the wires slower than extraction, and the routed partition came
# out with 0.004 ns of its 0.1 ns hold margin.
proc read_extraction_rules {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
}

proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

# repairs on extracted wires, rerouting the nets that change
proc repair_extracted {hold_margin drc_report} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report]
}

proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  check_wiring
}
