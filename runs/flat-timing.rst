===========================================
First flat timing and the partition budgets
===========================================

Flat timing joins both levels in one OpenSTA session (``make flat-timing``): the top's netlist
with the eight partitions as instances of one partition netlist, the top's parasitics, and the
partition's parasitics read once for each instance with ``read_spef -path``. It judges all eight
contexts from one partition database, per instance and per port group, in each mode and corner.

The first run (below, first tables) used the routed partition after the ECO of run 12 (extracted) and the top's clock-tree database of
run 14 (parasitics estimated from placement, clocks propagated), in the ``func`` mode at SS. The
top has no routed database yet, so these figures are estimates, and the rebudget that the
specification asks for, from flat timing with extracted parasitics at both levels, has not been
made. The budgets below are still the first set.

======  ======  ===============  ==============  ========================  =======================
mode    corner  worst setup      worst hold      partition inside, setup   partition inside, hold
                (ps)             (ps)            (ps)                      (ps)
======  ======  ===============  ==============  ========================  =======================
func    SS      -419.8           -369.1          +62.2                     +22.6
func    FF      -321.4           -233.6          +422.4                    +2.8
shift   SS      +731.1           -369.1          --                        --
shift   FF      +799.2           -233.6          --                        --
======  ======  ===============  ==============  ========================  =======================

The worst hold in both modes lies in the top alone, on paths from ``scan_in`` pins into the top's
own registers, which the top's hold repair did not finish (run 14 left 1,671 endpoints failing at
FF). Inside the partition, every instance has exactly the partition's own slack, as one database
should give.

Budgets
=======

The first set gave the decoder inputs 424 ps and every spine-side port 470.59 ps. The rebudget
from the first extracted flat timing (run 22) is recorded in runs/rebudget.rst, and the
partition's constraints now carry its set.

Worst flat slack per instance
=============================

Setup / hold in ps at SS, through each port group at the loads across the boundary, ``func`` mode.
The hold figures here are at SS. Inside the partition every instance has the same slack, +62.2 ps
setup and +22.6 ps hold, which is the partition's own figure.

========  ==============  ==============  ==============  ==============  ==============  ==============
instance  decoder         grant           egress          register        scan            reset
========  ==============  ==============  ==============  ==============  ==============  ==============
u_port0   20.8 / 43.1     128.5 / 141.5   259.5 / -15.3   261.4 / 134.4   9.2 / 108.7     -85.9 / 656.9
u_port1   112.4 / -43.2   430.1 / 73.5    193.3 / 54.2    410.3 / 85.2    -78.9 / 119.2   259.7 / 376.0
u_port2   61.4 / -2.7     457.6 / 122.6   -12.3 / 6.9     434.2 / 98.1    -419.8 / 261.4  222.1 / 408.2
u_port3   28.8 / -15.3    2.6 / 207.1     388.6 / -2.4    169.5 / 228.0   -385.9 / 407.9  143.2 / 475.2
u_port4   23.0 / 56.0     96.0 / 171.3    32.0 / -13.7    234.9 / 103.4   -18.5 / 112.6   -113.5 / 687.1
u_port5   45.0 / 1.5      366.5 / 116.7   231.1 / -5.1    408.8 / 49.8    -56.8 / 158.3   220.2 / 420.0
u_port6   39.9 / 1.5      437.6 / 148.9   -62.3 / -1.3    431.3 / 73.4    -395.4 / 261.8  199.9 / 433.4
u_port7   40.4 / -14.6    2.6 / 208.0     384.5 / 0.3     167.1 / 231.9   -396.5 / 411.6  137.9 / 479.8
========  ==============  ==============  ==============  ==============  ==============  ==============

The late clock arrival at each instance's port registers, against the spine registers they meet,
differed by -62.5 ps (``u_port3``) to +148.3 ps (``u_port6``). The partition's insertion delay was
209 ps in every instance.

What the figures say
====================

* Scan misses most, in ``func``: the partitions' ``scan_in`` and ``scan_out`` run straight to the
  west pins, up to 700 um, against the 470.59 ps scan budget. These ports carry no function in
  that mode, so a budget change is not the fix. The choice is between pins for the chains nearer
  the partitions and timing the scan ports in ``shift`` alone, which needs its written proof.
* The reset from the spine misses by up to 114 ps in ``u_port0`` and ``u_port4``, and egress by up
  to 62 ps in ``u_port6``. The top's placement has not been repaired with propagated clocks, so
  these belong to the top's own clock balance (up to 148 ps apart) as much as to the budget.
* The decoder inputs miss hold by up to 43 ps at SS, at the top's input buffers, which the top's
  hold repair has not yet treated with the tree in place.
* The top's own worst path (-231.5 ps) ends at a clock-gate enable of a merge receive FIFO.

The annotation check failed too: 1,364 drivers were only partly annotated, because the top's
parasitics were estimated rather than extracted.

Extracted flat timing
=====================

Both levels extracted, clocks propagated, in every mode and corner (``make flat-timing``). The
partition is the routed database of run 12 in every case. Worst slack in ps:

=======  ======  ===============  ==============  ===========================================
top      mode    setup SS / FF    hold SS / FF    worst place
=======  ======  ===============  ==============  ===========================================
run 22   func    -1,165.4 / --    -377.4 / --     merge output register (setup), AXI bridge
run 23   func    -694.6 / -335.9  -192.1 / -287.4 merge output register (setup), register bus
run 23   shift   +506.4 / +627.7  -192.1 / -287.4 register bus (hold)
=======  ======  ===============  ==============  ===========================================

Run 23 per instance in ``func`` at SS. Setup and hold count the endpoints in the instance and
the top endpoints whose worst path starts there. Inside the partition every instance keeps the
partition's own +62.2 ps setup and +22.5 ps hold.

========  ==========  ==========  =====================================================
instance  setup (ps)  hold (ps)   worst setup endpoint
========  ==========  ==========  =====================================================
u_port0   -215.7      -76.5       ``port_rst_n`` (reset from the spine)
u_port1   -2.8        -161.4      ``port_rst_n``
u_port2   +9.1        -176.8      --
u_port3   -145.9      -77.7       ``in_grant_start[4]``
u_port4   -218.3      -116.8      ``port_rst_n``
u_port5   -3.0        -157.5      ``port_rst_n``
u_port6   +8.1        -180.1      --
u_port7   -147.8      -75.1       ``in_grant_start[4]``
========  ==========  ==========  =====================================================

The hold misses at the instances lie in the top, in the merges' receive FIFOs and the register
bus's return registers, which capture the partitions' outputs. The partitions' port registers are
clocked 147 to 208 ps before the spine registers that they meet (late arrivals at SS: 761 to 863
ps against 940 to 1,070 ps), because the trunk's routed detours delay the spine registers more
than the partition pins. Shift mode meets setup everywhere and misses hold at the same places as ``func``.

The tables are in build/flat/ of the run (``func_SS.txt`` and the others).


Flat timing of run 28's partition and run 32's routed top
=========================================================

``make flat-timing`` on run 28's routed partition and run 32's routed top before its ECO, both
extracted, clocks propagated, ``func`` mode. Each instance's figure is the worst endpoint in it and
of the top endpoints whose worst path starts there; the top's row is its own paths.

========  ==============  ==============  ==============  ==============
instance  setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
========  ==============  ==============  ==============  ==============
u_port0   +37.0           -3.9            +311.6          -13.3
u_port1   +37.1           -29.0           +322.6          -8.4
u_port2   +37.1           -11.5           +308.6          -9.1
u_port3   +30.6           +5.9            +301.7          -11.1
u_port4   +37.0           +13.7           +313.5          -15.3
u_port5   +37.1           -23.3           +321.6          -21.4
u_port6   +37.1           -11.4           +308.7          -32.5
u_port7   +31.1           -15.0           +301.4          -23.2
top       -115.0          -69.7           +77.4           -84.9
========  ==============  ==============  ==============  ==============

Inside the partition every instance keeps +37.0 ps of setup at SS and misses hold by 0.3 ps at FF
(the grant checker's scan input that sign-off of the partition alone reads at -1.2 ps). Every
instance meets setup across its boundary; hold misses across ``egress_out`` by 3.9 to 32.5 ps,
into the merges' receive FIFOs. The top misses setup by 115.0 ps in the register bus
(``u_axi_regs.s_axi_rdata[9]``) and hold by 84.9 ps at FF at a scan input of the distributor
(``u_distributor.west_grant_channel``). Shift mode meets setup (+823.4 ps at SS) and misses hold
at the same places. ``make targets`` on the same databases reads the partitions' port registers
107 to 126 ps before the spine registers that they meet at SS (89.1 ps at FF at ``u_port7``):
the partition pins stayed balanced to the latest clock-gate branch (top-clock.rst). No rebudget
figure is taken from this run, since it is not the closing one. The tables are in build/flat/
(``func_SS.txt`` and the others).

Flat timing of run 38's partition and run 39's routed top
=========================================================

``make flat-timing`` on run 38's partition as routed, before its post-route ECO, and run 39's routed
top, which has had no repair after detailed routing; both extracted, clocks propagated, ``func``
mode. Figures as in the table above.

========  ==============  ==============  ==============  ==============
instance  setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
========  ==============  ==============  ==============  ==============
u_port0   +35.8           +18.0           +327.8          -6.8
u_port1   +35.8           +18.0           +330.4          -9.9
u_port2   +35.8           +10.7           +331.2          -10.6
u_port3   +35.8           +18.0           +328.1          -7.1
u_port4   +35.8           +18.0           +326.5          -5.2
u_port5   +35.8           +18.0           +329.2          -8.4
u_port6   +35.8           +18.0           +330.9          -10.4
u_port7   +35.8           +18.0           +328.3          -7.2
top       -137.7          -126.5          +93.3           -101.7
========  ==============  ==============  ==============  ==============

Inside the partition every instance keeps +35.8 ps of setup at SS and misses hold by 1.5 ps at FF.
Every instance meets setup across its boundary at both corners and hold at SS. At FF the decoder
inputs miss hold by 5.2 to 10.6 ps at ``in_block[57]`` in every instance, and ``egress_out`` by
9.6 ps (``u_port2``) and 3.2 ps (``u_port4``), against 3.9 to 32.5 ps in the last run. The top
misses setup by 137.7 ps in the register bus (``u_axi_regs.reg_addr[18]``, 176 endpoints) and hold
by 126.5 ps at SS and 101.7 ps at FF at stream 3's ``u_east.ready_q`` behind ``eg_ready[3]``
(top-grid.rst). Shift mode meets setup (+722.7 ps at SS) and misses hold at the same places. No
rebudget figure is taken from this run, since it is not the closing one. The tables are in
build/flat-run39/ (``func_SS.txt`` and the others).

Flat timing of run 41e's partition and run 42's routed top
==========================================================

``make flat-timing`` on run 41e's partition and run 42's routed top before its post-route ECO,
both extracted, clocks propagated, ``func`` mode (tables in build/flat-run42/).

========  ==============  ==============  ==============  ==============
instance  setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
========  ==============  ==============  ==============  ==============
u_port0   +31.0           +22.2           +306.8          -5.0
u_port1   +31.0           +22.2           +315.5          -13.3
u_port2   +31.0           +19.9           +301.5          -2.5
u_port3   +31.0           +22.2           +304.2          +2.7
u_port4   +31.0           +22.2           +306.4          -4.5
u_port5   +31.0           +22.2           +317.6          -14.0
u_port6   +31.0           +22.2           +301.2          +4.2
u_port7   +31.0           +22.2           +304.1          +4.5
top       -68.4           -13.7           +76.3           -33.3
========  ==============  ==============  ==============  ==============

Inside the partition every instance keeps +31.0 ps of setup at SS and +4.5 ps of hold at FF (run
38: +35.8 and -1.5 ps). Every port group meets setup at both corners and hold at SS. At FF the
decoder inputs miss hold in five instances, by up to 14.0 ps (``u_port5``, 110 endpoints), and
``egress_out`` by 2.5 ps at ``u_port2``. The top misses setup by 68.4 ps at the east output
registers behind ``eg_ready`` (624 endpoints), hold by 13.7 ps at SS at ``u_axi_regs.w_data[22]``
from ``scan_in[35]`` and by 33.3 ps at FF at ``eg_valid[1]`` behind ``eg_ready``. Shift mode
meets setup (+717.3 ps at SS) and misses hold at the same places.

The port registers now meet the spine registers within the skew limit: 

======  ========================  ========================
corner  partition minus top (ps)  insertion, clk pin to
                                  port registers (ps)
======  ========================  ========================
SS      -27.0 to +8.4             235.2
FF      -22.2 to -7.1             142.0
======  ========================  ========================

against -87.6 to -44.1 ps at SS in run 39, whose tree balanced to the views' latest register.

Flat timing of run 41h's partition and run 43's routed top
==========================================================

``make flat-timing`` on run 41h's signed-off partition and run 43's routed top, before its
threshold-voltage ECO (run 43e), both extracted, clocks propagated (tables in build/flat/ of that
run, ``flat_timing.csv`` and ``flat_clock.csv``).

========  ==============  ==============  ==============  ==============
instance  setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
========  ==============  ==============  ==============  ==============
u_port0   +31.0           +22.7           +321.8          +1.1
u_port1   +31.0           +22.7           +323.4          -3.9
u_port2   +31.0           +22.7           +321.8          -1.3
u_port3   +31.0           +22.7           +324.7          -2.0
u_port4   +31.0           +22.7           +320.6          +1.0
u_port5   +31.0           +22.7           +323.0          -2.7
u_port6   +31.0           +22.7           +321.4          -1.3
u_port7   +31.0           +22.7           +324.4          -1.6
top       -38.8           +7.1            +123.8          -26.2
========  ==============  ==============  ==============  ==============

Every instance keeps +31.0 ps of setup at SS and +4.5 ps of hold at FF inside, and every port
group meets setup at both corners and hold at SS. At FF the decoder inputs still miss hold in six
instances, by 1.3 to 3.9 ps (run 42: up to 14.0 ps in five), and ``egress_out`` now holds by
16.0 ps or more (run 42: -2.5 ps at ``u_port2``). The top no longer misses setup behind
``eg_ready``: its worst setup is the distributor's buffered bus into ``time_base[4]`` (-38.8 ps,
12 endpoints), which run 43e's threshold-voltage ECO addresses. It misses hold by 26.2 ps at FF at
``g_stream[3].u_east.eg_block[0]`` from ``eg_ready[3]`` (T1). Shift mode meets setup everywhere
and misses hold at FF in the top by 33.5 ps at ``u_axi_regs.reg_wdata[8]``, and at the same
decoder inputs.

The port registers meet the spine registers within -19.7 to +0.2 ps at SS and -23.7 to -2.1 ps
at FF; the partition's insertion is 235.3 ps at SS and 142.1 ps at FF.

Flat timing of run 41h's partition and run 43e's routed top
===========================================================

The same on run 43e, after the threshold-voltage ECO (tables in build/flat43e/ of that run).
``func`` and ``shift`` at SS pass for the first time.

========  ==============  ==============  ==============  ==============
instance  setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
========  ==============  ==============  ==============  ==============
u_port0   +31.0           +22.7           +322.2          +1.4
u_port1   +31.0           +22.7           +323.8          -3.7
u_port2   +31.0           +22.7           +322.2          -1.0
u_port3   +31.0           +22.7           +325.1          -1.7
u_port4   +31.0           +22.7           +320.9          +1.2
u_port5   +31.0           +22.7           +323.3          -2.5
u_port6   +31.0           +22.7           +321.8          -1.1
u_port7   +31.0           +22.7           +324.7          -1.4
top       +6.6            +7.4            +124.3          -26.0
========  ==============  ==============  ==============  ==============

The misses are hold at FF only: the decoder inputs of six instances by 1.0 to 3.7 ps, which the
partition's own sign-off meets against its budget, and in the top the east output registers behind
``eg_ready`` (-26.0 ps) and, in ``shift``, the register bus's ``reg_wdata`` (-33.5 ps).

Flat timing of run 41i's partition and run 45's routed top
==========================================================

``make flat-timing`` on run 41i's signed-off partition (run 41h with its clock pin redrawn) and
run 45's routed top after its post-route ECO, both extracted (tables in build/flat45/ of that run;
the table is kept as runs/data/flat_timing_run45.csv). Mode ``func``:

========  ==============  ==============  ==============  ==============
instance  setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
========  ==============  ==============  ==============  ==============
u_port0   +31.0           +22.7           +319.2          +3.0
u_port1   +31.0           +18.9           +321.8          -6.8
u_port2   +31.0           +22.7           +319.3          +1.2
u_port3   +31.0           +22.7           +321.0          +1.0
u_port4   +31.0           +22.7           +319.4          +1.8
u_port5   +31.0           +22.7           +321.3          -1.4
u_port6   +31.0           +22.7           +319.0          +1.0
u_port7   +31.0           +22.7           +321.0          +1.2
top       +2.8            -6.2            +115.4          -20.7
========  ==============  ==============  ==============  ==============

Setup passes everywhere in both modes. The slower cells in the top's decoder-input paths took the
decoder inputs' worst hold from -3.7 to -2.6 ps (``u_port1``) and -1.4 ps (``u_port5``); the
other six instances now meet it. ``u_port1`` misses by 6.8 ps from its egress outputs into a
receive FIFO entry of stream 1 whose clock net the ECO split, and the top misses by 20.7 ps at
FF and 6.2 ps at SS, at the same scan paths between split and unsplit clock nets as in its own
sign-off, and behind ``eg_ready`` (T1). ``shift`` reads the same hold figures. Into the register
bus's spine registers, -33.5 ps in ``shift`` before, the worst D pin now misses by about 9 ps
(``reg_wdata[1]``, by the ECO's own timing), since the ECO route moved two of the 67 chained
pins' wires. ``make targets`` on the same databases
passes: the port registers meet the spine registers within -19.8 to -0.1 ps at SS and -23.1 to
-2.3 ps at FF.
