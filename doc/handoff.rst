===============
Hand-off views
===============

Chip integration receives ``mcrs_top`` as a hard block with its eight ``mcrs_port`` partitions
inside, and the partition on its own for anyone who times or checks it alone. ``make handoff``
writes every view from the routed databases of both levels into ``build/handoff``. It runs no
flow stage. The layouts, the partition's abstract and the flow's netlists come from the flow's
own targets, and the handoff target adds the parasitics, the constraints by mode, the top's
abstract and the flat netlist.

The commit that built the views, and whether the checkout held changes then, is recorded in
``views.json`` beside them, with the size and SHA-256 of every file and the databases that the
views were taken from. A view set without that list is not a hand-off.

Views
=====

Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The Liberty library
names inside the files are ``mcrs_port_slow``, ``mcrs_port_typ`` and ``mcrs_port_fast``. SDC
times are in ps and capacitances in fF. The run column gives the run of the runs table whose
database the current views come from.

.. list-table::
   :name: handoff-views
   :header-rows: 1
   :widths: 30 18 22 8 22

   * - file
     - cell
     - written by
     - run
     - used for
   * - ``mcrs_port/mcrs_port.gds``
     - ``mcrs_port``
     - ``make port-gds`` (the flow's GDS merge)
     - 41i
     - DRC and LVS of the partition alone
   * - ``mcrs_port/mcrs_port.lef``
     - ``mcrs_port``
     - ``make port-abstract`` (``flow/port/abstract.tcl``)
     - 41i
     - placement of the partition, pins on M5, M1 to M5 obstructed
   * - ``mcrs_port/mcrs_port_SS.lib``, ``mcrs_port/mcrs_port_TT.lib``,
       ``mcrs_port/mcrs_port_FF.lib``
     - ``mcrs_port``
     - ``make port-abstract``, one corner a session, from the SDC without its driving cells
     - 41i
     - timing of the top with the partition as a cell
   * - ``mcrs_port/mcrs_port_SS.insertion``, ``mcrs_port/mcrs_port_TT.insertion``,
       ``mcrs_port/mcrs_port_FF.insertion``
     - ``mcrs_port``
     - ``make port-abstract``, with the Liberty view of each corner
     - 41i
     - the chip's clock tree: the partition's mean clock arrival at its port registers, to which
       the ``clk`` pin is brought early
   * - ``mcrs_port/mcrs_port.v``
     - ``mcrs_port``
     - ``make port-gds`` (the flow's final report), without taps and fill
     - 41i
     - LVS, gate-level simulation, flat timing
   * - ``mcrs_port/mcrs_port_SS.spef``, ``mcrs_port/mcrs_port_TT.spef``,
       ``mcrs_port/mcrs_port_FF.spef``
     - ``mcrs_port``
     - ``make handoff`` (``flow/handoff/views.tcl``, OpenRCX)
     - 41i
     - flat timing, read once for each instance (``read_spef -path u_portN``)
   * - ``mcrs_port/mcrs_port_func.sdc``, ``mcrs_port/mcrs_port_shift.sdc``
     - ``mcrs_port``
     - ``make handoff`` (``flow/handoff/views.tcl``)
     - 41i
     - timing of the partition alone, with its rebudgeted ports
   * - ``mcrs_top/mcrs_top.gds``
     - ``mcrs_top``, 8 x ``mcrs_port``
     - ``make top-gds``, partition layout merged
     - 45, 41i
     - the block's layout for the chip
   * - ``mcrs_top/mcrs_top.lef``
     - ``mcrs_top``
     - ``make handoff`` (``flow/handoff/views.tcl``)
     - 45
     - placement of the block in the chip, M1 to M7 obstructed
   * - ``mcrs_top/mcrs_top.v``
     - ``mcrs_top``, 8 x ``mcrs_port``
     - ``make top-gds`` (the flow's final report), without taps and fill
     - 45
     - timing and LVS with the partition as a cell
   * - ``mcrs_top/mcrs_top_flat.v``
     - ``mcrs_top``, 8 x ``mcrs_port``, module ``mcrs_port``
     - ``make handoff``, the partition's netlist ahead of the top's
     - 45, 41i
     - gate-level simulation and flat timing from one file
   * - ``mcrs_top/mcrs_top_SS.spef``, ``mcrs_top/mcrs_top_TT.spef``,
       ``mcrs_top/mcrs_top_FF.spef``
     - ``mcrs_top``
     - ``make handoff`` (``flow/handoff/views.tcl``, OpenRCX)
     - 45
     - flat timing, read before the partitions' SPEF
   * - ``mcrs_top/mcrs_top_func.sdc``, ``mcrs_top/mcrs_top_shift.sdc``
     - ``mcrs_top``
     - ``make handoff`` (``flow/handoff/views.tcl``)
     - 45
     - timing of the block in the chip, port budgets of the block's pins
   * - ``runs/rebudget.rst``, ``runs/rebudget-tables.rst``
     - --
     - copied from the repository
     - 12, 22, 41i and 45
     - the partition's port budgets, how they were set, and their closing flat slack
   * - ``runs/flat-timing.rst``
     - --
     - copied from the repository
     - 12, 22, 23, 41h, 41i, 43, 43e and 45
     - flat timing across both levels
   * - ``views.json``
     - --
     - ``make handoff`` (``flow/handoff/record.py``)
     - --
     - commit, tree state, sources, sizes and SHA-256 of the views

``build/handoff/work`` holds the logs of the sessions and their run-time Liberty copies. It is not
part of the hand-off.

How the views are made
======================

The kit's extraction rules hold one process corner, so one extraction of each level serves every
corner, and the TT and FF SPEF files are copies of the SS one. Sign-off and the flat timing use
the same single extraction.

The SDC of each mode is the level's constraint file read as sign-off reads it, with the mode set
(``func`` leaves ``scan_en`` free, ``shift`` holds it at 1), on the routed database with its parasitics and
the clocks propagated. The port budgets then count from the register nearest the mean clock
arrival, and ``write_sdc`` writes each of them with that register as its ``-reference_pin``. The
written file needs neither the mode variables nor the sign-off helper that the source SDC reads.
Note that the reference register is chosen at SS. Sign-off chooses one at each corner, so at TT
and FF its reference may be another register of nearly the same arrival.

The partition's Liberty and LEF must be younger than its ``6_final.odb``, since CI writes the
same files from the placed database. ``make handoff`` stops if they are older, and
``make port-abstract`` writes them again from the routed one.

Checking a view set
===================

``make handoff-check`` reads the table above and the list in the folder, and checks that every
file of the table was written, is not empty and is the file that was recorded. It then reads each
view for its cell: the LEF macro, the Liberty cells, the modules and partition instances of each
netlist, the GDS top cell with the merged partition under it, the SPEF ``*DESIGN``, and in each
SDC the design, its units and the mode's value of ``scan_en``. Each LEF must obstruct exactly the
layers that its row's last column states in the form "M1 to M5 obstructed", and a LEF row without
such a statement stops the check. A file in the folder that the table does not name fails too.
``make handoff-check-bad`` runs the check on a small view set under ``tests/cases/handoff`` that
passes, and on copies of it with one fault each, every one of which must fail for its own reason.
It also runs the check with a copy of this document whose partition LEF row states no obstructed
layers, which must stop it.

``make handoff-readback`` reads each level's netlist, Liberty, SS parasitics and each mode's SDC
from the folder alone in OpenSTA, as an integrator would, and prints the worst slack at SS. It
fails where a view does not read or leaves an endpoint unconstrained. On the views of runs 28 and
32 it gave sign-off's own figures at SS:

=========  =====  ==================  =================
level      mode   worst setup (ps)    worst hold (ps)
=========  =====  ==================  =================
partition  func   +1.1                +23.7
partition  shift  +4,695.8            +23.7
top        func   -155.5              -32.3
top        shift  +823.4              -32.3
=========  =====  ==================  =================

Hold here is at SS. Sign-off's hold corner is FF, where the partition misses by 1.2 ps and the top
by 45.5 ps (runs 28 and 32).

To check another folder, give it as ``HANDOFF``, for example
``make handoff-check HANDOFF=build/handoff-dev``. The inputs can be pointed at other copies of the
routed databases with ``HANDOFF_PORT`` and ``HANDOFF_TOP``, the results folders of the two flows.
