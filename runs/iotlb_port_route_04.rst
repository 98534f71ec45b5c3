iotlb_port: RVT taps for the top's well check
=============================================

The top's sign-off of ``bagot_iotlb_route_16`` reported 528 n-wells without a tap, all at
x = 299.538 um or 64.962 um. Those are the centres of the partitions' row-long n-well strips
(u_port1 and u_port3 at 299.538, u_port0 and u_port2 at 64.962), 132 in each of the four
partitions, and not an edge inside u_port1 as the pending row had it. Every strip does touch a
tap in the partition's layout, but that tap is ``TAPCELL_ASAP7_75t_L``: the platform takes the
tap after the first VT in ``ASAP7_USE_VT``, which is LVT in the partition and RVT at the top.
The sign-off counts as taps only the tap masters of the level's own database, which at the top
is ``TAPCELL_ASAP7_75t_R`` alone (``export.log``: ``MASTER TAPCELL_ASAP7_75t_R CORE_WELLTAP
11718``). A comparison of each of the partition GDS's 137 cells with the cell of the same name in
the top's GDS found no difference, so the merge is not the cause. A scratch merge with the
partition's taps swapped to RVT gave 0 untapped wells in the top's ``lvs`` item, and the
unchanged partition 528.

The partition now names its tap (``TAP_CELL_NAME = TAPCELL_ASAP7_75t_R`` in its config). A
scratch ``make port-route port-views`` from that commit took 35.2 min at 6 threads, and the
in-place rebuild 32.1 min; the LEF and the three Liberty views came out byte for byte the same
as before, so the top's stamps, which hash their content, stay valid. The routed database holds
923 RVT taps. Its sign-off (1.6d, 2 jobs beside the top's detailed route, 32.6 min):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 64 s
   PASS  slack        45 of 45 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  mutants      2 of 2 items passed, 1951 s
   SIGNOFF PASS iotlb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +12.8 ps (``output_setup/func/SS``) and hold +6.7 ps (``output_hold/capture/FF``), as
in ``iotlb_port_route_03``.

What failed or went unchecked
-----------------------------

- The top's well check with the new partition GDS runs with the top's next sign-off
  (``bagot_iotlb_route_18``).
