# Bank partition sign-off, release 1.3 base with the 1.0 GHz limits: the layout built at
# 909 ps, timed with the 1.0 GHz constraints
include = ["signoff/cbc_bank.limits.toml", "signoff/cbc_bank_common.toml"]
name = "cbc_bank-base"
design = "designs/cbc_bank.json"

[vars]
bank_build = "build/r13/flow-bank"

[files]
synth = "$bank_build/synth/cbc_bank.v"
def = "$bank_build/final.def"
gds = "$bank_build/views/cbc_bank.gds"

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

# A drop-in for release 1.1's partition
[frozen]
start = "build/flow-bank/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the base is a drop-in for release 1.1's partition: the top joins the same pin shapes in the same order on the same outline"
