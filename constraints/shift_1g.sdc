# mcd scan shift mode, 1 GHz grade

# Functional core clock at 1 GHz, which bounds the crossings
set core_period 1000
source constraints/shift_body.sdc
