iotlb_port: placement in the resized core
=========================================

The RTL changed twice after the first placement (3,009 um2 and then 2,973 um2 synthesized).
The second placement (RTL of 3,009 um2) measured 3,278 um2 placed, 63.1% of a 76.356 by
68.04 um core, so the core became 79.596 by 71.01 um (1,474 sites by 263 rows) for 58%. The
floorplan had also snapped the core's lower edge from 0.864 um to the next row, 1.08 um,
losing a row, so the margins are now whole rows. The run used the RTL of 2,973 um2, current
when it started.

.. code-block:: text

   [INFO FLW-0904] Swapped 3937 flops to scan flops.
   [INFO FLW-0915] Stitched 16 scan chains: clk_port 13 clk_core 3.
   utilization 57.5% (3251 um2 over 5652 um2 of core, target 58%)
   check_floorplan: pass
   check_scan: pass
   SLVT: 0 of 21878 cells, 0.0% (limit 35%)
   check_placed (func): pass
   check_placed (shift): pass
   check_placed (capture): pass
   clock clk_port   endpoints   6999  worst slack    154.7 ps  TNS        0.0 ps  failing 0
   clock clk_core   endpoints   1277  worst slack     18.9 ps  TNS        0.0 ps  failing 0
   SIGNOFF PARTIAL iotlb_port (not signed off): 5 passed

Timing is at SS in functional mode, with ideal clocks, placement parasitics, the 5% derates
and the setup uncertainty of ``func.sdc``. The partition has no clock gate, so no ICG is in
these paths. No path needs an RTL change at this stage.

The worst ``clk_core`` paths are the core outputs, a register, the inverter that its inverted
output needs, and the output buffer (133.6 ps against the 152.5 ps that the 1060 ps output
budget leaves). The clock tree will move these registers by their distance from the mean
arrival, so the 19 ps that remain are the place to watch after the tree. The worst
``clk_port`` paths start at ``rsp_ready``, which enables the 53 response registers through two
buffers of fanout 44 and 53 (791 ps against 946 ps).

.. list-table::
   :header-rows: 1

   * - item
     - second placement
     - this run
   * - core
     - 76.356 by 68.04 um
     - 79.596 by 71.01 um
   * - utilization
     - 63.1%
     - 57.5%
   * - worst slack clk_port
     - 134.5 ps
     - 154.7 ps
   * - worst slack clk_core
     - 20.8 ps
     - 18.9 ps

The run was repeated from a clean placement with ``make port-place port-checks port-report
port-early port-image port-check-failures`` (21 minutes on 6 threads) and gave the same
utilization, chains and slack. Every check was seen to fail on its bad input (the cases in
``tests/cases/checks``). Crossings and structure were tried on this placed database with a
configuration that pointed at it, and both passed with the entries now in
``signoff/iotlb_port.toml``.

Unchecked: hold, clock tree, routing and power grid drop. The hold across the two trees in
capture mode waits for the clock tree.
