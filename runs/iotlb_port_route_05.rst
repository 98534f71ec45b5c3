iotlb_port: rebuilt from an empty build folder, with its shares read on the routed database
==========================================================================================

The partition's RTL did not change with the APB and scoreboard fixes of the top, and the build
folder was empty, so ``make port-route port-views`` took it from RTL to GDS again at 6 threads
in 34 min (23:48 to 00:22). The ECO found nothing to repair:

.. code-block:: text

   [INFO FLW-1003] Before the ECO, slow: setup 12.8 ps with 0 endpoints below 0, hold 36.3 ps with 0.
   [INFO FLW-1003] Before the ECO, fast: setup 80.7 ps with 0 endpoints below 0, hold 10.1 ps with 0.
   [INFO FLW-1006] Nothing to repair: 5_2_eco.odb is a copy of 5_2_route_drt.odb.

Sign-off (1.6d, 5 jobs, beside the top's placement and clock trees):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 533 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  drc          3 of 3 items passed, 751 s
   SIGNOFF PASS iotlb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +12.8 ps and hold +6.7 ps, as in ``iotlb_port_route_02`` and ``iotlb_port_route_04``.

The hold-buffer and SLVT shares were checked until now on the placed partition, which has
neither yet. ``make signoff`` now runs both on ``6_final.odb``, after the ECO:

.. code-block:: text

   hold_share_port: hold buffers: 2229 cells, 4.84% of cell area (limit 8%)
   slvt_share_port: SLVT: 34 of 25242 cells, 0.1% (limit 35%)

Both pass, with the figures that were read by hand on ``iotlb_port_route_01``.
