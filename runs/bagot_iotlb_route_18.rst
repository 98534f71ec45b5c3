bagot_iotlb: parted tag stacks, the scan order fix and the closing full route in one run
=========================================================================================

``make top-route`` from placement (floorplan.tcl changed) with the scan order fix of
``bagot_iotlb_route_16`` in the tree stage, the full global route at the end of the global-route
stage, and the reworked ECO. Thread counts as committed: 8 up to global route, 14 for the router
and the ECO.

Floorplan
---------

The two tag SRAMs of each stack now stand one placement grid step (2.16 um) apart; the north
bank's lower SRAM reaches that far into the centre band. The first attempt also put a hard
placement blockage in each gap. Global placement then counted 1,098.95 um2 of free area in each
pass-through fence instead of 1,261.93, the east fence's overflow stalled at 0.14 and rose, and
the stage stopped:

.. code-block:: text

   190 |   0.1868 |  7.172221e+05 |   +6.81% |  3.42e-07 |  (rdn_east)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative
   to minimum,and the HPWL has significantly worsened.

The gap lies inside the macros' row halo (1 um each side), so it holds no row anyway; without
the blockage both fences had their 1,261.93 um2 again and converged at iterations 8 and 13, and
global placement ended at iteration 390 (commit 235bee7).

Tree stage
----------

15.4 min at 8 threads. The scan reorder now moves the chains' scan output ports:

.. code-block:: text

   [INFO FLW-0968] clk_core registers: 2 root buffers, 547.9 ps at SS (from 515.1).
   [INFO FLW-0993] 0 tap moves up the tree and 50 delay buffers bring the SRAM clocks to about 35.0 ps ahead of their registers.
   [INFO FLW-0991] Scan order: 40 top chains reordered, hops into a later leaf 1605 before and 290 after, link length 79939 um before and 123830 um after, 258 repeaters removed.
   [INFO FLW-0999] 3826 hold buffers for shift and capture.
   [INFO FLW-0998] func after the test-mode repair: 0 hold endpoints below 0, worst hold 1.4 ps.
   [INFO FLW-0976] 7396 hold buffers, 539.3 um2, 5.54% of the top's cell area of 9737.0 um2.

The SRAM leads at the end of the stage were 40 to 81 ps, not 35 (see ``bagot_iotlb_cts_18``,
which traces this and the clock spread after routing and changes the tree stage for the next
run; this run's tree is the one of commit 235bee7).

Global route
------------

The first attempt ran 88.9 min and stopped in the closing full route: after 30 rounds of
rerouting (39 min) five edges were still one track over, all in the centre band at x = 261 to
273 um, y = 103 to 113 um, below the west end of u_port1, and ``GRT-0116`` ended the stage
without a database. The closing route now stops after 10 rounds and allows the overflow, which
the detailed router resolves (commit e8b21a3). The second attempt took 67.6 min, of which the
first global route took 15 min (19 rounds to no overflow) and the closing route ended with no
overflow:

.. code-block:: text

   [INFO FLW-0982] Before repair: worst setup slack -139.2 ps, worst hold slack -34.4 ps.
   [INFO FLW-0985] After the incremental route: worst setup slack -98.0 ps, worst hold slack 2.2 ps.
   [INFO FLW-0980] Global route: worst setup slack -35.3 ps, worst hold slack -12.1 ps.

.. list-table:: global route at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - run
     - before repair
     - after the first incremental route
     - end of the stage
   * - ``bagot_iotlb_route_16``
     - -168.2 / -52.6
     - -56.9 / -4.5
     - -107.6 / -71.3
   * - ``bagot_iotlb_grt_17`` (scratch)
     - -257.2 / -45.9
     - -68.0 / -30.8
     - -56.3 / -51.9
   * - this run
     - -139.2 / -34.4
     - -98.0 / +2.2
     - -35.3 / -12.1

Detailed route
--------------

The router started at 02:30 at 14 threads. Its rounds compared with ``bagot_iotlb_route_16``:

.. list-table:: router violations after each round
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``bagot_iotlb_route_16``
     - 34,210
     - 7,633
     - 5,530
     - 493
     - 176
     - 106
     - 76
     - 15
     - (4 after round 64)
   * - this run
     - 36,284
     - 9,137
     - 7,858
     - 2,036
     - 1,190
     - 851
     - 731
     - 586
     - 431

The router was still running, in round 9 after 2 h 17 min (about 10 min a round, each taking
away a fifth to a quarter of what was left), when this record was written. Round 9 left 323
(11 min), and the run was stopped in round 10, so it has no routed database. The spot is read
further in ``bagot_iotlb_spot_19``.

The report after round 5 (``5_route_drc.rpt-5.rpt``) holds 851 markers: 328 end-of-line
keep-out, 210 shorts, 163 metal spacing, 85 end-of-line spacing and 52 cut spacing, on M3 (270),
M2 (253), M4 (159) and M5 (73). By position, 839 of them lie in one spot, x = 240 to 280 um and
y = 80 to 140 um, the same place where the closing global route of the first attempt could not
clear its five overflowing edges. The picture (``scripts/save_layout_image.tcl`` on
``5_1_grt.odb`` with ``IMAGE_RESOLUTION=0.25``, units in colour) shows why: the centre band's
logic fills the band from the west end of the banks to the east strip, and all of the traffic
between the banks, the east partitions' core pins and the east strip passes the corridor between
u_port1 and u_port3 (65 um high). The spot is its west mouth, where the bank band ends (data way
3 at x = 247.4 um) and where the fill unit's and crossbar's cells also climb into the 12 um gaps
beside u_port1 and u_port3. Its cell density is 0.43, the same as a spot in the middle of the
band (x = 180 to 210 um), and the band west of the banks, between u_port0 and u_port2, holds
almost nothing (54 cells in 30 x 40 um). The demand is wiring, not cells.

.. image:: bagot_iotlb_route_18.png
   :width: 600

What failed or went unchecked
-----------------------------

- The router had not finished, so the ECO, the GDS (which would merge the partition's new RVT
  taps), the top's sign-off, flat timing and the clock report have not run on this route. The figures above are the router's own counts and global-route estimates.
- The router converges more slowly than in ``bagot_iotlb_route_16`` because of the one spot; the
  parted tag stacks did not show up among its markers (none at x = 160 to 204 um near the stack gaps).
- Next at placement, judged by round 0's count in that spot on a copy of the database: keep
  logic out of the 12 um gaps beside the east partitions and out of the corridor's mouth (soft
  blockages), and give the west half of the band the logic that has no reason to sit east, or
  move the east partitions' core pins along their inner edges. Two quick probes in scratch did
  not help: soft blockages over the four 12 um gaps beside the partitions made the first global
  placement diverge (GPL-0305), and a global route of the placed database before the tree (5
  rounds) showed 158 overflowing edges, none in the spot, so placement alone is no proxy for it.
