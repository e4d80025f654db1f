# Settings that the top level's sign-off configurations share: modes, the partition's
# views, budgets and the scan that layout adds
# The top and its eight partitions take several times a block's run
patience = 3

# Each configuration sets bank_views (the partition's views), bank_report (the partition's
# sign-off report with the same limits) and sdc_dir (the folder of its bin's constraints)
# under [vars].
[[mode]]
name = "func"
sdc = ["$sdc_dir/henna_cbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc_dir/henna_cbc_shift.sdc"]

# The partition, by the views of its own flow, counted at its own sign-off with the same
# limits (bank_report)
[[macro]]
name = "cbc_bank"
report = "$bank_report"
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

# Scan pins carry no data in func and get half a period each way: each configuration gives
# them an entry of its own for its grade's period.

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
