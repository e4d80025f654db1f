# Bank partition sign-off with the 1.1 GHz limits: the one layout of all three bins, built at
# 833 ps, timed with the grade's constraints
include = ["signoff/cbc_bank_1100.limits.toml", "signoff/cbc_bank_common.toml"]
design = "designs/cbc_bank_1100.json"

# bank_build is the partition's build; r14 is release 1.4's build, rebuilt from its commit
[vars]
bank_build = "build/flow-bank"
r14 = "build/releases/1.4/build"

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

# Partition port budgets: the top's registers sit beside the edge, and each side of a port takes half the period, as in the 1.0 GHz grade
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# A drop-in for release 1.4's partition
[frozen]
start = "$r14/flow-bank/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in for release 1.4's partition: the top joins the same pin shapes in the same order on the same outline"
