# Bank partition sign-off, release 1.3 base with the 1.1 GHz limits
include = ["signoff/cbc_bank_1100.limits.toml", "signoff/cbc_bank_common.toml"]
name = "cbc_bank_1100-base"
design = "designs/cbc_bank_1100.json"

[vars]
bank_build = "build/r13/flow-bank"

[files]
synth = "$bank_build/synth/cbc_bank.v"
def = "$bank_build/final.def"
gds = "$bank_build/views/cbc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/1100/cbc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1100/cbc_bank_shift.sdc"]

# Partition port budgets: half the period each side of a port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# A drop-in for release 1.1's partition
[frozen]
start = "build/flow-bank/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the base is a drop-in for release 1.1's partition: the top joins the same pin shapes in the same order on the same outline"
