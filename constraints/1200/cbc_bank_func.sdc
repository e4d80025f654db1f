# cbc_bank functional mode, 1.2 GHz bin (ps, fF): the common constraints with the clock at 833 ps
set cbc_clock_period 833
source constraints/cbc_bank_func.sdc
