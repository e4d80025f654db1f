# henna_cbc functional mode, 1.2 GHz bin (ps, fF): the common constraints with the clock at 833 ps
set cbc_clock_period 833
source constraints/henna_cbc_func.sdc
