bagot_iotlb: top scan chains and placement in the derived core
==============================================================

The top is placed for the first time in the core derived in ``bagot_iotlb_place_03``
(435.24 by 217.62 um) with its own scan chains stitched. The synthesized netlist holds 10,005
flops of its own, 9,936 on ``clk_core`` and 69 on ``clk_apb``. At 300 flops a chain they need
34 and one chains, more than the 24 top scan ports, so ``TOP_SCAN_CHAINS`` went to 40
(``scan_in[103:64]``, ``scan_out[103:64]``). That leaves every ``clk_core`` chain about 45 flops
short of the limit. The package constant is the only RTL change, and the bench passes at both
levels with it (``signoff run --only lock,design,bench``: 20 of 20 at the top, 16 of 16 in the
partition).

``flow/bagot_iotlb/scan_stitch.tcl`` runs after global placement without IOs, before the pins
are placed. It stitches only the top's own scan flops, per clock domain, to the scan ports that
no partition pin is on, and leaves the partitions and their 64 chains as they are. The ten
synchronizer first stages (``*sync*.stage1*``, all in ``u_apb``) go into a chain together with
their own second stage. The pattern is narrower than the partition's because the bank's
``stage1_*`` pipeline registers and the scoreboard's ``stage1_needed`` would match
``*.stage1*``. Both runs read the partition's views written from its placed database (``TOP_PORT_VIEWS``),
so the partition is an abstract with ideal clocks inside, and every figure here is an
estimate.

First stitch: chains across the die (``bagot_iotlb_place_04_row_chains``)
-------------------------------------------------------------------------

The first stitch cut each domain into horizontal bands, each chain running west through the
lower half of its band and back east, so that both ends were at the east edge. Timing and
utilization came out as planned, but global routing reported an overflow of 282:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1492649   531085     35.58%        1 /  0 / 209
   M4       1431435   459830     32.12%        1 /  0 /  17
   M6       1305950   455000     34.84%        1 /  0 /  56
   Total    9052729  2145857     23.70%        3 /  0 / 282

Of it, 140 lay on one net, the carry of an APB event counter (``u_apb.event_hit[0]`` to
``u_apb.count_hits``). Its gate stood in the gap west of ``u_port1`` and its loads east of
the partition, so the net crossed ``u_port1`` at y = 162.45 um in a row of routing cells
whose only horizontal layer, M6, is covered by a supply strap pair. Another 58 lay on two
read bits of bank 0's first data SRAM, whose gate was placed high in the channel two SRAMs
further east.

Horizontal chains had drawn flops across the macros. 175 chain links crossed a partition or
an SRAM (12.3 mm of their length over macros, counted as an L-shaped route between driver and
flop), and over partitions and SRAM bands only M6 is left for sideways wires, which the
read-data network also needs. An estimate over the placed flops gave 8.5 mm over macros for
horizontal bands and 0.4 mm for upright bands.

Fix: upright bands
------------------

Each domain is now cut into upright bands of equal flop count. A chain starts at the middle of
the core, runs south through the left half of its band and back north through the right half,
then north through the left half and back south. Its ports on the east edge are then reached
through the centre band, where no macro stands. The second run was synthesized again, because
a comment in ``iotlb_apb.sv`` had changed, and gave the same 10,005 flops.

.. code-block:: text

   [INFO FLW-0913] swapped 10005 flops to scan flops
   [INFO FLW-0928] Stitched 40 top scan chains: clk_core 39 clk_apb 1, flops clk_core 9936 clk_apb 69.

   cells    61168     8788.1 um2
   taps     11718      341.7 um2
   macros      20    40466.0 um2
   core 435.24 x 217.62 um, 94716.9 um2, utilization 52.4%

   clk_core   max  worst     -5.8 ps  total       -17.8 ps  failing     5 of 22787
   clk_core   min  worst     43.3 ps
   clk_port0  max  worst    178.8 ps   (ports 1 to 3 within 0.3 ps)
   clk_port0  min  worst     96.6 ps
   clk_apb    max  worst   4424.3 ps
   clk_apb    min  worst     57.7 ps

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1492647   497300     33.32%        2 /  0 /  36
   M4       1431435   447700     31.28%        2 /  0 /  75
   M6       1305950   438881     33.61%        1 /  0 /  58
   Total    9052727  2080484     22.98%        5 /  0 / 169

The chains hold 254 or 255 flops on ``clk_core`` (9 and 30 chains) and 69 on ``clk_apb``.
The chain links are 77.8 mm long in all, against 112.0 mm with horizontal bands, and 138
links still cross a macro (7.3 mm). Those are links whose flops moved after the chains were
stitched. No row of routing cells without capacity is used any more. Of the overflow, 42 lie
in one row at y = 53 um over ``u_port3``, on four repeater chains of the read-data
pass-through, and about 100 spread over the centre band at x = 200 to 240 um, where both
banks' pipelines and the crossbar meet, by one or two tracks a cell. M5 carries 12% of its
capacity and M7 1.1%.

Timing
------

The flow's repair after placement left no failing endpoint (WNS +0.7 ps). The report after
it, with ``scan_en`` and ``test_mode`` held at 0, reads -5.8 ps on five endpoints, all
within the specification's -62 ps:

.. code-block:: text

   slack  from -> to
   -5.8   u_fill.inv_vpn[28] -> u_scoreboard.clear_set[8]
   -4.9   u_fill.inv_vpn[3]  -> u_xbar.side_replay_arrived[8]
   -4.7   u_fill.inv_vpn[3]  -> u_xbar.side_replay_arrived[0]
   -1.2   u_fill.inv_state[0] -> u_scoreboard.entry_s1_leaf[105]
   -1.2   u_fill.inv_state[0] -> u_scoreboard.entry_s1_leaf[146]

These are the invalidation match of ``place_03`` again, 20 levels of logic with short wires.
``u_fill.candidate_entry`` to ``walk_req_vpn`` now has 1.1 ps to spare. No RTL was changed
for timing. The SRAM paths keep 483.1 ps (read) and 576.0 ps (write), the SRAM inputs
43.3 ps of hold with ideal clocks, and the pass-through 501.0, 494.2 and 339.6 ps of setup
with 73.0 and 67.6 ps of hold at its edges.

.. list-table::
   :header-rows: 1

   * - item
     - ``place_03_repair``
     - ``place_04_row_chains``
     - ``place_04``
   * - core
     - 444.42 x 222.21 um
     - 435.24 x 217.62 um
     - 435.24 x 217.62 um
   * - utilization
     - 49.9%
     - 52.4%
     - 52.4%
   * - cells
     - 58,062
     - 62,033
     - 61,168
   * - top scan chains
     - not stitched
     - 40, horizontal
     - 40, upright
   * - clk_core WNS / TNS
     - -17.3 ps / -0.18 ns (44)
     - -5.5 ps / -74.6 ps (28)
     - -5.8 ps / -17.8 ps (5)
   * - port clocks WNS
     - +183.9 ps
     - +178.7 ps
     - +178.7 ps
   * - clk_core hold (ideal clocks)
     - 44.5 ps
     - 43.4 ps
     - 43.3 ps
   * - overflow
     - 140, all on M2
     - 282
     - 169

Checks
------

.. code-block:: text

   make top-checks      check_floorplan: pass   (utilization 52.4%, target 52%)
                        check_scan: pass        (64 partition chains, 40 top chains)
   make top-check-failures
                        every check failed on its bad input (4 cases)
   scan_flush.sh        iotlb_port: 16 chains flushed, bagot_iotlb: 104 chains flushed, 0 wrong
   scan_flush.sh --self-test
                        self-test: 6 passed, 0 failed
   signoff --early      PASS lock, placement, exceptions, constrained, sdc
                        71304 timed endpoints, 14 exceptions, 558 excepted endpoints
                        SIGNOFF PARTIAL bagot_iotlb (not signed off): 5 passed
   signoff --only crossings,structure, with a configuration that names this database
                        PASS structure 7 of 7, PASS crossings 12 of 12

The floorplan check now takes a supply layer above the signal layers (M9 at the top) and
macro orientations by instance name. The scan check follows a chain into a partition's scan
pin and fails a top chain that enters one. The top's bad inputs are in
``tests/cases/checks/bagot_iotlb``. The flush simulates the whole top with the partition's
stitched netlist, so every partition chain is shifted through the top's ports as well. The
structure check, which failed on the unstitched chains in ``bagot_iotlb_early_01``, now
passes.

Unchecked
---------

- The chains were flushed on the placed databases of both levels (the partition's is the one
  its views came from), not on routed ones.
- The crossing check leaves shift mode out and takes the ``scan_in`` entry on its reason.
- The chains are ordered at global placement without IOs. Ordering them again after detailed
  placement would shorten the 138 links that still cross a macro. It was not tried.
- The read-data pass-through has no M6 tracks of its own yet, so its repeater chains can
  still meet in one row over a partition, as at y = 53 um.
- Clock tree, hold at FF, routing and IR drop were not run.
