bagot_iotlb: the tree stage without the clock spacing rule, in the flow
=========================================================================

``make top-grt`` from route_20's placement with the tree stage taking the tree builder's
double-spacing rule off every clock net (``bagot_iotlb_spot_19``, probe H) and the incremental
routes of the global-route stage allowed to keep their overflow. 8 threads.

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

against -181.5 ps and -22.9 ps in route_20. Those paths were not read. The stage was still
running when this record was written.
