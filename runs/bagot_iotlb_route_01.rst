bagot_iotlb: first routing pass (not finished)
==============================================

The first pass takes the top from the trees of ``bagot_iotlb_cts_01`` to routing with repair
off, so that sign-off can report the design as built. It did not reach detailed routing in this
session.

Global routing started from the tree database at 17:12 with 8 threads. The top has 20 macros,
40,148 blockages and 1,515 clock nets, and global routing went into its extra iterations to
remove overflow. Each took 2.5 to 3 minutes, against 5 seconds for the whole of the partition's
global route, and the run was at iteration 18 of 30 at 17:50 when the session's time for runs
ran out. No overflow figure was printed before the session ended, so none is given here. The
placed top had 169 (``bagot_iotlb_place_04``), 42 of it in one row over ``u_port3`` on
repeater chains of the pass-through and about 100 spread over the centre band. The trees added
1,219 buffers from the tree builder (33 of them delay buffers), 49 at the clock gates, 38 at the
partitions' ``clk_core`` pins, 25 on the partition feed and 22 at the APB root.

Sign-off on the netlist
-----------------------

The checks that need no routed database ran on the synthesized top (49,481 cells, partition
cells not counted):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   ERROR gatesim      12 of 13 items passed
           error final/build: files.odb: there is no file .../6_final.odb

Every gate-level run on the synthesized netlist passes; the run on the final netlist needs the
routed database, as do ``equiv``, ``rtl``, ``structure`` and ``crossings``, which stopped on the
same missing file.

Not run
-------

Detailed routing, the GDS, the full sign-off of the top, flat timing and the flat clock report
on a routed top, and the top's static IR drop. The next pass starts from the changes listed at
the end of ``bagot_iotlb_cts_01``, and its global route should be judged at the congestion map
before detailed routing.
