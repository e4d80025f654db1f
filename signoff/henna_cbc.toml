# henna_cbc top level sign-off
include = "signoff/henna_cbc.limits.toml"
design = "design.json"
# The top and its eight partitions take several times a block's run
patience = 3

[vars]
bank_views = "build/flow-bank/views"

[files]
synth = "build/flow-top/synth/henna_cbc.v"
def = "build/flow-top/henna_cbc_final.def"
gds = "build/flow-top/views/henna_cbc.gds"

[[mode]]
name = "func"
sdc = ["constraints/henna_cbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/henna_cbc_shift.sdc"]

# The partition, by the views of its own flow
[[macro]]
name = "cbc_bank"
lef = "$bank_views/cbc_bank.lef"
gds = "$bank_views/cbc_bank.gds"
lib = { slow = "$bank_views/cbc_bank_SS.lib", typical = "$bank_views/cbc_bank_TT.lib", fast = "$bank_views/cbc_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Clock, reset and scan budgets beside the specification's interface budgets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Reset comes from the collector strip's reset register, like a request.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

# Scan pins carry no data in func and get half a period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift every port runs at 100 MHz, and the tester side takes 4 ns of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Each chain crosses from the top's tree to its partition's through a latch open while the clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between each top scan slice and its partition's chain, placed by the scan stitching"

# The partitions' scan inputs move from the top's scan_in ports to the lockup latches at the
# end of each slice. With scan_en at 0 they reach no register inside a partition.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement, each through the top's slice and a lockup latch into its partition's scan_in"

# Bump grid of 40 um: one VDD and one VSS point in each tile, on an M9 strap of its net
[power]
sources.VDD = [
  ["M9", 6.7, 20.0], ["M9", 46.7, 20.0], ["M9", 86.7, 20.0], ["M9", 126.7, 20.0], ["M9", 166.7, 20.0], ["M9", 206.7, 20.0], ["M9", 246.7, 20.0], ["M9", 286.7, 20.0], ["M9", 326.7, 20.0], ["M9", 366.7, 20.0], ["M9", 406.7, 20.0],
  ["M9", 6.7, 60.0], ["M9", 46.7, 60.0], ["M9", 86.7, 60.0], ["M9", 126.7, 60.0], ["M9", 166.7, 60.0], ["M9", 206.7, 60.0], ["M9", 246.7, 60.0], ["M9", 286.7, 60.0], ["M9", 326.7, 60.0], ["M9", 366.7, 60.0], ["M9", 406.7, 60.0],
  ["M9", 6.7, 100.0], ["M9", 46.7, 100.0], ["M9", 86.7, 100.0], ["M9", 126.7, 100.0], ["M9", 166.7, 100.0], ["M9", 206.7, 100.0], ["M9", 246.7, 100.0], ["M9", 286.7, 100.0], ["M9", 326.7, 100.0], ["M9", 366.7, 100.0], ["M9", 406.7, 100.0],
  ["M9", 6.7, 140.0], ["M9", 46.7, 140.0], ["M9", 86.7, 140.0], ["M9", 126.7, 140.0], ["M9", 166.7, 140.0], ["M9", 206.7, 140.0], ["M9", 246.7, 140.0], ["M9", 286.7, 140.0], ["M9", 326.7, 140.0], ["M9", 366.7, 140.0], ["M9", 406.7, 140.0],
  ["M9", 6.7, 180.0], ["M9", 46.7, 180.0], ["M9", 86.7, 180.0], ["M9", 126.7, 180.0], ["M9", 166.7, 180.0], ["M9", 206.7, 180.0], ["M9", 246.7, 180.0], ["M9", 286.7, 180.0], ["M9", 326.7, 180.0], ["M9", 366.7, 180.0], ["M9", 406.7, 180.0],
  ["M9", 6.7, 220.0], ["M9", 46.7, 220.0], ["M9", 86.7, 220.0], ["M9", 126.7, 220.0], ["M9", 166.7, 220.0], ["M9", 206.7, 220.0], ["M9", 246.7, 220.0], ["M9", 286.7, 220.0], ["M9", 326.7, 220.0], ["M9", 366.7, 220.0], ["M9", 406.7, 220.0],
  ["M9", 6.7, 260.0], ["M9", 46.7, 260.0], ["M9", 86.7, 260.0], ["M9", 126.7, 260.0], ["M9", 166.7, 260.0], ["M9", 206.7, 260.0], ["M9", 246.7, 260.0], ["M9", 286.7, 260.0], ["M9", 326.7, 260.0], ["M9", 366.7, 260.0], ["M9", 406.7, 260.0],
]
sources.VSS = [
  ["M9", 21.7, 20.0], ["M9", 61.7, 20.0], ["M9", 101.7, 20.0], ["M9", 141.7, 20.0], ["M9", 181.7, 20.0], ["M9", 221.7, 20.0], ["M9", 261.7, 20.0], ["M9", 301.7, 20.0], ["M9", 341.7, 20.0], ["M9", 381.7, 20.0], ["M9", 421.7, 20.0],
  ["M9", 21.7, 60.0], ["M9", 61.7, 60.0], ["M9", 101.7, 60.0], ["M9", 141.7, 60.0], ["M9", 181.7, 60.0], ["M9", 221.7, 60.0], ["M9", 261.7, 60.0], ["M9", 301.7, 60.0], ["M9", 341.7, 60.0], ["M9", 381.7, 60.0], ["M9", 421.7, 60.0],
  ["M9", 21.7, 100.0], ["M9", 61.7, 100.0], ["M9", 101.7, 100.0], ["M9", 141.7, 100.0], ["M9", 181.7, 100.0], ["M9", 221.7, 100.0], ["M9", 261.7, 100.0], ["M9", 301.7, 100.0], ["M9", 341.7, 100.0], ["M9", 381.7, 100.0], ["M9", 421.7, 100.0],
  ["M9", 21.7, 140.0], ["M9", 61.7, 140.0], ["M9", 101.7, 140.0], ["M9", 141.7, 140.0], ["M9", 181.7, 140.0], ["M9", 221.7, 140.0], ["M9", 261.7, 140.0], ["M9", 301.7, 140.0], ["M9", 341.7, 140.0], ["M9", 381.7, 140.0], ["M9", 421.7, 140.0],
  ["M9", 21.7, 180.0], ["M9", 61.7, 180.0], ["M9", 101.7, 180.0], ["M9", 141.7, 180.0], ["M9", 181.7, 180.0], ["M9", 221.7, 180.0], ["M9", 261.7, 180.0], ["M9", 301.7, 180.0], ["M9", 341.7, 180.0], ["M9", 381.7, 180.0], ["M9", 421.7, 180.0],
  ["M9", 21.7, 220.0], ["M9", 61.7, 220.0], ["M9", 101.7, 220.0], ["M9", 141.7, 220.0], ["M9", 181.7, 220.0], ["M9", 221.7, 220.0], ["M9", 261.7, 220.0], ["M9", 301.7, 220.0], ["M9", 341.7, 220.0], ["M9", 381.7, 220.0], ["M9", 421.7, 220.0],
  ["M9", 21.7, 260.0], ["M9", 61.7, 260.0], ["M9", 101.7, 260.0], ["M9", 141.7, 260.0], ["M9", 181.7, 260.0], ["M9", 221.7, 260.0], ["M9", 261.7, 260.0], ["M9", 301.7, 260.0], ["M9", 341.7, 260.0], ["M9", 381.7, 260.0], ["M9", 421.7, 260.0],
]
