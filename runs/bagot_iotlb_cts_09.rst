bagot_iotlb: hold endpoints by cause, scan chains ordered by clock arrival
==========================================================================

Hold repair after the tree of ``bagot_iotlb_cts_08`` stopped at its cap of 14% of the
instances (9,488 buffers, 7.08% of the cell area) with 5,908 endpoints under the margin. Before
changing the tree again we grouped the hold endpoints by their cause. The database of
``cts_08`` was read with its hold buffers removed, in one session for each mode and corner,
with the sign-off's constraints of that mode and placement parasitics, and every endpoint with
negative hold slack was put in a group by its launch and capture clocks, the kind of tree
behind each (free, gated by a clock gate, SRAM, partition pin, port) and whether it is a scan
input.

Hold endpoints before repair
----------------------------

.. list-table::
   :header-rows: 1

   * - group
     - func FF
     - func SS
     - shift FF
     - shift SS
   * - scan shifts between two gated leaves
     - 1,681 (worst -29.5 ps, mean skew 27 ps)
     - 46
     -
     -
   * - scan shifts between a gated and a free leaf
     - 316 (-86.7 ps, 35 to 45 ps)
     - 46
     - 4
     - 4
   * - scan shifts between free leaves
     - 38
     -
     - 38
     -
   * - ``rdn_in_*`` into the pass-through's gated west registers
     - 402 (-34.1 ps)
     - 512 (-49.8 ps)
     -
     -
   * - ``rdn_in_valid`` and ``rdn_in_tag`` into the pass-through's west tag registers
     - 9 (-74.7 ps)
     - 9 (-85.7 ps)
     - 9 (-108.0 ps)
     - 9 (-126.7 ps)
   * - cluster inputs into the partitions' pins (top port budget, left out by the flow)
     - 372 (-73.4 ps)
     - 372 (-131.9 ps)
     - 6
     - 6
   * - partitions' pins to the cluster outputs and ``scan_out``
     -
     -
     - 272 (-89.4 ps)
     - 272 (-77.5 ps)
   * - APB registers to ``apb_prdata`` and inside ``clk_apb``
     - 15
     - 6
     - 63 (-76.5 ps)
     - 20 (-48.3 ps)
   * - SRAM outputs into the bank registers
     -
     - 45 (-27.2 ps)
     -
     - 45
   * - other register paths
     - 87
     - 0
     - 2
     - 0
   * - all
     - 2,920
     - 1,061
     - 393
     - 356

Capture mode gave the same groups and counts as shift mode. In both test modes OpenSTA passes
no clock through a clock gate whose test enable is held at 1, so the gated registers are
untimed in these two columns. The sign-off read the same test-mode constraints at the time
and did not time them either. The flow, which leaves ``scan_en`` and ``test_mode`` free,
repairs their scan shifts as functional paths.

Two thirds of the misses at FF were scan shifts from one clock leaf into another. A shift has
only the launching flop's clock to output and a short wire, so a capture leaf that arrives
later than the launch leaf, plus the 5% derate on the two leaves' own branches, takes all of
it. The location-based stitch gave 1,229 shifts into a leaf that arrives more than 5 ps later.

Fix
---

- After the tree is built, each of the top's 40 chains keeps its flops, and its leaves are put
  in order of falling clock arrival at FF, in steps of 5 ps (``flow/bagot_iotlb/scan_order.tcl``).
  Inside a step the leaves, and inside a leaf the flops, keep the stitch's order, and a
  synchronizer's two stages stay together. Repeaters of the old links that then drive nothing
  are removed.
- The SRAM clock taps now run through a chain of buffers along the pin channel, with the last
  beside the pin (see the record of ``bagot_iotlb_route_10`` for the slew that the old taps
  gave), and delay buffers at the pin trim each lead toward the plan's 35 ps at SS.

.. code-block:: text

   [INFO FLW-0992] 28 buffers in the SRAM clock chains.
   [INFO FLW-0991] Scan order: 40 top chains reordered, hops into a later leaf 1229 before and
                   0 after, link length 61346 um before and 101620 um after, 85 repeaters removed.
   [INFO RSZ-0094] Found 778 endpoints with setup violations.
       final |  11 | 232 | 61 | 2 | 2 | +0.0% | -13.235 | ... | 8 | port2_rsp_valid
   [INFO RSZ-0046] Found 2397 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3970 hold buffers.
   [INFO FLW-0976] 3970 hold buffers, 289.4 um2, 3.09% of the top's cell area of 9371.4 um2.
   worst slack max -13.24
   worst slack min 13.29

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, after the tree (placement parasitics)
     - ``cts_08``
     - this run
   * - func FF endpoints with negative hold slack before repair, same grouping (this column
       from ``cts_08``'s tree with the reorder applied in a session of its own)
     - 2,920
     - 1,238 (scan shifts 250, worst -13.3 ps)
   * - hold endpoints under the 15 ps margin, as the repair counts them
     - 5,908
     - 2,397
   * - hold buffers
     - 9,488, 7.08% of the cell area, cap reached (RSZ-0060)
     - 3,970, 3.09%, below the cap
   * - worst hold after repair, the flow's report (both corners)
     - -50.2 ps
     - +13.3 ps
   * - worst setup after repair
     - -13.2 ps, cluster outputs only
     - -13.2 ps, cluster outputs only
   * - scan link length of the top's chains
     - 61.3 mm
     - 101.6 mm
   * - register clock pins over 60 ps of slew at TT
     - not measured at this stage
     - 54, worst 108.2 ps, all on the east pass-through's gated registers
   * - hold repair time
     - not recorded
     - 239 s (setup repair 326 s, 3 threads)

The reorder adds 40 mm of scan wire, and the longer links load the flops' outputs, so setup
repair had 778 endpoints to start from instead of 304. It ended at the same -13.2 ps, on the
cluster outputs alone, with 61 buffers and 232 resized cells.

What is open
------------

- The SRAM leads came out from -9.7 to 98.9 ps at SS (plan 35 ps). The trim ran before the
  register tree's root delay, which moves the registers and not the SRAMs tapped above it, and
  an SRAM whose chain left it behind its registers kept its tap. The next run trims after every
  root delay and moves such a tap up the tree.
- The east pass-through's gated registers still see 108 ps of clock slew at TT, on a leaf that
  the one cut at its widest gap left 101 um long. The next run cuts each spread leaf into runs of
  at most 40 um.
- ``rdn_in_*`` hold into the gated west pass-through registers (402 to 512 endpoints, -34 to
  -50 ps) is repaired by buffers. Its cause is the west registers' clock, which arrives after the
  mean that the input budget counts from. It is not fixed at the tree yet.
- In shift and capture mode, the 272 outputs that the partitions drive (cluster responses and
  ``scan_out``) and the 34 APB read-data outputs miss their zero minimum output delay by up to
  89 ps at FF, because the port trees and the APB tree arrive before the core tree's mean, which
  the test-mode budgets count from. The flow's constraints carry no test mode, so nothing
  repairs them. This stands as found.
- Global route and detailed route of this tree were not run. The same changes, with the two
  fixes above, go to the next run.
