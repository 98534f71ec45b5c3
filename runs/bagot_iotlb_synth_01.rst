bagot_iotlb: first synthesis of the top
=======================================

The top was synthesized with ``make top-synth``: Yosys with the slang front end, flat, ABC at
1250 ps against the SS libraries with RVT first and LVT beside it, an empty adder map, and
DFFHQx4 on the dont-use list. The partition is a black box known by its Liberty view, and the
sixteen SRAMs by their kit views. The partition's own RTL stays out of the file list, because
slang gives every ``iotlb_port`` instance its ``UTLB_ENTRIES`` parameter and the Liberty cell has
none:

.. code-block:: text

   ERROR: Module `iotlb_port' referenced in module `bagot_iotlb' in cell `u_port3' does not
   have a parameter named 'UTLB_ENTRIES'.

Three versions of the RTL were synthesized during the session. All compiled with all four
partitions and all sixteen SRAMs.

.. code-block:: text

   run          cells   without buffers   flops   standard-cell area
   synth_01     65027             57788    8493         7594 um2
   synth_02     61556             55340    9678         7766 um2
   synth_03     48693             44403    9992         6662 um2

What this decided
-----------------

The plan sized the top from about 2,400 um2 of its own cells. The netlist of synth_02 has
7,766 um2 before the scan swap, so the core was derived again from it, together with the partition's own
outline of 80.676 by 73.170 um:

.. code-block:: text

   partitions   4 x 80.676 x 73.170        23,612 um2
   SRAMs        8 x 256x128 + 8 x 256x64   16,854 um2
   cells        after scan swap, repair, port buffers and taps (estimate)   10,900 um2
   total                                   51,366 um2
   core at 52%, 2:1                        444.42 x 222.21 um (98,754 um2)

The first placement (``bagot_iotlb_place_01``) had shown that placement adds about 40% to the
synthesized cell area while clk_core misses by a nanosecond, so the estimate of 10,900 um2
carries that growth.

Open
----

- The limit of the specification is 36,000 cells, and the synthesized netlist may hold 1.5
  times that (54,000) without buffers and ties. synth_02 held 55,340, synth_03 holds 44,403.
- The top has 9,992 flops in synth_03, against 24 top scan chains of at most 300 flops (7,200).
  The chain count in the package must grow to at least 35 (34 for clk_core and one for
  clk_apb) before the chains can be stitched.
