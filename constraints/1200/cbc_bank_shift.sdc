# cbc_bank shift mode, 1.2 GHz bin: scan shift stays at 100 MHz, as in the other bins
source constraints/cbc_bank_shift.sdc
