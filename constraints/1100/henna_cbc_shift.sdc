# henna_cbc shift mode, 1.1 GHz grade: scan shift stays at 100 MHz, as in release 1.1
source constraints/henna_cbc_shift.sdc
