bagot_iotlb: routability-driven placement, judged at global route
==================================================================

The detailed router of ``bagot_iotlb_route_11`` left half of its violations in six tiles of the
centre band around the fill unit's miss table, at ordinary cell density. This run places the
same netlist with ``GPL_ROUTABILITY_DRIVEN = 1``, so that the global placer inflates the cells
where its routing estimate is congested, and compares the two placements by global route alone,
without a clock tree, with the top's layer adjustments, 4 threads and 30 extra rounds at most.

.. code-block:: text

   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

.. list-table::
   :header-rows: 1

   * - cells with overflow after extra rounds
     - ``place_08``
     - this run
   * - 5 rounds
     - 167, along the south edge under partitions 2 and 3
     - 596, in the SRAM bands and their channels (x 140 to 220 um)
   * - 10 rounds
     - 3
     - 202
   * - end
     - none after 11 rounds, 1,150 mm, 665 s
     - stopped after 11 rounds

The routability mode moved the congestion into the SRAM bands instead of relieving the centre
band, and it converged far more slowly, so it was stopped and is not taken. The stretch east of
the SRAMs needs a remedy of its own: a lower layer capacity for global route in that region, so
that the router's plan leaves room on M2 to M4, or more room for the miss table there.

What was not run
----------------

Timing repair, the clock tree and detailed routing of this placement. The run used the
placement flow only (``do-floorplan do-place``), so its database also lacks the setup repair
that ``make top-place`` adds after detailed placement.
