bagot_iotlb: mutant draw after the allocation change
====================================================

The change to the scoreboard's and the miss table's allocation (``bagot_iotlb_cts_03``) moved
the top's mutant draw. On the bench as it stood, three mutants survived:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1879 s
     all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)
     survivor 24 (all): rtl/iotlb_scoreboard.sv:464: bit 16 of '~removed' stuck at 1,
       in the logic of u_scoreboard.g_entry[6].waiting_next
     survivor 28 (all): rtl/iotlb_port.sv:98: '!core_peer_reset' stuck at 1, in the logic of u_port2.core_open
     survivor 111 (control): rtl/iotlb_fill.sv:198: bit 1 of the value after
       'drain_count <= drain_count - 3'd1;' inverted, in the logic of u_fill.drain_count

Survivor 24 keeps port 2's slot 0 waiting on scoreboard entry 6 after its fault 4 answer. The
new test ``dirty_fault_entries`` fails each of the eight entries in turn, with every free slot
of every port waiting on it, and checks each answer, the busy count and ``FAULT_COUNT``. With the
mutant applied by hand the bench fails:

.. code-block:: text

   round 6: port 2 tag 49 write ... vpn 000001a60 ... not answered in 3000 ns
   FAULT_COUNT after the failed update in entry 6: register 010 reads 00000588, expected 000000c3

The draw with the new test:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2903 s
     all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

Survivors left
--------------

- ``iotlb_port.sv:98``, the core side's link open without waiting for the peer's reset. The
  register behind it already follows the peer's reset, so the mutant opens the link one cycle
  early per port reset. In that cycle one more request can leave, which is then marked old and
  its answer dropped, or one more answer can be forwarded into a queue that both sides clear.
  A run of all twelve bench runs with the mutant saw five such cycles and passed. The
  specification bounds this only by its four-cycle handshake, so no test at the top's ports
  can see it. It is a weakness of the bench, which only a bench at the partition's own pins
  would close.
- ``iotlb_fill.sv:198``, the drain counter counting 4, 1, 2, 3, 0 in place of 4, 3, 2, 1, 0. It
  reaches zero in the same cycle from every reachable value and is read only as zero, so we
  hold it to be equivalent. The sign-off's prover did not settle it.

The same reading found one place where the interface said more than the RTL does: a request
already offered on ``core_req`` when the link falls stays offered until the top takes it. The
interface now says so (Bagot-IOTLB interface, section Between the partition and the top), and the RTL is
unchanged.
