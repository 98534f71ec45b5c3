bagot_iotlb: the first clock trees
==================================

The top's clock trees were built four times on the placed database of ``bagot_iotlb_place_04``
before the run that went on to routing. Each trial ran the flow's tree step with the hooks
``flow/bagot_iotlb/cts_pre.tcl`` and ``cts_post.tcl`` in a scratch folder, and was judged on the
mean ``clk_core`` arrival at SS and the worst paths before repair.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setup
     - ``clk_core`` at SS
     - finding
   * - A
     - partition views from the placed partition, partitions on the tree builder's macro tree
     - registers 1,147 ps mean, partition pins 1,028 to 1,137 ps
     - the placed view gives ``clk_core`` a pin load of 255.6 fF (the whole ideal clock net
       inside), and the builder balanced against it with 107 delay buffers
   * - B
     - views from the routed partition (pin load 1.1 fF, clock tree path 245 to 264 ps)
     - registers 785 ps, latest partition 743 ps
     - the builder balances the registers against the partitions' stated insertion on a
       macro tree that crosses the die
   * - C
     - partitions taken off before the build and hung on the ``clk_core`` port net, which
       ``repair_clock_nets`` buffers along its length
     - registers 661 to 689 ps, partition pins 424 to 448 ps, so their registers sit within
       15 ps of the top's
     - the register tree is ten levels deep below three delay buffers, and 74 clock gates sit
       on a separate branch; gated registers arrived 50 ps early to 80 ps late
   * - D
     - as C with ``-no_insertion_delay``
     - free registers 475 ps mean (440 to 511), gated 641 ps mean (569 to 741)
     - the gated branches are then not balanced at all, so the run kept the builder's balancing

The SRAM clock tap one buffer ahead of the address registers was tried in trials A and B. With
the early SRAM pins on upper tree nets, the estimate put them 79 ps late, and the rounds that
moved taps up the tree or added buffers diverged to 560 to 810 ps late for bank 0 and 98 to
118 ps early for bank 1. The run that went on hangs each SRAM on the leaf clock net of its
address registers instead, so the SRAM is clocked with its registers and its input hold is
repaired with buffers. The 35 ps tap of the plan is not built.

Trial C also showed the cost of the deep tree. Before repair, the worst setup paths end on the
enables of clock gates, which sit 250 to 400 ps ahead of the registers that launch them:

.. code-block:: text

   u_fill.inv_state[2]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)          782.16
   ...
   u_scoreboard.g_entry[4].u_page_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1801.88
   clkbuf_leaf_17_clk_core/Y -> u_scoreboard.g_entry[4].u_page_gate.u_icg/CLK   1636.52
                                                              -238.54   slack (VIOLATED)

and 2,595 endpoints failed in all, most of them from ``u_fill`` into ``u_scoreboard`` (1,427, down
to -133 ps), from the banks into ``u_fill`` (597) and from the partitions' ``core_req_slot`` into
the banks and the crossbar (231). Buffers at the clock input of each gate whose registers were
early on the mean (33 to 48 buffers) took the total from -167.6 ns to -133.6 ns and the worst from
-238.5 ps to -203.2 ps.

The port outputs of the top fail by 14 to 30 ps in every trial. The top's port budgets count
from the mean arrival at the top's own registers, and no top register is clocked by
``clk_portN``, so the budget counts from the ideal edge while the partition's clock-to-output
includes its 325 ps tree.

The run that went on
--------------------

``make top-route`` built the trees as in trial C with the gated branches balanced (48 buffers)
and ``clk_apb`` delayed at its root. The partition pins' entry delay overshot on ``u_port0``,
whose registers sit 40 ps after the top's.

.. code-block:: text

   [INFO FLW-0975] gated branches, round 0: free registers at 678.8 ps, gates early by -52.2 to 77.5 ps, 48 buffers added.
   [INFO FLW-0966] clk_core at SS: registers 689.0 ps, latest partition 652.7 ps, target 689.0 ps.
   [INFO FLW-0970] u_port0/clk_core: pin at 474.3 ps, registers at about 729.3 ps at SS (top registers 689.0 ps).
   [INFO FLW-0970] u_port3/clk_core: pin at 426.5 ps, registers at about 681.5 ps at SS (top registers 689.0 ps).
   [INFO FLW-0972] clk_apb: 22 root buffers, 458.1 ps at SS (from 118.4).
   [INFO RSZ-0094] Found 2624 endpoints with setup violations.

Setup repair on the worst fifth of the 2,624 failing endpoints ran for over 30 minutes and had
brought the worst from -307 ps to -187 ps when it was stopped. Hold repair with setup misses
allowed then found 7,943 endpoints and stopped at the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 7943 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15003 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A hold report at FF on trial C before repair shows where: 1,565 SRAM inputs fail by up to
160 ps, since the SRAMs now take the leaf clock of their address registers and not an early
tap, and the write-data registers sit on other leaf nets; 676 endpoints inside the crossbar
fail by up to 63 ps and 643 inside the scoreboard by up to 94 ps; the pass-through's 450
outputs fail by up to 16 ps.

The first pass therefore runs with setup and hold repair off after the tree and without the
flow's repair after global routing, so that routing and sign-off report the trees as built.
The next pass needs the SRAM tap built as a branch of its own, the gate enables registered a
cycle earlier or the gated branches made shallower, and a shallower register tree.
