# henna_cbc shift mode, 1.2 GHz bin: scan shift stays at 100 MHz, as in the other bins
source constraints/henna_cbc_shift.sdc
