Integration notes
=================

Bagot-IOTLB is one of the chip's two IOMMU translation caches. It is a 2:1
block with its long edges north and south. Clusters 0 and 1 connect on the
north edge, clusters 2 and 3 on the south edge, the walker, fabric,
invalidation source and APB on the east edge, and the read-data network
enters on the west edge and leaves on the east edge. Ports, transfers and
registers are given in *Bagot-IOTLB interface*, and port timing budgets in
*Bagot-IOTLB specification*, section Timing budgets at the ports.

Clocks
------

Every clock is asynchronous to the others, and the block synchronizes every
crossing itself.

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source
   * - ``clk_core``
     - 1.25 ns
     - fabric clock, also the clock of the walker, the compare-and-swap port,
       the invalidation source and the read-data network
   * - ``clk_port0`` to ``clk_port3``
     - 1.0 ns, any period up to 5 ns
     - the cluster's own clock
   * - ``clk_apb``
     - 10 ns
     - APB clock

A cluster that scales its frequency delivers the divided clock itself, or a
phase of it, to its ``clk_portN`` pin. The block takes no clock enable.

Resets
------

Every reset is active low and may be asserted and released asynchronously.
A pulse must last at least 4 cycles of its own domain's clock, with that
clock running.

* ``rst_core_n`` resets the whole core clock domain. The walker, the
  fabric's compare-and-swap port and the invalidation source must be reset
  with it, so that no walk, compare-and-swap or invalidation survives a core
  reset.
* ``port0_rst_n`` to ``port3_rst_n`` reset one cluster's port each. A cluster
  holds its port in reset before it stops its clock, and keeps it in reset
  until the clock runs again. An invalidation then completes without that
  port.
* ``apb_presetn`` resets only the APB side of the register block.

Each reset may be applied alone at any time, in mid-traffic.

The walker and the invalidation source must also keep one order between
them. A walk sent after an invalidation was taken must read page tables at
least as new as those the invalidation was issued for.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``scan_en``
     - 1 in shift, 0 in capture and in functional mode
   * - ``test_mode``
     - 1 in shift and capture, 0 in functional mode
   * - ``scan_in[103:0]``, ``scan_out[103:0]``
     - 104 chains. Bits [16N+15:16N] are partition N's and sit on its edge of
       the block, bits [103:64] are the top's and sit on the east edge.
   * - all six clock pins
     - the tester drives one 100 MHz test clock into every clock pin in
       shift and capture

Each chain holds at most 300 flops of one clock domain. The reset pins are
ordinary inputs in the test modes and reach only the first stages of the
reset synchronizers.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on the top's M8 and M9 mesh.
The static drop limit is 2% per rail inside the block, shared as 1.5% at the
top and 0.5% in each partition. The chip's own drop down to the block's
mesh comes on top of that. For analysis each 256x64 SRAM draws 3 mW and each
256x128 SRAM 5 mW, 64 mW for the 16 SRAMs.

Hand-off views
--------------

The project's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - top ``bagot_iotlb``
     - partition ``iotlb_port``
   * - routed database
     - yes
     - yes
   * - GDS
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty, slow, typical and fast
     - yes
     - yes
   * - netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC for ``func``, ``shift`` and ``capture``
     - yes
     - yes

The top's views include the four partitions as placed instances of the
partition's views.
