# Tree builder options

# Bound the skew that the tree may spend on data paths, to keep inside the partition's 0.3 ns plan
set cts_tool_options {-max_skew 0.25}
