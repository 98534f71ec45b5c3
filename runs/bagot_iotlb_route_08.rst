bagot_iotlb: staged crossbar input and fill unit through global route
=====================================================================

The routed top of ``bagot_iotlb_route_07`` and the global route before it
(``bagot_iotlb_route_06``) failed setup on four groups: the banks' first stage behind the
crossbar's arbitration (-144 ps at global route), the fill unit's walk issue (-114 ps), its
answers (-107 ps) and the crossbar's replay state (-96 ps). The RTL was changed for each
(Bagot-IOTLB specification, sections Crossbar, Lookup pipeline and Fill and invalidation unit):

- A request taken from a partition is offered to the banks from its skid entry in the next
  cycle, so the partitions' outputs load only registers and the contexts' clock-gate enables.
  A shared-cache hit now takes the specification's 6 core cycles (``make hit-latency``: 64
  uncontended hits at exactly 6).
- Walk requests pass a page stage and a compare stage, and their data load whenever the walk
  slot is free. Fill answers pass a one-hot pick and one answer stage that the four ports
  share. A free miss entry takes the waiting bit of the miss that would open it.

The bench, coverage, the protocol models and the mutant draw (30 of 30, 19 of 20) pass on this
RTL. This run took it through synthesis, placement, the trees and global route in a build
folder of its own with 8 threads, beside the detailed route of ``bagot_iotlb_route_07``.

Two flow changes were tried in the same run and taken out again:

- An SRAM lead trim after the trees added 27 buffers on the SRAM clock branches to bring each
  lead towards 35 ps. At the end of the tree stage four tag SRAMs were then 3 to 41 ps behind
  their input registers' mean instead of ahead (bank 0 way 3 tag at 585.0 ps against registers
  at 536 to 552 ps), so the trim overshot by the drift that the tree stage has shown before.
  The routed top of ``bagot_iotlb_route_07`` shows the opposite drift after routing (leads 65 ps
  longer than the tree stage's estimate), so the trim needs the routed figures to aim at.
- A hold repair on global-route parasitics, with a cap of its own of 5% of the instances,
  found 3,676 endpoints at -234.4 ps and added about 25 buffers a minute, which would have
  taken two hours to reach its cap. It was stopped, and global route was run again without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - ``route_06`` RTL
     - this RTL
   * - placed, ideal clocks
     - -7.8 ps
     - +2.3 ps (51.9%)
   * - after trees and repair
     - -13.2 ps, 20 min of setup repair
     - -13.1 ps, 239 s of setup repair (cluster outputs only)
   * - hold after trees
     - -66.7 ps, 5,603 buffers at the cap
     - -75.6 ps, 5,632 buffers at the cap (6,174 endpoints)
   * - global route, extra rounds
     - 10
     - 23
   * - global route wire
     - 1,190 mm
     - 1,259 mm
   * - global route setup / hold
     - -144.0 / -84.7 ps
     - -349.0 / -234.4 ps

The targeted groups moved as intended only in part. The walk issue and the answer registers no
longer fail, but new groups fail by more than 200 ps, all on long wires across the centre band:

.. code-block:: text

   GRP   276   -262.0 clk_core -> u_fill.entry_vpn[*]/D
   GRP   256   -261.4 clk_core -> u_scoreboard.waiting[*]/D
   GRP   113   -249.6 clk_core -> u_xbar.core_rsp_ppn[*]/D
   GRP    62   -183.4 clk_core -> g_bank[*].u_bank.stage1_vpn
   GRP    36   -349.0 clk_core -> u_xbar.fault_vpn[*]/D
   GRP    32   -307.3 clk_core -> u_xbar.side_replay_arrived[*]/D

   602.6 ^ g_bank[0].u_bank.look_way[0]/CLK
   737.9 ^ place27393/Y (BUFx6f_ASAP7_75t_R)    fanout 11, 72.6 fF
  1226.1 ^ _45924_/Y (AND4x2_ASAP7_75t_L)       488 ps of wire
  1922.9 ^ _60602_/Y (OR3x1_ASAP7_75t_R)        17.1 fF
  2091.4 ^ u_xbar.fault_vpn[11]/D               required 1742.4, slack -349.0

The bank's answer fields fan out from bank 0 to the crossbar's fault record, the scoreboard and
the fill unit's free entries. Global routing needed 23 extra rounds and 6% more wire than on
the previous RTL, which points at detours on those nets. The placement spreads further too: a tenth of the
scoreboard's cells now sit above y = 184 um, in the north band between bank 0's SRAMs, against
120 um on the previous RTL, while the fill unit and the crossbar stay in the centre band. The
congestion map of this run has not been read yet. The crossbar's first stage still fails by 183 ps
through the 8-to-1 context multiplexer that finds each candidate's bank bit.

Open after this run
-------------------

- The RTL is not frozen. The bank's answer fan-out needs a register stage or a placement that
  keeps its consumers together, and the crossbar can keep each request's bank bit in its skid
  entry. Both need a new review row, and the placement and congestion picture of this run.
- No detailed route, GDS or sign-off of this RTL was run.
