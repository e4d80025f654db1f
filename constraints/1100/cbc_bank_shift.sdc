# cbc_bank shift mode, 1.1 GHz grade: scan shift stays at 100 MHz, as in release 1.1
source constraints/cbc_bank_shift.sdc
