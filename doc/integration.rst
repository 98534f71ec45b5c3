Integration notes
=================

Bagot-IOTLB is one of the chip's two IOMMU translation caches. It is a 2:1
block with its long edges north and south. Clusters 0 and 1 connect on the
north edge, clusters 2 and 3 on the south edge, the walker, fabric,
invalidation source and APB on the east edge, and the read-data network
enters on the west edge and leaves on the east edge. Ports, transfers and
registers are given in *Bagot-IOTLB interface*, and port timing budgets in
*Bagot-IOTLB specification*, section Timing budgets at the ports.

The block is handed off at two levels. The top ``bagot_iotlb`` contains the
hardened partition ``iotlb_port`` four times (``u_port0`` to ``u_port3``),
the 16 SRAMs of the two banks and its own logic. The block is not signed off
yet. What is still open is listed under Open items.

Measured figures name the run that gave them (see ``runs/``). The last
routed top, ``bagot_iotlb_route_07``, carries the RTL of commit 02c287b. The
frozen RTL (commit 9b686a3) has reached global route at the top
(``bagot_iotlb_route_10``) and has been routed and signed off in the
partition (``iotlb_port_route_02``). The SRAMs are models with an abstract
and a typical-only Liberty view, so any figure that rests on them is marked
as an estimate.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - routing layers
   * - ``bagot_iotlb``
     - 437.40 by 219.78 um
     - 435.24 by 217.62 um, 1.08 um inside every die edge
     - up to M7, with the supply mesh on M7 to M9
   * - ``iotlb_port``
     - 80.676 by 73.17 um
     - 79.596 by 71.01 um (1,474 sites by 263 rows), 0.54 um inside the
       east and west edges and 1.08 um inside the north and south edges
     - up to M5. M6 and above over a partition belong to the top.

The partitions are placed by their die at fixed origins, in R0 against the
north edge and mirrored (MX) against the south edge, so that the cluster
pins of every partition face the die edge.

.. list-table::
   :header-rows: 1

   * - instance
     - origin
     - orientation
   * - ``u_port0``
     - 24.624, 142.56 um
     - R0
   * - ``u_port1``
     - 259.2, 142.56 um
     - R0
   * - ``u_port2``
     - 24.624, 4.32 um
     - MX
   * - ``u_port3``
     - 259.2, 4.32 um
     - MX

Top pins
~~~~~~~~

The counts follow from the frozen RTL's ports. A cluster's pins and its
partition's scan pins lie on the die edge over that partition, between
x = 24.6 and 105.3 um for clusters 0 and 2 and between x = 259.2 and
339.9 um for clusters 1 and 3. Pins on the north and south edges are on M5,
those on the east and west edges on M4.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``port0_*`` and ``port1_*`` (``port0_rst_n`` and ``port1_rst_n``
       included), ``scan_in[31:0]``, ``scan_out[31:0]``, ``clk_port0``,
       ``clk_port1``
     - 364
   * - south
     - ``port2_*`` and ``port3_*``, ``scan_in[63:32]``, ``scan_out[63:32]``,
       ``clk_port2``, ``clk_port3``
     - 364
   * - west
     - ``rdn_in_*``
     - 521
   * - east
     - ``walk_*``, ``cas_*``, ``inv_*``, ``apb_*`` (``apb_presetn``
       included), ``rdn_out_*``, ``clk_core``, ``clk_apb``, ``rst_core_n``,
       ``scan_en``, ``test_mode``, ``scan_in[103:64]``, ``scan_out[103:64]``
     - 1,286

Partition pins
~~~~~~~~~~~~~~

Every signal pin of the partition is on M5. Its north edge is the outer edge
in both orientations and its south edge faces the crossbar.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``req_*``, ``rsp_*``, ``clk_port``, ``rst_port_n``, ``scan_in[15:0]``,
       ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 184
   * - south
     - ``core_*``, ``clk_core``, ``rst_core_n``
     - 202

Supply pins
~~~~~~~~~~~

The block has one supply, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
   * - ``bagot_iotlb``
     - M9 straps of the top's mesh, 1.6 um wide and 0.8 um apart, a ``VDD``
       and ``VSS`` pair every 21.6 um across the die. The mesh runs on M7,
       M8 and M9, with M5 and M6 straps below it and rails on M1 and M2.
   * - ``iotlb_port``
     - M5 straps across the core height, 0.12 um wide and 0.072 um apart, a
       ``VDD`` and ``VSS`` pair every 5.4 um (20 rows), 14 of each. The top's
       M6 straps cross them and connect to them.

The SRAMs' supply pins are M4 rails across their width, which the top's M5
straps reach from its M6 straps.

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

Entry points and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - entry
     - tree
     - target at SS
   * - ``clk_core``
     - east edge, middle (437.40, 109.89 um), M4
     - trunk along the centre band to the partitions' ``clk_core`` pins, the
       top's register tree from the same pin, the SRAMs tapped from the
       register tree
     - 600 ps to every flop and SRAM, skew 100 ps
   * - ``clk_portN``
     - on the die edge straight over partition N's ``clk_port`` pin, M5
     - short entry, then the partition's own tree
     - 300 to 350 ps, skew 80 ps
   * - ``clk_apb``
     - east edge, among the east pins, M4
     - local tree in the east strip, delayed at its root
     - about 450 ps
   * - partition ``clk_port``
     - north edge, where the pin placer puts it (see the LEF view), M5
     - partition's port tree
     - 325 ps
   * - partition ``clk_core``
     - south edge, at its west end, M5
     - partition's core tree, behind the top's trunk
     - 250 ps inside the partition, 330 ps of trunk before it

The latest measured insertion of every tree is the routed top's clock
report, flat across the partitions (``bagot_iotlb_route_07``, RTL of
02c287b), and for the partition alone its own routed database
(``iotlb_port_route_01``). Figures are mean arrivals with their least and
greatest.

.. list-table::
   :header-rows: 1

   * - tree
     - SS
     - FF
     - run
   * - ``clk_core``, flops (12,148)
     - 527.4 / 553.6 / 614.2 ps, 86.8 ps apart
     - 326.2 / 348.9 / 415.8 ps, 89.7 ps apart
     - ``bagot_iotlb_route_07``
   * - ``clk_core``, SRAM clock pins (16), estimate
     - 388.2 / 419.8 / 459.5 ps, 92.9 to 191.1 ps ahead of their input
       registers
     - 255.5 / 276.0 / 304.5 ps, 54.1 to 129.7 ps ahead
     - ``bagot_iotlb_route_07``
   * - ``clk_port0``
     - 322.8 / 327.5 / 334.1 ps, 11.4 ps apart
     - not recorded
     - ``bagot_iotlb_route_07``
   * - ``clk_port1`` to ``clk_port3``
     - within 323 to 334 ps
     - not recorded
     - ``bagot_iotlb_route_07``
   * - ``clk_apb`` (69 flops)
     - 462.6 / 464.9 / 466.9 ps
     - not recorded
     - ``bagot_iotlb_route_07``
   * - partition alone, ``clk_port`` / ``clk_core``
     - 325.0 / 262.4 ps
     - not recorded
     - ``iotlb_port_route_01``

``clk_core`` misses its targets on the routed top (see Open items). The SRAM
rows rest on the SRAMs' typical-only Liberty view.

The trees of the frozen RTL have not been routed or reported by arrival yet.
Their tree runs give only the following, all estimates from placement or
global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - SRAM clock lead over their input registers at SS (estimate)
     - -9.7 to 98.9 ps, against 35 ps
     - ``bagot_iotlb_cts_09``
   * - worst register clock slew at TT
     - 108.2 ps with placement parasitics, 123.3 ps at global route, on the
       east pass-through's gated registers, against 60 ps
     - ``bagot_iotlb_cts_09``, ``bagot_iotlb_route_10``

The partition's own insertion on the frozen RTL (``iotlb_port_route_02``)
is not recorded.

Test clock
~~~~~~~~~~

In ``shift`` and ``capture`` the tester drives one 100 MHz clock,
``clk_test``, into all six clock pins. It runs through the same six trees
as the functional clocks, with every clock gate open, and its insertion on
each tree is the tree's insertion above. On the routed top that puts the
port trees about 226 ps and the APB tree about 89 ps ahead of the mean core
flop at SS. No run has reported the arrivals under the test-mode
constraints themselves. The constraints take the six pins as one clock with
no skew between them, so any skew that the chip adds between those pins
comes out of the hold margin between the trees.

Port budgets
------------

The port budgets are those of the specification. The sign-off counts each
budget from the mean clock arrival at the level's own registers of that
clock, and leaves out the registers inside a hardened block and the SRAMs'
clock pins.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budgets count from
   * - ``bagot_iotlb``
     - ``walk_*``, ``cas_*``, ``inv_*``, ``rdn_*``
     - mean ``clk_core`` arrival at the top's own flops
   * - ``bagot_iotlb``
     - ``apb_*``
     - mean ``clk_apb`` arrival at the APB registers
   * - ``bagot_iotlb``
     - ``portN_*``
     - the ideal edge at the ``clk_portN`` pin, since no register of the
       top's own is on ``clk_portN``
   * - ``iotlb_port``
     - ``req_*``, ``rsp_*``, scan pins in ``func``
     - mean ``clk_port`` arrival at the partition's flops
   * - ``iotlb_port``
     - ``core_*``
     - mean ``clk_core`` arrival at the partition's flops
   * - both
     - every port in ``shift`` and ``capture``
     - mean ``clk_test`` arrival at the level's own flops

The specification counts the cluster budgets (400 ps in, 450 ps out) from
the mean arrival at the port registers, and those are inside the
partitions. We meet them across the hierarchy as follows.

* The partition is signed off against 440 ps in and 490 ps out from its own
  ``clk_port`` mean, which gives the top 40 ps for its port buffer and wire
  on each side. It passes (``iotlb_port_route_02``).
* At the top the sign-off counts the same ports from the ideal edge, about
  330 ps ahead of the partitions' port registers (327.5 ps mean for
  ``clk_port0`` at SS, ``bagot_iotlb_route_07``). Read that way, the
  cluster outputs miss 450 ps by 11.2 ps and the cluster inputs miss hold by
  131.5 ps on the routed top (``bagot_iotlb_route_07``), and the outputs
  miss by 14.7 ps at global route of the frozen RTL
  (``bagot_iotlb_route_10``).
* Flat timing sees the partitions' registers and reads +30.4 ps of setup and
  +10.1 ps of hold on every port clock (``bagot_iotlb_route_07``). It has not
  been run on the frozen RTL.
* The top's flow removes the hold check on the cluster inputs, because from
  the ideal edge it would take about 270 ps of delay on each input. Their
  hold is judged by flat timing and by the partition's own sign-off.

This is the ``tool:`` row ``top_port_budget`` under Open items. The
handed-off SDC of the top counts the cluster ports from the ideal edge as
well (see Constraints below).

Resets
------

Every reset is active low and may be asserted and released asynchronously.
A pulse must last at least 4 cycles of its own domain's clock, with that
clock running.

A domain's outputs take their reset values by the third rising edge of its
clock after its reset pin falls, and the domain leaves reset on the third or
fourth rising edge after the pin rises.

The block needs no reset order. At power-up every reset is held low while
its clock runs, and the resets may be released in any order. Each side of a
partition keeps its link closed while it sees the other side's reset pin
low, and the faster side therefore never talks to a half whose flops are not
reset. A
partition's link opens within 16 cycles of ``clk_portN`` plus 16 cycles of
``clk_core`` after the later of its two reset pins rises. After a core reset
the tag sweep takes 256 core cycles, during which ``inv_req_ready`` is 0 and
misses wait.

Each reset may be applied alone at any time, in mid-traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what the rest of the block and the ports see
   * - ``rst_core_n``
     - the whole ``clk_core`` domain, the core half of every partition
       included
     - every link goes down. Each port answers its outstanding misses with
       fault 6 and clears its micro-TLB. APB accesses complete with
       ``apb_pslverr`` 1. Walks, fills, compare-and-swaps and invalidations
       in progress are gone.
   * - ``portN_rst_n``
     - partition N's port side
     - partition N's link goes down. Requests and responses in progress at
       the port are lost, and invalidations complete without port N. Port N's
       new misses wait until the answers to its old ones have come back
       inside the block.
   * - ``apb_presetn``
     - the APB side of the register block
     - no register changes. An access in progress is abandoned.

* The walker, the fabric's compare-and-swap port and the invalidation
  source must be reset with ``rst_core_n``, so that no walk,
  compare-and-swap or invalidation survives a core reset.
* A cluster holds its port in reset before it stops its clock, and keeps it
  in reset until the clock runs again.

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
     - 1 in shift and capture, 0 in functional mode. Opens every clock gate.
   * - ``scan_in[103:0]``, ``scan_out[103:0]``
     - 104 chains. Bits [16N+15:16N] are partition N's and sit on its edge of
       the block, bits [103:64] are the top's and sit on the east edge.
   * - all six clock pins
     - the tester drives one 100 MHz test clock into every clock pin in
       shift and capture

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_port0`` to ``clk_port3``, ``clk_apb``
   * - ``shift``
     - 1
     - 1
     - ``clk_test`` on all six pins
   * - ``capture``
     - 0
     - 1
     - ``clk_test`` on all six pins

Every chain holds at most 300 flops of one clock domain, never crosses a
partition boundary and never ends on a synchronizer's first stage. The
reset pins are ordinary inputs in the test modes and reach only the first
stages of the reset synchronizers. In both test modes every data port is
budgeted at 5 ns maximum and 0 minimum from the test clock's mean arrival
(5.04 ns in the partition).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - split by clock
     - length
   * - each partition
     - 16
     - 13 in ``clk_port``, 3 in ``clk_core``
     - 183 to 261 flops (``bagot_iotlb_place_04``)
   * - top
     - 40
     - 39 in ``clk_core``, 1 in ``clk_apb``
     - 254 or 255 flops in ``clk_core`` and 69 in ``clk_apb``
       (``bagot_iotlb_place_04``)

All 104 chains were flushed through the top's ports on the routed
databases (``bagot_iotlb_route_24``), 0 bits wrong. The chain lengths
of the frozen RTL are not recorded. The top's chains are ordered by falling
clock arrival after the tree (``bagot_iotlb_cts_09``), and every shift then
runs from a later leaf into an earlier one.

Hold in the test modes is not met at every port yet (see Open items). In
shift and capture 220 of the outputs that the partitions drive miss their
zero minimum output delay by up to 105 ps, because the port trees
arrive ahead of the core tree's mean that the budget counts from, and their
hold repair would cost their func setup at SS (``bagot_iotlb_route_24``).
These outputs can therefore change up to 105 ps sooner after the test clock
edge than the budget allows. Counted from the test clock's mean over every
register, the partitions' included, as flat timing counts it, the data
inputs into the fill unit and the read-data network miss their zero minimum
input delay by up to 118 ps at SS (``bagot_iotlb_route_25``): the tester
must hold them that much longer after the test clock edge. Hold between registers is met in both
test modes as the sign-off reads the top, while flat timing finds misses of
up to 12.9 ps at FF inside the partitions' FIFOs (see Open items).

The scan enable reaches the clock gates' test enables through a buffer tree
that takes up to 6.2 ns at SS. The tester must change ``scan_en`` and
``test_mode`` only between modes and stop the test clock for at least two
10 ns periods after a change. The test-mode constraints bound those two pins'
paths at 20 ns and keep their hold check.

Note that OpenSTA passes no rising edge through the kit's clock gate whose
test enable is held constant by case analysis, and every register behind
the gate is then untimed without a warning. The handed-off ``shift`` and
``capture`` constraints therefore hold ``scan_en`` and ``test_mode`` at the
scan flops' SE pins and the partitions' pins, not at the ports, and a
chip-level reading must do the same. Flat timing fails any mode in which a
register clock pin has no arrival of its triggering edge.

Power and IR drop
-----------------

The static drop limit is 2% per rail inside the block, shared as 1.5% at the
top and 0.5% in each partition. The top's share runs from its M9 pins to
every cell, SRAM and partition pin. The chip's own drop down to the block's
M9 pins comes on top of the 2%.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``iotlb_port``
     - 0.5%
     - 0.43% (3.0 mV) at the partition's own workload power of 10.07 mW
     - ``iotlb_port_route_01``
   * - ``bagot_iotlb``, estimate
     - 1.5%
     - 1.40% on ``VDD`` and 1.25% on ``VSS`` in the sign-off, with ideal
       supplies at the M9 pins. The flow's own report at SS reads 1.48% and
       0.84%.
     - ``bagot_iotlb_route_07``

For the analysis each 256x64 SRAM draws 3 mW and each 256x128 SRAM 5 mW,
64 mW for the 16 SRAMs. These are assigned figures, not the SRAM models',
and the top's drop is an estimate for that reason. The partition's 0.43% and
the top's 1.40% add to 1.83% of the 2%, although they come from different
RTL. The partition's sign-off on the frozen RTL passes its share
(``iotlb_port_route_02``), but its figure is not recorded. The top's drop on
the frozen RTL is not measured yet, and the top's own power figure is not
recorded.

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
     - copy of ``6_final.gds``. The top's contains the partition's layout
       and empty cells for the SRAMs, whose models have no layout.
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
       outputs. The cause was the test-mode constraints of that time,
       which held ``test_mode`` and ``scan_en`` at the ports: with the
       clock gates' test enables constant, OpenSTA passes no rising edge
       through the kit's gate, and 6,906 of the 10,229 register clock pins
       had no clock. The constraints now hold both at the scan flops and
       the partitions' pins and leave the gates' test enables free.
   * - top, routed (``bagot_iotlb_route_24``), with its SPEF
     - ``make handoff``: every view, and the nine read-back sessions of
       each level
     - every session passes. The read-back does not judge slack, and the
       slack that it prints is the sign-off's (see Open items)

Open items
----------

The block is not signed off yet. The partition passes its full sign-off
(``iotlb_port_route_05``). The top misses the rows below, as listed in
``signoff/pending``. The flat timing and clock figures are those of the
latest routed layout, ``bagot_iotlb_route_25``, whose sign-off did not finish,
and the sign-off's figures are those of ``bagot_iotlb_route_24``. The flow
now builds the tree of ``bagot_iotlb_route_26``, which has been taken to
global routing only.

.. list-table::
   :header-rows: 1

   * - row
     - what is open
   * - ``clock_report``
     - ``clk_core`` fails at SS. The latest flop is at 687.9 ps against
       600 ps, the flops are 176.3 ps apart against 65 ps, and as far apart
       with the SRAMs against 100 ps, and the SRAMs lead their input
       registers by 33.3 to 117.3 ps against 35 ps (SRAM figures are
       estimates). The port trees and ``clk_apb`` pass.
   * - ``flat_timing``
     - Fails in five of the six mode and corner sessions, with ``func``
       setup -68.8 ps at SS (``func`` at FF passes), and ``shift`` and
       ``capture`` hold -118.4 ps at SS and -94.9 ps at FF, on the data
       inputs counted from the mean over every register and at the
       partitions' boundary.
   * - ``bagot_iotlb:slack``
     - Setup -76.9 ps at SS, hold -131.9 ps at SS on the cluster inputs
       counted from the ideal edge (see ``top_port_budget``), 220 cluster
       outputs up to 105.4 ps short of their zero minimum output delay in
       shift and capture, and 5 ``walk_fill_data`` inputs 17.6 ps short of
       hold in shift and capture. Func hold inside the top is met.
   * - ``bagot_iotlb:electrical``
     - 359 pins over the 320 ps slew limit at SS and 1 over the capacitance
       limit.
   * - ``bagot_iotlb:clocks``
     - Clock slew up to 144.4 ps against 60 ps at TT on 19 register clock
       pins, and the ``clk_core`` port registers 85.7 ps from their mean at
       SS against 62.5 ps.
   * - ``bagot_iotlb:record``
     - The top has no row of sign-off figures yet. It gets one once a routed
       top's timing settles.
   * - ``top_port_budget``
     - ``tool:`` row. The sign-off counts the top's cluster budgets from the
       ideal edge (see Port budgets), and flat timing stands in.
