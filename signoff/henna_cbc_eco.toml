# henna_cbc after ECO 1 (stray fill beats), release 1.1: the shipped top
include = ["signoff/henna_cbc.limits.toml", "signoff/henna_cbc_common.toml", "signoff/henna_cbc_bumps.toml"]
name = "henna_cbc-eco1"
design = "eco/design.json"

[vars]
bank_views = "build/flow-bank/views"
sdc_dir = "constraints"
# The equivalence run before layout reads the edited synthesized netlist here
eco_def = "build/eco/henna_cbc_final.def"

[files]
synth = "build/eco/synth/henna_cbc.v"
def = "$eco_def"
gds = "build/eco/views/henna_cbc.gds"
# Scan pins carry no data in func and get half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Release 1.0's routed top is the start. The partition is untouched, and ECO 1 adds no
# register, so the clock tree stays as it was.
[frozen]
start = "build/flow-top/henna_cbc_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes the fill head's dispatch logic only; pins, outline, every start cell's place and the clock tree must stay as released"

# Goals from the size of the change. The patch of the synthesized netlists adds 386 cells
# and removes 109 (the credit, valid and pointer logic of the fill head, and the stray
# test), so up to 150 removed and 600 added leave room for about 200 repair buffers.
# Every start cell is held through repair and legalization, so none is resized or moved.
# About 450 new nets and some 500 old ones that gain or lose a pin are routed again; twice
# that allows for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
