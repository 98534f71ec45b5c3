bagot_iotlb: outcome registers in the bank and repair at global route
======================================================================

Global route of ``bagot_iotlb_route_08`` failed setup by 250 to 349 ps on the bank's answer
fan-out (the crossbar's fault record and return registers, the scoreboard's waiting bits, the
miss table's page registers) and by 183 ps on the crossbar's first stage. Two causes were read
from its paths:

- The bank decided the outcome of a lookup in cycle 4 from the hit vector and the data word, and
  that decision fanned out across the centre band to every consumer in the same cycle.
- Placement buffered those nets for the wire it estimated, and the routed nets came out longer
  (one AND4 drove 488 ps of wire). The flow's repair after global routing was switched off,
  because it also repairs hold, which ran at about 25 buffers a minute.

Three changes went into this run:

- The bank decides in cycle 3 whether a lookup is answered, misses, goes to the scoreboard or
  is replayed, and hands the answer, the miss and the update on as registers (commit 9b686a3).
  The crossbar keeps each candidate's bank bit in its skid entry, and the bank bit of each
  port's next replay is read when the replay is chosen. Nothing changes at the ports: the bench
  passes, the shared-cache hit still takes exactly 6 core cycles (``make hit-latency``), and the
  mutant draw catches 30 of 30 and 19 of 20 as before.
- The global-route hook repairs slew, capacitance and setup on the routed estimate, with
  incremental routing of the touched nets. Hold is left as the tree stage left it.
- The partition was rebuilt from a clean build folder on this machine (``iotlb_port_route_02``,
  worst setup +12.8 ps as before, full sign-off SIGNOFF PASS), and the top was built with
  ``make top-grt`` on its routed views, with 8 threads.

A trial of the same RTL on views written from the partition's placed database was stopped at
global route. Those views carry the unbuffered clock nets of the placed partition as pin loads,
and the top's tree reached the partitions' ``clk_core`` pins at 587 and 838 ps and their
``clk_port`` pins at 5.2 ns. The top's trees need the routed partition's views.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (SS unless noted)
     - ``route_08``
     - this run
   * - placed, ideal clocks
     - +2.3 ps
     - +1.3 ps (97 endpoints repaired), 51.7%
   * - after trees and repair
     - -13.1 ps, hold -75.6 ps, 5,632 hold buffers at the 8% cap
     - -13.2 ps, hold -73.3 ps, 5,421 hold buffers at the 8% cap (4.18% of the cell area)
   * - global route, extra rounds and wire
     - 23, 1,259 mm
     - 16, 1,194 mm, no overflow
   * - global route before repair
     - -349.0 / -234.4 ps
     - -97.3 / -81.3 ps
   * - global route after repair
     - not run
     - -14.7 / -81.3 ps (512 buffers on 298 nets for 309 slew misses, 12 min), 52.9%

.. code-block:: text

   [INFO FLW-0982] Before repair: worst setup slack -97.3 ps, worst hold slack -81.3 ps.
   [INFO RSZ-0034] Found 309 slew violations.
   [INFO RSZ-0038] Inserted 512 buffers in 298 nets.
   [INFO RSZ-0094] Found 89 endpoints with setup violations.
       final |  3 |  72 |  2 |  0 |  5 | +0.0% | -14.670 | ... |  8 | port2_rsp_valid
   [INFO FLW-0980] Global route: worst setup slack -14.7 ps, worst hold slack -81.3 ps.

After repair only the cluster outputs fail setup, by 0.7 to 14.7 ps (``port*_rsp_valid`` and
``port*_rsp_addr``). Their budget counts from the ideal edge at the top, since the port clocks
reach registers only inside the partitions, which is the ``tool:`` row ``top_port_budget``.

Hold
----

At FF with global-route parasitics and no margin, 809 endpoints miss hold. The worst are the
pass-through's west registers (-81.3 ps on ``west_tag`` scan inputs, -58.8 ps on ``rdn_in_data``
into ``west_data``), whose clock arrives 120 to 150 ps after the launching registers'. The tree
under the pass-through's west gate has one leaf net that joins 21 registers at the south end
of the strip with 10 at the north end, 214 um apart, driven from y = 72 um, and the east gate
has the same (211 um). These leaves also explain the 205 ps clock slew that sign-off found on
the pass-through's registers in ``bagot_iotlb_route_07``. Fourteen more leaves, most of them under the
crossbar's context gates and the fill unit's capture gates, span 62 to 117 um (width plus height).

.. code-block:: text

   clknet_leaf_10_u_passthru.u_gate_west.gated_clk   sinks 31  x 8.3..8.4  y 2.4..216.5
   GRP   10   -81.3 u_passthru.west_tag[*]
   GRP   40   -58.8 u_passthru.west_data[*]
   GRP    4   -56.6 u_xbar.replay_pointer[*]
   GRP   71   -34.4 u_xbar.core_rsp_ppn[*]

The layout picture (``runs/bagot_iotlb_grt_09.png``, from ``scripts/save_layout_image.tcl``)
shows the top's named registers coloured by unit. The scoreboard no longer spreads into the
north band: a tenth of its registers lie above y = 130.1 um, the band's north edge, against
184 um in ``route_08``.

What followed
-------------

- The tree stage cuts every clock leaf whose registers span more than 60 um at its widest gap
  (at least 20 um) and gives the far part a buffer of its own, fed from the nearest leaf buffer
  of the same tree (``cts_post.tcl``). On this run's tree that splits 16 leaves.
- The hold repair cap rises from 8% to 14% of the instances, about 7% of the cell area against
  the budget of 10%, since the repair stopped at its cap with 5,924 endpoints under the margin.

Not run here: detailed routing, which takes about 70 to 90 min a round at 12 threads and did not
fit the session after this global route; sign-off and flat timing of this RTL.
