bagot_iotlb: placement with the partition's own views
=====================================================

This run placed the netlist of ``bagot_iotlb_synth_02`` in the core of 444.42 by 222.21 um. The
partition's LEF and Liberty were written with ``write_abstract_lef`` and ``write_timing_model``
(one session for each corner, from an SDC without drivers) from the partition's placed
database, into ``build/`` only. Those views have ideal clocks inside the partition, so the
figures below are estimates until the partition delivers its routed views.

Results
-------

.. code-block:: text

   cells    76150    10085.7 um2
   taps     12174      355.0 um2
   macros      20    40466.0 um2
   core 444.42 x 222.21 um, 98754.6 um2, utilization 51.5%

   clk_core   max  worst  -1055.8 ps  total  -2051295.7 ps  failing  4061 of 12489
   clk_core   min  worst     35.4 ps
   clk_port0  max  worst    183.7 ps
   clk_apb    max  worst   4329.5 ps

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Total    9602014  2187205     22.78%        4 /  1 / 135

The congestion estimate is a global route of the placed design with five repair passes. Its
overflow sits in the centre band between x = 160 and 210 um and in the north bank's tag
channel, where the bank pipelines meet the SRAM pins.

The utilization of 51.5% is within a point of the planned 52%, so the core stays.

Timing
------

Failing clk_core endpoints, grouped by their source and destination registers:

.. code-block:: text

   worst      paths  from -> to
   -1055.8       14  u_xbar.replay_pending -> u_xbar.replay_pending
    -911.6       18  u_fill.fill_check_pasid -> u_xbar.replay_pending
    -853.0       36  u_xbar.replay_pending -> g_bank[1].u_bank.stage1_vpn
    -816.6      328  u_fill.fill_check_pasid -> u_scoreboard.entry_s1_leaf
    -804.1       36  u_fill.entry_walked -> u_fill.walk_req_vpn
    -628.8       32  SRAM rd_out (data) -> u_xbar.replay_pending, u_scoreboard.entry_*

The SRAM read itself fits its cycle. The tag SRAMs reach the hit vector with 575.7 ps to spare
and the data SRAMs reach the bank's answer registers at -31.8 ps, with 239.8 ps of SRAM read
(the 10% derate included). The misses are cones that run from a register or SRAM output
through the crossbar's replay choice, the fill unit's check or the scoreboard's allocation in
one cycle, 25 to 35 cells deep. A placement cannot recover 1 ns of such logic, so the RTL needs
another register stage on each of these cones.

The pass-through meets its budgets:

.. code-block:: text

   rdn_in to west registers        setup slack  494.8 ps   hold slack 73.0 ps
   west to east registers          setup slack  479.6 ps   (663.1 ps of arrival across the die)
   east registers to rdn_out       setup slack  455.4 ps   hold slack 56.4 ps
   SRAM inputs                     setup slack  596.7 ps   hold slack 35.4 ps (ideal clocks)

What this decided
-----------------

- The partition-to-bank gap on the west side came out at 12.204 um, because the macro script
  rounded positions to the nearest grid point. The script now rounds towards the neighbour,
  which keeps every gap at 12 um or less (``bagot_iotlb_place_03``).
- ``scan_en`` reached 9,684 pins without a buffer, because the flow held it at 0 by case
  analysis. The flow now runs with a flow SDC that frees ``scan_en`` and ``test_mode``, as the
  partition does, and the report puts functional mode back.
- Early sign-off on this database: SIGNOFF PARTIAL (lock, placement, exceptions, constrained
  and sdc passed).
