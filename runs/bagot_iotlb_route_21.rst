bagot_iotlb: the tree stage without the clock spacing rule, in the flow
=========================================================================

``make top-grt`` from route_20's placement with the tree stage taking the tree builder's
double-spacing rule off every clock net (``bagot_iotlb_spot_19``, probe H) and the incremental
routes of the global-route stage allowed to keep their overflow (commit c5d9bb9). 8 threads,
and 14 for the detailed route. The global-route stage was stopped once by the end of a working
window and then ran again from the same tree database (``make top-route``), which it repeated
exactly up to the point where it had stopped.

The tree stage is route_20's apart from the rule:

.. code-block:: text

   [INFO FLW-0968] clk_core registers: 2 root buffers, 550.9 ps at SS (from 518.1).
   [INFO FLW-1021] Clock nets without the tree builder's spacing rule: 326.
   [INFO FLW-0976] 7153 hold buffers, 521.5 um2, 5.34% of the top's cell area of 9767.9 um2.

The first global route ended with no overflow after 16 rounds and dropped no rule (route_20:
30 rounds, a gated root's rule dropped, 18 more rounds). Timing on those routes before repair
was worse than route_20's:

.. code-block:: text

   [INFO FLW-0982] Before repair: worst setup slack -286.7 ps, worst hold slack -21.1 ps.

against -181.5 ps and -22.9 ps in route_20. Those paths were not read. Most of it is slew,
since repair_design's 1,942 buffers on 813 nets (826 slew and 57 capacitance violations) brought
setup to -166.0 ps before setup repair began.

Global route
------------

The stage took 53.4 min at 8 threads with a peak of 3.3 GB:

.. code-block:: text

   first repair      setup -129.1 ps (u_fill.fill_check_pasid[17]), 177 hold buffers, hold +5.0 ps
   [INFO FLW-0985] After the incremental route: worst setup slack -70.2 ps, worst hold slack 1.7 ps.
   second repair     setup -14.7 ps (port2_rsp_valid, 12 endpoints), 87 slew buffers
   closing route     10 rounds, 63 edges over (44 on M6), GRT-0115
   [INFO FLW-0980] Global route: worst setup slack -75.7 ps, worst hold slack -45.3 ps.

The closing full route took back what the second repair had gained. The worst hold paths read
on its database (``estimate_parasitics -global_routing``, fast corner) all run from the fill
unit's gated registers into registers of the free ``clk_core_regs`` tree:

.. code-block:: text

   u_fill.fill_word[50]    -> g_bank[1].u_bank.data_write_data[88]   -45.3 ps
       launch clock 333.0 ps (take_clk gate), capture clock 468.4 ps (clkbuf_leaf_179_clk_core_regs)
   u_fill.answer_ppn[91]   -> u_xbar.core_rsp_ppn[91]                 -37.8 ps
       launch clock 334.1 ps (answer_clk gate), capture clock 466.2 ps (clkbuf_leaf_182_clk_core_regs)

Both capture leaves hang off ``clkbuf_4_8_0_clk_core_regs``, whose net (17 loads, 71 fF) adds
about 111 ps from that buffer to the leaf outputs at FF, so the gated branches of the fill unit
reach their registers about 130 ps before the free tree at these leaves. The tree stage's hold
repair had covered that skew on placement parasitics. The ECO repairs what is left on extracted
parasitics.

Detailed route
--------------

The router converged in 7 rounds and 33.2 min at 14 threads, with a peak of 30.3 GB:

.. code-block:: text

   round            0       1      2     3    4    5    6
   violations   31939    6386   4745   216   30    4    0

=========================  ============  ================  ==========
\                          route_16      route_18          this run
=========================  ============  ================  ==========
clock spacing rule         on            on                off
violations after round 0   34,210        36,284            31,939
violations after round 1   n/a           9,137             6,386
end                        4 after 64    323 after 9       0 after 6
time at 14 threads         2 h 11 min    over 2 h 17 min   33 min
=========================  ============  ================  ==========

The congested spot at the corridor mouth between u_port1 and u_port3 (``bagot_iotlb_spot_19``)
no longer holds the router: the last 4 markers, after round 5, were one M3 spacing and
end-of-line keep-out pair at (261.07, 114.34) um, between nets ``_10798_`` and ``_15805_``,
which round 6 removed. The parted tag SRAM stacks left no marker. Wire length is 1,213,466 um
with 882,045 vias.

ECO
---

On the router's database, extracted by OpenRCX:

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup -171.4 ps with 343 endpoints below 0, hold 40.6 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 219.2 ps with 0 endpoints below 0, hold -48.0 ps with 174.
   [INFO FLW-1004] Before the ECO: 717 slew, 2 capacitance and 0 fanout violations.

The committed ECO stopped at once in its slew repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place25714/Y' and net
                    'net25610' at grid (261345, 93195): found route to 9 pins, expected 10

The resizer estimated the nets that it changes from the global routes, and those are read back
from the guides that the database keeps, where a net at the corridor mouth had no path to one
pin. A new global route in the ECO's session routes nothing, since every net has wires
(``Routed nets: 0``), so the same error came back on another net (``net28335``, 1 of 2 pins).
With the resizer's estimates taken from placement instead, the slew repair passed, and setup
repair then stopped in the incremental route's update (GRT-0703). The ECO now keeps the global
router out of the repair and routes the nets that lost their wires with a plain global route
afterwards, which takes only those (3,873 nets, no overflow). That attempt completed:

.. code-block:: text

   repair            194 buffers for slew, setup -130.4 to -11.6 ps (port3_rsp_valid), hold -48.0 to +5.0 ps
   [INFO FLW-1008] Repair: 433 cells inserted, 109 resized, 11 removed, 1238 nets to route again.
   [INFO FLW-1017] 1782 cells touch a changed cell, and 3873 nets are routed again in all.
   router            37,219 violations after round 0, 0 after its last round
   [INFO FLW-1003] After the ECO, slow: setup -723.6 ps with 1285 endpoints below 0, hold -314.6 ps with 65.
   [INFO FLW-1003] After the ECO, fast: setup -148.0 ps with 4 endpoints below 0, hold -325.3 ps with 253.

The worst hold path shows why. A register next to a new buffer had its clock net routed again,
and the root net of one of the fill unit's page clocks came back with 89.9 fF and 302 ps of wire
at FF:

.. code-block:: text

   clkbuf_0_u_fill.g_entry[6].page_clk/Y     89.9 fF   21.5   368.3 ^
   clkbuf_2_0_0_u_fill.g_entry[6].page_clk/A  slew 909.0  302.2  670.5 ^

Clock nets then kept their wires: the cells that touch a changed cell had only their signal
nets routed again, and a clock net's pins were compared by footprint, so that a threshold-voltage
swap of a register left its wires alone. That attempt repaired exactly as before and routed 34
clock nets again (registers that the repair sized up or moved) out of 3,687:

.. code-block:: text

   [INFO FLW-1008] Repair: 433 cells inserted, 109 resized, 11 removed, 1229 nets to route again (34 clock nets).
   router            35,121 violations after round 0, 0 after its last round
   [INFO FLW-1003] After the ECO, slow: setup -807.7 ps with 1361 endpoints below 0, hold 35.9 ps with 0.
   [INFO FLW-1003] After the ECO, fast: setup -266.0 ps with 4 endpoints below 0, hold -23.3 ps with 2.
   [INFO FLW-1004] After the ECO: 824 slew, 9 capacitance and 0 fanout violations.

Hold came back, and setup did not. The worst path crosses two signal nets that were routed again
with 80.4 fF and 65.5 fF, 313 ps and 261 ps of wire at SS:

.. code-block:: text

   place27140/Y (BUFx6f)     80.4 fF    _51725_/A   slew 935.6  wire 313.3 ps
   place19977/Y (BUFx6f)     64.4 fF    _62433_/C   slew 778.5  wire 260.9 ps

Each ECO route started its detailed router from as many violations as a full route (35,121 and
37,219 after round 0), so the router rips up far more than the nets that lost their wires, and
the rerouted nets can come back much longer. A next attempt compared a net's pins by their shapes (the master's outline and pin geometry),
so that a threshold-voltage swap kept the net's wires, and routed again only the neighbours of
new cells and of cells with a new outline. It cut the rerouted nets only from 3,687 to 3,387
and stopped in its router's round 0:

.. code-block:: text

   [INFO FLW-1008] Repair: 433 cells inserted, 109 resized, 11 removed, 1117 nets to route again (34 clock nets).
   [ERROR DRT-1231] Pin u_fill.entry_waiting\[181\]$_SDFF_PN0_/SE does not have access point
   [ERROR FLW-1018] The ECO's route stopped: DRT-1231

The ECO's retry on a pin without access never applies: the error that the router raises to Tcl
holds only its code, not the pin, so the pattern that should name the cell finds nothing. That
change was taken out again, and the committed ECO is the one of the attempt before, which
completes with the figures above. The ECO therefore does not yet give a routed top that is
better than the router's own database.

Round 0 of the completed attempt's router shows where its violations come from. They are shorts
and spacing errors on every layer from M2 to M7, where the new routes of the 3,687 nets meet the
wires that stayed (3,806 shorts on M2, 3,538 on M3, 2,783 on M4, 1,770 on M5, 1,253 on M6), and
the wire length grows by 45,809 um in that round (1,213,466 to 1,259,275 um). The router then
rips up the wires that stayed as well, so nets that the ECO never touched can come back longer.
Fewer nets to route again, with their global routes kept off full edges, is the next thing to
try. This was read from the log only.

Sign-off without the ECO
------------------------

To read the routed top whole while the ECO was being fixed, the router's database was copied by
hand as ``5_2_route.odb`` and taken through fill, the final report and GDS by the flow's own
targets, as in route_16. This is not what ``make`` builds. ``signoff run`` (1.6d, 8 jobs, 46 min)
on it ended ``SIGNOFF FAIL bagot_iotlb``:

.. code-block:: text

   PASS  equiv, rtl, gatesim (24 of 25 items), power (157.5 mW at TT), lvs (0 n-wells without a tap,
         0 shorts, 0 opens), routing (0 violations), drc (194 windows), mutants, macros, bench, coverage
   PASS  ir    drop/VDD 1.3934 % (at most 1.5), 9.75 mV; drop/VSS 1.2407 %, 8.69 mV
   OPEN  slack       setup/func/SS -171.4 ps (334 endpoints); hold/func/FF -73.0 ps on the cluster inputs
   OPEN  clocks      port_skew/func/SS/clk_core 92.8 ps (at most 62.5); slew/func/TT 125.2 ps (at most 60)
   OPEN  electrical  717 pins over the slew limit at SS
   OPEN  record      no row for the top in runs/signoff.csv

The routed top before the ECO (``make top-route-image``'s script on this database):

.. image:: bagot_iotlb_route_21.png
   :width: 600

The partition's sign-off, run again on its GDS rebuilt after the ECO script's edits (the ECO
passes its clean database through, and its views came out byte for byte the same), gives
SIGNOFF PASS with the figures of ``iotlb_port_route_04`` (4 jobs).

The seven items marked failed failed only because their pending rows no longer held, and those
rows are removed: the scan reorder fix of route_18 gives a netlist that matches the synthesized
one and the RTL, the gate-level bench passes, and with the partition's RVT taps every n-well
reaches a tap. Power and IR drop ran for the first time on the top.

The project's own scripts on the same database:

.. code-block:: text

   hold buffers: 7456 cells, 5.53% of cell area (limit 10%)                     pass
   SLVT: 0 of 66478 cells, 0.0% (limit 35%)                                    pass
   flat timing  func  SS  clk_core setup -171.4 ps (603)    FF hold -48.0 ps (174)
                shift and capture  SS hold -40.9 ps (16)    FF hold -100.8 ps (504)
   clock report slow: clk_core  12348  487.4 / 579.3 / 668.2  skew 180.8  SRAM lead 56.3 / 78.2 / 110.2
                fast: clk_core  12348  308.1 / 365.1 / 443.1  skew 135.0

The port clocks pass in flat timing (func setup +30.4 ps at SS, hold +10.1 ps at FF) and in the
clock report (skew 11.4 ps). The worst test-mode hold runs from the reset inputs into the
partitions' reset synchronizers and from the scan inputs into the partitions' first links.
