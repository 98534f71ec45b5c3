bagot_iotlb: the top laid out again with the APB and retry-counter fixes and timed test modes
=============================================================================================

``make port-route port-views`` and ``make top-route`` from an empty build folder, on the RTL with
the APB read-data hold through a core reset and the retry event on the retry count's condition
(bench tests ``apb_read_core_reset`` and ``cas_retry_count``), 8 threads and 14 for the router.
The partition did not change and signs off again (``iotlb_port_route_05``).

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, placement
     - 1.6, 0.7 and 5.8 min
   * - clock trees and tree-stage repair
     - 17.1 min (a first try stopped in the scan reorder, see below)
   * - global route and its repairs
     - 51.3 min, 3.3 GB
   * - detailed route, 14 threads
     - 36.6 min, 34.3 GB
   * - ECO (extraction, hold repair, its route)
     - about 36 min, its result not kept
   * - fill, final, GDS and merge
     - about 7 min

The first tree stage stopped in ``scan_order.tcl`` (``key "clknet_3_0__leaf_clk_apb" not known
in dictionary``): the hop count reads every flop's leaf arrival, but only the first stage of a
synchronizer pair had its leaf measured, and on this placement a clk_apb pair's second stage
sits on a leaf of its own. The arrival of every member's leaf is now measured, and the chains'
order is unchanged.

Clock trees and global route
----------------------------

.. code-block:: text

   [INFO FLW-0996] shift and capture before repair: 921 hold endpoints below 0, worst hold -280.1 ps.
   [INFO FLW-0999] 4139 hold buffers for shift and capture.
   [INFO FLW-0976] 8205 hold buffers, 598.1 um2, 6.07% of the top's cell area of 9859.4 um2.
   [INFO FLW-0982] Before repair: worst setup slack -377.6 ps, worst hold slack -44.9 ps.
   [INFO FLW-0985] After the incremental route: worst setup slack -74.4 ps, worst hold slack -13.4 ps.
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO FLW-0980] Global route: worst setup slack -62.8 ps, worst hold slack -16.5 ps.

The closing global route left 17 edges over capacity (63 in route_21). The detailed router
converged in 23 rounds: 27,916 / 4,536 / 3,201 / 90 / 18 / 18, then 1 or 2 for 16 rounds, then 0.

ECO
---

On OpenRCX parasitics of the router's database the ECO read:

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup -122.2 ps with 273 endpoints below 0, hold 28.1 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 146.4 ps with 0 endpoints below 0, hold -17.8 ps with 89.
   [INFO FLW-1004] Before the ECO: 677 slew, 3 capacitance and 0 fanout violations.

The top's ECO now repairs hold alone (``ECO_REPAIRS=hold``), since the route of route_21's setup
and slew changes cost far more than they gained. It inserted 147 cells and took the wires off
1,028 nets (289 changed, the rest on the 496 cells beside new ones). Its router then stopped on
a pin without access (``DRT-1231``, ``u_xbar.context_vpn[479]`` SE). The retry now reads that
pin from the stage's log, since the router's Tcl error holds only the code, and the second
attempt got past it. Its round 0 left 9,290 violations (35,121 for 3,687 nets in route_21), but
the router stayed at 2,193 from round 4 to round 64 (1,284 shorts, 657 end-of-line keep-outs,
108 spacing), so the ECO kept the router's database as its output:

.. code-block:: text

   [WARNING FLW-1022] The ECO's route left 2193 violations, 0 before it (see 5_2_eco_drc.rpt). 5_2_eco.odb is a copy of 5_2_route_drt.odb, the router's database.

Where the 2,193 sit and why the router stops working on them was not read. The GDS and every
figure below are the router's database, without the ECO.

Sign-off
--------

``signoff run`` (1.6d, 8 jobs) on that database, with the test-mode constraints that hold
``scan_en`` and ``test_mode`` at the flops and the partitions' pins:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 573 s
   OPEN  electrical   0 of 19 items passed, 623 s
   OPEN  slack        34 of 54 items passed, 625 s
   FAIL  ir           1 of 2 items passed, 883 s
           fail drop/VDD: 1.5351 % (at most 1.5), 10.7 mV at max_length28805 (185.598, 67.77)
   PASS  gatesim      24 of 24 items passed, 1183 s
   PASS  routing      6 of 6 items passed, 1372 s
   OPEN  clocks       15 of 18 items passed, 1686 s
           fail slew/func/TT: 119.02 ps (at most 60), u_xbar.request_generation[25]$_DFF_P_/CLK; 111 of 10205 pins over
   PASS  mutants      2 of 2 items passed, 2270 s
   PASS  drc          3 of 3 items passed, 2359 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail iotlb_port: no run of its own has judged this GDS
   SIGNOFF FAIL bagot_iotlb (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical, record

The port-register skew passes at every corner now (92.8 ps at SS in route_21). Power is
117.9 mW at TT. ``levels`` failed because the partition's GDS was written again (same database,
new file) after the partition's own sign-off, when a later ``make`` found the ECO script changed
and ran the partition's ECO, fill and GDS steps again; the partition's sign-off was run again on
that GDS and the top's ``levels`` item after it (below).

With the setup false path, the timing items read (``--only slack``):

.. code-block:: text

   fail setup/func/SS: -0.13925 ns, walk_fill_id[0] to u_fill.fill_check_vmid[10]$_DFF_P_/D; 274 of 23037 endpoints miss
   fail output_setup/func/SS: -0.011457 ns, u_port3/rsp_valid to port3_rsp_valid; 4 of 1132 endpoints miss
   fail hold/func/SS: -0.13142 ns, port2_req_iova[6] to u_port2/req_iova[6]; 372 of 22921 endpoints miss
   fail hold/func/FF: -0.073122 ns, port2_req_iova[41] to u_port2/req_iova[41]; 461 of 22921 endpoints miss
   fail output_hold/func/FF: -0.003741 ns, u_passthru.out_data[477]$_DFF_P_/QN to rdn_out_data[477]; 45 of 1028 endpoints miss
   fail output_hold/shift/FF: -0.10117 ns, u_port0/rsp_addr[18] to port0_rsp_addr[18]; 220 of 1132 endpoints miss
   fail hold/shift/FF: -0.017782 ns, u_port3/core_req_vmid[6] to u_xbar.context_vmid[454]$_DFF_P_/D; 527 of 23104 endpoints miss
   fail hold/shift/SS: -0.017704 ns, walk_fill_data[80] to u_fill.fill_word[80]$_DFF_P_/D; 2 of 23104 endpoints miss

The partition's sign-off on its new GDS gave SIGNOFF PASS again (28 passed), and the top's
``levels`` item then passed (``--only levels``). ``exceptions`` and ``sdc`` passed with the setup
false path (``--only exceptions``: 3 of 3 and 30 of 30).

Setup in shift and capture passes. The cluster inputs' hold counts from the ideal edge at this
level (``top_port_budget``); flat timing reads +10.1 ps of hold on every port clock.

Every register clock pin has its rising edge in every mode now. The flat session counts 25,985
register clock pins in each mode and corner and finds none without its triggering edge. Read as
before this change, ``shift`` leaves 6,906 of them without it (flat timing's self-test case
``flat_gated_untimed``, and the tree-stage database read with both readings in ``openroad``).
Once the gated registers were timed, the scan enable's buffer tree, which spans the die in a
chain of 40 buffers and takes up to 6.2 ns at SS, reached the clock gates' test enables 1.87 ns
after the next test clock edge in ``shift`` (``setup/shift/SS``). The tester holds ``scan_en``
and ``test_mode`` for a whole mode and stops the test clock for two periods after changing them,
so those paths are now bounded at 20 ns and keep their hold check. A setup false path was tried
first and run through the timing items (``--only slack``, 4 jobs; the lines below), but the
landing check's early sign-off then failed ``constrained`` (both pins cut in every mode), so
the bound replaced it. With the bound, ``--only slack,constrained`` gives the same slack items
(36 of 54, the shift and capture setup passing) and ``constrained`` 26 of 26.

Flat timing and the clock report on the same database:

.. code-block:: text

   mode     corner group        setup WNS   setup TNS  count  hold WNS    hold TNS  count
   func     slow   clk_core        -218.5    -76063.4    854      19.4         0.0      0
   func     fast   clk_core         136.8         0.0      0     -24.7      -788.5    154
   shift    slow   clk_test        3609.8         0.0      0    -141.6    -55721.2   1087
   shift    fast   clk_test        4085.9         0.0      0    -120.6   -103160.6   1694
   capture  slow   clk_test        3609.8         0.0      0    -141.6    -55721.2   1087
   capture  fast   clk_test        4085.9         0.0      0    -120.6   -103160.7   1694
   slow: clk_core   12348  530.9 / 582.4 / 640.5       109.6    16 507.9 / 523.4 / 546.0      41.5 / 60.1 / 75.2
   fast: clk_core   12348  335.6 / 370.2 / 429.3        93.7    16 313.9 / 326.0 / 354.1      28.0 / 55.4 / 71.7

The worst test-mode hold paths run from ``walk_fill_data`` into the fill unit's gated
``fill_word`` registers, which the test modes did not time before. The clk_core flops are 110 ps
apart at SS against 181 ps in route_21. The hand-off views of both levels were built from these
databases and every read-back session passes. Own checks: hold buffers 6.78% of the top's cell
area (9,169 cells), no SLVT cell, and all 104 chains flush on the placed databases.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route_21 (no ECO)
     - route_22
   * - global route, setup / hold
     - -75.7 / -45.3 ps
     - -62.8 / -16.5 ps
   * - router rounds, time
     - 7, 33.2 min
     - 23, 36.6 min
   * - sign-off setup at SS (func)
     - -171.4 ps
     - -139.3 ps
   * - hold inside clk_core at FF
     - -48.0 ps
     - -17.8 ps (ECO's extraction)
   * - slew violations at SS
     - 717
     - 677
   * - clk_core flops apart at SS
     - 180.8 ps
     - 109.6 ps
   * - port-register skew at SS
     - 92.8 ps
     - passes
   * - registers timed in shift and capture
     - 3,323 of 10,229 in the top
     - all
   * - IR drop on VDD
     - 1.39%
     - 1.535%

What failed or went unchecked
-----------------------------

- The ECO's route does not converge on the top, so the hold it repairs (-17.8 ps at FF on 89
  endpoints inside clk_core) stays in the layout.
- Test-mode hold is repaired only at the tree stage on placement parasitics. After routing, the
  cluster outputs miss their zero minimum output delay in shift and capture by up to 101 ps
  (220 of 1,132), and the inputs into the gated registers of the fill unit and the partitions'
  paths into the crossbar miss by up to 17.8 ps in sign-off.
- IR drop on VDD is 1.535% against the top's 1.5% (1.39% in route_21), at the centre band
  (185.6, 67.8 um). Its cause was not read.
