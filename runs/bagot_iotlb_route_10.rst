bagot_iotlb: spread clock leaves split and a higher hold cap
=============================================================

``bagot_iotlb_route_09`` met setup at global route except on the cluster outputs, and missed
hold by 81.3 ps at FF on 809 endpoints. Its worst hold paths sat on the pass-through's
registers, whose gated trees each had one leaf net spanning the whole die height, and hold
repair after the trees had stopped at its cap of 8% of the instances. This run restarts from
the same placement (``bagot_iotlb_place_08``) with two changes to the tree stage:

- Every clock leaf whose registers span more than 60 um (width plus height) is cut at its
  widest gap, if that gap is at least 20 um, and the far part gets a copy of the leaf buffer
  fed from the nearest leaf buffer of the same tree.
- The hold repair cap is 14% of the instances instead of 8%.

.. code-block:: text

   [INFO FLW-0978] clknet_leaf_10_u_passthru.u_gate_west.gated_clk: 31 registers over 1.4 by 214.1 um,
                   10 moved to clkbuf_leaf_10_u_passthru.u_gate_west.gated_clk_split at 8.3 212.7.
   [INFO FLW-0978] clknet_leaf_10_u_passthru.east_clk: 29 registers over 3.2 by 210.9 um, 13 moved ...
   [INFO FLW-0979] 16 spread clock leaves split.
   [INFO RSZ-0046] Found 5908 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9488 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO FLW-0976] 9488 hold buffers, 691.7 um2, 7.08% of the top's cell area of 9768.4 um2.
   [INFO FLW-0982] Before repair: worst setup slack -83.4 ps, worst hold slack -58.2 ps.
   [INFO FLW-0980] Global route: worst setup slack -14.7 ps, worst hold slack -58.2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_09``
     - this run
   * - hold buffers after the trees
     - 5,421 (4.18% of the cell area), cap reached
     - 9,488 (7.08%), cap reached again
   * - worst hold after the trees, both corners (the flow's report)
     - -73.3 ps
     - -50.2 ps
   * - global route wire, extra rounds
     - 1,194 mm, 16
     - 1,199 mm, 16, no overflow
   * - setup at global route after repair
     - -14.7 ps (cluster outputs only)
     - -14.7 ps (cluster outputs only)
   * - hold at global route, FF, no margin
     - -81.3 ps, 809 endpoints
     - -58.2 ps, 98 endpoints
   * - register clock pins over 60 ps of slew at TT (global-route estimate)
     - 76, worst register 227.5 ps (pass-through, west)
     - 54, worst register 123.3 ps (pass-through, east)
   * - utilization after global route
     - 52.9%
     - 53.2%

The split took the pass-through's worst clock slew from 227.5 to 123.3 ps, and hold at FF
from 809 failing endpoints to 98. The cap was reached again, so hold repair still ends with
misses. The worst two are scan hops from the pass-through's gated data registers into its tag
registers on the free tree, whose clocks arrive 148 ps apart at FF:

.. code-block:: text

   331.5 ^ u_passthru.west_data[56]$_DFF_P_/CLK
   425.4 v u_passthru.west_tag[3]$_SDFF_PN0_/SI      (three hold buffers)
   479.4   clock network delay at west_tag[3]/CLK     slack -58.2

The other 96 lie within -34 ps, on the crossbar's replay state and skid entries and on the
banks' first registers. The clock slew over 60 ps that remains is on the SRAM clock pins (130
to 282 ps on the global-route estimate), whose tap buffers stand at their tree driver and not
at the SRAM, and on the east pass-through registers (123 ps). Sign-off judged register pins only
on ``route_07``, so whether it counts the SRAM pins is not known yet.

What is open
------------

- Hold: the tag registers of the pass-through sit on the free tree beside gated data registers
  that arrive 148 ps earlier at FF. Either the scan order keeps them apart or their trees are
  balanced locally. The hold repair cap was reached at 7.08% of the cell area, against a budget
  of 10%.
- The SRAM clock tap buffers can be placed at the SRAM's clock pin, which shortens the wire
  after them. Their lead then needs to be measured again.
- Detailed routing was started on a copy of this run's database with 10 threads, beside a CI
  run, and stopped after its round 0 at the end of the session. Round 0 left 50,628 violations
  in 78 min (``route_07``: 49,084 in 71 min with 12 threads), most of them end-of-line keep-out
  and shorts on M2 and M4, about as many as before with 4,000 more hold buffers. Sign-off, flat timing and the clock report of the frozen RTL were not run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50628.
   Viol/Layer      M2     M3     M4     M5
   Short         4507   2174   3743    683
   eolKeepOut    9840   2571   4848    614
   Metal Spacing 1168   2725   2478    298
   [INFO DRT-0267] cpu time = 11:52:27, elapsed time = 01:17:47, peak = 27973.41 (MB)

The picture (``runs/bagot_iotlb_grt_10.png``, from ``scripts/save_layout_image.tcl``) shows the
top's named registers by unit after global route.
