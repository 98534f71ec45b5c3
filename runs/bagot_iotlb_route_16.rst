bagot_iotlb: global route with the clock tree held in place
==========================================================

The machine was replaced again before this run, so ``make port-route port-views`` and
``make top-route`` started from an empty build folder (commit ed2370c). The partition took
37.8 min at 6 threads, beside a scratch run, and its full sign-off again gives SIGNOFF PASS with
the figures of ``iotlb_port_route_03`` (setup +12.8 ps, hold +6.7 ps, 13.1 min with 6 jobs). The
top repeated every figure of ``bagot_iotlb_cts_16`` up to the tree stage (synthesis to the tree
in 30 min at 8 threads, the tree stage 21.5 min).

Global route now holds every cell that drives a clock net before its repairs, so that
detailed placement cannot move one (``grt.tcl``, from the diagnosis of
``bagot_iotlb_route_15``). The stage took 37.2 min:

.. code-block:: text

   [INFO FLW-0986] Clock tree cells held in place: 1459.
   [INFO FLW-0982] Before repair: worst setup slack -168.2 ps, worst hold slack -52.6 ps.
   [INFO FLW-0985] After the incremental route: worst setup slack -56.9 ps, worst hold slack -4.5 ps.
   [INFO FLW-0980] Global route: worst setup slack -107.6 ps, worst hold slack -71.3 ps.

No GRT-0273 was logged, so no clock net lost its routing rule, and yet the second incremental
route again took away what the first had gained.

Diagnosis
---------

We loaded ``5_1_grt.odb`` with global-route parasitics and read the worst paths in full, with
clocks expanded. The worst hold path at FF is a scoreboard compare-and-swap register whose
clock arrives 180.6 ps late through one leaf buffer:

.. code-block:: text

   28.17  347.53 ^ clkbuf_1_0_0_u_scoreboard.cas_clk/Y (BUFx24_ASAP7_75t_L)
  180.57  528.10 ^ clkbuf_3_2_0_u_scoreboard.cas_clk_split0/Y (BUFx24_ASAP7_75t_L)
   2.65  530.75 ^ u_scoreboard.cas_req_addr[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          -71.34   slack (VIOLATED)

Both buffers stand where the tree stage put them (FIRM, same locations in ``4_cts.odb``), 111 um
apart. The net between them has 219 route guides, 163 of them on M2 and M3, although the clock
layer range is M4 to M7. Of the 1,465 clock nets, 190 have more than three M2 or M3 guides a
pin, and the worst setup path starts from one of them (the fill unit's take clock, 101 ps on one
leaf buffer at SS) and ends through a signal net of 238 um of guides (198 ps of wire).

The guides show that clock nets were routed on the lowest signal layers, where a long run costs
five to ten times the delay of M5. The tree stage estimated them on M5.

A scratch global route of ``4_cts.odb`` with the stage's layer settings, before any repair,
put the same net on 139 guides with only 10 on M2 and M3. The incremental routes took it again
and ignored the clock layer range, which the global router applies to clock nets that drive no
register. Clock cells held in place do not stop this, because the incremental route also takes
nets whose pins did not move. Across all clock nets the count of those heavy on M2 and M3 went
from 177 after the first route to 190 at the end of the stage.

Fix
---

A full global route of ``5_1_grt.odb`` in a scratch session, with the stage's layer settings and
the flow's route arguments, put the compare-and-swap clock net back on M4 and above (12 of 136
guides on M2 and M3) and read:

.. code-block:: text

   FRESH before: setup -107.6 hold -71.3
   FRESH after full reroute: setup -68.0 hold -20.4

The worst hold is then -20.4 ps inside the scoreboard and the fill unit, and setup TNS went
from -247.7 to -855.6 ps, as signal nets took new routes too. The congestion report of that
route lists 4 edges over capacity by one track. ``grt.tcl`` now ends the repairs with that full
route. It has not run in the flow yet: this run's router works on the database of the earlier
script, since a new stage would have cost the session's remaining time.

Router
------

The detailed router worked on this run's ``5_1_grt.odb`` (from ``grt.tcl`` as at commit
1762c29) at 14 threads and took 2 h 11 min, with a peak of 31.0 GB. It converged for the first
time on the frozen RTL:

.. code-block:: text

   round      0       1      2     3     4     5    6    7  ...  64
   left   34210    7633   5530   493   176   106   76   15  ...   4

The 4 left are M4 spacing violations where the stacked tag SRAMs abut, each between the lowest
read-data pin of the upper SRAM and the obstruction of the SRAM below it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_bank\[1\].u_bank.g_way\[0\].u_tag.u_ram net:g_bank\[1\].u_bank.g_way\[1\].u_tag.read_data\[0\]
     bbox = (177.2080, 46.3200) - (177.2320, 46.3680) on Layer M4

The floorplan stacks each pair of tag SRAMs with no gap between them, so the router cannot
move the wire on that pin away from the lower SRAM. Parting the stacks by a few rows removes
the cause, which needs a new placement and was not done in this run.

The detailed route before the ECO (`5_2_route_drt.odb`), drawn by `flow/bagot_iotlb/image_routed.tcl`:

.. image:: bagot_iotlb_route_16.png
   :width: 600


ECO
---

The ECO now starts from a route with at most the number of violations that the level allows
(the top allows these 4) and may not leave more than it found. On the routed top, extracted
by OpenRCX, it read:

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup -162.3 ps with 332 endpoints below 0, hold -8.0 ps with 1.
   [INFO FLW-1003] Before the ECO, fast: setup 210.0 ps with 0 endpoints below 0, hold -47.0 ps with 59.
   [INFO FLW-1004] Before the ECO: 674 slew, 0 capacitance and 0 fanout violations.

Its repair left setup at -14.9 ps and hold at +5.1 ps (16 hold buffers), with 306 cells
inserted and 184 resized, and then its incremental global route of the 1,058 changed nets
stopped with GRT-0116 (congestion). The ECO's global route now goes on with congestion, which
the detailed router resolves, and the ECO was started again.

The second attempt repeated the repair exactly and stopped 16 min into its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_xbar.context_pasid\[581\]$_DFF_P_/SE does not have access point

That register was not touched by the repair. A cell that abuts a new or resized one has its pin
access computed again, and the wires of untouched nets over its pins can leave a pin with
none. The ECO now also routes again the nets of every cell within a micron of a changed cell,
and if the router still stops on a pin without access it routes that cell's nets again and
retries, at most three times. The third attempt was started from the same routed database:

.. code-block:: text

   [INFO FLW-1008] Repair: 306 cells inserted, 184 resized, 5 removed, 1058 nets to route again.
   [INFO FLW-1017] 7613 cells lie within a micron of a changed cell, and 12882 nets are routed again in all.

Its round 0 reached 35,173 violations at 90% in 17 min, the size of a full route's round 0, so
it was stopped. A micron takes in four rows either side, which is too wide: the next attempt
should take only the cells that abut a changed one. The ECO stage has therefore not yet
completed on the top.

The partition's sign-off was run again into ``build/signoff/iotlb_port`` on the rebuilt GDS
(the ECO passes its clean database through) and gives SIGNOFF PASS with the same figures.

Sign-off of the routed top without the ECO
------------------------------------------

To read the routed top whole, the router's database was copied by hand as ``5_2_route.odb``
and taken through fill, the final report and GDS by the flow's own targets (5 min). This is
not what ``make`` builds, which runs the ECO in between. ``signoff run`` (1.6d, 8 jobs) on it,
beside the partition's sign-off again (SIGNOFF PASS), gave among others:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 258 s
         fail registers: 401 of 10205 registers' next states differ from the synthesised netlist
         fail macros: 1 of 2660 macro inputs differ from the synthesised netlist: u_port1/core_rsp_ppn[11]
   FAIL  gatesim      12 of 24 items passed, 637 s
         fail final/test=workload: ... read-data network: data differs from the input two cycles earlier
   OPEN  slack        36 of 54 items passed, 420 s
         fail setup/func/SS: -0.16228 ns, 328 of 23037 endpoints miss
         fail hold/func/FF: -0.073041 ns, port3_req_iova[41] to u_port3/req_iova[41]; 431 of 22921 endpoints miss
         fail hold/shift/FF: -0.050223 ns, 100 of 23029 endpoints miss
   OPEN  electrical   10 of 19 items passed, 419 s
         fail slew/func/SS: 674 pins over; worst _65079_/A1 0.5843 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed, 460 s
         fail wells: 528 n-wells reach no tap (fill every row): 299.538,144.99 um, ...

Placement, design, structure, grid, crossings, bench, coverage, macros, parasitics and
corners pass; power and IR drop could not run, since they need the workload on the final
netlist, which fails.

The netlist is broken, and the tree stage broke it. We traced the partition input
``u_port1/core_rsp_ppn[11]`` back through its buffers in each database:

.. code-block:: text

   3_place: core_rsp_ppn[43] <- _60630_ (INV) <- place26911 (BUF) <- u_xbar.core_rsp_ppn[43] (SDFH)
   4_cts:   core_rsp_ppn[43] <- _60630_ (INV) <- place26911 (BUF) <- u_xbar.replay_pending[5] (SDFH)

``place26911`` drives both the crossbar's response bit and, through the chain's last link, a
scan output port. When ``scan_order.tcl`` reordered a chain, it moved the first pin of the
old last link to the new last flop, and that pin was this shared buffer's input. In the placed
top 22 of the 40 top chains end through such a shared buffer. The script now moves the scan
output port itself and leaves the buffers' inputs alone.

A scratch tree stage with the fix (placement and tree from the same commit, 8 threads) removed
250 repeaters instead of 186 and left 1 chain ending through a shared buffer, a hold buffer
that repair put there. We then followed every functional input pin of the placed and the tree
databases back through buffers and inverters to its driving cell and compared:

.. code-block:: text

   this run's tree stage:  compared 95306 input pins, root driver changed on 83
   with the fix:           compared 95306 input pins, root driver changed on 12

The 12 are six pairs of inputs that repair swapped on commutative gates (``_56525_/A2`` and
``A3``, for example). The other tree-stage figures stay within a few buffers (7,232 hold
buffers, 5.43%; func hold after the test-mode repair +4.5 ps instead of +13.8 ps). The fixed
tree has not been routed.

The clock items and the project's clock report on the same database:

.. code-block:: text

   OPEN  clocks       12 of 18 items passed, 1402 s
         fail port_skew/func/SS/clk_core: 0.10775 ns (at most 0.0625), u_scoreboard.cas_req_addr[35]$_DFF_P_/CLK at 0.667, mean 0.5592
         fail slew/func/TT: 135.03 ps (at most 60), u_fill.entry_dirty[3]$_DFF_P_/CLK; 95 of 10205 pins over
   slow: clk_core   12348  452.9 / 556.7 / 667.0       214.0    16 447.1 / 479.6 / 522.2      45.7 / 84.9 / 113.5
   fast: clk_core   12348  301.9 / 354.5 / 457.9       156.0    16 274.7 / 300.2 / 332.7      39.5 / 67.8 / 93.5

The latest register is the compare-and-swap address register behind the clock net of the
diagnosis above. The hold-buffer share of the routed top is 5.66% (7,531 cells, limit 10%) and
its SLVT share 0% (project scripts on ``6_final.odb``). Flat timing was not run, since the
netlist is broken.

The sign-off ended ``SIGNOFF FAIL bagot_iotlb`` in 33.8 min with 8 jobs: 18 passed; failed
gatesim, equiv, rtl, power, ir and drc; open routing, lvs, slack, clocks, electrical and record.
The drc item failed only because its pending row no longer held: the kit's deck found nothing
beyond the rules that stock blocks break too (on 194 of the die's 968 windows, 129,190 such
markers), so that row is removed. The rtl item compares the final netlist with the RTL and
finds 4,401 registers and 65 outputs different, with 162 RTL registers and 85 netlist
registers unmatched; how much of that the scan reorder fault explains is not known until a
netlist without it is routed. Mutants (control survivor 111 as before), levels, macros,
crossings, grid and placement pass.

Global route with both fixes
----------------------------

The scratch build of the fixed tree stage was taken through global route with the committed
``grt.tcl`` (the full route at the end of the repairs), 8 threads, 52 min:

.. code-block:: text

   [INFO FLW-0986] Clock tree cells held in place: 1459.
   [INFO FLW-0982] Before repair: worst setup slack -257.2 ps, worst hold slack -45.9 ps.
   [INFO FLW-0985] After the incremental route: worst setup slack -68.0 ps, worst hold slack -30.8 ps.
   [INFO FLW-0980] Global route: worst setup slack -56.3 ps, worst hold slack -51.9 ps.

The compare-and-swap clock net is back on M4 and above, and 185 clock nets (mostly leaves,
which the router may take on any layer) have more than three M2 or M3 guides a pin. Setup
ends better than in this run (-56.3 against -107.6 ps), hold worse than after the first
incremental route (-51.9 against -30.8 ps). The hold paths were not read before the session
ended, and the setup before repair (-257.2 against -168.2 ps) was not explained either; the
scan output ports now take their last flop's output without the old link's buffers, which the
repairs must buffer again. No detailed route was started from this database.

What failed or went unchecked
-----------------------------

- The ECO stage did not complete on the top (GRT-0116, then DRT-1231, then a reach too wide).
- The top's sign-off ran on a database that ``make`` does not build (no ECO), with a netlist
  broken by the scan reorder fault, so its timing, power, IR drop and gate-level figures do not
  describe a correct design. Flat timing was not run.
- The 4 router violations at the tag SRAM stacks remain, and the floorplan change that would
  part the stacks was not made.
