# Miter of the whole and the cut sweep, as an AIG
miter -equiv -flatten sweep_real sweep_cut miter
hierarchy -top miter
flatten
opt -fast
techmap
opt -fast
aigmap
opt_clean
setundef -zero
