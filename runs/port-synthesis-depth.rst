Partition first synthesis and the tracker depth
===============================================

The partition was synthesized with the flow's own script (``make port-synth`` settings, slow
corner, LVT, RVT and SLVT libraries) at each tracker depth the requirements allow, from the RTL of
commit 29fbec8 with ``VERILOG_TOP_PARAMS`` setting the depth. Cell counts are those of
``synth_stat.txt`` in each variant's report folder.

=================  ======  ==============================
``TRACKER_DEPTH``  cells   area with macros (um2)
=================  ======  ==============================
16                 29,427  7,180
20                 31,507  7,443
24                 33,547  7,720
28                 35,217  7,910
=================  ======  ==============================

Each descriptor costs about 520 cells. No depth reaches the planned 25,000, because the grant
checker alone maps to about 10,800 cells: it compares a header against every word that can reach a
prefetch register in the next cycle, eight window comparators per channel, so that the decision
fits one cycle at 941 ps. We set the depth to 16, the allowed value nearest 25,000 cells. With
it, the testbench's workload run still gives ``FIGURE channel_rate 0.3125`` and
``FIGURE lost_blocks 0``, and the long run (a 480-block envelope beside back-to-back 32-block
envelopes) drops nothing. The specification's tracker section gives the hold that 16 descriptors
cover.

The planned partition size of 25,000 cells is therefore corrected to about 29,400 at first
synthesis. The locked ceiling is 50,000.
