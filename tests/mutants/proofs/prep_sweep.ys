# Sweep as next state and outputs of its state and inputs
hierarchy -check -top mcd_sweep
proc
flatten
memory -nomap -norom
memory_map
opt_clean
expose -dff -evert-dff
opt -fast
