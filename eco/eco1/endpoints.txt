# Flops of release 1.0 whose next state the change alters
u_regs.ahb_hrdata[4]$_SDFF_PP0_    read data of STATUS[4] and IRQ_EN[4]
u_regs.ahb_irq$_SDFF_PP0_          interrupt with DONE and its enable
