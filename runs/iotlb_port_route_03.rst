iotlb_port: rebuild from an empty build folder on a new machine, and sign-off 1.6d
==================================================================================

``make port-route port-views`` took the partition from RTL to GDS and its views in an empty
build folder on a new machine (15 cores, AMD EPYC) at 6 threads, in 33.6 min. The same make
target took 1 h 18 min on the earlier machine (``iotlb_port_route_01``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 0.7 min
   * - floorplan and power grid
     - 0.8 min
   * - placement
     - 2.8 min
   * - clock trees and test-mode hold
     - 3.2 min and its own step
   * - global route
     - 2.7 min
   * - detailed route
     - 17.6 min
   * - fill, final report and GDS
     - 1.7 min

The router's rounds gave 8,753, 1,637, 1,280, 47 and 0 violations, as in
``iotlb_port_route_02``, and the ECO stage passed the clean database through unchanged:

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup 12.8 ps with 0 endpoints below 0, hold 36.3 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 80.7 ps with 0 endpoints below 0, hold 10.1 ps with 0.
   [INFO FLW-1004] Before the ECO: 0 slew, 0 capacitance and 0 fanout violations.
   [INFO FLW-1006] Nothing to repair: 5_2_eco.odb is a copy of 5_2_route_drt.odb.

Sign-off
--------

``signoff run signoff/iotlb_port.toml -j 6`` with signoff 1.6d judged the rebuilt database in
12.1 min:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 366 s
   PASS  drc          3 of 3 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 719 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iotlb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS is +12.8 ps, as before. The views were written from the routed database, each
corner in its own session, as ``signoff help closing`` asks in 1.6d.
