# henna_cbc top level sign-off, release 1.0
include = ["signoff/henna_cbc.limits.toml", "signoff/henna_cbc_common.toml", "signoff/henna_cbc_bumps.toml"]
design = "design.json"

[files]
synth = "build/flow-top/synth/henna_cbc.v"
def = "build/flow-top/henna_cbc_final.def"
gds = "build/flow-top/views/henna_cbc.gds"
