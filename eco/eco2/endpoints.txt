# Flops of release 3.1 whose next state the change alters
u_regs.ahb_hrdata[5]$_SDFF_PP0_    read data of STATUS[5] and IRQ_EN[5]
u_regs.ahb_irq$_SDFF_PP0_          interrupt with VLIMIT_ERR and its enable
