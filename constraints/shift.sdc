# mcd scan shift mode

# Functional core clock at 850 MHz, which bounds the crossings
set core_period 1176.5
source constraints/shift_body.sdc
