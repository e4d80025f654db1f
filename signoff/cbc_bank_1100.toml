# Bank partition sign-off, 1.1 GHz grade
include = ["signoff/cbc_bank_1100.limits.toml", "signoff/cbc_bank_common.toml"]
design = "designs/cbc_bank_1100.json"

# The grade's build; -D bank_build=build/flow-bank times release 1.1's partition against
# the grade's limits and constraints
[vars]
bank_build = "build/g1100/flow-bank"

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

# Partition port budgets: the top's registers sit beside the edge, and each side of a port
# takes half the period, as in the 1.0 GHz grade
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# A drop-in for release 1.1's partition: the top places it in the same slots and joins the
# same pins
[frozen]
start = "build/flow-bank/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.1's partition: the top joins the same pin shapes in the same order on the same outline"
