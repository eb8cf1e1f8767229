# ECO 2 gates in spare functions
#
# One gate a line: name, master, then PIN=SIGNAL with the output last. A signal is a net of
# the fix (eco2_*), an input port, or @INSTANCE/PIN for the net on that pin of release 3.1's
# netlist. A line starting with "flop" names the register of the patched synthesis that the
# spare flop stands for, and "connect" hands a pin of the release a new net.

# Sticky VLIMIT_ERR, cleared by a STATUS write with bit 5 set
flop vlimit_error   u_regs.vlimit_error$_SDFF_PP0_       D=eco2_vlimit_error_d QN=eco2_vlimit_error_n
gate vlimit_keep    AO21x1_ASAP7_75t_L   A1=@_064932_/Y A2=ahb_hwdata[5] B=eco2_vlimit_error_n Y=eco2_vlimit_keep_n
gate vlimit_next    OA21x2_ASAP7_75t_L   A1=@u_regs.write_ctrl$_SDFF_PP0_/QN A2=@_074617_/Y B=eco2_vlimit_keep_n Y=eco2_vlimit_error_next_n
gate vlimit_reset   NOR2x1_ASAP7_75t_L   A=@_063096_/Y B=eco2_vlimit_error_next_n Y=eco2_vlimit_error_d

# IRQ_EN[5]
flop irq_enable_5   u_regs.irq_enable[5]$_SDFFE_PP0P_    D=eco2_irq_enable_5_d QN=eco2_irq_enable_5_n
gate enable_write   NAND2x1_ASAP7_75t_L  A=@_063729_/Y B=ahb_hwdata[5] Y=eco2_enable_write_n
gate enable_next    OA21x2_ASAP7_75t_L   A1=@_063729_/Y A2=eco2_irq_enable_5_n B=eco2_enable_write_n Y=eco2_irq_enable_5_next_n
gate enable_reset   NOR2x1_ASAP7_75t_L   A=@_063096_/Y B=eco2_irq_enable_5_next_n Y=eco2_irq_enable_5_d

# Interrupt term of bit 5, held off in test mode
gate irq_terms      OA33x2_ASAP7_75t_L   A1=eco2_vlimit_error_n A2=eco2_irq_enable_5_n A3=test_mode B1=@_065058_/Y B2=@_065058_/Y B3=@_065058_/Y Y=eco2_irq_terms_n
connect _074743_/C2 eco2_irq_terms_n

# Read data bit 5 from STATUS and IRQ_EN
gate read_terms     OA33x2_ASAP7_75t_L   A1=@_081771_/Y A2=@_074371_/Y A3=eco2_vlimit_error_next_n B1=@_081771_/Y B2=@_074370_/Y B3=eco2_irq_enable_5_next_n Y=eco2_read_terms_n
gate read_old       INVx2_ASAP7_75t_L    A=@_088798_/Y Y=eco2_read_old_n
gate read_merge     NAND2x1_ASAP7_75t_L  A=eco2_read_old_n B=eco2_read_terms_n Y=eco2_read_5_d
connect u_regs.ahb_hrdata[5]$_SDFF_PP0_/D eco2_read_5_d
