# Tree builder options

# Bound the skew that the tree may spend on data paths, to keep inside the partition's 0.3 ns plan
set cts_tool_options {-max_skew 0.25}

# Keep each test clock mux whole. A copy of the top's mux split the core tree behind it into
# two that launched and captured 0.35 ns apart.
lappend cts_tool_options -no_gate_clones
