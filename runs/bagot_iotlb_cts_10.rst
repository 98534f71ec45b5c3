bagot_iotlb: the tree of cts_09 through global route
=====================================================

This run repeats the tree stage of ``bagot_iotlb_cts_09`` (scan chains ordered by clock
arrival at FF in steps of 5 ps, SRAM clock chains) with the SRAM lead trim moved after the
register tree's root delay, and takes it on to global route with 4 threads.

.. code-block:: text

   [INFO FLW-0993] 0 tap moves up the tree and 18 delay buffers bring the SRAM clocks to about 35.0 ps ahead of their registers.
   [INFO FLW-0991] Scan order: 40 top chains reordered, hops into a later leaf 1229 before and 0 after, link length 61346 um before and 101620 um after, 85 repeaters removed.
   [INFO FLW-0976] 3970 hold buffers, 289.4 um2, 3.09% of the top's cell area of 9371.4 um2.
   [INFO GRT-0102] Start extra iteration 30/30
   [INFO GRT-0018] Total wirelength: 1288392 um
   [ERROR GRT-0116] Global routing finished with congestion.

Global route failed. Its overflow fell from 591 cells after 5 extra rounds to 31 after 20 and
34 after 25, and 30 rounds did not clear it (``route_10``: 179 after 5, none after 16). The wire
grew from 1,199 to 1,288 mm. The overflow sits in the centre band east of the SRAMs, between the
west ends of partitions 1 and 3 (x 259 to 281 um, y 89 to 126 um), along the die's north edge
above partition 1, and on M6 over partition 3, all on horizontal layers.

.. list-table::
   :header-rows: 1

   * - scan links of the top's chains (source to scan input, Manhattan)
     - ``cts_08``, location order
     - ``cts_09`` and this run, clock order
   * - horizontal
     - 37.3 mm
     - 65.0 mm
   * - vertical
     - 16.8 mm
     - 38.1 mm
   * - horizontal, in the centre band east of x = 255 um
     - 20.1 mm
     - 30.9 mm

The order by clock arrival sends a chain back and forth across its band, and 11 mm of the new
horizontal wire lies in the one stretch of the centre band that was already the last to clear
in ``route_10``. Two other orders were tried in sessions of their own on ``cts_08``'s tree:

.. list-table::
   :header-rows: 1

   * - order inside each chain
     - shifts into a leaf more than 5 ps later
     - link length
   * - location (the stitch)
     - 1,194
     - 61.3 mm
   * - clock arrival, steps of 5 ps
     - 0
     - 101.6 mm
   * - clock arrival, steps of 15 ps
     - 241
     - 88.2 mm
   * - clock arrival inside windows of 3 leaves
     - 480
     - 85.2 mm
   * - runs of one leaf, sorted inside windows of 4 runs
     - 1,013
     - 81.9 mm

The stitch changes leaf at almost every shift, since the gated leaves of different clock gates
overlap in place, so any order that gathers leaves lengthens the links. The next run takes steps
of 15 ps.

The SRAM clock pins read 76 ps of slew at TT on placement parasitics, every one of them behind
the trim buffer, a ``BUFx2`` that drives the SRAM's clock pin itself and took 80 ps on its own.
So one trim buffer was already too many, and the leads stayed between -10 and 99 ps. The trim
now goes ahead of the last strong buffer of the chain.

What is open
------------

- Global route of a tree with chains in clock order. The next run (``cts_11``) also cuts
  spread leaves into runs, clocks the pass-through's input registers ahead of the mean and
  trims the SRAM leads ahead of the chain's last buffer.
- The congestion east of the SRAMs is the same place where the detailed router leaves most of its
  violations (``bagot_iotlb_route_11``), so it needs a fix at placement whatever the scan order.
