# mcd functional mode of the compact derivative, 1 GHz

# Take the 1 GHz grade's constraints
source constraints/func_1g.sdc

# Restate the budgets of the fabric chain's scan ports at exactly half the fabric period. The
# body truncates them to whole picoseconds (1176 ps), 0.45 ps short of half, which the mean
# clock arrival of release 2.0's layout happened to cover. The 1 GHz grade's files stay as
# they are, because they are inputs of release 2.0's layout stages.
set fabric_exact_half [expr {$fabric_period / 2.0}]
set_input_delay {*}$fabric_outside -max $fabric_exact_half [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_exact_half [get_ports {scan_out[7]}]
