# henna_cbc release 1.3 with the 1.1 GHz limits: the base top with ECO 2 (a duplicate
# draw-end marks no page), a metal-only change on spare gates
include = ["signoff/henna_cbc_1100.limits.toml", "signoff/henna_cbc_common.toml", "signoff/henna_cbc_bumps.toml"]
name = "henna_cbc_1100-eco2"
design = "designs/henna_cbc_1100_eco2.json"

[vars]
bank_views = "build/r13/flow-bank/views"
sdc_dir = "constraints/1100"
# The equivalence run before layout reads the edited synthesized netlist here
eco_def = "build/r13/eco2/henna_cbc_final.def"

[files]
synth = "build/r13/eco2/synth/henna_cbc.v"
def = "$eco_def"
gds = "build/r13/eco2/views/henna_cbc.gds"

# Scan pins carry no data in func and get half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The base top's routed database is the start. Only metal below M6 may change.
[frozen]
start = "build/r13/flow-top/henna_cbc_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 is a metal-only change on spare gates: every cell, fill and the clock tree stay as placed, and the masks from V5 up stay as released"

# Goals set before the first run: the patch lands on spare gates alone, and only its own
# nets and the ones it taps are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
