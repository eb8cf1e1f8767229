# mcd functional mode, 1 GHz grade

# Core clock at 1 GHz
set core_period 1000
source constraints/func_body.sdc
