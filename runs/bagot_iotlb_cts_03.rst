bagot_iotlb: allocation from registers, third placement and trees
=================================================================

On the second trees (``bagot_iotlb_cts_02``) setup repair stalled with 1,972 endpoints failing,
most of them the page registers of the scoreboard and of the miss table and their clock-gate
enables (-261 ps at SS). Both the gate enable and the bank select of those registers waited for
the same-cycle allocation decision, which needs the full page compare of every entry and the
fill unit's set hold. The RTL now loads the page of the free entry next in line on every
request, and a request in bank 1 that needs a new entry is replayed while bank 0 has one
(Bagot-IOTLB specification, sections Scoreboard and Fill and invalidation unit). The enable and the select
then come from registers. The bench's ``both_banks_same_cycle`` counts 43 write and 5 miss
replays in bank 1 through the lookup counters.

This run took the new RTL through synthesis, placement, the trees and repair in a build folder
of its own with 3 threads, while detailed routing of the previous netlist ran with 12. The
placements are ``bagot_iotlb_place_05`` (density 0.55) and ``bagot_iotlb_place_06`` (0.45),
their trees ``bagot_iotlb_cts_03`` and ``bagot_iotlb_cts_04``, and the first one's global route
``bagot_iotlb_route_04``.

Placement
---------

Global placement did not converge on the first three tries:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

The divergence was in the east pass-through fence. Half of each 112-site strip is taken by
taps, rails and pins, and timing-driven placement doubled the cells in it (171 to 384 um2), so
the fence sat at the placement density of 0.55 and could not reach it at 0.45. The strips are
now 160 sites wide. With them the routability loop then reverted to its first snapshot 16 times
at a weighted congestion of 1.2, estimated with the platform's 25% reserve on M4 to M7, which
global routing does not use. It is now off (``GPL_ROUTABILITY_DRIVEN = 0``). A site of padding in
detailed placement, meant to ease pin access on M2, left 66 cells unpadded (DPL-0033) and was
dropped.

The placement at 0.55 packed the cells into the centre band. A second placement at 0.45
(``bagot_iotlb_place_06``, 2 threads) spreads them west and into the channels' mouths with the
same timing, and 0.45 is now the setting.

.. list-table::
   :header-rows: 1

   * - placed (SS, ideal clocks)
     - ``place_04`` (old RTL, 0.55)
     - ``place_05`` (new RTL, 0.55)
     - ``place_06`` (new RTL, 0.45)
   * - worst setup
     - -5.8 ps
     - -2.5 ps (1 endpoint)
     - -7.8 ps (2 endpoints)
   * - utilization
     - 52.4%
     - 51.7%
     - 51.8%

Trees and repair
----------------

The trees were built as in ``bagot_iotlb_cts_02``, with two changes:

- Each SRAM tap was measured after its buffer was in, and four SRAMs that led their input
  registers by less than 35 ps (-7.1 to 34.9 ps) moved their buffer's input up a level. This
  was dropped again after ``bagot_iotlb_cts_04`` (below).
- The flow no longer repairs the hold of the cluster inputs. At this level ``clk_portN`` reaches
  registers only inside the partitions, so their budgets count from the ideal edge, about 330 ps
  ahead of the partitions' port registers (``top_port_budget``).

Moving a late gated branch's clock input up a level was written too, since a late gated branch
had launched the scoreboard's response registers 100 ps after the registers they feed. It was
taken out unrun, because an insert_buffer after such a move stopped the stage with EST-0104 on
the tap moves.

.. code-block:: text

   [INFO FLW-0968] clk_core registers: 4 root buffers, 539.4 ps at SS (from 474.1).
   [INFO FLW-0970] u_port0/clk_core: pin at 291.3 ps, registers at about 546.3 ps at SS (top registers 539.4 ps).
   [INFO FLW-0970] u_port3/clk_core: pin at 280.9 ps, registers at about 535.9 ps at SS (top registers 539.4 ps).
   [INFO FLW-0972] clk_apb: 22 root buffers, 451.4 ps at SS (from 118.2).
   [INFO RSZ-0094] Found 336 endpoints with setup violations.
   [INFO RSZ-0046] Found 5854 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3453 hold buffers.
   [WARNING FLW-0977] Hold repair stopped: RSZ-0060
   [INFO FLW-0976] 3453 hold buffers, 251.7 um2, 2.71% of the top's cell area of 9301.2 um2.
   worst slack max -13.26
   worst slack min -42.49
   tns max -54.37

Setup repair now ends in 158 s. It took the worst slack from -81.6 to -13.3 ps, and the 8
endpoints left are cluster outputs (``port2_rsp_valid`` and the like), whose 450 ps budget counts
from the ideal edge as above. Every ``clk_core`` path meets at SS with placement parasitics. Hold
repair stopped at its cap of a twentieth of the instance count with -42.5 ps left, on shift
paths into the crossbar's scan inputs. The SRAM clocks lead their input registers by 26.0 to
128 ps at SS, two tag SRAMs of bank 0 still under 35 ps (26.0 and 30.8 ps) once repair had
moved their registers.

.. list-table::
   :header-rows: 1

   * - after the trees and repair (SS, placement parasitics)
     - ``bagot_iotlb_cts_02``
     - this run
   * - endpoints failing setup before repair
     - 1,972
     - 336
   * - worst setup after repair
     - -260.8 ps (setup repair off)
     - -13.3 ps (cluster outputs only)
   * - total setup after repair
     - -47.8 ns
     - -0.054 ns
   * - hold endpoints found
     - 6,510
     - 5,854
   * - hold buffers (cap)
     - 3,745, 2.73%
     - 3,453, 2.71%
   * - worst hold after repair
     - -89 ps (cluster inputs)
     - -42.5 ps (shift paths)
   * - ``clk_core`` registers, mean
     - 555.9 ps
     - 539.4 ps

Global route (``bagot_iotlb_route_04``)
---------------------------------------

Global routing of this database needed 13 extra rounds (20 min) to reach no overflow, against 5
on the second trees, since the cells were packed in the centre band at 0.55. With global-route
parasitics the worst setup slack fell to -176.0 ps and hold to -50.1 ps:

.. code-block:: text

   [INFO FLW-0980] Global route: worst setup slack -176.0 ps, worst hold slack -50.1 ps.

.. list-table::
   :header-rows: 1

   * - endpoints (SS, global-route parasitics)
     - count
     - worst (ps)
   * - bank stage 1 registers (VPN, PASID, VMID) from the crossbar
     - 134
     - -139.8
   * - ``u_fill.walk_req_*`` behind the walk candidate's pending-update check
     - 72
     - -89.7
   * - ``u_scoreboard.entry_s1_leaf``
     - 14
     - -176.0
   * - crossbar skid and replay registers, ``core_req_ready``
     - 49
     - -83.8
   * - ``u_fill.fill_check_*`` from ``walk_fill_id``
     - 38
     - -79.0

The worst path ran from bank 0's hit register through the hit-and-dirty decision into the select
of every page register of the scoreboard, about 1,200 loads behind a tree of three buffers, and
the gated page registers were clocked 114 ps before the bank's register at this estimate. The
select now comes from bank 0's registered write lookup (a write lookup in bank 0 replays bank 1's
request for a new entry, hit or not), which leaves the hit only on the eight gate enables. That
change has not been through the flow yet.

The paths into the banks' first stage run from the partitions' ``core_req`` pins through the
crossbar's arbitration in one cycle, the one the plan fills with the crossbar. The plan keeps a
sixth cycle of latency in reserve for a wire stage, and that is where these paths would go if
the next run cannot close them by repair.

Trees on the spread placement (``bagot_iotlb_cts_04``)
----------------------------------------------------

The 0.45 placement went through the trees with 8 threads and the hold cap at 8%. The tap moves
now ran last, after an insert_buffer behind them had stopped the first try with EST-0104:

.. code-block:: text

   [INFO FLW-0968] clk_core registers: 3 root buffers, 544.3 ps at SS (from 495.4).
   [INFO RSZ-0094] Found 335 endpoints with setup violations.
   [INFO RSZ-0046] Found 6048 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5587 hold buffers.
   [WARNING FLW-0977] Hold repair stopped: RSZ-0060
   [INFO FLW-0979] g_bank\[0\].u_bank.g_way\[3\].u_data.u_ram: lead -79.8 ps, tap moved up to clknet_1_0_0_clk_core_regs.
   [INFO FLW-0964] g_bank\[0\].u_bank.g_way\[3\].u_data.u_ram: clock at 584.5 ps, 130 input registers at 541.5 to 561.9 ps at SS.
   [INFO FLW-0976] 5587 hold buffers, 407.3 um2, 4.25% of the top's cell area of 9591.2 um2.
   worst slack max -13.21
   worst slack min -68.10

Setup came out as on the first placement. Hold repair used the larger cap in full (4.25% of the
cell area) and still stopped, with 6,048 endpoints found. All eight SRAMs of bank 0 had lost
their lead by the end of the stage, to as little as -79.8 ps, while bank 1's SRAMs led by 110 to
160 ps. Moving the buffer's input up a level did not help: the buffer stays where it was, and
the wire from the higher net's driver left two SRAMs 30 and 43 ps behind their registers and
the worst hold at -68.1 ps. The tap check is therefore out of the flow again, and the drift of
bank 0's taps between the tap step and the end of the stage is open.

Its global route (``bagot_iotlb_route_05``) reached no overflow after 11 extra rounds in 11.7
minutes, and read -114.9 ps of setup and -72.8 ps of hold, against -176.0 ps of setup on the
packed placement. The RTL was still the one before the registered page select.

Registered page select (``bagot_iotlb_cts_05``)
-----------------------------------------------

The RTL with the registered page select went through synthesis, placement at 0.45 and the trees
with 4 threads and the committed stage (no tap check). Setup repair took 20 minutes: it sat at
-62.5 ps for about 800 passes, on ``u_fill.fill_check_vmid`` from the ``walk_fill_id`` input and
on the crossbar's replay registers, before it reached the cluster outputs alone:

.. code-block:: text

   [INFO FLW-0968] clk_core registers: 4 root buffers, 545.9 ps at SS (from 480.5).
   [INFO RSZ-0094] Found 554 endpoints with setup violations.
       60* | ... |  -80.930 | ... |    554 | g_bank\[0\].u_bank.stage1_vmid\[4\]$_DFF_P_/D
      900* | ... |  -62.538 | ... |    554 | u_fill.fill_check_vmid\[3\]$_DFF_P_/D
     final | ... |  -13.235 | ... |      8 | port2_rsp_valid
   [INFO RSZ-0046] Found 5706 endpoints with hold violations.
   [INFO FLW-0976] 5603 hold buffers, 408.5 um2, 4.26% of the top's cell area of 9588.5 um2.
   worst slack max -13.24
   worst slack min -66.66

Without the tap check the SRAM clocks lead their input registers by 17.1 to 126.4 ps at SS,
two data SRAMs of bank 0 under 35 ps (17.1 and 29.4 ps), so bank 0's taps did not drift as far
on this placement as on ``bagot_iotlb_cts_04``.

Its global route (``bagot_iotlb_route_06``) ended without overflow in 10 minutes and read
-144.0 ps of setup and -84.7 ps of hold, worse than ``bagot_iotlb_route_05``'s -114.9 ps. The
scoreboard's page registers left the list of failing groups, and the worst paths are now those
the select change did not touch:

.. code-block:: text

   GRP    69   -144.0 clk_core -> g_bank[*].u_bank.stage1_vpn
   GRP    32   -140.9 clk_core -> g_bank[*].u_bank.stage1_vmid
   GRP    36   -114.1 clk_core -> u_fill.walk_req_vpn[*]$_DFFE_PP_/D
   GRP    24   -106.9 clk_core -> u_fill.answer_vpn[*]$_DFF_P_/D
   GRP    32    -95.5 clk_core -> u_xbar.replay_pending[*]$_SDFF_PN0_/D
   GRP    82    -66.0 clk_core -> u_fill.entry_waiting[*]$_SDFF_PN0_/D

What is open
------------

- Hold repair stops at its cap on both placements, mostly on shift paths (scan inputs), with
  the SRAM taps of bank 0 adding to it on the second. The count of hold endpoints, not the area
  share (4.25% against 10%), is what binds.
- Bank 0's SRAM taps lose their lead during the stage.
- Detailed routing of the allocation RTL has not run.
- The runs used 3 and 8 threads in build folders of their own, and ``make`` has not rebuilt these
  databases from a clean checkout.
