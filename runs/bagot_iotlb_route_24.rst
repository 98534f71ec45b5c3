bagot_iotlb: two M5 straps in every macro channel, rows clear of the strap ends, and return registers at the partition pins
===========================================================================================================================

``make top-route`` at commit 56de6ca: floorplan, placement, tree, routes and the ECO of the top
again, from route_22's synthesized netlist (the RTL, the constraints and the tree, route and ECO
scripts are route_23's). The partition and its views are unchanged. 8 threads, 14 for the
detailed route and the ECO.

Flat func setup lost since route_21
-----------------------------------

route_21's database was not kept, so its flat paths can be compared only by the figures of its
record (-171.4 ps at SS on 603 endpoints, the same as its sign-off). On route_23, flat timing at
SS (one session of the flat script with every failing endpoint listed, not committed) gives 963
failing endpoints, and the 109 below -171.4 ps all start at one register,
``u_xbar.core_rsp_slot[9]``, the crossbar's return register of the slot bits for port 2, and end
in port 2's response queue. Port 0's slot bits follow at -127.3 ps; ports 1 and 3 pass (+50.0 and
+74.4 ps). The worst path:

.. code-block:: text

   clock at the launching register (top tree)            639.0 ps
   register to port 2's core_rsp_slot[1] pin             624.4 ps   register at x 393.7 um, pin at x 44.6 um
     of which the last buffer's 57.6 fF net, through the pin to the partition's first cell   315.9 ps
   pin to the response queue register inside port 2      670.8 ps   slot decode, 46 and 39 fanout buffers
   clock at the capturing register (partition tree)      534.3 ps
   slack                                                -211.1 ps

All 16 return registers of the slot bits stood between x 276 and 394 um, next to their input logic
from the banks, the miss table and the scoreboard, and the four ports' pins lie at the west end of
each partition's core edge, x 25 to 56 um for ports 0 and 2. The sign-off's own reading of the
same pin from the partition's timing model is -68.9 ps, so placement saw little reason to move
them. The loss is wire, not hold buffers: the path carries no hold buffer at the top.

Fix: ``return_registers.tcl`` moves each register that drives a ``core_rsp_`` pin, with the
buffers and inverters between them, to 3 um outside the partition in front of its pin, after the
first global placement (before the scan stitch, so the chains are stitched where the registers
stand) and after the main one. Detailed placement legalizes them.

IR drop
-------

Cause, from route_23: in the 10 um channel between bank 1's tag SRAM columns the only ``VDD``
strap on M5 was at x = 180.9 um. Read from the database, every one of the 12 channels between
macros (the three SRAM pin channels of each bank and the gaps beside the four partitions) held a
single strap of at least one rail (the new check below, run on route_23's database, lists 18
such channel rails). The M5 pattern (5.4 um pitch, offset 1.5 um) was not placed with the
channels in mind, and the grid cuts a strap within 1.07 um of a macro.

Fix: ``pdn.tcl`` chooses the M5 offset from the macro positions so that each channel holds two
straps of each rail, as far from its edges as it can. It took 0.156 um, 0.83 um clear of the cut
in the tightest channel:

.. code-block:: text

   [INFO FLW-1032] M5 straps at offset 0.156 um: two of each rail in each of 12 channels, 0.83 um from their edges

``pdn_check.tcl`` runs after the grid (``POST_PDN_TCL``) and stops the flow if a channel holds
fewer than two straps of a rail, or if a point of any row's rail lies more than 3.5 um from a via
stack. On route_23's database it fails:

.. code-block:: text

   [WARNING FLW-1034] channel x 177.232 to 187.232, y 4.320 to 46.320 holds 1 M5 straps of VDD
   [ERROR FLW-1035] 18 channel rails have fewer than two M5 straps

The first run with the new phase was stopped after its tree stage. An estimate of the drop on
that database (OpenROAD's ``analyze_power_grid`` with the sign-off's instance powers of route_23,
not committed) put its worst node in the row just above bank 1's data SRAMs of ways 2 and 3
(y = 89.37 um), whose rail had no via over 17.6 um: the straps stop 1.07 um from a macro, and the
rows began 1.0 um from it. The rail check found nine such rails at macro top and bottom edges:

.. code-block:: text

   [WARNING FLW-1040] row ROW_327_1, rail at y 89.370: a point 17.63 um from the nearest via stack
   [ERROR FLW-1041] 9 row rails have points more than 3.5 um from a via stack

``MACRO_ROWS_HALO_Y`` went from 1.0 to 1.2 um, so that the first rail beside a macro lies under
the straps' ends, and the run was started again from the floorplan:

.. code-block:: text

   [INFO FLW-1036] 12 channels between macros hold two M5 straps of each rail
   [INFO FLW-1042] every row rail lies within 3.5 um of a via stack

The estimate reads the same worst node as the sign-off on route_23 but about 25 times its drop
(38.8% against 1.538%), so it was used only to compare grids and placements, never as a figure.

Stages
------

.. code-block:: text

   placement (ideal clocks, SS)   clk_core setup +3.8 ps, utilization 51.9%
   tree stage                     setup repair -308.8 to -112.6 ps; 7,816 hold buffers (5.77%), 4,246 for the test modes
   global route                   0 overflow; setup -25.2 ps, hold -19.0 ps
   detailed route                 24977 / 4105 / 3005 / 68 / 3 / 3 / 0 in 34.0 min, 29.2 GB
   [INFO FLW-1003] Before the ECO, slow: setup -67.0 ps with 183 endpoints below 0, hold 3.4 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 219.2 ps with 0 endpoints below 0, hold -30.9 ps with 90.
   [INFO FLW-0996] shift and capture before repair: 79 hold endpoints below 0, worst hold -39.8 ps.
   [INFO FLW-1008] Repair: 357 cells inserted, 0 resized, 0 removed, 701 nets to route again (0 clock nets).
   [INFO FLW-1003] After the ECO, slow: setup -76.9 ps with 189 endpoints below 0, hold 7.6 ps with 0.
   [INFO FLW-1003] After the ECO, fast: setup 219.2 ps with 0 endpoints below 0, hold 4.7 ps with 0.
   [INFO FLW-1004] After the ECO: 359 slew, 1 capacitance and 0 fanout violations.
   [INFO FLW-1023] The ECO's database is kept.

.. image:: bagot_iotlb_route_24.png
   :width: 600

Sign-off and own checks
-----------------------

``signoff run`` (1.6d, 8 jobs): SIGNOFF FAIL, 25 passed. ``ir`` passes on both rails and is
marked failed only because its pending row still stood (now removed):

.. code-block:: text

   drop/VDD: 1.3851 % (at most 1.5), 9.7 mV at u_port2 (64.998, 40.898)
   drop/VSS: 1.242 % (at most 1.5), 8.69 mV at u_port3 (299.382, 40.912)
   fail setup/func/SS: -0.076871 ns, g_bank[1].u_bank.look_vmid[10]$_DFF_P_/QN to u_fill.entry_waiting[200]$_SDFF_PN0_/D; 186 of 23037 endpoints miss
   fail hold/shift/SS: -0.017603 ns, walk_fill_data[79] to u_fill.fill_word[79]$_DFF_P_/D; 5 of 23104 endpoints miss
   fail port_skew/func/SS/clk_core: 0.085656 ns (at most 0.0625), u_passthru.west_data[387]$_DFF_P_/CLK at 0.5086, mean 0.5942
   fail slew/func/TT: 144.36 ps (at most 60), u_passthru.west_data[181]$_DFF_P_/CLK; 19 of 10205 pins over

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route_23
     - route_24
   * - IR drop VDD / VSS (sign-off)
     - 1.538% (fail) / pass
     - 1.385% / 1.242%
   * - flat func setup at SS
     - -211.1 ps (959)
     - -76.9 ps (230)
   * - flat func hold at FF
     - -4.1 ps (20)
     - +3.9 ps
   * - sign-off setup at SS
     - -141.6 ps (359)
     - -76.9 ps (186)
   * - cluster output setup
     - -11.5 ps (4)
     - -11.4 ps (5)
   * - cluster input hold from the ideal edge, SS
     - -131.3 ps
     - -131.9 ps
   * - 220 cluster outputs in shift and capture
     - -101.9 ps
     - -105.4 ps
   * - hold inside the top, shift and capture
     - passes
     - -17.6 ps at SS on 5 walk_fill_data inputs
   * - clk_core port-register skew at SS
     - passes
     - 85.7 ps against 62.5
   * - clock slew at TT
     - 117.5 ps, 107 pins
     - 144.4 ps, 19 pins
   * - slew / capacitance pins at SS
     - 659 / 3
     - 359 / 1
   * - clock report, clk_core flops at SS
     - 533.1 to 647.2 ps (114.1 apart)
     - 508.6 to 724.8 ps (216.3 apart)
   * - flat shift and capture hold, SS / FF
     - -112.0 / -92.4 ps
     - -150.4 / -117.0 ps
   * - hold-buffer share of the top
     - 7.81%
     - 6.55% (8,595 cells)

Scan flush on the routed top: 104 chains, 0 wrong. SLVT share 0. Hand-off read-back: every
level, mode and corner passes.

What is worse and not yet read
------------------------------

Both asked figures are met, but several listed misses got worse: the spread of ``clk_core``
(216.3 ps at SS, the west pass-through registers early at 508.6 ps and some flop at 724.8 ps),
the port-register skew and clock slew that follow from it, the flat test-mode hold, five
``walk_fill_data`` inputs in shift and capture at the top, and the 220 cluster outputs by
3.5 ps. The tree stage's mean for the top's registers rose from 561.2 to 589.4 ps. The paths and
leaves behind these were not read in this session, and no repair was tried.
