# henna_cbc top level sign-off with the 1.0 GHz limits: the one layout of all three bins, built
# at 833 ps, timed with the 1.0 GHz constraints
include = ["signoff/henna_cbc.limits.toml", "signoff/henna_cbc_common.toml", "signoff/henna_cbc_bumps.toml"]
design = "designs/henna_cbc.json"

# top_build and bank_views are the builds of both levels; bank_report is the partition's
# sign-off with the same limits, which the levels check, power and drop count each partition
# at; r14 is release 1.4's build, rebuilt from its commit
[vars]
bank_views = "build/flow-bank/views"
bank_report = "build/signoff/cbc_bank/report.json"
sdc_dir = "constraints"
top_build = "build/flow-top"
r14 = "build/releases/1.4/build"

[files]
synth = "$top_build/synth/henna_cbc.v"
def = "$top_build/henna_cbc_final.def"
gds = "$top_build/views/henna_cbc.gds"

# Scan pins carry no data in func and get half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# A drop-in for release 1.4's top
[frozen]
start = "$r14/flow-top/henna_cbc_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in for release 1.4's top: the chip joins the same pin shapes in the same order on the same outline, and feeds it from the same bumps"
