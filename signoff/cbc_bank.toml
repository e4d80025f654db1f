# Bank partition sign-off
include = ["signoff/cbc_bank.limits.toml", "signoff/cbc_bank_common.toml"]
design = "designs/cbc_bank.json"

[files]
synth = "build/flow-bank/synth/cbc_bank.v"
def = "build/flow-bank/final.def"
gds = "build/flow-bank/views/cbc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbc_bank_shift.sdc"]

# Partition port budgets: the top's registers sit beside the edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
