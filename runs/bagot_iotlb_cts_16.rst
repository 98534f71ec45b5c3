bagot_iotlb: synthesis through the tree stage on a new machine
===============================================================

``make top-cts`` took the top from synthesis to the tree stage at 8 threads, with the
partition's views of ``iotlb_port_route_03``, in 26.3 min: floorplan 0.7 min, placement 6.2 min
and the tree stage 19.3 min (37 min on the earlier machine, ``bagot_iotlb_route_15``). The
synthesized netlist was made beside the partition's route from the views of the partition's
placed database, which the synthesis stamp allows, since the top reads the partition as a
black box there. Placement onward read the routed partition's views.

Every figure of the tree stage repeats ``bagot_iotlb_cts_14``:

.. code-block:: text

   [INFO FLW-0984] slow: clk_core mean 555.3 ps, clk_apb 472.5 ps, test clock 554.7 ps.
   [INFO FLW-0996] shift and capture before repair: 784 hold endpoints below 0, worst hold -241.2 ps.
   [INFO FLW-0998] shift and capture after repair: 0 hold endpoints below 0, worst hold 15.0 ps.
   [INFO FLW-0998] func after the test-mode repair: 0 hold endpoints below 0, worst hold 13.8 ps.
   [INFO FLW-0976] 7228 hold buffers, 526.9 um2, 5.42% of the top's cell area of 9721.9 um2.

The SRAM clock pins stand at 453.2 to 527.9 ps at SS, against 526.1 to 595.2 ps at their input
registers. Global route was not started in this session, so the change to ``grt.tcl`` that
holds the clock tree's cells in place has not run.
