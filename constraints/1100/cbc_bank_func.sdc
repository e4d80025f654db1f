# cbc_bank functional mode, 1.1 GHz grade (ps, fF): release 1.1's constraints with the clock at 909 ps
set cbc_clock_period 909
source constraints/cbc_bank_func.sdc
