bagot_iotlb: early sign-off of the top constraints
==================================================

The three modes of the top (``func``, ``shift`` and ``capture``) were first read by
``signoff run signoff/bagot_iotlb.toml --early`` on a floorplan of a placeholder netlist under
``build/``, made before the top RTL compiled. The placeholder had the real port list, the four
partitions, the sixteen SRAMs and a few registers between them, so every port and macro pin
that the constraints name was there. Four faults came out, one run after the other.

.. code-block:: text

   ERROR sdc   error run: openroad exited with 1: Error: constraints/bagot_iotlb/shift.sdc:21:
               invalid command name "remove_from_collection"
   FAIL  sdc   fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock, ...:
               derated 0% on the whole design (at least 5%); u_bank0.g_way[0].u_data.u_ram, ...:
               derated 0%, with a typical view only (at least 10% each way)
   FAIL  constrained  fail input_delay/func: 64 inputs have no set_input_delay: scan_in[0], ...
   FAIL  sdc   fail output_delay/func: scan_out[0], ...: no [[timing.port]] gives output_ns
               (the SDC has [0, 0] ns as written at SS)

Fixes
-----

- The test modes take their data ports from ``all_inputs -no_clocks``, which OpenSTA has.
- Every mode derates cells and wires by 5% each way, and the SRAM cells by 10%, because the kit
  gives them a typical view only.
- In functional mode the scan ports carry no data, yet a false path alone leaves ``scan_in``
  without a delay, and an output delay on ``scan_out`` has no budget in the limits. Both are
  now bounded like asynchronous pins, by ``set_max_delay -ignore_clock_latency`` of one core
  period with ``set_false_path -hold``, and a comment gives the reason.

.. code-block:: text

   check         first run   after the fixes
   sdc           ERROR       34 of 34
   constrained   ERROR       26 of 26
   exceptions    ERROR       2 of 2
   verdict       FAIL        SIGNOFF PARTIAL

The same constraints gave SIGNOFF PARTIAL on the placed top of ``bagot_iotlb_place_02`` (39,972
timed endpoints, 14 exceptions), and again on the repaired placement of ``bagot_iotlb_place_03``
with ``make top-early``'s command (41,127 timed endpoints, 14 exceptions, 398 endpoints under an
exception):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          34 of 34 items passed
   SIGNOFF PARTIAL bagot_iotlb (not signed off): 5 passed

Unchecked
---------

An early run judges no slack, no clock latency and no reference pin, and the scan chains are not
stitched yet (9,992 scan inputs have no driver). The crossings are judged in a whole run only.
A run of that check alone on the placed database of place_02 passed the APB handshake and held
data entries, listed the partition resets and the partition scan inputs as unlisted crossings,
and found ``rst_core_n`` reaching the partitions' pins, which are no flip-flops at the top. The
partitions' pins now have entries of their own (taken on their reason, since the synchronizers
sit inside the partition), ``rst_core_n`` is a synchroniser entry at the top and
``apb_presetn`` the only reset entry. On the repaired placement of place_03 the check passed:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 136 s
         note: listed with a reason, and not verified: other/port*_rst_n, static/scan_in

The structure check on the same database passed latches, loops and drivers. With the constant
CAS address bits and the unread APB and fill bits listed under ``[[allow]]``, it still fails on
the unstitched top chains: ``scan_in[87:64]`` unread, ``scan_out[87:64]`` constant and 9,992
undriven scan inputs. Those stay as misses until the top chains are stitched.
