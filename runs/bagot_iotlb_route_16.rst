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

The detailed router started from this database at 14 threads (round 0 reached 70% with 19,849
violations in 11.7 min, peak 25.6 GB so far).
