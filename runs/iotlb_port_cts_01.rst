iotlb_port: clock trees and test-mode hold
==========================================

The clock trees were built by ``make port-cts`` on the placed database of 22,495 cells. The
tree builder ran with clock wires at M5's resistance (``flow/common/set_rc.tcl``), and timing
repair ran after it in ``POST_CTS_TCL`` (``flow/iotlb_port/cts.tcl``) once ``func.sdc`` had been
sourced again with the tree built.

Insertion
---------

The built trees were shorter than the plan asks, 212 ps for ``clk_port`` and 149 ps for
``clk_core`` at SS. The hook puts BUFx4f buffers between each clock pin and its tree's root
until the mean arrival at SS is nearest its target (325 ps and 250 ps), 12.6 ps a buffer.
The root delay moves every register of a clock alike, so skew stays as built.

.. code-block:: text

   [INFO FLW-0930] clk_port: 9 root buffers, insertion 325.9 ps at SS (from 211.9, target 325).
   [INFO FLW-0930] clk_core: 8 root buffers, insertion 255.4 ps at SS (from 149.0, target 250).
   [INFO RSZ-0046] Found 1852 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1746 hold buffers.

Most of the functional hold buffers sit on scan paths, where a flop's output drives the next
scan input directly.

Test-mode hold
--------------

The test modes time both trees from one clock, so they check hold between the trees, which the
functional constraints leave out. Two cases need repair. At this level the core tree is 70 ps
earlier than the port tree, and paths from the core tree into synchronizers of the port clock
failed by up to 48 ps. In the top, ``clk_core`` reaches the partition pin after the core trunk
(330 ps at SS, 190 ps at FF), and paths from the port tree into the core tree then failed by up
to 240 ps at SS and 143 ps at FF (87 endpoints after the first repair). The test modes also
count port delays from the mean of all registers, which makes input hold about 60 ps harder
than in the functional constraints.

The first attempt repaired hold in capture mode in one session for each corner, FF then SS,
with the trunk as a late source latency on the ``clk_core`` pin. It passed at both corners with
456 HB4xp67 delay cells and a hold share of 4.79%, but these sessions could not see the
functional setup slack. Global routing then started from a setup slack of -178 ps.

.. code-block:: text

   u_link_reset/a_request$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     428.02
   u_link_reset/hold5534/Y (HB4xp67_ASAP7_75t_R)               520.93
   u_link_reset/hold5127/Y (HB4xp67_ASAP7_75t_R)               608.50
   u_link_reset/hold5535/Y (HB4xp67_ASAP7_75t_R)               718.62
   ...
   u_request_fifo/memory[6][28]$_DFFE_PP_/D                   1428.66   slack -146.39
   core_req_vpn[34] (output)                                              slack -106.87

The link request of the port side feeds a synchronizer in the core clock and, through one
inverter, the request FIFO's write enable. The hold buffers went in front of that inverter, and
each adds 105 ps at SS. The core outputs had taken delay cells because their capture-mode slack
of 7 ps at FF was below the 15 ps margin, while their functional budget leaves the partition
152.5 ps. Repair at global route took 84 delay cells out again to recover setup, which undid
part of the capture-mode repair.

The repair now runs in a session of its own (``flow/iotlb_port/test_hold.tcl``) on the
functional constraints with both corners loaded, so that every hold buffer is checked against
functional setup. It lifts the false hold paths between the clocks, since the periods of 1000
and 1250 ps have coincident edges and the check is then the test modes' own. It adds the test
modes' port budgets as minimum delays (inputs 9.8 ps before the port tree's mean, core outputs
37.8 ps after the core tree's), and repairs. It then puts a temporary chain of 21 BUFx4f on the
``clk_core`` pin for the trunk, which gives 341 ps at SS and 195 ps at FF, the same ratio as
the trunk's LVT buffers, repairs again with ports excluded, and removes the chain. HB4xp67 cells
are allowed in this session only, because they give about three times the hold delay of BUFx2
for their area.

.. list-table::
   :header-rows: 1

   * - item
     - capture sessions per corner
     - functional session with trunk chain
   * - capture-mode hold as signed off, SS / FF
     - 35.8 / 15.0 ps
     - 33.9 / 7.0 ps
   * - capture-mode hold with the trunk, SS / FF
     - 39.1 / 15.0 ps
     - 39.1 / 15.0 ps
   * - setup at the start of global routing
     - -178.0 ps
     - -36.1 ps
   * - delay cells removed at global routing
     - 84
     - 0
   * - hold buffers, share of cell area
     - 4.79%
     - 4.68%

The core outputs keep 7 ps of capture-mode hold at FF, below the margin, because more delay
would break their functional budget. The capture-mode checks were run with placement
parasitics, one corner to a session, by ``flow/iotlb_port/report_entry.tcl`` and by the
committed ``capture.sdc``. The first fails on the tree database before the test-mode repair
(172 endpoints, -143 ps at FF).
