# henna_cbc top level, 1.1 GHz grade: release 1.1's top flow with the grade's constraints
include flow/henna_cbc/config.mk

export SDC_FILE = constraints/1100/henna_cbc_func.sdc
export TOP_SDC = constraints/1100/henna_cbc_func.sdc


# Repair aim on estimated wires. With the stock aim, the repair after placement left paths
# 21 to 25 ps short once routed (the return path's valid into the page tracker's read
# counts, the prefetch address), and the repair on extracted wires brought them only to
# -1.4 ps. An aim of 20 ps gave +14.6 ps routed and +8.9 ps flat; 10 ps gave -11.8 ps flat.
export SETUP_SLACK_MARGIN = 20
