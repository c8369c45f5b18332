Top level through global placement
==================================

The top was placed with the eight partitions as fixed macros from the placed partition's abstract
(upper row R0, lower row MX), die 802.224 x 189.0 um, on the RTL of the afternoon's working tree
before commit 29fbec8. Its own logic is 29,656 cells at synthesis, 14,574 of them flip-flops,
almost all in the receive FIFOs, hop registers and east FIFOs of the four egress streams.

The first two attempts used the flow's timing-driven and routability-driven global placement.
Both diverged and fell back to a high overflow::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 216, overflow: 0.632, keep resizer changes at: 1, HPWL: 963096432
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0101]    Iter: 336, overflow: 0.193, keep resizer changes at: 1, HPWL: 1009785799

The movable area is only 6,868 um2 against 128,632 um2 of fixed partitions, and nearly all of it
wants the 11.88 um spine and the 10.37 um channels inside each row. The timing-driven passes
resize and buffer the spine's wide buses, which the narrow free region cannot absorb. With
``GPL_TIMING_DRIVEN=0`` and ``GPL_ROUTABILITY_DRIVEN=0`` at a target density of 0.60 the
placer converged::

      394 |   0.0993 |  1.043276e+06 |          |  3.81e-05 |

Timing repair at the top therefore comes only after global placement. The top's planned size of
16,000 cells is corrected to about 29,700 (locked ceiling 32,000). What was not done here: the
top's clock tree, its routing, and timing against the partition's views beyond placement.
