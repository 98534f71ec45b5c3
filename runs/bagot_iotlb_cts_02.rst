bagot_iotlb: second clock trees
===============================

The first trees (``bagot_iotlb_cts_01``) put the top's ``clk_core`` registers at 689 ps mean at
SS against 600 ps, and their SRAM inputs failed hold by up to 160 ps at FF. This run looked for
the causes in the tree itself, on the placed database of ``bagot_iotlb_place_04``, before the
repairs were turned on. Each trial ran the tree step in a scratch folder with 4 threads. The
figures are mean arrivals at SS with placement parasitics.

Where the latency went
----------------------

A clock path of the first structure, read on trial t1, showed the register tree's root
(``clkbuf_0_clk_core``) at 291 ps. The partitions' pins hung on the ``clk_core`` port net, and
``repair_clock_nets`` had buffered that net towards the west partitions with the tree's root
somewhere along it, so the whole register tree started behind five repeaters:

.. code-block:: text

   43.1    43.1 ^ clk_core (in)
   ...
   22.3   134.5 ^ wire34817/Y (BUFx6f_ASAP7_75t_L)
   30.3   164.8 ^ wire34916/Y (BUFx6f_ASAP7_75t_L)
   27.7   192.5 ^ wire34816/Y (BUFx12f_ASAP7_75t_L)
   29.5   221.9 ^ wire34915/Y (BUFx6f_ASAP7_75t_L)
   33.8   255.7 ^ wire34815/Y (BUFx10_ASAP7_75t_L)
   35.5   291.2 ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)

A feed of its own for the partitions, from one buffer beside the port and again buffered by
``repair_clock_nets``, still reached the partition pins only at 397 to 410 ps, which made the
partitions the latest sinks (659 ps). A trunk of BUFx16f buffers 60 um apart along the centre
band, with one branch buffer at each pair of pins, reaches them at 295 to 302 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - free registers
     - gated registers
     - finding
   * - first trees
     - RVT BUFx24 only (the platform's choice)
     - 679 (after the balancing)
     - 
     - as ``bagot_iotlb_cts_01``
   * - t1
     - LVT BUFx12f, BUFx16f, BUFx24
     - 581
     - within -58 to 54 ps of free
     - kept
   * - t2
     - t1 and sink clusters of 30 within 60 um
     - 594
     - 
     - no gain
   * - t3
     - t1 and buffers 100 um apart
     - 593
     - 
     - no gain, 90 balancing buffers
   * - p0
     - t1, straight after the builder
     - 516 (494 to 548)
     - 511 (459 to 581)
     - gate clock pins at 293 to 456 ps
   * - p1
     - p0 and ``-balance_levels``
     - 516
     - 511
     - identical to p0
   * - p2
     - p0 and ``-no_insertion_delay``
     - 438 (417 to 476)
     - 586 (528 to 703)
     - gated branches 150 ps late
   * - g32, g16
     - p0 with each clock gate cloned, one copy for each group of 32 (253 gates) or 16 (450)
       registers
     - 542, 557
     - 526, 540
     - gate clock pins at 380 to 500 ps, so the enables gain about 80 ps; the cloned enables,
       not yet buffered, took the worst setup to -690 ps, and gate enables are only 17 of the
       failing endpoints, so cloning was not kept

Failing endpoints on t1
-----------------------

The endpoints that fail before repair, on t1 after the balancing and root delays, group as
follows. Setup at SS:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - data inputs in ``u_scoreboard``
     - 1,407
     - -105
   * - data inputs in ``u_fill``
     - 679
     - -102
   * - data inputs in the banks
     - 155
     - -130
   * - data inputs in ``u_xbar``
     - 107
     - -122
   * - clock-gate enables
     - 17
     - -291

Hold, worst of SS and FF:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - SRAM inputs
     - 1,484
     - -127
   * - ``u_xbar``
     - 1,110
     - -81
   * - ``u_scoreboard``
     - 903
     - -105
   * - ``u_passthru`` and ``rdn_out``
     - 961
     - -62
   * - the partitions' cluster inputs (93 each)
     - 372
     - -132
   * - ``u_fill``
     - 259
     - -48

The cluster inputs reach the partitions' pins straight from the top's ports. With no top
register on ``clk_portN``, their 60 ps minimum counts from the ideal edge, while the partition
holds its inputs against its 325 ps tree (listed as ``top_port_budget``).

SRAM clock tap
--------------

Each SRAM now takes its clock from the lowest tree net that all of its input registers share
and that leads the earliest of them by at least 70 ps at SS, through a BUFx12f beside that net's
driver. The 70 ps are the buffer's delay and the plan's 35 ps. On t1's tree the SRAM clocks then
lead their input registers by 20 to 200 ps, the worst SRAM input hold at FF went from -127 ps to
+23.6 ps with no hold buffer, and the worst SRAM input setup at SS is +419.5 ps. The lead is
larger than the plan's 35 ps where an SRAM's write-data registers span several leaf nets.

What went on
------------

The stage in ``flow/bagot_iotlb`` keeps the LVT buffer list, the SRAM tap and the partition
trunk. With them, trial feed1 put the top's registers at 555.9 ps and the partitions' registers
at 550 to 557 ps, against 600 ps, and before any repair the worst setup slack was -260.8 ps with
a total of -47.8 ns (from -357.0 ps and -142.6 ns on the first trees).

Setup repair after the tree was then tried on the whole stage. It took the worst slack from
-179 to -79 ps in 150 passes, most of them on the scoreboard's gate enables, and went on with the
count of failing endpoints unchanged at 1,972:

.. code-block:: text

      100* |  1 |  82 | 10 | 0 |  9 | +0.0% | -81.275 | -224312.3 | -41181.6 | 1972 | u_scoreboard.g_entry\[4\].u_page_gate.u_icg/ENA
      150* | 20 |  87 | 31 | 0 | 13 | +0.0% | -79.146 | -223491.8 | -38713.4 | 1972 | g_bank\[1\].u_bank.stage1_pasid\[11\]$_DFF_P_/D

``-max_passes 100`` did not end it. The stage therefore runs with hold repair only, and the
setup misses go to routing and sign-off as they are. They need the RTL changes that
``bagot_iotlb_cts_01`` names.

The run that went on
--------------------

``make top-cts`` (18 min 19 s with 8 threads) built the trees as in feed1 and repaired hold on
6,510 endpoints. The repair flattened out early: the total went from -53.9 ns to -30 ns with the
first 2,200 buffers, and in a trial that allowed twice as many it reached only -25.7 ns, while the
cluster inputs stayed at -89 ps. The stage therefore caps it at a twentieth of the instance count
and goes on with the buffers already placed when the resizer stops:

.. code-block:: text

   [INFO FLW-0966] clk_core at SS: registers 539.7 ps, latest partition 551.1 ps, target 551.1 ps.
   [INFO FLW-0968] clk_core registers: 1 root buffers, 555.9 ps at SS (from 539.7).
   [INFO FLW-0970] u_port0/clk_core: pin at 295.2 ps, registers at about 550.2 ps at SS (top registers 555.9 ps).
   [INFO FLW-0970] u_port3/clk_core: pin at 302.2 ps, registers at about 557.2 ps at SS (top registers 555.9 ps).
   [INFO FLW-0972] clk_apb: 23 root buffers, 457.4 ps at SS (from 98.3).
   [INFO RSZ-0046] Found 6510 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3745 hold buffers.
   [WARNING FLW-0977] Hold repair stopped: RSZ-0060
   [INFO FLW-0976] 3745 hold buffers, 273.0 um2, 2.73% of the top's cell area of 10018.1 um2.
   worst slack max -260.75
   worst slack min -89.03
   tns max -47761.91

The SRAM clocks lead their earliest input register by 18.3 to 200.1 ps at SS (bank 1's data
SRAMs of ways 2 and 3 lead most, at 343 and 349 ps against registers from 543 ps). Three SRAMs
lead by less than the plan's 35 ps (18.3, 30.9 and 31.1 ps): there the tap's buffer and its wire
took more than the 35 ps allowed for them. The lead is not checked again after the buffers are
in, which it should be. The worst hold that remains,
-89 ps, is on the partitions' cluster inputs, where a hold buffer would break setup.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics)
     - first trees
     - second trees
   * - ``clk_core`` registers, mean
     - 689.0 ps
     - 555.9 ps
   * - partitions' registers
     - 681 to 729 ps
     - 550 to 557 ps
   * - worst setup, before repair
     - -357.0 ps
     - -260.8 ps
   * - total setup
     - -142.6 ns
     - -47.8 ns
   * - hold endpoints, before repair
     - 7,943
     - 6,510
   * - hold buffers
     - 15,003, stopped
     - 3,745 (2.73% of cell area), capped
   * - worst hold after repair
     - not repaired
     - -89.0 ps
