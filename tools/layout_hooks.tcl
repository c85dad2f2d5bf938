# laypnr's own options and steps for the layout scripts in flow/, sourced by
# flow/load.tcl when FLOW_HOOKS names this file

# The tree builder spends skew on setup unless bounded; 0.15 ns keeps the
# registers at the ports near the mean arrival
set cts_options {-max_skew 0.15}
