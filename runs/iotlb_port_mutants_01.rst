iotlb_port: the partition's own mutant draw
===========================================

The partition's full sign-off (``iotlb_port_route_01``) ran its own mutant draw for the first
time, on the partition's RTL tested through the top's bench at ``dut.u_port0`` to ``u_port3``. CI
had run only the top's draw until then.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivor 14 (all): rtl/iotlb_utlb.sv:230: u_utlb.entry_dirty[10] stuck at 0

Thirteen mutants survived, seven in the "all" draw and six in control logic. Most sat in the
micro-TLB: a dirty bit of entry 10, the VMID compare of entry 11's invalidation, the
same-page match of a pending install and the replacement pointer. The bench had never filled all
twelve entries of one micro-TLB with tags whose bits were all ones and then all zeros, or
invalidated a full micro-TLB by page, PASID and VMID.

Fix
---

``test_utlb_hits`` now ends with two rounds on port 0 after a port reset. Each round installs
four pages twice in back-to-back cycles, eight more one at a time, checks all twelve for a read
and a write hit within three port cycles, installs two more to check round-robin replacement,
and invalidates by page, PASID and VMID after remapping each page. ``test_inv_queued_answer``
now holds eight answers on every port across an invalidation by PASID and lets each cluster take
only about one response in eight, so an old answer after ``inv_done`` fails the reference model.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - partition, all
     - 23 of 30
     - 26 of 30
   * - partition, control
     - 14 of 20
     - 18 of 20
   * - top, all
     - 29 of 30 (1 proved equivalent)
     - 29 of 30 (1 proved equivalent)
   * - top, control
     - 20 of 20
     - 20 of 20

The bench takes 15.5 s at the partition and 21.3 s at the top.

Survivors left
--------------

- ``iotlb_port.sv:600``, the slot generation stuck at 1. The top stores the bit and returns it
  and the partition ignores it, so only ``core_req_slot[3]`` changes. The top's bench cannot see
  it, since a bench may not look inside the design. A bench at the partition's own ports would.
- ``iotlb_port.sv:629``, bit 7 of the stale-slot marking stuck at 0. The specification decides
  this case (no request taken after a port reset may get an earlier request's answer), but the
  case needs slot 7's answer held in the crossbar across a port reset while eight new misses are
  outstanding, which the top's ports could not arrange reliably. A partition-level bench driving
  ``core_req_ready`` could.
- ``iotlb_link_reset.sv:122`` and ``:135``, a side's clear flag stuck at 1. The link then opens
  one cycle earlier, which the specification's bound allows.
- ``iotlb_port.sv:562``, two mutants of the skid register's age mark. They only mark new
  responses as old, which delays the acknowledge of an invalidation while a cluster holds
  ``rsp_ready`` low, and the specification allows that delay.

The first two are weaknesses of the bench, listed here until a partition-level bench exists.
