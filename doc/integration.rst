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

Each level is handed off from its routed database (``6_final.odb``), which
stays in the level's results folder. ``make handoff`` writes the views of
the partition into ``build/iotlb_port/handoff`` and those of the top into
``build/bagot_iotlb/handoff``, and reads every one back. ``make
port-handoff`` and ``make top-handoff`` build one level. As in the flow,
each view is written again when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
     - corner or mode
   * - ``LEVEL.gds``
     - copy of ``6_final.gds``; the top's contains the partition's layout
     - none
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``; the partition's comes
       from ``make port-views``
     - none
   * - ``LEVEL_CORNER.lib``
     - ``write_timing_model`` in a session with one corner, from
       constraints with clocks alone; the partition's comes from ``make
       port-views``
     - slow (SS), typical (TT), fast (FF)
   * - ``LEVEL.v``
     - ``write_verilog`` without the cells that have no timing view (taps
       and fillers)
     - none
   * - ``LEVEL.pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
     - none
   * - ``LEVEL.spef``
     - copy of ``6_final.spef``
     - every corner, because the kit has one set of extraction rules
   * - ``LEVEL_MODE_CORNER.sdc``
     - ``write_sdc`` after the working constraints of the mode are read on
       the routed database, with port delays as numbers
     - ``func``, ``shift`` and ``capture``, each at slow, typical and fast

The top's views contain the four partitions as instances of the
partition's views, so the partition's LEF, Liberty and GDS go with them.

Constraints
~~~~~~~~~~~

The working constraints in ``constraints/`` count port budgets from the
clock pin of the register nearest the clock's mean arrival, which only the
sign-off's helper can find. The handed-off SDC holds plain commands. Each
delay that counts from such a register is written against the ideal clock
edge instead, moved by that register's clock arrival at the corner: later
for an input, earlier for an output, with the late arrival for ``-max`` and
the early one for ``-min``. The arrivals differ by corner, so there is one
file for each mode and corner, and each file names its registers and their
arrivals in its header. At the top, ``clk_port0`` to ``clk_port3`` reach no
register of the top's own, so their port delays count from the ideal edge
in both.

We compared the worst slack at the ports with the handed-off and the
working constraints in ``func``, for every clock, side and direction: on
the partition's routed database at slow and fast, and on the top's global
route with parasitics estimated from it at slow. The working constraints
were read in ``openroad``, as the sign-off reads them, and they agree to
0.01 ps except on one kind of path. In ``sta`` the sign-off's helper can't
tell the macros from registers and picks other reference registers, which
moved the top's cluster ports by 6.2 to 7.3 ps. A path bounded by ``set_max_delay
-ignore_clock_latency`` drops the reference register's arrival together
with the clock latencies, while a number stays in. This concerns the scan
pins in ``func``, which are timed against both clocks. From a ``clk_core``
register to ``scan_out[2]`` against ``clk_port``, the handed-off SDC gives
349.5 ps more slack at slow and 207.6 ps more at fast, exactly the late
arrival of the reference register. By the same rule the paths from
``scan_in`` into the other clock's registers lose that arrival, which we
did not measure.

Read-back check
~~~~~~~~~~~~~~~

``scripts/handoff_check.sh`` reads the views back in OpenSTA's ``sta``, in
one session for each level, mode and corner (``scripts/handoff_check.tcl``).
A session reads the kit's Liberty at the corner, the SRAMs' views and, at
the top, the partition's handed-off Liberty, then the netlist, the SPEF and
the SDC. It fails on:

* a missing or empty view, or a netlist with supplies that connects no
  ``VDD`` pin
* a line of the SDC that sources a file, defines a procedure, reads an
  environment or global variable, or names a reference pin
* any warning or error while the views are read, such as a query that
  matches nothing, except warning 1212 on the kit's own Liberty
* a warning of ``check_setup`` on clocks, loops or generated clocks
* an unconstrained endpoint, or a port without a port delay, that a path
  without a check or a ``set_max_delay`` bound reaches

In ``func`` the timer lists the raw resets, the first stages of their
synchronizers and the scan pins as unconstrained, although
``set_max_delay`` bounds every path through them. A session names such pins
in a note. It
prints the worst slack but does not judge it. ``make
handoff-check-failures`` runs the bad inputs in ``tests/cases/checks`` (a
renamed port, dropped output delays, missing parasitics and the working
constraints in place of the written ones), and each must fail.

Read back so far
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - database
     - what was run
     - result
   * - partition, routed, with its SPEF
     - ``make port-handoff``, its nine read-back sessions and ``make
       handoff-check-failures``
     - every session passes, and each bad input fails with its message
   * - top, global route of the frozen RTL, with parasitics estimated from
       it and written as SPEF
     - every view except the GDS, and the nine read-back sessions
     - ``func`` fails only on the missing GDS. ``shift`` and ``capture``
       also list 9,226 unconstrained endpoints, mostly scan inputs of the
       top's registers, with some data inputs, the partitions'
       invalidation pins and the compare-and-swap, read-data and scan
       outputs. The working ``shift`` constraints give the same 9,226 in
       ``openroad`` on that database (``capture`` was not compared), and
       the cause is not found yet.
   * - top, routed
     - not run, because the routed database does not exist yet
     - none
