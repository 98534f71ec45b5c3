bagot_iotlb: tree and global route through make with the second setup pass
===========================================================================

This run took the frozen RTL through ``make top-cts`` (8 threads) and ``make top-grt`` at
commit faa74cc, which added a second setup pass to ``grt.tcl`` after the incremental route of
the repaired nets. It ran on a machine that was replaced before the run was recorded. Its
databases and logs were lost with that machine, so the figures below are the ones noted from
the logs while the run went on, and this record has no picture. The detailed router had
reached 90% of round 0 (21,924 violations after 33 min at 14 threads, about 27 GB) when the
machine stopped.

A scratch session had tried the second pass first on the global-route database of
``bagot_iotlb_route_14``. It read -141.8 ps setup and -11.3 ps hold when loaded, repaired 52
slew violations with 44 buffers, and ended its setup pass at -14.6 ps after the incremental
route, with only the cluster outputs left, in 96 s.

Tree stage
----------

The tree stage gave the figures of ``bagot_iotlb_cts_14`` exactly: 3,493 functional and 3,735
test-mode hold buffers, 7,228 in all (5.42% of 9,721.9 um2 of cells), functional hold at FF
+13.8 ps, and in shift and capture no endpoint below 0 apart from the 220 cluster outputs. The
clk_core registers were at 554.0 ps at SS and the SRAM clock pins at 453 to 528 ps, against
526 to 595 ps at their input registers. The scan links measured 79.4 mm before ordering and
104.8 mm after. The stage took 37 min.

Global route
------------

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - routed, before repair (FLW-0982)
     - -168.2 ps
     - -52.6 ps
   * - after the first repair and incremental route (FLW-0985)
     - -78.2 ps
     - +2.2 ps
   * - end of the second setup pass, inside the incremental session
     - -14.7 ps
     -
   * - after the second incremental route (FLW-0980)
     - -153.5 ps
     - -121.6 ps

Global routing converged after 14 extra rounds (1,354,667 um). The second pass repaired 58
slew violations with 65 buffers. During its incremental route the router disabled the
non-default rule on the clock net ``clknet_0_u_fill.g_answer[1].answer_clk`` (GRT-0273). The
stage took 71.5 min.

A hold loss of 124 ps after a pass that repaired only slew and setup points at the clock network.
We take the cause to be clock nets made dirty by cells that detailed placement moved and then
routed again, one of them without its rule. The path analysis that would have shown it was
cut off with the machine, so the cause is not confirmed. ``grt.tcl`` now holds every cell
that drives a clock net in place before the repairs, so that no clock net is routed again
This change had not run when the record was written.
