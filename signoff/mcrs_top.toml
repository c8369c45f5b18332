include = "signoff/mcrs_top.limits.toml"
design = "designs/mcrs_top.json"

# axi_clk is clk divided by two outside the chip, so the two keep one phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/mcrs_top/results/asap7/mcrs_top/base/1_2_yosys.v"
odb = "build/flow/mcrs_top/results/asap7/mcrs_top/base/6_final.odb"
gds = "build/flow/mcrs_top/results/asap7/mcrs_top/base/6_final.gds"

# Modes
# One SDC serves both. Shift holds scan_en at 1 by case analysis
# (SCAN_ENABLE). Func leaves it free, as the flow does, so that it is timed,
# in ten clk cycles, at every pin it enables.
[[mode]]
name = "func"
sdc = ["constraints/mcrs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcrs_top.sdc"]
vars = { SCAN_ENABLE = "1" }

# Port partition, hardened once and placed eight times. The LEF is the copy
# without the M5 obstruction that the top was laid out with, since the macros
# check compares it with the database's master.
[[macro]]
name = "mcrs_port"
lef = "build/flow/mcrs_port/results/asap7/mcrs_port/base/mcrs_port_open_m5.lef"
gds = "build/flow/mcrs_port/results/asap7/mcrs_port/base/6_final.gds"
lib = { slow = "build/flow/mcrs_port/results/asap7/mcrs_port/base/mcrs_port_slow.lib", typical = "build/flow/mcrs_port/results/asap7/mcrs_port/base/mcrs_port_typ.lib", fast = "build/flow/mcrs_port/results/asap7/mcrs_port/base/mcrs_port_fast.lib" }

# Memories inside the partition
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
reason = "the flow swaps every top flop for its scan twin after the floorplan and stitches the top's four chains in placement; the RTL ties scan_out[35:32] low and passes the partitions' chains straight to their pins"

# Outputs that Chalcedony-MCRS interface fixes (section Top ports)
# Lane 1 is never the first block of an envelope, and stream k carries only
# ports k and k + 4, so the low two bits of its source port number are k.
[[allow]]
what = "constant_output"
names = ["eg_first[1]", "eg_first[3]", "eg_first[5]", "eg_first[7]", "eg_port[0]", "eg_port[1]", "eg_port[3]", "eg_port[4]", "eg_port[6]", "eg_port[7]", "eg_port[9]", "eg_port[10]", "eg_port[12]", "eg_port[13]", "eg_port[15]", "eg_port[16]", "eg_port[18]", "eg_port[19]", "eg_port[21]", "eg_port[22]"]
reason = "lane 1 never starts an envelope, and stream k merges only ports k and k + 4, whose port numbers share their low two bits"

# The register bus decodes 32-bit words, so the byte address's low two bits
# select nothing.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so address bits 1:0 are not decoded"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each sampled only by its own two-flop reset synchronizer in the west strip"

# Power
# The chip grid above the top feeds each rail from seven M8 rows, 24.57 um
# apart, at every M7 strap of that rail that a row crosses. The points are
# written by flow/top/supply_points.py from the grid of flow/top/pdn.tcl.
[power.sources]
VDD = [
  ["M7", 3.432, 20.79], ["M7", 9.432, 20.79], ["M7", 15.432, 20.79], ["M7", 21.432, 20.79], ["M7", 27.432, 20.79], ["M7", 33.432, 20.79], ["M7", 39.432, 20.79], ["M7", 45.432, 20.79], ["M7", 51.432, 20.79], ["M7", 57.432, 20.79], ["M7", 63.432, 20.79], ["M7", 69.432, 20.79], ["M7", 75.432, 20.79], ["M7", 81.432, 20.79], ["M7", 87.432, 20.79], ["M7", 93.432, 20.79], ["M7", 99.432, 20.79], ["M7", 105.432, 20.79], ["M7", 111.432, 20.79], ["M7", 117.432, 20.79], ["M7", 123.432, 20.79], ["M7", 129.432, 20.79], ["M7", 135.432, 20.79], ["M7", 141.432, 20.79], ["M7", 147.432, 20.79], ["M7", 153.432, 20.79], ["M7", 159.432, 20.79], ["M7", 165.432, 20.79], ["M7", 171.432, 20.79], ["M7", 177.432, 20.79], ["M7", 183.432, 20.79], ["M7", 189.432, 20.79], ["M7", 195.432, 20.79], ["M7", 201.432, 20.79], ["M7", 207.432, 20.79], ["M7", 213.432, 20.79], ["M7", 219.432, 20.79], ["M7", 225.432, 20.79], ["M7", 231.432, 20.79], ["M7", 237.432, 20.79], ["M7", 243.432, 20.79], ["M7", 249.432, 20.79], ["M7", 255.432, 20.79], ["M7", 261.432, 20.79], ["M7", 267.432, 20.79], ["M7", 273.432, 20.79], ["M7", 279.432, 20.79], ["M7", 285.432, 20.79], ["M7", 291.432, 20.79], ["M7", 297.432, 20.79], ["M7", 303.432, 20.79], ["M7", 309.432, 20.79], ["M7", 315.432, 20.79], ["M7", 321.432, 20.79], ["M7", 327.432, 20.79], ["M7", 333.432, 20.79], ["M7", 339.432, 20.79], ["M7", 345.432, 20.79], ["M7", 351.432, 20.79], ["M7", 357.432, 20.79], ["M7", 363.432, 20.79], ["M7", 369.432, 20.79], ["M7", 375.432, 20.79], ["M7", 381.432, 20.79], ["M7", 387.432, 20.79], ["M7", 393.432, 20.79], ["M7", 399.432, 20.79], ["M7", 405.432, 20.79], ["M7", 411.432, 20.79], ["M7", 417.432, 20.79], ["M7", 423.432, 20.79], ["M7", 429.432, 20.79], ["M7", 435.432, 20.79], ["M7", 441.432, 20.79], ["M7", 447.432, 20.79], ["M7", 453.432, 20.79], ["M7", 459.432, 20.79], ["M7", 465.432, 20.79], ["M7", 471.432, 20.79], ["M7", 477.432, 20.79], ["M7", 483.432, 20.79], ["M7", 489.432, 20.79], ["M7", 495.432, 20.79], ["M7", 501.432, 20.79], ["M7", 507.432, 20.79], ["M7", 513.432, 20.79], ["M7", 519.432, 20.79], ["M7", 525.432, 20.79], ["M7", 531.432, 20.79], ["M7", 537.432, 20.79], ["M7", 543.432, 20.79], ["M7", 549.432, 20.79], ["M7", 555.432, 20.79], ["M7", 561.432, 20.79], ["M7", 567.432, 20.79], ["M7", 573.432, 20.79], ["M7", 579.432, 20.79], ["M7", 585.432, 20.79], ["M7", 591.432, 20.79], ["M7", 597.432, 20.79], ["M7", 603.432, 20.79], ["M7", 609.432, 20.79], ["M7", 615.432, 20.79], ["M7", 621.432, 20.79], ["M7", 627.432, 20.79], ["M7", 633.432, 20.79], ["M7", 639.432, 20.79], ["M7", 645.432, 20.79], ["M7", 651.432, 20.79], ["M7", 657.432, 20.79], ["M7", 663.432, 20.79], ["M7", 669.432, 20.79], ["M7", 675.432, 20.79], ["M7", 681.432, 20.79], ["M7", 687.432, 20.79], ["M7", 693.432, 20.79], ["M7", 699.432, 20.79], ["M7", 705.432, 20.79], ["M7", 711.432, 20.79], ["M7", 717.432, 20.79], ["M7", 723.432, 20.79], ["M7", 729.432, 20.79], ["M7", 735.432, 20.79], ["M7", 741.432, 20.79], ["M7", 747.432, 20.79], ["M7", 753.432, 20.79], ["M7", 759.432, 20.79], ["M7", 765.432, 20.79], ["M7", 771.432, 20.79], ["M7", 777.432, 20.79], ["M7", 783.432, 20.79], ["M7", 789.432, 20.79], ["M7", 795.432, 20.79],
  ["M7", 3.432, 45.36], ["M7", 9.432, 45.36], ["M7", 15.432, 45.36], ["M7", 21.432, 45.36], ["M7", 27.432, 45.36], ["M7", 33.432, 45.36], ["M7", 39.432, 45.36], ["M7", 45.432, 45.36], ["M7", 51.432, 45.36], ["M7", 57.432, 45.36], ["M7", 63.432, 45.36], ["M7", 69.432, 45.36], ["M7", 75.432, 45.36], ["M7", 81.432, 45.36], ["M7", 87.432, 45.36], ["M7", 93.432, 45.36], ["M7", 99.432, 45.36], ["M7", 105.432, 45.36], ["M7", 111.432, 45.36], ["M7", 117.432, 45.36], ["M7", 123.432, 45.36], ["M7", 129.432, 45.36], ["M7", 135.432, 45.36], ["M7", 141.432, 45.36], ["M7", 147.432, 45.36], ["M7", 153.432, 45.36], ["M7", 159.432, 45.36], ["M7", 165.432, 45.36], ["M7", 171.432, 45.36], ["M7", 177.432, 45.36], ["M7", 183.432, 45.36], ["M7", 189.432, 45.36], ["M7", 195.432, 45.36], ["M7", 201.432, 45.36], ["M7", 207.432, 45.36], ["M7", 213.432, 45.36], ["M7", 219.432, 45.36], ["M7", 225.432, 45.36], ["M7", 231.432, 45.36], ["M7", 237.432, 45.36], ["M7", 243.432, 45.36], ["M7", 249.432, 45.36], ["M7", 255.432, 45.36], ["M7", 261.432, 45.36], ["M7", 267.432, 45.36], ["M7", 273.432, 45.36], ["M7", 279.432, 45.36], ["M7", 285.432, 45.36], ["M7", 291.432, 45.36], ["M7", 297.432, 45.36], ["M7", 303.432, 45.36], ["M7", 309.432, 45.36], ["M7", 315.432, 45.36], ["M7", 321.432, 45.36], ["M7", 327.432, 45.36], ["M7", 333.432, 45.36], ["M7", 339.432, 45.36], ["M7", 345.432, 45.36], ["M7", 351.432, 45.36], ["M7", 357.432, 45.36], ["M7", 363.432, 45.36], ["M7", 369.432, 45.36], ["M7", 375.432, 45.36], ["M7", 381.432, 45.36], ["M7", 387.432, 45.36], ["M7", 393.432, 45.36], ["M7", 399.432, 45.36], ["M7", 405.432, 45.36], ["M7", 411.432, 45.36], ["M7", 417.432, 45.36], ["M7", 423.432, 45.36], ["M7", 429.432, 45.36], ["M7", 435.432, 45.36], ["M7", 441.432, 45.36], ["M7", 447.432, 45.36], ["M7", 453.432, 45.36], ["M7", 459.432, 45.36], ["M7", 465.432, 45.36], ["M7", 471.432, 45.36], ["M7", 477.432, 45.36], ["M7", 483.432, 45.36], ["M7", 489.432, 45.36], ["M7", 495.432, 45.36], ["M7", 501.432, 45.36], ["M7", 507.432, 45.36], ["M7", 513.432, 45.36], ["M7", 519.432, 45.36], ["M7", 525.432, 45.36], ["M7", 531.432, 45.36], ["M7", 537.432, 45.36], ["M7", 543.432, 45.36], ["M7", 549.432, 45.36], ["M7", 555.432, 45.36], ["M7", 561.432, 45.36], ["M7", 567.432, 45.36], ["M7", 573.432, 45.36], ["M7", 579.432, 45.36], ["M7", 585.432, 45.36], ["M7", 591.432, 45.36], ["M7", 597.432, 45.36], ["M7", 603.432, 45.36], ["M7", 609.432, 45.36], ["M7", 615.432, 45.36], ["M7", 621.432, 45.36], ["M7", 627.432, 45.36], ["M7", 633.432, 45.36], ["M7", 639.432, 45.36], ["M7", 645.432, 45.36], ["M7", 651.432, 45.36], ["M7", 657.432, 45.36], ["M7", 663.432, 45.36], ["M7", 669.432, 45.36], ["M7", 675.432, 45.36], ["M7", 681.432, 45.36], ["M7", 687.432, 45.36], ["M7", 693.432, 45.36], ["M7", 699.432, 45.36], ["M7", 705.432, 45.36], ["M7", 711.432, 45.36], ["M7", 717.432, 45.36], ["M7", 723.432, 45.36], ["M7", 729.432, 45.36], ["M7", 735.432, 45.36], ["M7", 741.432, 45.36], ["M7", 747.432, 45.36], ["M7", 753.432, 45.36], ["M7", 759.432, 45.36], ["M7", 765.432, 45.36], ["M7", 771.432, 45.36], ["M7", 777.432, 45.36], ["M7", 783.432, 45.36], ["M7", 789.432, 45.36], ["M7", 795.432, 45.36],
  ["M7", 3.432, 69.93], ["M7", 9.432, 69.93], ["M7", 15.432, 69.93], ["M7", 21.432, 69.93], ["M7", 27.432, 69.93], ["M7", 33.432, 69.93], ["M7", 39.432, 69.93], ["M7", 45.432, 69.93], ["M7", 51.432, 69.93], ["M7", 57.432, 69.93], ["M7", 63.432, 69.93], ["M7", 69.432, 69.93], ["M7", 75.432, 69.93], ["M7", 81.432, 69.93], ["M7", 87.432, 69.93], ["M7", 93.432, 69.93], ["M7", 99.432, 69.93], ["M7", 105.432, 69.93], ["M7", 111.432, 69.93], ["M7", 117.432, 69.93], ["M7", 123.432, 69.93], ["M7", 129.432, 69.93], ["M7", 135.432, 69.93], ["M7", 141.432, 69.93], ["M7", 147.432, 69.93], ["M7", 153.432, 69.93], ["M7", 159.432, 69.93], ["M7", 165.432, 69.93], ["M7", 171.432, 69.93], ["M7", 177.432, 69.93], ["M7", 183.432, 69.93], ["M7", 189.432, 69.93], ["M7", 195.432, 69.93], ["M7", 201.432, 69.93], ["M7", 207.432, 69.93], ["M7", 213.432, 69.93], ["M7", 219.432, 69.93], ["M7", 225.432, 69.93], ["M7", 231.432, 69.93], ["M7", 237.432, 69.93], ["M7", 243.432, 69.93], ["M7", 249.432, 69.93], ["M7", 255.432, 69.93], ["M7", 261.432, 69.93], ["M7", 267.432, 69.93], ["M7", 273.432, 69.93], ["M7", 279.432, 69.93], ["M7", 285.432, 69.93], ["M7", 291.432, 69.93], ["M7", 297.432, 69.93], ["M7", 303.432, 69.93], ["M7", 309.432, 69.93], ["M7", 315.432, 69.93], ["M7", 321.432, 69.93], ["M7", 327.432, 69.93], ["M7", 333.432, 69.93], ["M7", 339.432, 69.93], ["M7", 345.432, 69.93], ["M7", 351.432, 69.93], ["M7", 357.432, 69.93], ["M7", 363.432, 69.93], ["M7", 369.432, 69.93], ["M7", 375.432, 69.93], ["M7", 381.432, 69.93], ["M7", 387.432, 69.93], ["M7", 393.432, 69.93], ["M7", 399.432, 69.93], ["M7", 405.432, 69.93], ["M7", 411.432, 69.93], ["M7", 417.432, 69.93], ["M7", 423.432, 69.93], ["M7", 429.432, 69.93], ["M7", 435.432, 69.93], ["M7", 441.432, 69.93], ["M7", 447.432, 69.93], ["M7", 453.432, 69.93], ["M7", 459.432, 69.93], ["M7", 465.432, 69.93], ["M7", 471.432, 69.93], ["M7", 477.432, 69.93], ["M7", 483.432, 69.93], ["M7", 489.432, 69.93], ["M7", 495.432, 69.93], ["M7", 501.432, 69.93], ["M7", 507.432, 69.93], ["M7", 513.432, 69.93], ["M7", 519.432, 69.93], ["M7", 525.432, 69.93], ["M7", 531.432, 69.93], ["M7", 537.432, 69.93], ["M7", 543.432, 69.93], ["M7", 549.432, 69.93], ["M7", 555.432, 69.93], ["M7", 561.432, 69.93], ["M7", 567.432, 69.93], ["M7", 573.432, 69.93], ["M7", 579.432, 69.93], ["M7", 585.432, 69.93], ["M7", 591.432, 69.93], ["M7", 597.432, 69.93], ["M7", 603.432, 69.93], ["M7", 609.432, 69.93], ["M7", 615.432, 69.93], ["M7", 621.432, 69.93], ["M7", 627.432, 69.93], ["M7", 633.432, 69.93], ["M7", 639.432, 69.93], ["M7", 645.432, 69.93], ["M7", 651.432, 69.93], ["M7", 657.432, 69.93], ["M7", 663.432, 69.93], ["M7", 669.432, 69.93], ["M7", 675.432, 69.93], ["M7", 681.432, 69.93], ["M7", 687.432, 69.93], ["M7", 693.432, 69.93], ["M7", 699.432, 69.93], ["M7", 705.432, 69.93], ["M7", 711.432, 69.93], ["M7", 717.432, 69.93], ["M7", 723.432, 69.93], ["M7", 729.432, 69.93], ["M7", 735.432, 69.93], ["M7", 741.432, 69.93], ["M7", 747.432, 69.93], ["M7", 753.432, 69.93], ["M7", 759.432, 69.93], ["M7", 765.432, 69.93], ["M7", 771.432, 69.93], ["M7", 777.432, 69.93], ["M7", 783.432, 69.93], ["M7", 789.432, 69.93], ["M7", 795.432, 69.93],
  ["M7", 3.432, 94.5], ["M7", 9.432, 94.5], ["M7", 15.432, 94.5], ["M7", 21.432, 94.5], ["M7", 27.432, 94.5], ["M7", 33.432, 94.5], ["M7", 39.432, 94.5], ["M7", 45.432, 94.5], ["M7", 51.432, 94.5], ["M7", 57.432, 94.5], ["M7", 63.432, 94.5], ["M7", 69.432, 94.5], ["M7", 75.432, 94.5], ["M7", 81.432, 94.5], ["M7", 87.432, 94.5], ["M7", 93.432, 94.5], ["M7", 99.432, 94.5], ["M7", 105.432, 94.5], ["M7", 111.432, 94.5], ["M7", 117.432, 94.5], ["M7", 123.432, 94.5], ["M7", 129.432, 94.5], ["M7", 135.432, 94.5], ["M7", 141.432, 94.5], ["M7", 147.432, 94.5], ["M7", 153.432, 94.5], ["M7", 159.432, 94.5], ["M7", 165.432, 94.5], ["M7", 171.432, 94.5], ["M7", 177.432, 94.5], ["M7", 183.432, 94.5], ["M7", 189.432, 94.5], ["M7", 195.432, 94.5], ["M7", 201.432, 94.5], ["M7", 207.432, 94.5], ["M7", 213.432, 94.5], ["M7", 219.432, 94.5], ["M7", 225.432, 94.5], ["M7", 231.432, 94.5], ["M7", 237.432, 94.5], ["M7", 243.432, 94.5], ["M7", 249.432, 94.5], ["M7", 255.432, 94.5], ["M7", 261.432, 94.5], ["M7", 267.432, 94.5], ["M7", 273.432, 94.5], ["M7", 279.432, 94.5], ["M7", 285.432, 94.5], ["M7", 291.432, 94.5], ["M7", 297.432, 94.5], ["M7", 303.432, 94.5], ["M7", 309.432, 94.5], ["M7", 315.432, 94.5], ["M7", 321.432, 94.5], ["M7", 327.432, 94.5], ["M7", 333.432, 94.5], ["M7", 339.432, 94.5], ["M7", 345.432, 94.5], ["M7", 351.432, 94.5], ["M7", 357.432, 94.5], ["M7", 363.432, 94.5], ["M7", 369.432, 94.5], ["M7", 375.432, 94.5], ["M7", 381.432, 94.5], ["M7", 387.432, 94.5], ["M7", 393.432, 94.5], ["M7", 399.432, 94.5], ["M7", 405.432, 94.5], ["M7", 411.432, 94.5], ["M7", 417.432, 94.5], ["M7", 423.432, 94.5], ["M7", 429.432, 94.5], ["M7", 435.432, 94.5], ["M7", 441.432, 94.5], ["M7", 447.432, 94.5], ["M7", 453.432, 94.5], ["M7", 459.432, 94.5], ["M7", 465.432, 94.5], ["M7", 471.432, 94.5], ["M7", 477.432, 94.5], ["M7", 483.432, 94.5], ["M7", 489.432, 94.5], ["M7", 495.432, 94.5], ["M7", 501.432, 94.5], ["M7", 507.432, 94.5], ["M7", 513.432, 94.5], ["M7", 519.432, 94.5], ["M7", 525.432, 94.5], ["M7", 531.432, 94.5], ["M7", 537.432, 94.5], ["M7", 543.432, 94.5], ["M7", 549.432, 94.5], ["M7", 555.432, 94.5], ["M7", 561.432, 94.5], ["M7", 567.432, 94.5], ["M7", 573.432, 94.5], ["M7", 579.432, 94.5], ["M7", 585.432, 94.5], ["M7", 591.432, 94.5], ["M7", 597.432, 94.5], ["M7", 603.432, 94.5], ["M7", 609.432, 94.5], ["M7", 615.432, 94.5], ["M7", 621.432, 94.5], ["M7", 627.432, 94.5], ["M7", 633.432, 94.5], ["M7", 639.432, 94.5], ["M7", 645.432, 94.5], ["M7", 651.432, 94.5], ["M7", 657.432, 94.5], ["M7", 663.432, 94.5], ["M7", 669.432, 94.5], ["M7", 675.432, 94.5], ["M7", 681.432, 94.5], ["M7", 687.432, 94.5], ["M7", 693.432, 94.5], ["M7", 699.432, 94.5], ["M7", 705.432, 94.5], ["M7", 711.432, 94.5], ["M7", 717.432, 94.5], ["M7", 723.432, 94.5], ["M7", 729.432, 94.5], ["M7", 735.432, 94.5], ["M7", 741.432, 94.5], ["M7", 747.432, 94.5], ["M7", 753.432, 94.5], ["M7", 759.432, 94.5], ["M7", 765.432, 94.5], ["M7", 771.432, 94.5], ["M7", 777.432, 94.5], ["M7", 783.432, 94.5], ["M7", 789.432, 94.5], ["M7", 795.432, 94.5],
  ["M7", 3.432, 119.07], ["M7", 9.432, 119.07], ["M7", 15.432, 119.07], ["M7", 21.432, 119.07], ["M7", 27.432, 119.07], ["M7", 33.432, 119.07], ["M7", 39.432, 119.07], ["M7", 45.432, 119.07], ["M7", 51.432, 119.07], ["M7", 57.432, 119.07], ["M7", 63.432, 119.07], ["M7", 69.432, 119.07], ["M7", 75.432, 119.07], ["M7", 81.432, 119.07], ["M7", 87.432, 119.07], ["M7", 93.432, 119.07], ["M7", 99.432, 119.07], ["M7", 105.432, 119.07], ["M7", 111.432, 119.07], ["M7", 117.432, 119.07], ["M7", 123.432, 119.07], ["M7", 129.432, 119.07], ["M7", 135.432, 119.07], ["M7", 141.432, 119.07], ["M7", 147.432, 119.07], ["M7", 153.432, 119.07], ["M7", 159.432, 119.07], ["M7", 165.432, 119.07], ["M7", 171.432, 119.07], ["M7", 177.432, 119.07], ["M7", 183.432, 119.07], ["M7", 189.432, 119.07], ["M7", 195.432, 119.07], ["M7", 201.432, 119.07], ["M7", 207.432, 119.07], ["M7", 213.432, 119.07], ["M7", 219.432, 119.07], ["M7", 225.432, 119.07], ["M7", 231.432, 119.07], ["M7", 237.432, 119.07], ["M7", 243.432, 119.07], ["M7", 249.432, 119.07], ["M7", 255.432, 119.07], ["M7", 261.432, 119.07], ["M7", 267.432, 119.07], ["M7", 273.432, 119.07], ["M7", 279.432, 119.07], ["M7", 285.432, 119.07], ["M7", 291.432, 119.07], ["M7", 297.432, 119.07], ["M7", 303.432, 119.07], ["M7", 309.432, 119.07], ["M7", 315.432, 119.07], ["M7", 321.432, 119.07], ["M7", 327.432, 119.07], ["M7", 333.432, 119.07], ["M7", 339.432, 119.07], ["M7", 345.432, 119.07], ["M7", 351.432, 119.07], ["M7", 357.432, 119.07], ["M7", 363.432, 119.07], ["M7", 369.432, 119.07], ["M7", 375.432, 119.07], ["M7", 381.432, 119.07], ["M7", 387.432, 119.07], ["M7", 393.432, 119.07], ["M7", 399.432, 119.07], ["M7", 405.432, 119.07], ["M7", 411.432, 119.07], ["M7", 417.432, 119.07], ["M7", 423.432, 119.07], ["M7", 429.432, 119.07], ["M7", 435.432, 119.07], ["M7", 441.432, 119.07], ["M7", 447.432, 119.07], ["M7", 453.432, 119.07], ["M7", 459.432, 119.07], ["M7", 465.432, 119.07], ["M7", 471.432, 119.07], ["M7", 477.432, 119.07], ["M7", 483.432, 119.07], ["M7", 489.432, 119.07], ["M7", 495.432, 119.07], ["M7", 501.432, 119.07], ["M7", 507.432, 119.07], ["M7", 513.432, 119.07], ["M7", 519.432, 119.07], ["M7", 525.432, 119.07], ["M7", 531.432, 119.07], ["M7", 537.432, 119.07], ["M7", 543.432, 119.07], ["M7", 549.432, 119.07], ["M7", 555.432, 119.07], ["M7", 561.432, 119.07], ["M7", 567.432, 119.07], ["M7", 573.432, 119.07], ["M7", 579.432, 119.07], ["M7", 585.432, 119.07], ["M7", 591.432, 119.07], ["M7", 597.432, 119.07], ["M7", 603.432, 119.07], ["M7", 609.432, 119.07], ["M7", 615.432, 119.07], ["M7", 621.432, 119.07], ["M7", 627.432, 119.07], ["M7", 633.432, 119.07], ["M7", 639.432, 119.07], ["M7", 645.432, 119.07], ["M7", 651.432, 119.07], ["M7", 657.432, 119.07], ["M7", 663.432, 119.07], ["M7", 669.432, 119.07], ["M7", 675.432, 119.07], ["M7", 681.432, 119.07], ["M7", 687.432, 119.07], ["M7", 693.432, 119.07], ["M7", 699.432, 119.07], ["M7", 705.432, 119.07], ["M7", 711.432, 119.07], ["M7", 717.432, 119.07], ["M7", 723.432, 119.07], ["M7", 729.432, 119.07], ["M7", 735.432, 119.07], ["M7", 741.432, 119.07], ["M7", 747.432, 119.07], ["M7", 753.432, 119.07], ["M7", 759.432, 119.07], ["M7", 765.432, 119.07], ["M7", 771.432, 119.07], ["M7", 777.432, 119.07], ["M7", 783.432, 119.07], ["M7", 789.432, 119.07], ["M7", 795.432, 119.07],
  ["M7", 3.432, 143.64], ["M7", 9.432, 143.64], ["M7", 15.432, 143.64], ["M7", 21.432, 143.64], ["M7", 27.432, 143.64], ["M7", 33.432, 143.64], ["M7", 39.432, 143.64], ["M7", 45.432, 143.64], ["M7", 51.432, 143.64], ["M7", 57.432, 143.64], ["M7", 63.432, 143.64], ["M7", 69.432, 143.64], ["M7", 75.432, 143.64], ["M7", 81.432, 143.64], ["M7", 87.432, 143.64], ["M7", 93.432, 143.64], ["M7", 99.432, 143.64], ["M7", 105.432, 143.64], ["M7", 111.432, 143.64], ["M7", 117.432, 143.64], ["M7", 123.432, 143.64], ["M7", 129.432, 143.64], ["M7", 135.432, 143.64], ["M7", 141.432, 143.64], ["M7", 147.432, 143.64], ["M7", 153.432, 143.64], ["M7", 159.432, 143.64], ["M7", 165.432, 143.64], ["M7", 171.432, 143.64], ["M7", 177.432, 143.64], ["M7", 183.432, 143.64], ["M7", 189.432, 143.64], ["M7", 195.432, 143.64], ["M7", 201.432, 143.64], ["M7", 207.432, 143.64], ["M7", 213.432, 143.64], ["M7", 219.432, 143.64], ["M7", 225.432, 143.64], ["M7", 231.432, 143.64], ["M7", 237.432, 143.64], ["M7", 243.432, 143.64], ["M7", 249.432, 143.64], ["M7", 255.432, 143.64], ["M7", 261.432, 143.64], ["M7", 267.432, 143.64], ["M7", 273.432, 143.64], ["M7", 279.432, 143.64], ["M7", 285.432, 143.64], ["M7", 291.432, 143.64], ["M7", 297.432, 143.64], ["M7", 303.432, 143.64], ["M7", 309.432, 143.64], ["M7", 315.432, 143.64], ["M7", 321.432, 143.64], ["M7", 327.432, 143.64], ["M7", 333.432, 143.64], ["M7", 339.432, 143.64], ["M7", 345.432, 143.64], ["M7", 351.432, 143.64], ["M7", 357.432, 143.64], ["M7", 363.432, 143.64], ["M7", 369.432, 143.64], ["M7", 375.432, 143.64], ["M7", 381.432, 143.64], ["M7", 387.432, 143.64], ["M7", 393.432, 143.64], ["M7", 399.432, 143.64], ["M7", 405.432, 143.64], ["M7", 411.432, 143.64], ["M7", 417.432, 143.64], ["M7", 423.432, 143.64], ["M7", 429.432, 143.64], ["M7", 435.432, 143.64], ["M7", 441.432, 143.64], ["M7", 447.432, 143.64], ["M7", 453.432, 143.64], ["M7", 459.432, 143.64], ["M7", 465.432, 143.64], ["M7", 471.432, 143.64], ["M7", 477.432, 143.64], ["M7", 483.432, 143.64], ["M7", 489.432, 143.64], ["M7", 495.432, 143.64], ["M7", 501.432, 143.64], ["M7", 507.432, 143.64], ["M7", 513.432, 143.64], ["M7", 519.432, 143.64], ["M7", 525.432, 143.64], ["M7", 531.432, 143.64], ["M7", 537.432, 143.64], ["M7", 543.432, 143.64], ["M7", 549.432, 143.64], ["M7", 555.432, 143.64], ["M7", 561.432, 143.64], ["M7", 567.432, 143.64], ["M7", 573.432, 143.64], ["M7", 579.432, 143.64], ["M7", 585.432, 143.64], ["M7", 591.432, 143.64], ["M7", 597.432, 143.64], ["M7", 603.432, 143.64], ["M7", 609.432, 143.64], ["M7", 615.432, 143.64], ["M7", 621.432, 143.64], ["M7", 627.432, 143.64], ["M7", 633.432, 143.64], ["M7", 639.432, 143.64], ["M7", 645.432, 143.64], ["M7", 651.432, 143.64], ["M7", 657.432, 143.64], ["M7", 663.432, 143.64], ["M7", 669.432, 143.64], ["M7", 675.432, 143.64], ["M7", 681.432, 143.64], ["M7", 687.432, 143.64], ["M7", 693.432, 143.64], ["M7", 699.432, 143.64], ["M7", 705.432, 143.64], ["M7", 711.432, 143.64], ["M7", 717.432, 143.64], ["M7", 723.432, 143.64], ["M7", 729.432, 143.64], ["M7", 735.432, 143.64], ["M7", 741.432, 143.64], ["M7", 747.432, 143.64], ["M7", 753.432, 143.64], ["M7", 759.432, 143.64], ["M7", 765.432, 143.64], ["M7", 771.432, 143.64], ["M7", 777.432, 143.64], ["M7", 783.432, 143.64], ["M7", 789.432, 143.64], ["M7", 795.432, 143.64],
  ["M7", 3.432, 168.21], ["M7", 9.432, 168.21], ["M7", 15.432, 168.21], ["M7", 21.432, 168.21], ["M7", 27.432, 168.21], ["M7", 33.432, 168.21], ["M7", 39.432, 168.21], ["M7", 45.432, 168.21], ["M7", 51.432, 168.21], ["M7", 57.432, 168.21], ["M7", 63.432, 168.21], ["M7", 69.432, 168.21], ["M7", 75.432, 168.21], ["M7", 81.432, 168.21], ["M7", 87.432, 168.21], ["M7", 93.432, 168.21], ["M7", 99.432, 168.21], ["M7", 105.432, 168.21], ["M7", 111.432, 168.21], ["M7", 117.432, 168.21], ["M7", 123.432, 168.21], ["M7", 129.432, 168.21], ["M7", 135.432, 168.21], ["M7", 141.432, 168.21], ["M7", 147.432, 168.21], ["M7", 153.432, 168.21], ["M7", 159.432, 168.21], ["M7", 165.432, 168.21], ["M7", 171.432, 168.21], ["M7", 177.432, 168.21], ["M7", 183.432, 168.21], ["M7", 189.432, 168.21], ["M7", 195.432, 168.21], ["M7", 201.432, 168.21], ["M7", 207.432, 168.21], ["M7", 213.432, 168.21], ["M7", 219.432, 168.21], ["M7", 225.432, 168.21], ["M7", 231.432, 168.21], ["M7", 237.432, 168.21], ["M7", 243.432, 168.21], ["M7", 249.432, 168.21], ["M7", 255.432, 168.21], ["M7", 261.432, 168.21], ["M7", 267.432, 168.21], ["M7", 273.432, 168.21], ["M7", 279.432, 168.21], ["M7", 285.432, 168.21], ["M7", 291.432, 168.21], ["M7", 297.432, 168.21], ["M7", 303.432, 168.21], ["M7", 309.432, 168.21], ["M7", 315.432, 168.21], ["M7", 321.432, 168.21], ["M7", 327.432, 168.21], ["M7", 333.432, 168.21], ["M7", 339.432, 168.21], ["M7", 345.432, 168.21], ["M7", 351.432, 168.21], ["M7", 357.432, 168.21], ["M7", 363.432, 168.21], ["M7", 369.432, 168.21], ["M7", 375.432, 168.21], ["M7", 381.432, 168.21], ["M7", 387.432, 168.21], ["M7", 393.432, 168.21], ["M7", 399.432, 168.21], ["M7", 405.432, 168.21], ["M7", 411.432, 168.21], ["M7", 417.432, 168.21], ["M7", 423.432, 168.21], ["M7", 429.432, 168.21], ["M7", 435.432, 168.21], ["M7", 441.432, 168.21], ["M7", 447.432, 168.21], ["M7", 453.432, 168.21], ["M7", 459.432, 168.21], ["M7", 465.432, 168.21], ["M7", 471.432, 168.21], ["M7", 477.432, 168.21], ["M7", 483.432, 168.21], ["M7", 489.432, 168.21], ["M7", 495.432, 168.21], ["M7", 501.432, 168.21], ["M7", 507.432, 168.21], ["M7", 513.432, 168.21], ["M7", 519.432, 168.21], ["M7", 525.432, 168.21], ["M7", 531.432, 168.21], ["M7", 537.432, 168.21], ["M7", 543.432, 168.21], ["M7", 549.432, 168.21], ["M7", 555.432, 168.21], ["M7", 561.432, 168.21], ["M7", 567.432, 168.21], ["M7", 573.432, 168.21], ["M7", 579.432, 168.21], ["M7", 585.432, 168.21], ["M7", 591.432, 168.21], ["M7", 597.432, 168.21], ["M7", 603.432, 168.21], ["M7", 609.432, 168.21], ["M7", 615.432, 168.21], ["M7", 621.432, 168.21], ["M7", 627.432, 168.21], ["M7", 633.432, 168.21], ["M7", 639.432, 168.21], ["M7", 645.432, 168.21], ["M7", 651.432, 168.21], ["M7", 657.432, 168.21], ["M7", 663.432, 168.21], ["M7", 669.432, 168.21], ["M7", 675.432, 168.21], ["M7", 681.432, 168.21], ["M7", 687.432, 168.21], ["M7", 693.432, 168.21], ["M7", 699.432, 168.21], ["M7", 705.432, 168.21], ["M7", 711.432, 168.21], ["M7", 717.432, 168.21], ["M7", 723.432, 168.21], ["M7", 729.432, 168.21], ["M7", 735.432, 168.21], ["M7", 741.432, 168.21], ["M7", 747.432, 168.21], ["M7", 753.432, 168.21], ["M7", 759.432, 168.21], ["M7", 765.432, 168.21], ["M7", 771.432, 168.21], ["M7", 777.432, 168.21], ["M7", 783.432, 168.21], ["M7", 789.432, 168.21], ["M7", 795.432, 168.21],
]
VSS = [
  ["M7", 6.432, 20.79], ["M7", 12.432, 20.79], ["M7", 18.432, 20.79], ["M7", 24.432, 20.79], ["M7", 30.432, 20.79], ["M7", 36.432, 20.79], ["M7", 42.432, 20.79], ["M7", 48.432, 20.79], ["M7", 54.432, 20.79], ["M7", 60.432, 20.79], ["M7", 66.432, 20.79], ["M7", 72.432, 20.79], ["M7", 78.432, 20.79], ["M7", 84.432, 20.79], ["M7", 90.432, 20.79], ["M7", 96.432, 20.79], ["M7", 102.432, 20.79], ["M7", 108.432, 20.79], ["M7", 114.432, 20.79], ["M7", 120.432, 20.79], ["M7", 126.432, 20.79], ["M7", 132.432, 20.79], ["M7", 138.432, 20.79], ["M7", 144.432, 20.79], ["M7", 150.432, 20.79], ["M7", 156.432, 20.79], ["M7", 162.432, 20.79], ["M7", 168.432, 20.79], ["M7", 174.432, 20.79], ["M7", 180.432, 20.79], ["M7", 186.432, 20.79], ["M7", 192.432, 20.79], ["M7", 198.432, 20.79], ["M7", 204.432, 20.79], ["M7", 210.432, 20.79], ["M7", 216.432, 20.79], ["M7", 222.432, 20.79], ["M7", 228.432, 20.79], ["M7", 234.432, 20.79], ["M7", 240.432, 20.79], ["M7", 246.432, 20.79], ["M7", 252.432, 20.79], ["M7", 258.432, 20.79], ["M7", 264.432, 20.79], ["M7", 270.432, 20.79], ["M7", 276.432, 20.79], ["M7", 282.432, 20.79], ["M7", 288.432, 20.79], ["M7", 294.432, 20.79], ["M7", 300.432, 20.79], ["M7", 306.432, 20.79], ["M7", 312.432, 20.79], ["M7", 318.432, 20.79], ["M7", 324.432, 20.79], ["M7", 330.432, 20.79], ["M7", 336.432, 20.79], ["M7", 342.432, 20.79], ["M7", 348.432, 20.79], ["M7", 354.432, 20.79], ["M7", 360.432, 20.79], ["M7", 366.432, 20.79], ["M7", 372.432, 20.79], ["M7", 378.432, 20.79], ["M7", 384.432, 20.79], ["M7", 390.432, 20.79], ["M7", 396.432, 20.79], ["M7", 402.432, 20.79], ["M7", 408.432, 20.79], ["M7", 414.432, 20.79], ["M7", 420.432, 20.79], ["M7", 426.432, 20.79], ["M7", 432.432, 20.79], ["M7", 438.432, 20.79], ["M7", 444.432, 20.79], ["M7", 450.432, 20.79], ["M7", 456.432, 20.79], ["M7", 462.432, 20.79], ["M7", 468.432, 20.79], ["M7", 474.432, 20.79], ["M7", 480.432, 20.79], ["M7", 486.432, 20.79], ["M7", 492.432, 20.79], ["M7", 498.432, 20.79], ["M7", 504.432, 20.79], ["M7", 510.432, 20.79], ["M7", 516.432, 20.79], ["M7", 522.432, 20.79], ["M7", 528.432, 20.79], ["M7", 534.432, 20.79], ["M7", 540.432, 20.79], ["M7", 546.432, 20.79], ["M7", 552.432, 20.79], ["M7", 558.432, 20.79], ["M7", 564.432, 20.79], ["M7", 570.432, 20.79], ["M7", 576.432, 20.79], ["M7", 582.432, 20.79], ["M7", 588.432, 20.79], ["M7", 594.432, 20.79], ["M7", 600.432, 20.79], ["M7", 606.432, 20.79], ["M7", 612.432, 20.79], ["M7", 618.432, 20.79], ["M7", 624.432, 20.79], ["M7", 630.432, 20.79], ["M7", 636.432, 20.79], ["M7", 642.432, 20.79], ["M7", 648.432, 20.79], ["M7", 654.432, 20.79], ["M7", 660.432, 20.79], ["M7", 666.432, 20.79], ["M7", 672.432, 20.79], ["M7", 678.432, 20.79], ["M7", 684.432, 20.79], ["M7", 690.432, 20.79], ["M7", 696.432, 20.79], ["M7", 702.432, 20.79], ["M7", 708.432, 20.79], ["M7", 714.432, 20.79], ["M7", 720.432, 20.79], ["M7", 726.432, 20.79], ["M7", 732.432, 20.79], ["M7", 738.432, 20.79], ["M7", 744.432, 20.79], ["M7", 750.432, 20.79], ["M7", 756.432, 20.79], ["M7", 762.432, 20.79], ["M7", 768.432, 20.79], ["M7", 774.432, 20.79], ["M7", 780.432, 20.79], ["M7", 786.432, 20.79], ["M7", 792.432, 20.79], ["M7", 798.432, 20.79],
  ["M7", 6.432, 45.36], ["M7", 12.432, 45.36], ["M7", 18.432, 45.36], ["M7", 24.432, 45.36], ["M7", 30.432, 45.36], ["M7", 36.432, 45.36], ["M7", 42.432, 45.36], ["M7", 48.432, 45.36], ["M7", 54.432, 45.36], ["M7", 60.432, 45.36], ["M7", 66.432, 45.36], ["M7", 72.432, 45.36], ["M7", 78.432, 45.36], ["M7", 84.432, 45.36], ["M7", 90.432, 45.36], ["M7", 96.432, 45.36], ["M7", 102.432, 45.36], ["M7", 108.432, 45.36], ["M7", 114.432, 45.36], ["M7", 120.432, 45.36], ["M7", 126.432, 45.36], ["M7", 132.432, 45.36], ["M7", 138.432, 45.36], ["M7", 144.432, 45.36], ["M7", 150.432, 45.36], ["M7", 156.432, 45.36], ["M7", 162.432, 45.36], ["M7", 168.432, 45.36], ["M7", 174.432, 45.36], ["M7", 180.432, 45.36], ["M7", 186.432, 45.36], ["M7", 192.432, 45.36], ["M7", 198.432, 45.36], ["M7", 204.432, 45.36], ["M7", 210.432, 45.36], ["M7", 216.432, 45.36], ["M7", 222.432, 45.36], ["M7", 228.432, 45.36], ["M7", 234.432, 45.36], ["M7", 240.432, 45.36], ["M7", 246.432, 45.36], ["M7", 252.432, 45.36], ["M7", 258.432, 45.36], ["M7", 264.432, 45.36], ["M7", 270.432, 45.36], ["M7", 276.432, 45.36], ["M7", 282.432, 45.36], ["M7", 288.432, 45.36], ["M7", 294.432, 45.36], ["M7", 300.432, 45.36], ["M7", 306.432, 45.36], ["M7", 312.432, 45.36], ["M7", 318.432, 45.36], ["M7", 324.432, 45.36], ["M7", 330.432, 45.36], ["M7", 336.432, 45.36], ["M7", 342.432, 45.36], ["M7", 348.432, 45.36], ["M7", 354.432, 45.36], ["M7", 360.432, 45.36], ["M7", 366.432, 45.36], ["M7", 372.432, 45.36], ["M7", 378.432, 45.36], ["M7", 384.432, 45.36], ["M7", 390.432, 45.36], ["M7", 396.432, 45.36], ["M7", 402.432, 45.36], ["M7", 408.432, 45.36], ["M7", 414.432, 45.36], ["M7", 420.432, 45.36], ["M7", 426.432, 45.36], ["M7", 432.432, 45.36], ["M7", 438.432, 45.36], ["M7", 444.432, 45.36], ["M7", 450.432, 45.36], ["M7", 456.432, 45.36], ["M7", 462.432, 45.36], ["M7", 468.432, 45.36], ["M7", 474.432, 45.36], ["M7", 480.432, 45.36], ["M7", 486.432, 45.36], ["M7", 492.432, 45.36], ["M7", 498.432, 45.36], ["M7", 504.432, 45.36], ["M7", 510.432, 45.36], ["M7", 516.432, 45.36], ["M7", 522.432, 45.36], ["M7", 528.432, 45.36], ["M7", 534.432, 45.36], ["M7", 540.432, 45.36], ["M7", 546.432, 45.36], ["M7", 552.432, 45.36], ["M7", 558.432, 45.36], ["M7", 564.432, 45.36], ["M7", 570.432, 45.36], ["M7", 576.432, 45.36], ["M7", 582.432, 45.36], ["M7", 588.432, 45.36], ["M7", 594.432, 45.36], ["M7", 600.432, 45.36], ["M7", 606.432, 45.36], ["M7", 612.432, 45.36], ["M7", 618.432, 45.36], ["M7", 624.432, 45.36], ["M7", 630.432, 45.36], ["M7", 636.432, 45.36], ["M7", 642.432, 45.36], ["M7", 648.432, 45.36], ["M7", 654.432, 45.36], ["M7", 660.432, 45.36], ["M7", 666.432, 45.36], ["M7", 672.432, 45.36], ["M7", 678.432, 45.36], ["M7", 684.432, 45.36], ["M7", 690.432, 45.36], ["M7", 696.432, 45.36], ["M7", 702.432, 45.36], ["M7", 708.432, 45.36], ["M7", 714.432, 45.36], ["M7", 720.432, 45.36], ["M7", 726.432, 45.36], ["M7", 732.432, 45.36], ["M7", 738.432, 45.36], ["M7", 744.432, 45.36], ["M7", 750.432, 45.36], ["M7", 756.432, 45.36], ["M7", 762.432, 45.36], ["M7", 768.432, 45.36], ["M7", 774.432, 45.36], ["M7", 780.432, 45.36], ["M7", 786.432, 45.36], ["M7", 792.432, 45.36], ["M7", 798.432, 45.36],
  ["M7", 6.432, 69.93], ["M7", 12.432, 69.93], ["M7", 18.432, 69.93], ["M7", 24.432, 69.93], ["M7", 30.432, 69.93], ["M7", 36.432, 69.93], ["M7", 42.432, 69.93], ["M7", 48.432, 69.93], ["M7", 54.432, 69.93], ["M7", 60.432, 69.93], ["M7", 66.432, 69.93], ["M7", 72.432, 69.93], ["M7", 78.432, 69.93], ["M7", 84.432, 69.93], ["M7", 90.432, 69.93], ["M7", 96.432, 69.93], ["M7", 102.432, 69.93], ["M7", 108.432, 69.93], ["M7", 114.432, 69.93], ["M7", 120.432, 69.93], ["M7", 126.432, 69.93], ["M7", 132.432, 69.93], ["M7", 138.432, 69.93], ["M7", 144.432, 69.93], ["M7", 150.432, 69.93], ["M7", 156.432, 69.93], ["M7", 162.432, 69.93], ["M7", 168.432, 69.93], ["M7", 174.432, 69.93], ["M7", 180.432, 69.93], ["M7", 186.432, 69.93], ["M7", 192.432, 69.93], ["M7", 198.432, 69.93], ["M7", 204.432, 69.93], ["M7", 210.432, 69.93], ["M7", 216.432, 69.93], ["M7", 222.432, 69.93], ["M7", 228.432, 69.93], ["M7", 234.432, 69.93], ["M7", 240.432, 69.93], ["M7", 246.432, 69.93], ["M7", 252.432, 69.93], ["M7", 258.432, 69.93], ["M7", 264.432, 69.93], ["M7", 270.432, 69.93], ["M7", 276.432, 69.93], ["M7", 282.432, 69.93], ["M7", 288.432, 69.93], ["M7", 294.432, 69.93], ["M7", 300.432, 69.93], ["M7", 306.432, 69.93], ["M7", 312.432, 69.93], ["M7", 318.432, 69.93], ["M7", 324.432, 69.93], ["M7", 330.432, 69.93], ["M7", 336.432, 69.93], ["M7", 342.432, 69.93], ["M7", 348.432, 69.93], ["M7", 354.432, 69.93], ["M7", 360.432, 69.93], ["M7", 366.432, 69.93], ["M7", 372.432, 69.93], ["M7", 378.432, 69.93], ["M7", 384.432, 69.93], ["M7", 390.432, 69.93], ["M7", 396.432, 69.93], ["M7", 402.432, 69.93], ["M7", 408.432, 69.93], ["M7", 414.432, 69.93], ["M7", 420.432, 69.93], ["M7", 426.432, 69.93], ["M7", 432.432, 69.93], ["M7", 438.432, 69.93], ["M7", 444.432, 69.93], ["M7", 450.432, 69.93], ["M7", 456.432, 69.93], ["M7", 462.432, 69.93], ["M7", 468.432, 69.93], ["M7", 474.432, 69.93], ["M7", 480.432, 69.93], ["M7", 486.432, 69.93], ["M7", 492.432, 69.93], ["M7", 498.432, 69.93], ["M7", 504.432, 69.93], ["M7", 510.432, 69.93], ["M7", 516.432, 69.93], ["M7", 522.432, 69.93], ["M7", 528.432, 69.93], ["M7", 534.432, 69.93], ["M7", 540.432, 69.93], ["M7", 546.432, 69.93], ["M7", 552.432, 69.93], ["M7", 558.432, 69.93], ["M7", 564.432, 69.93], ["M7", 570.432, 69.93], ["M7", 576.432, 69.93], ["M7", 582.432, 69.93], ["M7", 588.432, 69.93], ["M7", 594.432, 69.93], ["M7", 600.432, 69.93], ["M7", 606.432, 69.93], ["M7", 612.432, 69.93], ["M7", 618.432, 69.93], ["M7", 624.432, 69.93], ["M7", 630.432, 69.93], ["M7", 636.432, 69.93], ["M7", 642.432, 69.93], ["M7", 648.432, 69.93], ["M7", 654.432, 69.93], ["M7", 660.432, 69.93], ["M7", 666.432, 69.93], ["M7", 672.432, 69.93], ["M7", 678.432, 69.93], ["M7", 684.432, 69.93], ["M7", 690.432, 69.93], ["M7", 696.432, 69.93], ["M7", 702.432, 69.93], ["M7", 708.432, 69.93], ["M7", 714.432, 69.93], ["M7", 720.432, 69.93], ["M7", 726.432, 69.93], ["M7", 732.432, 69.93], ["M7", 738.432, 69.93], ["M7", 744.432, 69.93], ["M7", 750.432, 69.93], ["M7", 756.432, 69.93], ["M7", 762.432, 69.93], ["M7", 768.432, 69.93], ["M7", 774.432, 69.93], ["M7", 780.432, 69.93], ["M7", 786.432, 69.93], ["M7", 792.432, 69.93], ["M7", 798.432, 69.93],
  ["M7", 6.432, 94.5], ["M7", 12.432, 94.5], ["M7", 18.432, 94.5], ["M7", 24.432, 94.5], ["M7", 30.432, 94.5], ["M7", 36.432, 94.5], ["M7", 42.432, 94.5], ["M7", 48.432, 94.5], ["M7", 54.432, 94.5], ["M7", 60.432, 94.5], ["M7", 66.432, 94.5], ["M7", 72.432, 94.5], ["M7", 78.432, 94.5], ["M7", 84.432, 94.5], ["M7", 90.432, 94.5], ["M7", 96.432, 94.5], ["M7", 102.432, 94.5], ["M7", 108.432, 94.5], ["M7", 114.432, 94.5], ["M7", 120.432, 94.5], ["M7", 126.432, 94.5], ["M7", 132.432, 94.5], ["M7", 138.432, 94.5], ["M7", 144.432, 94.5], ["M7", 150.432, 94.5], ["M7", 156.432, 94.5], ["M7", 162.432, 94.5], ["M7", 168.432, 94.5], ["M7", 174.432, 94.5], ["M7", 180.432, 94.5], ["M7", 186.432, 94.5], ["M7", 192.432, 94.5], ["M7", 198.432, 94.5], ["M7", 204.432, 94.5], ["M7", 210.432, 94.5], ["M7", 216.432, 94.5], ["M7", 222.432, 94.5], ["M7", 228.432, 94.5], ["M7", 234.432, 94.5], ["M7", 240.432, 94.5], ["M7", 246.432, 94.5], ["M7", 252.432, 94.5], ["M7", 258.432, 94.5], ["M7", 264.432, 94.5], ["M7", 270.432, 94.5], ["M7", 276.432, 94.5], ["M7", 282.432, 94.5], ["M7", 288.432, 94.5], ["M7", 294.432, 94.5], ["M7", 300.432, 94.5], ["M7", 306.432, 94.5], ["M7", 312.432, 94.5], ["M7", 318.432, 94.5], ["M7", 324.432, 94.5], ["M7", 330.432, 94.5], ["M7", 336.432, 94.5], ["M7", 342.432, 94.5], ["M7", 348.432, 94.5], ["M7", 354.432, 94.5], ["M7", 360.432, 94.5], ["M7", 366.432, 94.5], ["M7", 372.432, 94.5], ["M7", 378.432, 94.5], ["M7", 384.432, 94.5], ["M7", 390.432, 94.5], ["M7", 396.432, 94.5], ["M7", 402.432, 94.5], ["M7", 408.432, 94.5], ["M7", 414.432, 94.5], ["M7", 420.432, 94.5], ["M7", 426.432, 94.5], ["M7", 432.432, 94.5], ["M7", 438.432, 94.5], ["M7", 444.432, 94.5], ["M7", 450.432, 94.5], ["M7", 456.432, 94.5], ["M7", 462.432, 94.5], ["M7", 468.432, 94.5], ["M7", 474.432, 94.5], ["M7", 480.432, 94.5], ["M7", 486.432, 94.5], ["M7", 492.432, 94.5], ["M7", 498.432, 94.5], ["M7", 504.432, 94.5], ["M7", 510.432, 94.5], ["M7", 516.432, 94.5], ["M7", 522.432, 94.5], ["M7", 528.432, 94.5], ["M7", 534.432, 94.5], ["M7", 540.432, 94.5], ["M7", 546.432, 94.5], ["M7", 552.432, 94.5], ["M7", 558.432, 94.5], ["M7", 564.432, 94.5], ["M7", 570.432, 94.5], ["M7", 576.432, 94.5], ["M7", 582.432, 94.5], ["M7", 588.432, 94.5], ["M7", 594.432, 94.5], ["M7", 600.432, 94.5], ["M7", 606.432, 94.5], ["M7", 612.432, 94.5], ["M7", 618.432, 94.5], ["M7", 624.432, 94.5], ["M7", 630.432, 94.5], ["M7", 636.432, 94.5], ["M7", 642.432, 94.5], ["M7", 648.432, 94.5], ["M7", 654.432, 94.5], ["M7", 660.432, 94.5], ["M7", 666.432, 94.5], ["M7", 672.432, 94.5], ["M7", 678.432, 94.5], ["M7", 684.432, 94.5], ["M7", 690.432, 94.5], ["M7", 696.432, 94.5], ["M7", 702.432, 94.5], ["M7", 708.432, 94.5], ["M7", 714.432, 94.5], ["M7", 720.432, 94.5], ["M7", 726.432, 94.5], ["M7", 732.432, 94.5], ["M7", 738.432, 94.5], ["M7", 744.432, 94.5], ["M7", 750.432, 94.5], ["M7", 756.432, 94.5], ["M7", 762.432, 94.5], ["M7", 768.432, 94.5], ["M7", 774.432, 94.5], ["M7", 780.432, 94.5], ["M7", 786.432, 94.5], ["M7", 792.432, 94.5], ["M7", 798.432, 94.5],
  ["M7", 6.432, 119.07], ["M7", 12.432, 119.07], ["M7", 18.432, 119.07], ["M7", 24.432, 119.07], ["M7", 30.432, 119.07], ["M7", 36.432, 119.07], ["M7", 42.432, 119.07], ["M7", 48.432, 119.07], ["M7", 54.432, 119.07], ["M7", 60.432, 119.07], ["M7", 66.432, 119.07], ["M7", 72.432, 119.07], ["M7", 78.432, 119.07], ["M7", 84.432, 119.07], ["M7", 90.432, 119.07], ["M7", 96.432, 119.07], ["M7", 102.432, 119.07], ["M7", 108.432, 119.07], ["M7", 114.432, 119.07], ["M7", 120.432, 119.07], ["M7", 126.432, 119.07], ["M7", 132.432, 119.07], ["M7", 138.432, 119.07], ["M7", 144.432, 119.07], ["M7", 150.432, 119.07], ["M7", 156.432, 119.07], ["M7", 162.432, 119.07], ["M7", 168.432, 119.07], ["M7", 174.432, 119.07], ["M7", 180.432, 119.07], ["M7", 186.432, 119.07], ["M7", 192.432, 119.07], ["M7", 198.432, 119.07], ["M7", 204.432, 119.07], ["M7", 210.432, 119.07], ["M7", 216.432, 119.07], ["M7", 222.432, 119.07], ["M7", 228.432, 119.07], ["M7", 234.432, 119.07], ["M7", 240.432, 119.07], ["M7", 246.432, 119.07], ["M7", 252.432, 119.07], ["M7", 258.432, 119.07], ["M7", 264.432, 119.07], ["M7", 270.432, 119.07], ["M7", 276.432, 119.07], ["M7", 282.432, 119.07], ["M7", 288.432, 119.07], ["M7", 294.432, 119.07], ["M7", 300.432, 119.07], ["M7", 306.432, 119.07], ["M7", 312.432, 119.07], ["M7", 318.432, 119.07], ["M7", 324.432, 119.07], ["M7", 330.432, 119.07], ["M7", 336.432, 119.07], ["M7", 342.432, 119.07], ["M7", 348.432, 119.07], ["M7", 354.432, 119.07], ["M7", 360.432, 119.07], ["M7", 366.432, 119.07], ["M7", 372.432, 119.07], ["M7", 378.432, 119.07], ["M7", 384.432, 119.07], ["M7", 390.432, 119.07], ["M7", 396.432, 119.07], ["M7", 402.432, 119.07], ["M7", 408.432, 119.07], ["M7", 414.432, 119.07], ["M7", 420.432, 119.07], ["M7", 426.432, 119.07], ["M7", 432.432, 119.07], ["M7", 438.432, 119.07], ["M7", 444.432, 119.07], ["M7", 450.432, 119.07], ["M7", 456.432, 119.07], ["M7", 462.432, 119.07], ["M7", 468.432, 119.07], ["M7", 474.432, 119.07], ["M7", 480.432, 119.07], ["M7", 486.432, 119.07], ["M7", 492.432, 119.07], ["M7", 498.432, 119.07], ["M7", 504.432, 119.07], ["M7", 510.432, 119.07], ["M7", 516.432, 119.07], ["M7", 522.432, 119.07], ["M7", 528.432, 119.07], ["M7", 534.432, 119.07], ["M7", 540.432, 119.07], ["M7", 546.432, 119.07], ["M7", 552.432, 119.07], ["M7", 558.432, 119.07], ["M7", 564.432, 119.07], ["M7", 570.432, 119.07], ["M7", 576.432, 119.07], ["M7", 582.432, 119.07], ["M7", 588.432, 119.07], ["M7", 594.432, 119.07], ["M7", 600.432, 119.07], ["M7", 606.432, 119.07], ["M7", 612.432, 119.07], ["M7", 618.432, 119.07], ["M7", 624.432, 119.07], ["M7", 630.432, 119.07], ["M7", 636.432, 119.07], ["M7", 642.432, 119.07], ["M7", 648.432, 119.07], ["M7", 654.432, 119.07], ["M7", 660.432, 119.07], ["M7", 666.432, 119.07], ["M7", 672.432, 119.07], ["M7", 678.432, 119.07], ["M7", 684.432, 119.07], ["M7", 690.432, 119.07], ["M7", 696.432, 119.07], ["M7", 702.432, 119.07], ["M7", 708.432, 119.07], ["M7", 714.432, 119.07], ["M7", 720.432, 119.07], ["M7", 726.432, 119.07], ["M7", 732.432, 119.07], ["M7", 738.432, 119.07], ["M7", 744.432, 119.07], ["M7", 750.432, 119.07], ["M7", 756.432, 119.07], ["M7", 762.432, 119.07], ["M7", 768.432, 119.07], ["M7", 774.432, 119.07], ["M7", 780.432, 119.07], ["M7", 786.432, 119.07], ["M7", 792.432, 119.07], ["M7", 798.432, 119.07],
  ["M7", 6.432, 143.64], ["M7", 12.432, 143.64], ["M7", 18.432, 143.64], ["M7", 24.432, 143.64], ["M7", 30.432, 143.64], ["M7", 36.432, 143.64], ["M7", 42.432, 143.64], ["M7", 48.432, 143.64], ["M7", 54.432, 143.64], ["M7", 60.432, 143.64], ["M7", 66.432, 143.64], ["M7", 72.432, 143.64], ["M7", 78.432, 143.64], ["M7", 84.432, 143.64], ["M7", 90.432, 143.64], ["M7", 96.432, 143.64], ["M7", 102.432, 143.64], ["M7", 108.432, 143.64], ["M7", 114.432, 143.64], ["M7", 120.432, 143.64], ["M7", 126.432, 143.64], ["M7", 132.432, 143.64], ["M7", 138.432, 143.64], ["M7", 144.432, 143.64], ["M7", 150.432, 143.64], ["M7", 156.432, 143.64], ["M7", 162.432, 143.64], ["M7", 168.432, 143.64], ["M7", 174.432, 143.64], ["M7", 180.432, 143.64], ["M7", 186.432, 143.64], ["M7", 192.432, 143.64], ["M7", 198.432, 143.64], ["M7", 204.432, 143.64], ["M7", 210.432, 143.64], ["M7", 216.432, 143.64], ["M7", 222.432, 143.64], ["M7", 228.432, 143.64], ["M7", 234.432, 143.64], ["M7", 240.432, 143.64], ["M7", 246.432, 143.64], ["M7", 252.432, 143.64], ["M7", 258.432, 143.64], ["M7", 264.432, 143.64], ["M7", 270.432, 143.64], ["M7", 276.432, 143.64], ["M7", 282.432, 143.64], ["M7", 288.432, 143.64], ["M7", 294.432, 143.64], ["M7", 300.432, 143.64], ["M7", 306.432, 143.64], ["M7", 312.432, 143.64], ["M7", 318.432, 143.64], ["M7", 324.432, 143.64], ["M7", 330.432, 143.64], ["M7", 336.432, 143.64], ["M7", 342.432, 143.64], ["M7", 348.432, 143.64], ["M7", 354.432, 143.64], ["M7", 360.432, 143.64], ["M7", 366.432, 143.64], ["M7", 372.432, 143.64], ["M7", 378.432, 143.64], ["M7", 384.432, 143.64], ["M7", 390.432, 143.64], ["M7", 396.432, 143.64], ["M7", 402.432, 143.64], ["M7", 408.432, 143.64], ["M7", 414.432, 143.64], ["M7", 420.432, 143.64], ["M7", 426.432, 143.64], ["M7", 432.432, 143.64], ["M7", 438.432, 143.64], ["M7", 444.432, 143.64], ["M7", 450.432, 143.64], ["M7", 456.432, 143.64], ["M7", 462.432, 143.64], ["M7", 468.432, 143.64], ["M7", 474.432, 143.64], ["M7", 480.432, 143.64], ["M7", 486.432, 143.64], ["M7", 492.432, 143.64], ["M7", 498.432, 143.64], ["M7", 504.432, 143.64], ["M7", 510.432, 143.64], ["M7", 516.432, 143.64], ["M7", 522.432, 143.64], ["M7", 528.432, 143.64], ["M7", 534.432, 143.64], ["M7", 540.432, 143.64], ["M7", 546.432, 143.64], ["M7", 552.432, 143.64], ["M7", 558.432, 143.64], ["M7", 564.432, 143.64], ["M7", 570.432, 143.64], ["M7", 576.432, 143.64], ["M7", 582.432, 143.64], ["M7", 588.432, 143.64], ["M7", 594.432, 143.64], ["M7", 600.432, 143.64], ["M7", 606.432, 143.64], ["M7", 612.432, 143.64], ["M7", 618.432, 143.64], ["M7", 624.432, 143.64], ["M7", 630.432, 143.64], ["M7", 636.432, 143.64], ["M7", 642.432, 143.64], ["M7", 648.432, 143.64], ["M7", 654.432, 143.64], ["M7", 660.432, 143.64], ["M7", 666.432, 143.64], ["M7", 672.432, 143.64], ["M7", 678.432, 143.64], ["M7", 684.432, 143.64], ["M7", 690.432, 143.64], ["M7", 696.432, 143.64], ["M7", 702.432, 143.64], ["M7", 708.432, 143.64], ["M7", 714.432, 143.64], ["M7", 720.432, 143.64], ["M7", 726.432, 143.64], ["M7", 732.432, 143.64], ["M7", 738.432, 143.64], ["M7", 744.432, 143.64], ["M7", 750.432, 143.64], ["M7", 756.432, 143.64], ["M7", 762.432, 143.64], ["M7", 768.432, 143.64], ["M7", 774.432, 143.64], ["M7", 780.432, 143.64], ["M7", 786.432, 143.64], ["M7", 792.432, 143.64], ["M7", 798.432, 143.64],
  ["M7", 6.432, 168.21], ["M7", 12.432, 168.21], ["M7", 18.432, 168.21], ["M7", 24.432, 168.21], ["M7", 30.432, 168.21], ["M7", 36.432, 168.21], ["M7", 42.432, 168.21], ["M7", 48.432, 168.21], ["M7", 54.432, 168.21], ["M7", 60.432, 168.21], ["M7", 66.432, 168.21], ["M7", 72.432, 168.21], ["M7", 78.432, 168.21], ["M7", 84.432, 168.21], ["M7", 90.432, 168.21], ["M7", 96.432, 168.21], ["M7", 102.432, 168.21], ["M7", 108.432, 168.21], ["M7", 114.432, 168.21], ["M7", 120.432, 168.21], ["M7", 126.432, 168.21], ["M7", 132.432, 168.21], ["M7", 138.432, 168.21], ["M7", 144.432, 168.21], ["M7", 150.432, 168.21], ["M7", 156.432, 168.21], ["M7", 162.432, 168.21], ["M7", 168.432, 168.21], ["M7", 174.432, 168.21], ["M7", 180.432, 168.21], ["M7", 186.432, 168.21], ["M7", 192.432, 168.21], ["M7", 198.432, 168.21], ["M7", 204.432, 168.21], ["M7", 210.432, 168.21], ["M7", 216.432, 168.21], ["M7", 222.432, 168.21], ["M7", 228.432, 168.21], ["M7", 234.432, 168.21], ["M7", 240.432, 168.21], ["M7", 246.432, 168.21], ["M7", 252.432, 168.21], ["M7", 258.432, 168.21], ["M7", 264.432, 168.21], ["M7", 270.432, 168.21], ["M7", 276.432, 168.21], ["M7", 282.432, 168.21], ["M7", 288.432, 168.21], ["M7", 294.432, 168.21], ["M7", 300.432, 168.21], ["M7", 306.432, 168.21], ["M7", 312.432, 168.21], ["M7", 318.432, 168.21], ["M7", 324.432, 168.21], ["M7", 330.432, 168.21], ["M7", 336.432, 168.21], ["M7", 342.432, 168.21], ["M7", 348.432, 168.21], ["M7", 354.432, 168.21], ["M7", 360.432, 168.21], ["M7", 366.432, 168.21], ["M7", 372.432, 168.21], ["M7", 378.432, 168.21], ["M7", 384.432, 168.21], ["M7", 390.432, 168.21], ["M7", 396.432, 168.21], ["M7", 402.432, 168.21], ["M7", 408.432, 168.21], ["M7", 414.432, 168.21], ["M7", 420.432, 168.21], ["M7", 426.432, 168.21], ["M7", 432.432, 168.21], ["M7", 438.432, 168.21], ["M7", 444.432, 168.21], ["M7", 450.432, 168.21], ["M7", 456.432, 168.21], ["M7", 462.432, 168.21], ["M7", 468.432, 168.21], ["M7", 474.432, 168.21], ["M7", 480.432, 168.21], ["M7", 486.432, 168.21], ["M7", 492.432, 168.21], ["M7", 498.432, 168.21], ["M7", 504.432, 168.21], ["M7", 510.432, 168.21], ["M7", 516.432, 168.21], ["M7", 522.432, 168.21], ["M7", 528.432, 168.21], ["M7", 534.432, 168.21], ["M7", 540.432, 168.21], ["M7", 546.432, 168.21], ["M7", 552.432, 168.21], ["M7", 558.432, 168.21], ["M7", 564.432, 168.21], ["M7", 570.432, 168.21], ["M7", 576.432, 168.21], ["M7", 582.432, 168.21], ["M7", 588.432, 168.21], ["M7", 594.432, 168.21], ["M7", 600.432, 168.21], ["M7", 606.432, 168.21], ["M7", 612.432, 168.21], ["M7", 618.432, 168.21], ["M7", 624.432, 168.21], ["M7", 630.432, 168.21], ["M7", 636.432, 168.21], ["M7", 642.432, 168.21], ["M7", 648.432, 168.21], ["M7", 654.432, 168.21], ["M7", 660.432, 168.21], ["M7", 666.432, 168.21], ["M7", 672.432, 168.21], ["M7", 678.432, 168.21], ["M7", 684.432, 168.21], ["M7", 690.432, 168.21], ["M7", 696.432, 168.21], ["M7", 702.432, 168.21], ["M7", 708.432, 168.21], ["M7", 714.432, 168.21], ["M7", 720.432, 168.21], ["M7", 726.432, 168.21], ["M7", 732.432, 168.21], ["M7", 738.432, 168.21], ["M7", 744.432, 168.21], ["M7", 750.432, 168.21], ["M7", 756.432, 168.21], ["M7", 762.432, 168.21], ["M7", 768.432, 168.21], ["M7", 774.432, 168.21], ["M7", 780.432, 168.21], ["M7", 786.432, 168.21], ["M7", 792.432, 168.21], ["M7", 798.432, 168.21],
]
