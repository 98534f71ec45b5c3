iotlb_port: clock trees, routing, GDS and the first full sign-off
=================================================================

``make port-route`` took the partition from RTL to GDS in one run at 6 threads, 1 h 18 min in
all: global placement 3 min, clock trees 8 min, test-mode hold 5 min, global route 6 min,
detailed route 44 min and the final report 2.5 min. ``make port-views`` then wrote the LEF and
one Liberty view per corner, each in a session of its own, and ``signoff run
signoff/iotlb_port.toml`` judged the routed database.

Clock trees
-----------

The root delay in ``flow/iotlb_port/cts.tcl`` now aims above the plan's insertion, because the
placement parasitics read the trees slower than the extracted layout (19 ps for ``clk_port``,
12 ps for ``clk_core``). Extracted, both trees land on the plan.

.. code-block:: text

   [INFO FLW-0930] clk_port: 10 root buffers, insertion 341.9 ps at SS (from 211.2, target 345).
   [INFO FLW-0930] clk_core: 9 root buffers, insertion 267.4 ps at SS (from 143.5, target 262).
   [INFO RSZ-0032] Inserted 1818 hold buffers.
   [INFO FLW-0952] clk_core entry: 21 buffers, 341.7 ps at SS and 195.0 ps at FF.
   [INFO RSZ-0032] Inserted 732 hold buffers.

The test-mode repair left setup at -13.2 ps with placement parasitics. Global routing then
read +0.8 ps setup and +14.7 ps hold, so the routing gate let detailed routing start.

Routing
-------

Global routing had no overflow (M2 56%, M3 48%, M4 22%, M5 12%). Detailed routing started
from 1,609 violations and ended clean after three optimization passes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 135203 um.
   Total number of vias = 276059.

Sign-off
--------

Every physical and timing check passed. Two checks failed: the partition's own mutant draw and
the run record, which has no row yet.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - placed (iotlb_port_place_03)
     - routed (this run)
   * - cells
     - 21,878
     - 25,242 placed, 26,165 with taps and ties
   * - cell area
     - 3,251 um2
     - 3,587 um2
   * - utilization of the 79.596 x 71.01 um core
     - 57.5%
     - 63.9%
   * - setup slack at SS (func)
     - +19 ps (``clk_core``)
     - +12.8 ps
   * - hold slack (worst mode and corner)
     - not timed
     - +6.7 ps (shift and capture at FF)
   * - hold buffers
     - none
     - 2,229 cells, 4.84% of cell area (limit 8%)
   * - SLVT cells
     - 0
     - 34, 0.1% (limit 35%)
   * - clock insertion at SS, ``clk_port`` / ``clk_core``
     - ideal
     - 325.0 ps / 262.4 ps
   * - static IR drop
     - not run
     - 0.43% (3.0 mV), against the partition's share of 0.5%
   * - power at TT with the bench's workload
     - not run
     - 10.07 mW, 4.52 mW of it in the clock

The hold shares and SLVT count come from ``scripts/check_hold_share.tcl`` and
``scripts/check_slvt_share.tcl`` on ``6_final.odb``.

What is open
------------

- Utilization grew from 57.5% to 63.9% with the trees, the hold buffers and repair. The core
  that gives 58% on the routed cell area is 6,231 um2, about 83.7 by 74.5 um. The floorplan check
  reports the routed figure as a miss, since it holds a design to the starting utilization.
- The mutant draw of the partition, which CI did not run until now, catches 23 of 30 (and 14
  of 20 in control logic). The survivors sit in the slot generation, the stale-slot marking, the
  invalidation address, the link reset handshake and the micro-TLB's same-page match. They need
  better tests.
- The top has not been routed on these views yet, so the partition's hold margin in flat timing
  is not known.
