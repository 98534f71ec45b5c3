bagot_iotlb: tree with chains in 15 ps steps, SRAM lead trim and early pass-through inputs, to global route
============================================================================================================

This run takes the frozen RTL's placement (``bagot_iotlb_place_08``) through the tree stage and
global route with 6 threads, with every change to the tree stage since ``bagot_iotlb_cts_09``:

- scan chains in order of clock arrival at FF in steps of 15 ps (``cts_10`` overflowed global
  route with steps of 5 ps);
- SRAM lead trim after every root delay, with the delay buffers ahead of the chain's last buffer;
- spread clock leaves cut into runs of at most 40 um;
- the clock gate and leaf of the pass-through's input registers moved up the tree until those
  registers lead the mean by 40 ps at SS.

A run with the same changes and steps of 5 ps (``cts13`` in the scratch area, its global route
stopped) gave 2,704 hold buffers (2.12%) and +12.5 ps.

.. code-block:: text

   [INFO FLW-0979] 18 buffers for runs of spread clock leaves.
   [INFO FLW-0994] u_passthru.u_gate_west.u_icg: 512 pass-through input registers at 442.3 to 466.9 ps at SS, mean 519.1 ps.
   [INFO FLW-0994] clkbuf_leaf_15_clk_core_regs: 9 pass-through input registers at 471.6 to 471.9 ps at SS, mean 519.1 ps.
   [INFO FLW-0993] 0 tap moves up the tree and 50 delay buffers bring the SRAM clocks to about 35.0 ps ahead of their registers.
   [INFO FLW-0991] Scan order: 40 top chains reordered, hops into a later leaf 1319 before and 258 after,
                   link length 61346 um before and 85344 um after, 87 repeaters removed.
   [INFO RSZ-0046] Found 2094 endpoints with hold violations.
       final |       0 |    3067 |            0 |    +0.5% |  15.000 |   0.000 | u_scoreboard.entry_s2_leaf[318]$_DFF_P_/SI
   [INFO FLW-0976] 3067 hold buffers, 223.6 um2, 2.40% of the top's cell area of 9308.3 um2.
   [INFO GRT-0018] Total wirelength: 1250572 um
   [INFO FLW-0982] Before repair: worst setup slack -131.1 ps, worst hold slack -37.8 ps.
   [INFO FLW-0980] Global route: worst setup slack -24.0 ps, worst hold slack -37.8 ps.

Results
-------

The figures at global route are from sessions of their own on this run's database, with the
sign-off's constraints and global-route parasitics, one corner at a time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_10`` (``cts_08``'s tree)
     - this run
   * - hold buffers after the trees
     - 9,488, 7.08% of the cell area, cap reached
     - 3,067, 2.40%, every endpoint repaired to the 15 ps margin
   * - global route
     - 16 extra rounds, 1,199 mm
     - 17 extra rounds, 1,251 mm, no overflow
   * - setup at SS, func
     - -14.7 ps, cluster outputs only
     - -14.7 ps on the cluster outputs, -1.5 ps on one crossbar register
   * - hold at FF, func, endpoints below 0 without the cluster inputs (top port budget)
     - 98 in the record of ``route_10``, worst -58.2 ps
     - 328, worst -37.8 ps (123 from the fill unit's gated registers into the crossbar's free
       ones, 68 ps apart)
   * - hold at FF, shift, as OpenSTA times it (gated registers untimed)
     - not measured
     - 358: 272 outputs that the partitions drive at up to -121.6 ps, 58 APB outputs and
       crossings at up to -109.4 ps
   * - register clock pins over 60 ps of slew at TT
     - 54, worst 123.3 ps (east pass-through)
     - 23, worst 111.1 ps (west pass-through, behind the gate that was moved up)
   * - SRAM clock pin slew at TT
     - 130 to 282 ps
     - 18 to 81 ps
   * - SRAM clock lead over its input registers at SS
     - 92.9 to 191.1 ps (``route_07``)
     - 36.6 to 75.5 ps (plan 35 ps)

The order in steps of 15 ps lengthens the links less, and global route converged as before,
with 52 mm more wire. Hold repair needed a third of the buffers of ``cts_08`` and ended with no
endpoint under its margin. On global-route parasitics 328 functional endpoints fall below 0 at
FF, since the flow repairs hold only after the trees, on placement parasitics.

What is open
------------

- Hold at global route: the fill unit's gated registers launch 68 ps before the crossbar's free
  registers capture; a hold repair at global route, or a tighter balance of the fill unit's gated
  branches, is next.
- Test-mode hold: the flow constrains func alone, so the outputs driven by the partitions and
  the APB tree, and the APB-to-core crossings, are not repaired for shift and capture, whose
  budgets count from the core tree's mean.
- The west pass-through registers read 111 ps of clock slew at TT after their gate moved up the
  tree; the gate's own output tree needs the same split into runs.
- The SRAM leads still reach 75 ps; the trim rounds down one buffer step.
- Detailed route: the stretch east of the SRAMs that holds half of the router's violations
  (``bagot_iotlb_route_11``) is unchanged by this run.

The picture (``runs/bagot_iotlb_grt_12.png``, from ``scripts/save_layout_image.tcl``) shows this
run's database after global route.
