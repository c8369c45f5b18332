=========================================
Rebudget of the partition port groups
=========================================

The partition's ports are budgeted once for all eight placements. The first set gave every
spine-side port half the period (470.59 ps) and the decoder inputs the top's 424 ps. This record
moves each group once, from the first flat timing with extracted parasitics at both levels: the
routed partition of run 12 and the routed top of run 22, in mode ``func`` at SS.

Method
======

For each budget group of ``constraints/mcrs_port.sdc`` we take two figures:

* the partition's own worst setup slack against its budget, from the routed partition with the
  parasitics of its final report stage (``make port-budgets``, ``flow/check/budgets.tcl``);
* the worst flat setup slack through the group over the eight instances (``make flat-timing``,
  now reporting one column per budget group).

With budget ``b``, partition slack ``P`` and worst flat slack ``F``, the top's margin against the
same budget is ``T = F - P``. Moving the budget by ``d`` leaves ``P - d`` to the partition and
``T + d`` to the top. We share ``F`` equally (``d = (P - T) / 2``), but the partition keeps at least
25 ps, so that its routed database of run 12 stays signed off without a new implementation. The
hold budgets stay at 0 ps. ``make rebudget`` writes the tables below from the two inputs, which
are kept as excerpts in ``runs/data``, and ``make rebudget-bad`` shows the script failing on an
unparsed input line.

Results
=======

.. include:: rebudget-tables.rst

Every group but the register outputs moves towards the top, and the partition keeps 25 ps or more
in each. Four groups still leave the top short after the move (time base, grants, register
inputs and reset), by 58 to 412 ps. Those misses are not a split problem. In run 22 the top's
clock reached the spine registers 160 to 200 ps after the partitions' port registers, because
the trunk was routed around the congested spine (runs/top-route.rst). The reset into ``u_port0``
and ``u_port4`` misses by 387 ps, and that path was not traced further. Both belong to the top.

What was not done
=================

* The budgets were not set again from a later top. The specification asks for one rebudget, and
  the next flat timing (runs/flat-timing.rst) is judged against this set.
* Hold was not rebudgeted. The flat hold misses (up to -190 ps into the merge FIFOs) come from the
  same clock offset between the levels and belong to the top's hold repair.
* The partition's side was measured on the flow's own extraction. Sign-off, with its own
  extraction, found 18.6 ps of setup slack on the worst port path under the new set (``grant_llid[12]``
  into its input register), so 6.4 ps of
  the 25 ps reserve went to the difference between the extractions. The partition's sign-off run
  on the routed database of run 12 with the new set gave SIGNOFF PASS (setup +18.6 ps at SS, hold
  +2.8 ps at FF, recorded in runs/signoff.csv).

The budgets in the closing flat run
===================================

runs/rebudget-tables.rst also holds each group's worst flat slack per instance from the last flat
timing, of run 41i's partition and run 45's routed top (``make flat-timing``, table in
runs/data/flat_timing_run45.csv), in mode ``func``: setup at SS and hold at FF, beside the
rebudget's figures. Every group meets setup in every instance, by at least 164.3 ps. Hold misses
in two groups at FF: ``decoder_in`` in ``u_port1`` (-2.6 ps) and ``u_port5`` (-1.4 ps), where the
partition's registers are clocked later than its abstract says and the top's decoder-input cells
are already of the slowest flavour, and ``egress_out`` in ``u_port1`` (-6.8 ps), into a receive
FIFO entry of stream 1 whose clock net the ECO split (runs/top-grid.rst).
