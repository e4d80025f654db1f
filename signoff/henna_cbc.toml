# henna_cbc top level sign-off, release 1.0
include = ["signoff/henna_cbc.limits.toml", "signoff/henna_cbc_common.toml", "signoff/henna_cbc_bumps.toml"]
design = "design.json"

[vars]
bank_views = "build/flow-bank/views"
sdc_dir = "constraints"

[files]
synth = "build/flow-top/synth/henna_cbc.v"
def = "build/flow-top/henna_cbc_final.def"
gds = "build/flow-top/views/henna_cbc.gds"

# Scan pins carry no data in func and get half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
