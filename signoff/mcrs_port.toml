include = "signoff/mcrs_port.limits.toml"
design = "designs/mcrs_port.json"

[files]
synth = "build/flow/mcrs_port/results/asap7/mcrs_port/base/1_2_yosys.v"
odb = "build/flow/mcrs_port/results/asap7/mcrs_port/base/6_final.odb"
gds = "build/flow/mcrs_port/results/asap7/mcrs_port/base/6_final.gds"

# Modes
# One SDC serves both. Shift holds scan_en at 1 by case analysis
# (SCAN_ENABLE). Func leaves it free, as the flow does, so that its input
# budget is timed at every pin it enables.
[[mode]]
name = "func"
sdc = ["constraints/mcrs_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcrs_port.sdc"]
vars = { SCAN_ENABLE = "1" }

# Memories
[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the four chains in placement; the RTL ties scan_out low"

# Port budgets
# The first budgets, one set for all eight placements. Decoder pins are on
# the die edge and take the top's 424 ps. Every spine-side port meets a
# spine register at its column and takes half the period. The SDC must be
# at least this tight, and since the rebudget from flat timing it is
# tighter in func (decoder inputs 618.45 ps, spine-side ports 532.24 to
# 688.69 ps, scan still half the period).
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = ["time_base*", "grant_*", "eg_*", "reg_*", "rst_n", "scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
