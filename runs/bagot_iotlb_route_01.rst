bagot_iotlb: first routing pass (not finished)
==============================================

The first pass takes the top from the trees of ``bagot_iotlb_cts_01`` to routing with repair
off, so that sign-off can report the design as built. It did not reach detailed routing in this
session.

Global routing started from the tree database at 17:12 with 8 threads. The top has 20 macros,
40,148 blockages and 1,515 clock nets. It went into its 30 extra iterations to remove overflow,
each taking 2.5 to 5 minutes against 5 seconds for the whole of the partition's global route,
and stopped at 18:40 with 9 overflows left:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M4       1431435   478307     33.41%        1 /  0 /  7
   M6       1305950   401395     30.74%        1 /  0 /  2
   Total    9052691  2302549     25.43%        2 /  0 /  9
   [INFO GRT-0018] Total wirelength: 1482097 um
   [ERROR GRT-0116] Global routing finished with congestion.

The placed top had 169 (``bagot_iotlb_place_04``), 42 of it in one row over ``u_port3`` on
repeater chains of the pass-through. The trees added 1,219 buffers from the tree builder (33 of
them delay buffers), 49 at the clock gates, 38 at the partitions' ``clk_core`` pins, 25 on the
partition feed and 22 at the APB root. Where the last 9 overflows sit was not looked at in this
session; the congestion map of ``5_1_grt`` is the first thing to read in the next pass.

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
