bagot_iotlb: wide clock nets split on global routes of the tree
===============================================================

The tree stage and global route of the top at the commit that carries this record, from the
placed top of route_25's rebuild (placement unchanged since route_24). The partition, the RTL and
the constraints are route_25's. 8 threads. The run was stopped after global routing, so it has no
detailed route, ECO or sign-off.

Cause, read on route_25's rebuild
---------------------------------

route_25 was rebuilt from an empty build folder on this machine at commit cb7ebe5. The tree
stage (8,009 hold buffers), global route (-14.0 / -4.7 ps) and the detailed route (25054 / 4164 /
2800 / 134 / 0 violations) came out as in route_25. Its first ECO was stopped.

The ``clk_core`` arrival at every top register's clock pin was dumped from three readings of that
one tree: the tree stage's placement estimate (``4_cts.odb``), a global route of the same
database with the flow's layer settings, and the routed database before the first ECO with the
ECO's OpenRCX extraction. Late arrivals at SS with the 5% derate, own dump, not committed:

.. list-table::
   :header-rows: 1

   * - reading of route_25's tree
     - earliest
     - 1st percentile
     - mean
     - 99th percentile
     - latest
     - registers over 700 ps
   * - placement estimate
     - 492.4
     - 573.2
     - 627.7
     - 677.7
     - 682.1
     - 0
   * - global route
     - 506.9
     - 596.6
     - 652.9
     - 726.9
     - 734.2
     - 343
   * - detailed route, extracted
     - 472.1
     - 578.2
     - 637.4
     - 738.4
     - 745.9
     - 611

The estimate puts the latest register 63.8 ps early, and the global route comes within 11.7 ps of
the routed figure, although it reads the mean 15.5 ps late. Of the 343 registers over 700 ps on
the global route, 224 hang below the leaf buffers of ``clknet_4_12__leaf_clk_core_regs`` and 99
below those of ``clknet_4_13__leaf_clk_core_regs``. The first of those nets, 24 leaf buffers over
87.5 um:

.. code-block:: text

   reading              wire to its farthest leaf   clock slew there
   placement estimate   21.0 ps                      91.6 ps
   global route         44.5 ps                     144.6 ps
   detailed route       51.0 ps                     161.6 ps

Its global route has 84.9 um on M4, 109.4 um on M5 and 18.8 um on M6. The tree stage splits a
tree net whose clock slew passes 100 ps, and it read this one at 91.6 ps on the estimate, so it
was left whole.

Fix
---

``cts_post.tcl`` reads the clock slew for the wide-net split on a global route of the tree
(``TOP_CLOCK_WIRES = global_route``). Each round routes the whole level (about 3 minutes), splits
every net over 100 ps, and the next round reads the new nets, until a round splits none. The rest
of the tree stage keeps the placement estimate. A global route of the tree before the hold repair
is reported for the record (FLW-1046).

Tree stage and global route
---------------------------

.. code-block:: text

   [INFO FLW-1043] clknet_4_13__leaf_clk_core_regs: 31 loads, clock slew 218.7 ps at SS, 13 moved to a copy of its driver at (228.0, 178.0).
   [INFO FLW-1043] clknet_4_12__leaf_clk_core_regs: 37 loads, clock slew 290.3 ps at SS, 13 moved to a copy of its driver at (236.1, 50.4).
   [INFO FLW-1043] clknet_4_13__leaf_clk_core_regs: 18 loads, clock slew 183.7 ps at SS, 5 moved to a copy of its driver at (269.8, 132.3).
   [INFO FLW-1043] clknet_4_12__leaf_clk_core_regs: 24 loads, clock slew 122.9 ps at SS, 12 moved to a copy of its driver at (256.4, 97.6).
   [INFO FLW-1044] 4 copies of tree buffers for wide tree nets.
   [INFO FLW-1046] clk_core registers on global routes at SS: 7.0 to 757.1 ps, 1st to 99th percentile 593.8 to 747.3 ps, 10160 registers.
   [INFO FLW-0976] 8047 hold buffers, 586.6 um2, 5.93% of the top's cell area of 9896.1 um2.
   [INFO FLW-0985] After the incremental route: worst setup slack -14.1 ps, worst hold slack -0.7 ps.
   [INFO FLW-0980] Global route: worst setup slack -14.0 ps, worst hold slack -7.1 ps.
   Total         10360915       1922564           18.56%             0 /  0 /  0

Global route gives the same setup as route_25 (-14.0 ps), hold 2.4 ps worse (-7.1 against
-4.7 ps), which the ECO repairs, and no overflow. The tree stage added 38 more hold buffers
(8,047, 5.93%).

.. image:: bagot_iotlb_route_26.png
   :width: 600

The picture is the global-routed database (``scripts/save_layout_image.tcl`` at a resolution of
0.25 um a pixel), with the units in colour.

The first three splits are route_25's. The fourth, of the net that held the latest registers, is
new. FLW-1046 is read before the hold repair and the detailed placement, on every clock pin that
``all_registers`` gives, so its figures are not those of the table below. The same dump as above
on the finished tree stage (``4_cts.odb``), both on global routes:

.. list-table::
   :header-rows: 1

   * - tree on global routes
     - earliest
     - 1st percentile
     - mean
     - 99th percentile
     - latest
     - registers over 700 ps
   * - route_25
     - 506.9
     - 596.6
     - 652.9
     - 726.9
     - 734.2
     - 343
   * - route_26
     - 506.9
     - 592.6
     - 651.0
     - 712.1
     - 723.7
     - 283

The split takes 10.5 ps off the latest register and 14.8 ps off the 99th percentile. The latest
registers now hang below ``clknet_4_13__leaf_clk_core_regs`` (13 leaf buffers), whose slew on
the global route of the finished tree is 106.0 ps. It was under 100 ps when the last round of
splits read it. The gated-branch moves, the SRAM chains and the delay buffers that the tree stage
adds after the split load the upper tree nets again, and the split is not checked after them.

What failed or went unchecked
-----------------------------

- The run stopped after global routing, when the session had to land. route_26 has no detailed
  route, ECO, sign-off, flat timing or clock report, so every routed and sign-off figure of the
  top is still route_25's or route_24's. The gain above is a global-route reading. On route_25's
  tree the global route read the tail within 12 ps of the routed tree, but no routed run of this
  tree exists.
- A 10 ps gain at the latest register does not take the ``clk_core`` spread back to
  route_23's 114.1 ps (route_25 was 176.3 ps routed). The next step is to check the wide nets
  again after the last tree edit, on a global route. A tree stage with that second check was
  started in this session and stopped at once on an error of its own script (a variable read
  outside the step's scope), too late to run again, so it has no result.
- An attempt to read every step of the tree stage on incrementally updated global routes stopped
  twice: ``insert_buffer`` after ``global_route -start_incremental`` stopped with ``EST-0104
  inconsistent parasitics state``, and ``estimate_parasitics -global_routing`` after it with
  ``EST-0005 Run global_route before estimating parasitics for global routing``. Only the
  wide-net split reads global routes.
