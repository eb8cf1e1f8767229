# mcd functional mode

# Core clock at 850 MHz
set core_period 1176.5
source constraints/func_body.sdc
