====
Runs
====

Every flow run that decided something, oldest first. Setup is at SS with the 5% derates (10% on the
memories) and 30 ps uncertainty, hold at FF. Placement figures use placement parasitics and ideal
clocks. Cells count everything placed but taps and fill. A dash means the stage did not produce the
figure.

====  ======  ===========================  =========  =========  =====  ======  ========  ===  ======  ===========
run   level   source                       stage      setup WNS  TNS    hold    overflow  DRC  cells   cell area
                                                      (ps)       (ps)   (ps)                           (um2)
====  ======  ===========================  =========  =========  =====  ======  ========  ===  ======  ===========
1     port    working tree 17:30           placed     +54.0      0      --      --        --   30,728  4,258.2
2     port    working tree 18:10           placed     +49.7      0      --      --        --   29,506  4,106.9
3     port    working tree 19:00           placed     +40.2      0      --      --        --   32,624  4,571.2
4     top     working tree 18:30           global     --         --     --      0.193     --   29,656  --
                                           placement
5     top     working tree 18:40           global     --         --     --      0.099     --   29,656  --
                                           placement
6     port    working tree 19:50           global     --         --     --      4,700     --   --      --
                                           route
7     port    working tree 20:50           placed     +20.5      0      --      --        --   29,229  4,046.4
8     port    run 7 continued              clock      +4.4       0      +7.2    --        --   32,901  4,410.2
                                           tree
9     port    run 7 continued              global     +7.4       0      +9.0    0         --   33,043  4,421.5
                                           route
10    port    commit 7cd41cd (CI)          placed     +20.5      0      --      --        --   30,513  4,083.9
====  ======  ===========================  =========  =========  =====  ======  ========  ===  ======  ===========

Notes on the runs:

* Runs 1 to 3 placed the partition while the RTL was still being written. Setup held with margin
  throughout, so no RTL change was made for placed timing.
* Runs 4 and 5 are recorded in top-global-placement.rst. Run 4 diverged with timing-driven
  placement on; run 5 converged with it off.
* Run 6 (twice) did not converge in global routing, with about 4,700 gcells overflowing: 3,600 to 3,800 of the overflowing gcells lay
  over the banks, where no horizontal track is free, because the router kept the bank pins' nets
  inside their bounding boxes. Run 7 took three floorplan changes from this: wider row halos so
  that the channels between banks hold no logic, the grant tables moved to the north corners, and
  a buffer at each channel mouth for every bank pin that faces a neighbouring bank.
* Run 8 hung the memory clock pins on the nearest register leaves after the tree and added about
  3,000 hold buffers for a 10 ps hold margin. Run 9 routed globally with no overflow.
* Run 9 went on into detailed routing, which was still in its first iteration with 6,061
  violations after 14 minutes at the end of the session. Fill, GDS and the routed abstract were not
  reached.
* The runs from the working tree used RTL that was later committed with small changes (the grant
  checker's horizon and order rules, the egress completeness level). The figures of the committed
  design come from run 10, the placement of commit 7cd41cd that the CI targets made (setup from
  the flow's own metric after timing repair, ``place_repair_timing__timing__setup__ws 20.5346``).
  Its cell count is the flow's own instance count, taps and end caps included, unlike runs 1 to 9.
  The floorplan check read 49.4% utilization on its global placement, under the 53 +- 2 target,
  which stands in signoff/pending.
