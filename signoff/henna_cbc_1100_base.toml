# henna_cbc top level sign-off, release 1.3 base with the 1.1 GHz limits: release 1.1's
# function with spare cells, the start of ECO 2
include = ["signoff/henna_cbc_1100.limits.toml", "signoff/henna_cbc_common.toml", "signoff/henna_cbc_bumps.toml"]
name = "henna_cbc_1100-base"
design = "designs/henna_cbc_1100.json"

[vars]
bank_views = "build/r13/flow-bank/views"
sdc_dir = "constraints/1100"
top_build = "build/r13/flow-top"

[files]
synth = "$top_build/synth/henna_cbc.v"
def = "$top_build/henna_cbc_final.def"
gds = "$top_build/views/henna_cbc.gds"

# Scan pins carry no data in func and get half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# A drop-in for release 1.1's top
[frozen]
start = "build/eco/henna_cbc_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the base is a drop-in for release 1.1's top: the chip joins the same pin shapes in the same order on the same outline, and feeds it from the same bumps"
