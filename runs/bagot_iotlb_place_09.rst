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
band, and it converged far more slowly, so it was stopped and is not taken.

A second session routed ``place_08`` again with the global router's capacity cut in the
stretch east of the SRAMs alone (x 240 to 280 um, y 80 to 140 um), by 0.6 on M2, 0.5 on M3 and
0.4 on M4, so that its plan would leave the detailed router room there. It left 7,671 cells
with overflow after 5 extra rounds, 5,492 after 10 and 5,020 after 15, and was stopped. The
guides of the plain route give the stretch 53 mm of M2, 42 mm of M4 and 27 mm of M6, and M6 is
the only other horizontal layer there, so that horizontal demand has nowhere to go. The wiring
through that stretch has to be spread by placement, or the floorplan has to give the crossing
between the banks' pipelines, the fill unit and the partitions' core pins a wider corridor.

What was not run
----------------

Timing repair, the clock tree and detailed routing of this placement. The run used the
placement flow only (``do-floorplan do-place``), so its database also lacks the setup repair
that ``make top-place`` adds after detailed placement.
