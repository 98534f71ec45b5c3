iotlb_port: first placement
===========================

``make port-place`` in a core of 80.028 by 71.55 um, sized from the first synthesis. The RTL
had changed in the meantime, so the stage resynthesized it (2,774 um2, 3,817 flops).

Power grid
----------

The first attempt, on the netlist of the first synthesis, never left the power grid step. The
grid script ended with ``pdngen``, and ORFS calls ``pdngen`` again after sourcing ``PDN_TCL``.
The second call on a finished grid did not return (over six minutes, against under a second for
one call on the same database):

.. code-block:: text

   [INFO PDN-0001] Inserting grid: partition
   [INFO PDN-0001] Inserting grid: partition

We removed the call from ``flow/iotlb_port/pdn.tcl``.

Results
-------

.. code-block:: text

   [INFO FLW-0904] Swapped 3817 flops to scan flops.
   [INFO FLW-0915] Stitched 16 scan chains: clk_port 13 clk_core 3.
   utilization 53.0% (3021 um2 over 5704 um2 of core, target 58%)
   clock clk_port   endpoints   6763  worst slack     69.3 ps
   clock clk_core   endpoints   1274  worst slack      9.1 ps

The new netlist was 4% smaller than the first, and timing-driven global placement removed
the synthesis buffers, so the placed design came out well below the 3,320 um2 we expected,
and utilization missed 58% by 5 points.

The placed-design check found 2,374 supply pins on no net. They belong to cells that
placement and repair added after the grid was built. ``flow/common/global_connect.tcl`` now
runs ``global_connect`` after detailed placement.

The same check reported the D pins of both reset synchronizers' first stages as
unconstrained. The raw resets have no input delay on purpose, and their bound is the
``set_max_delay`` from the port, which OpenSTA cannot time without an arrival. The check now
accepts such an endpoint only when the port behind it is listed as an asynchronous input in
``flow/iotlb_port/checks.tcl``. Sign-off's own ``constrained`` check passed them.

``signoff run --early`` failed on two points of the test-mode constraints:

.. code-block:: text

   fail read/shift: clk_core: set a source latency on the clock, not on a pin or port
   fail reasons: 2 of 12 exceptions have no reason ... set_case_analysis at constraints/iotlb_port/shift.sdc:21

The late source latency on the ``clk_core`` pin modelled the top's core trunk for hold across
the two trees. Sign-off takes a source latency only on a whole clock, which would add the
same latency to both trees, so the committed SDC leaves it out and the hold repair after the
clock tree must add it in a session of its own. The case analysis in shift mode got its
reason.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - utilization
     - 53.0%
     - 63.1% (next RTL version, smaller core)
   * - unconnected supply pins
     - 2,374
     - 0
   * - early sign-off
     - FAIL (sdc, exceptions)
     - PARTIAL
