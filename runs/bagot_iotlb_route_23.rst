bagot_iotlb: the ECO repairs test-mode hold and routes the top again from its guides
====================================================================================

``make top-route`` at commit 7870b3a on the router's database of ``bagot_iotlb_route_22``
(``5_2_route_drt.odb``, kept in the build folder), 14 threads for the ECO and its router. The RTL,
the tree stage and the global route are route_22's. The partition's ECO found nothing to repair,
and its fill, final report and GDS were written again from the same database.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
   * - extraction for the ECO
     - about 1 min
   * - ECO repair (func hold, then test-mode hold) and legalization
     - about 5 min
   * - global route of the changed nets
     - under 1 min
   * - detailed route of every net from its guides, 14 threads
     - 39.0 min, 32.1 GB
   * - fill, final, GDS and merge
     - about 7 min

What changed
------------

In route_22 the ECO inserted 147 hold buffers, took the wires off 1,028 nets, and its router
started at 2,193 violations in round 0 and kept them to round 64, so its result was dropped. The
ECO (``flow/common/eco.tcl``) now:

- reads the top's own flow constraints (``ECO_SDC``) and then the extracted parasitics, so its
  port budgets count from reference registers chosen on the routed arrivals. Setup before the
  repair read -139.0 ps at SS against the sign-off's -139.3 ps (-122.2 ps with the global route's
  written constraints in route_22);
- repairs func hold with a margin of 5 ps, then the test modes' hold with the tree stage's script
  (``hold_test_modes.tcl``) and a margin of 10 ps. That script ends by estimating every net from
  placement, which the ECO skips, since untouched nets keep their extracted parasitics;
- routes every signal and clock net again from its guides (``ECO_ROUTE=full``), after the global
  router has given the changed nets theirs;
- keeps its result if setup below 0 is at most 10 ps worse at any corner (``ECO_SETUP_TOLERANCE``),
  and hold no worse.

A repair-only run (``ECO_REPAIR_ONLY=1``) gave the same repair figures before the routed run.

ECO
---

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup -139.0 ps with 278 endpoints below 0, hold 32.7 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 131.0 ps with 0 endpoints below 0, hold -17.8 ps with 126.
   [INFO FLW-1004] Before the ECO: 677 slew, 3 capacitance and 0 fanout violations.
   [INFO FLW-0996] func before the test-mode repair: 0 hold endpoints below 0, worst hold 5.0 ps.
   [INFO FLW-0996] shift and capture before repair: 484 hold endpoints below 0, worst hold -35.4 ps.
   [INFO FLW-0998] shift and capture after repair: 0 hold endpoints below 0, worst hold 10.0 ps.
   [INFO FLW-0998] func after the test-mode repair: 0 hold endpoints below 0, worst hold 5.1 ps.
   [INFO FLW-1008] Repair: 1077 cells inserted, 0 resized, 0 removed, 2134 nets to route again (0 clock nets).
   [INFO FLW-1028] Full route: 65903 more nets lose their wires, and every net is routed from its guides.
   [INFO FLW-1010] Incremental route: 0 router violations.
   [INFO FLW-1003] After the ECO, slow: setup -141.6 ps with 361 endpoints below 0, hold 34.9 ps with 0.
   [INFO FLW-1003] After the ECO, fast: setup 135.9 ps with 0 endpoints below 0, hold 2.1 ps with 0.
   [INFO FLW-1004] After the ECO: 659 slew, 3 capacitance and 0 fanout violations.
   [INFO FLW-1023] The ECO's database is kept.

(FLW-1010 says "Incremental route" for the full route too.) The test-mode repair leaves out the
220 cluster outputs whose func setup at SS is less than 2.5 times the delay that their test-mode
hold would need, as at the tree stage. The router went 29,130 / 4,457 / 3,237 / 62 / 7 / 3 / 2 /
2 / 0 in 9 rounds (route_22's router stage: 27,916 in round 0 and 0 after 23). Setup at SS is
2.6 ps worse than before the ECO. The hold buffers rose from 9,169 to 10,246 cells, 7.81% of the
top's cell area (own check, limit 10%), and no cell is SLVT.

Sign-off
--------

``signoff run`` (1.6d, 8 jobs); the partition's sign-off ran again beside it on its rewritten GDS
and gave SIGNOFF PASS (28 passed).

.. code-block:: text

   OPEN  electrical   0 of 19 items passed, 502 s
   OPEN  slack        43 of 54 items passed, 504 s
   OPEN  ir           1 of 2 items passed, 893 s
           fail drop/VDD: 1.5379 % (at most 1.5), 10.8 mV at max_length28805 (185.598, 67.77)
   OPEN  clocks       15 of 18 items passed, 1524 s
           fail slew/func/TT: 117.47 ps (at most 60), u_xbar.request_generation[25]$_DFF_P_/CLK; 107 of 10205 pins over

The slack items that fail:

.. code-block:: text

   fail setup/func/SS: -0.14163 ns, g_bank[1].u_bank.answer_vpn[18]$_DFF_P_/QN to u_fill.entry_waiting[92]$_SDFF_PN0_/D; 359 of 23037 endpoints miss
   fail output_setup/func/SS: -0.011481 ns, u_port3/rsp_valid to port3_rsp_valid; 4 of 1132 endpoints miss
   fail hold/func/SS: -0.13134 ns, port2_req_iova[6] to u_port2/req_iova[6]; 372 of 22921 endpoints miss
   fail hold/func/TT: -0.09505 ns, port2_req_iova[41] to u_port2/req_iova[41]; 372 of 22921 endpoints miss
   fail hold/func/FF: -0.07306 ns, port2_req_iova[41] to u_port2/req_iova[41]; 372 of 22921 endpoints miss
   fail output_hold/shift/FF: -0.10188 ns, u_port0/rsp_addr[18] to port0_rsp_addr[18]; 220 of 1132 endpoints miss
   fail output_hold/capture/FF: -0.10188 ns, u_port0/rsp_addr[18] to port0_rsp_addr[18]; 220 of 1132 endpoints miss

(output_hold in shift and capture also fails at SS and TT, by 99.9 and 99.6 ps.) Hold inside the
top now passes in every mode and corner: in route_22 shift and capture missed by up to 17.8 ps at
FF on 527 endpoints, and func by 17.8 ps at FF inside clk_core. The func output hold of the
``rdn_out_data`` outputs (-3.7 ps in route_22) passes too. The cluster inputs' hold counts from
the ideal edge (``top_port_budget``), and the 220 cluster outputs are those that the repair leaves
out for their func setup.

The top's verdict was SIGNOFF FAIL with 24 passed: equivalence, RTL, gate-level simulation,
power (118.0 mW at TT), LVS, routing, DRC, the constraint checks (constrained 26 of 26, sdc,
exceptions) and the mutants pass. ``levels`` failed, since the partition's sign-off on its
rewritten GDS was still running, and passed once that had ended (``--only levels``). Open:
slack, clocks, electrical (659 pins over the slew limit at SS, 157 at TT, 3 over capacitance),
ir and record.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, six sessions
     - fails in each. func: setup -211.1 ps at SS (959 endpoints), hold -4.1 ps at FF (20, the
       partitions' ``core_req`` registers into the crossbar's context registers). shift and
       capture: hold -112.0 ps at SS (579) and -92.4 ps at FF (1,540), setup +3,502.8 ps. Every one
       of the 25,985 register clock pins has its triggering edge.
   * - clock report
     - ``clk_core`` fails: at SS flops 533.1 to 647.2 ps (114.1 ps apart), 138.1 ps with the SRAMs,
       SRAM lead 41.8 to 76.6 ps; at FF 90.3 ps and 113.8 ps. The port trees (327.3 to 327.8 ps,
       skew 11.4 ps) and ``clk_apb`` (451.4 ps, 3.8 ps) pass.
   * - hand-off read-back
     - every session of both levels passes
   * - scan flush on the routed top
     - 104 chains, 0 wrong
   * - hold-buffer and SLVT shares
     - top 7.81% (10,246 cells) and 0; partition 4.84% and 0.1%

The flat test-mode misses were listed by endpoint in a one-off session of the flat script with
every failing hold endpoint printed (not committed). At SS all 579 start at input ports:
``walk_fill_data`` (419), ``cas_rsp_data`` (64), ``inv_req_*`` (74) and a few others, into the
fill unit's registers, worst ``walk_fill_data[31]`` into ``u_fill.fill_word[31]`` at -112.0 ps. At
FF the inputs add ``rdn_in_data`` (512), and inside the partitions the request FIFOs' port-clock
registers into the core-side ``core_req`` registers and the response FIFOs' read pointers into
their synchronizers miss by up to 12.9 ps, since one test clock makes those crossings synchronous.
Flat timing counts the input budgets from the test clock's mean over all 25,985 registers, the
partitions' port-tree registers included; the sign-off and the ECO count them from the top's own
registers alone, whose mean is later, and pass them. Neither was repaired in this run.

IR drop
-------

The worst VDD node (1.538%) is at the east end of the cell rows in the 10 um channel between
bank 1's tag SRAM columns (x 177.2 to 187.2 um), beside the clock buffer
``clkbuf_leaf_18_clk_core`` and the repair buffer ``max_length28805``. Read from the routed
database, the only VDD strap on M5 in that channel is at x = 180.9 um, and the M5 straps at
188.4 um and beyond lie over the SRAM, so those rows' east ends take their current through about
5 um of M1 and M2 rail. The same spot gave the worst node in route_22 (1.535%). No floorplan or
grid change was tried.
