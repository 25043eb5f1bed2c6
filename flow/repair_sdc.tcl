# Constraints of the repair stages: the functional SDC with the tree built, so
# that the port budgets follow it. Repair sees scan_en as a live net, so that
# shift paths get hold repair with the clock gates open; sign-off holds it in
# each mode. Its input delays name both clocks, so the crossings they imply are
# dropped, and so is its setup, which no mode times at speed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]
set_false_path -from [get_clocks core_clk] -through [get_ports $::env(SCAN_ENABLE)] -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -through [get_ports $::env(SCAN_ENABLE)] -to [get_clocks core_clk]

# Slew limit at 98% of Liberty's 320 ps, so that the routed design keeps that
# much in hand at every corner
set_max_transition $::env(SLEW_TARGET) [current_design]
