iotlb_port: ECO stage after the detailed route, first trials
=============================================================

The ECO stage now runs between the detailed router and fill at both levels. The router's
database is kept as ``5_2_route_drt.odb``. ``flow/common/eco_extract.tcl`` extracts its routes
with OpenRCX and the platform's ``rcx_patterns.rules``, and ``flow/common/eco.tcl`` reads that
SPEF at both corners, reports the violations, repairs them (``repair_design``,
``repair_timing -setup``, ``repair_timing -hold`` with a 5 ps margin), legalizes the new and
resized cells with every other cell locked, removes the wires of each net whose pins changed or
moved, and routes incrementally with the route stage's router arguments. It writes
``5_2_route.odb``, which fill and finish read as before. A design with nothing to repair passes
through as a byte copy.

We ran it on a copy of the partition's router output of ``iotlb_port_route_02`` with 2
threads, where ``make`` pins 6, in three cases: the database as it is, and twice with
violations made in a scratch SDC kept in the build folder. The later runs went through ``make``
with the router's output taken as given (``make -o 5_2_route_drt.odb``).

Extraction in a session of its own
----------------------------------

The first forced case extracted in the ECO's own session. OpenRCX rewrote the wires in memory:
a DEF written after extraction had 53,812 segments and 391 patches, against 528,268 and 43,696
before. The incremental route then started from 339,573 violations and grew past 9.7 GB, and
was stopped. Extraction now runs in ``eco_extract.tcl``, which writes nothing but the SPEF, and
in ``eco.tcl`` only after the database has been written.

The database as it is
---------------------

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup 12.8 ps with 0 endpoints below 0, hold 36.3 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 80.7 ps with 0 endpoints below 0, hold 10.1 ps with 0.
   [INFO FLW-1004] Before the ECO: 0 slew, 0 capacitance and 0 fanout violations.
   [INFO FLW-1006] Nothing to repair: 5_2_eco.odb is a copy of 5_2_route_drt.odb.

The output equals the input byte for byte (``cmp``). Setup matches the sign-off's +12.8 ps of
``iotlb_port_route_02``. The sign-off's worst hold, +6.7 ps, lies in the shift and capture
modes, each timed alone with its own constraints, and the flow's constraints read +10.1 ps at
FF here.

Violations made on purpose
--------------------------

The scratch SDC sets both clock periods to 95% (950 and 1,187.5 ps) and the minimum input delay
of the 48 ``req_iova`` inputs to -28 ps (from +60 ps). A first try at 90% with the hold
uncertainty raised from 10 to 25 ps put 1,540 endpoints under the hold margin, because the tree
stage left most registers near its 15 ps margin, and took 1,466 hold buffers. It was the run
that the extraction spoiled, so it gave no route.

The ECO through ``make`` took 59.5 min in all with 2 threads and peaked at 9.2 GB: extraction
0.7 min, the report, repair and legalization about 4.5 min, the router's pin access 10.6 min
and its four rounds 43 min, and the extraction and report afterwards 0.6 min. Setup repair
resized cells and could not meet every output, and hold repair buffered the ``req_iova`` paths.
The incremental route started from 479 nets without wires and ended clean.

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup -49.7 ps with 158 endpoints below 0, hold 33.5 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 18.2 ps with 0 endpoints below 0, hold -7.5 ps with 8.
   [INFO RSZ-0051] Resized 442 instances: 198 up, 0 up match, 0 down, 244 VT
   [INFO RSZ-0032] Inserted 28 hold buffers.
   [INFO FLW-1008] Repair: 28 cells inserted, 242 resized, 1 removed, 479 nets to route again.
   [INFO DRT-0199]   Number of violations = 452.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1010] Incremental route: 0 router violations.
   [INFO FLW-1003] After the ECO, slow: setup -12.4 ps with 44 endpoints below 0, hold 24.5 ps with 0.
   [INFO FLW-1003] After the ECO, fast: setup 26.8 ps with 0 endpoints below 0, hold 5.4 ps with 0.
   [WARNING FLW-1013] Violations remain after the ECO.

.. list-table::
   :header-rows: 1

   * - figure (scratch SDC)
     - before the ECO
     - after the ECO
   * - setup at SS, worst / endpoints below 0
     - -49.7 ps / 158
     - -12.4 ps / 44
   * - setup at FF
     - +18.2 ps
     - +26.8 ps
   * - hold at SS
     - +33.5 ps
     - +24.5 ps
   * - hold at FF, worst / endpoints below 0
     - -7.5 ps / 8
     - +5.4 ps / 0
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - cells inserted / resized / removed
     - none
     - 28 / 242 / 1
   * - nets routed again
     - none
     - 479 of 25,293
   * - router violations
     - 0
     - 0 (452, 83, 93, 0 by round)
   * - wire length
     - 135,722 um
     - 136,231 um

Fill, finish and GDS then ran on the ECO's database through ``make`` in 4 min without a
further ECO run, and the final report read the same worst setup slack at SS (-12.39 ps).

The router rounds in the ECO kept every net that still had wires. Its first round still visited
every tile, and it took 21.7 min with 2 threads against 15.1 min with 6 threads for the full
route's first round. The 44 setup misses left at SS are ``core_req_*`` outputs.

Through ``make``, the unchanged partition took 1.2 min (extraction and report) and left
``5_2_route.odb`` equal to the router's output. A second ``make`` and a ``touch`` of ``eco.tcl``
reran nothing, and an edit to ``eco.tcl`` scheduled the ECO, fill and finish but not the
router, whose stamp does not read the ECO's scripts. With the router report of
``tests/cases/eco`` the ECO stopped before any repair:

.. code-block:: text

   [ERROR FLW-1015] The router left 2 violations (5_route_drc.rpt), and the ECO starts only from a clean route.

What failed or went unchecked
-----------------------------

- Setup repair cannot meet the scaled periods on the ``core_req_*`` outputs, whose budgets are
  fixed output delays. The remaining misses are reported, and the stage does not fail on them.
- ``repair_timing`` reports more resizes (RSZ-0051) than cells that changed master, since some
  cells are sized more than once or back. The counts above are the ECO's own, from the masters
  before and after.
- The router's first pass in the ECO visits every tile of the design, so its time follows the
  design's size and not the number of nets routed again.
- The check against an unrouted input (FLW-1001) and against a router that leaves violations
  (FLW-1011) were not seen to fail on a bad input. The refusal of a route that the router left
  with violations (FLW-1015) failed as intended on ``tests/cases/eco/5_route_drc.rpt``.
- The top has not been run through the ECO.
