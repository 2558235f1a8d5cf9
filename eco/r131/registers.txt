spare_47_ff0 u_regs.keep_zero$_SDFF_PP0_
