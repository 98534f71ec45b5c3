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
