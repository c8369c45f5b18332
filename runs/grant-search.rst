Exact grant search
==================

Requirement 1 lets the grant checker drop a header only when its channel holds no grant that the
header's LLID and start fit. The checker compares a header with the four oldest grants of its
channel (specification, Grant table and grant checker), so a header with four older unexpired
grants ahead of it, or one decided while the prefetch registers refill, is dropped although its
grant is queued. Run 56 builds a search of every queued grant and measures what it costs, to decide
whether the partition can carry it.

The design
----------

Each channel keeps the LLID of every queued grant in registers beside its table row, written with
the row through a clock gate of its own, so a header's LLID meets all 128 in its stamp cycle. Where
the header window lies in the queue follows from time alone. A ring of 512 bits, one for each EQ
ahead of the window, marks the start of every queued grant and shifts down as the time base steps.
A bit leaving the ring is a grant entering the window, and a line of 128 bits delays that event by
2 x window + 1 steps to the window's back and by ``GUARD`` more to expiry. Three counters of those
events turn the window into a run of table rows, and the oldest row of the run whose LLID matches
is read from the table in the next cycle for its start and length. A grant written less than 448 EQ
ahead is marked at its write. Grants further ahead are read back by a walker in queue order in
cycles when no header reads the table, and marked once they come within the ring. The envelope
leaves one cycle later than in the committed design (``FIGURE latency_cycles 14``).

The source is runs/data/grant_search_run56.patch, a diff against commit 2f97865 of the grant
checker, the package (``GRANTS_MISSED_BITS`` of 7) and the cycle model, which compares a header
with every queued grant and passes ``make model`` (its bad input, a compare with the oldest two
grants only, fails as ``make model-bad`` expects).

Run 56
------

``make port-gp`` on commit 2f97865 with the patch applied, 4 threads, beside the same steps on
commit 2f97865 alone. Cells are from ``synth_stat.txt``; utilization is the floorplan check's,
cells, taps and macros over the 15,149 um2 core at global placement.

===========================  =================  ==================
figure                       commit 2f97865     exact search
===========================  =================  ==================
cells at synthesis           35,523             46,876
cell area at synthesis       4,396 um2          6,811 um2
flip-flops                   4,794              10,132
clock gates                  49                 309
utilization, global place    54.8%              75.2%
===========================  =================  ==================

The floorplan check reads::

    FAIL  utilization: 75.2% of 15149 um2 (target 53 +- 2)

The search adds 2,415 um2 of cells to a partition whose outline holds 53% of its core, about 16
points. Most of it is the LLID registers (4,096 a port) and their compares, and the rest the ring,
the line and the walker. Any design that finds a header's grant among 128 queued ones within the
few cycles the latency bound leaves must hold the queued LLIDs where all of them can be compared at
once, since the table gives one row a cycle. Those 4,096 bits a port alone, at the kit's smallest
scan flip-flop (0.36 um2), come to about 1,490 um2 or ten points (estimate). Within the locked outlines (at most 15,416 um2 for the partition and
151,458 um2 for the die) the partition cannot take the search and keep 53%.
The search was therefore not adopted, and the committed RTL keeps the four prefetch registers with
the limit that the specification states.

Its tests
---------

The cases written for the exact rule run as ``make bench-grant-search`` (the testbench's
``grant_search`` test, outside the twelve sign-off runs): four older grants ahead of a header on
time and early, older grants inside the header's own window, a header decided after a skip while
the prefetch registers refill, each on both channels and every port, grants written 500 to 5,000 EQ
ahead 1 EQ apart with the time base stepping every cycle and a legal jump of the time base, and
random traffic at a WINDOW of 59. With the patch applied it passes on seeds 1 to 4 (34,531 to
34,549 cycles). On the committed RTL 30 directed cases fail, for example::

    ERROR cycle 4023: ... GRANTS_MISSED reads 00000005, expected 00000004
    ERROR cycle 4041: ... NO_GRANT reads 00000001, expected 00000000

and the envelopes that never leave hold the run until its watchdog in the random traffic. The miss
stands in signoff/pending as ``grant-search``.

What was not checked
--------------------

The search was not laid out past global placement and has no timing. Run on the committed
testbench, it passes the ``latency`` and ``workload`` runs and fails the ``protocol`` run: in the
case with a burst-start between two headers of one channel, the second header is decided in the
cycle after the first, which the search's one table read a header and its held LLID and length do
not allow for. A second table read in that cycle would take the walker's port, so a complete
design needs the start and length of each grant in the window in registers as well, which only
adds to the figures above. The ``release`` run stops on the search's own assertion that no grant
is written behind the time ring's frame (``write_offset``), which was not looked into.
