bagot_iotlb: first floorplan and placement of the top
=====================================================

The first placement used the netlist of ``bagot_iotlb_synth_01`` in a core of 422.28 by 211.14 um,
derived from that netlist with the partition outline of the plan. The partition was a
placeholder view under ``build/`` (its outline, pin sides and M5 supply straps, with invented
arcs), because the partition had not been placed yet. The timing figures of this run rest on
that placeholder.

Scan swap
---------

The partition's swap script stopped on the first SRAM, which the database counts as a
sequential master:

.. code-block:: text

   [ERROR FLW-0903] g_bank\[0\].u_bank.g_way\[0\].u_data.u_ram (fakeram_256x128) has no scan twin.

The top got a swap script of its own, ``flow/bagot_iotlb/scan_swap.tcl``, which leaves macros
alone. Its first version used ``swapMaster`` and failed on every flop, because the scan flop has
two pins more:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R _118998_

The script now rebuilds each flop under its own name and reconnects CLK, D and QN, with SE on
``scan_en``. All 8,493 flops were swapped in 2 s.

Detailed placement
------------------

Global placement took 22 minutes, and detailed placement then failed on the fences that hold the
pass-through registers at the west and east edges:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (157).
    u_passthru.out_data\[160\]$_DFF_P_
   [ERROR DPL-0033] detailed placement checks failed.

The east fence was 6.0 um wide and started off the site grid, so a legal cell in its first column
stuck out of it by 0.048 um. The fences are now 112 sites wide and start at the core edge, so
their edges fall on sites. ``bagot_iotlb_place_02`` passed detailed placement with them.

Timing after resizing
---------------------

.. code-block:: text

   clk_core  worst -1118.6 ps  total -3,895.8 ns  5,753 failing endpoints
   worst path  u_fill.fill_check_vmid[6] -> g_bank[1].u_bank.tag_address[7]
               35 cells, 2,289 ps of arrival against 1,171 ps required

Most failing paths start at the fill unit's check registers and end in the banks, the crossbar's
replay and skid registers and the fill entries. The run showed that the miss is in the depth of
the logic, not in the floorplan, and that placement adds about 40% to the synthesized cell area
(7,594 to 10,886 um2) while it repairs such paths.

.. code-block:: text

   item                    before (first try)       after (fixes above)
   scan swap               FLW-0903 on an SRAM      8,493 flops swapped
   detailed placement      DPL-0033, 157 cells      passed (place_02)
   core                    422.28 x 211.14 um       444.42 x 222.21 um (place_02)
