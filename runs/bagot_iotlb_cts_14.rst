bagot_iotlb: the tree stage with the test-mode hold repair, on place_10
========================================================================

This run takes ``bagot_iotlb_place_10`` through the tree stage of the flow as committed after
``bagot_iotlb_cts_12`` was wired in, so that hold is repaired in ``func`` and then in ``shift``
and ``capture`` in one stage. It ran in a scratch copy of the build folder with 3 threads, beside
the detailed route of ``bagot_iotlb_route_14``, whose tree (``bagot_iotlb_cts_13``) is the same
stage without the test-mode repair.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3493 hold buffers.
   [INFO FLW-0996] func before the test-mode repair: 0 hold endpoints below 0, worst hold 15.0 ps.
   [INFO FLW-0984] slow: clk_core mean 555.3 ps, clk_apb 472.5 ps, test clock 554.7 ps.
   [INFO FLW-0984] fast: clk_core mean 349.5 ps, clk_apb 270.2 ps, test clock 349.0 ps.
   [INFO FLW-0996] shift and capture before repair: 784 hold endpoints below 0, worst hold -241.2 ps.
   [INFO RSZ-0046] Found 836 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3735 hold buffers.
   [INFO FLW-0998] shift and capture after repair: 0 hold endpoints below 0, worst hold 15.0 ps.
   [INFO FLW-0998] func after the test-mode repair: 0 hold endpoints below 0, worst hold 13.8 ps.
   [INFO FLW-0976] 7228 hold buffers, 526.9 um2, 5.42% of the top's cell area of 9721.9 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts_13`` (func repair only)
     - this run
   * - hold buffers
     - 3,493, 2.69% of 9,449.6 um2
     - 7,228, 5.42% of 9,721.9 um2
   * - endpoints below 0 in ``shift`` and ``capture``, placement parasitics
     - 784 before any test-mode repair, worst -241.2 ps
     - 0, apart from the 220 cluster outputs left out for their ``func`` setup
   * - ``func`` setup at SS
     - -13.2 ps, TNS -54.0 ps, cluster outputs
     - the same
   * - stage time
     - 40 min with 8 threads
     - 56 min with 3 threads

The repair behaves on the new placement as it did on ``cts_11``'s tree (``cts_12``: 3,963 buffers,
5.34%). The share stays well inside the 10% budget.

What was not run
----------------

Global and detailed route of this tree. Its database is not the one that ``route_14`` routes.
The cluster outputs left out are listed in the log (FLW-0997) and stay with flat timing.
