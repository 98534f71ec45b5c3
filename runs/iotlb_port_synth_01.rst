iotlb_port: first synthesis
===========================

The first compiling RTL of the port partition was synthesized with ``make port-synth``:
Yosys with the slang front end, hierarchy kept (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``), ABC at 1000 ps against the SS libraries, LVT and RVT cells,
an empty adder map, and DFFHQx4 and every SLVT cell on the dont-use list. The cells were
counted by unit with ``scripts/check_cells.tcl`` on ``1_synth.odb``.

.. code-block:: text

   unit                                cells   area_um2
   (top)                                7082      940.0
   u_link_reset                           52        8.3
   u_request_fifo                       3588      460.8
   u_response_fifo                      2022      255.0
   u_sync_inv_ack                          4        0.7
   u_sync_inv_request                      4        0.7
   u_utlb                               8655     1226.0
   total                               21407     2891.6
   check_cells: pass (21407 of at most 26400)

The netlist holds 3,835 flops, all DFFHQNx1 to DFFHQNx3, so every one has an SDFH twin.
Sequential cells are 39% of the area. With ``UTLB_ENTRIES = 12`` the partition lands on the
plan's 22,000 cells, so the default entry count fits the plan.

What this decided
-----------------

The core is sized from this netlist rather than from the plan's 2,600 um2. The scan swap adds
0.0729 um2 to each flop (280 um2), which gives 3,172 um2. With taps, port buffers and about
3% of repair buffers we expected about 3,320 um2 after placement and chose a core of 80.0 by
71.6 um for 58%. The first placement (``iotlb_port_place_01``) came out 5 points low, because
the RTL had shrunk in the meantime and placement removed the synthesis buffers.

Unchecked
---------

The RTL changed three times during the session (see the later records). Cell counts of each
version are in ``runs.csv``.
