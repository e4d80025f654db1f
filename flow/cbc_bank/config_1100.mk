# cbc_bank partition, 1.1 GHz grade: release 1.1's partition flow with the grade's constraints
include flow/cbc_bank/config.mk

export SDC_FILE = constraints/1100/cbc_bank_func.sdc
export BANK_SDC = constraints/1100/cbc_bank_func.sdc
