bagot_iotlb: mutants before and after the stronger bench
========================================================

The first mutant run (``signoff run signoff/bagot_iotlb.toml --only coverage,mutants``) passed
coverage and caught too few mutants. The survivors were matches on single VMID, PASID and set
bits in the micro-TLBs and banks, micro-TLB write enables and invalidation terms, the
pass-through's clock gates and one counter bit:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 956 s
        fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
        note: survivor 16 (all): rtl/iotlb_utlb.sv:216: '!check_vpn' stuck at 0 in
              '!check_vpn || entry_vpn[i] == op_vpn', in the logic of u_port3.u_utlb.g_invalidate[5].vpn_match
        note: survivor 13 (all): rtl/iotlb_clock_gate.sv:9: u_passthru.u_gate_west.enable stuck at 1

The bench was then extended from the interface document: a model of each micro-TLB that
predicts every hit, miss and walk over pages one bit apart in VMID, PASID and VPN, with every
invalidation kind dropping some and keeping their neighbours; all 256 sets of both banks filled
with neighbours one bit apart; invalidations differing from pending walks and updates in one
field; counters driven past their low bits and read at a clock phase that moves; and the
pass-through's data checked to hold while no beat is valid, which the interface now states.

.. code-block:: text

   run                       all caught        control caught    bench time
   first draw                19 of 30          14 of 20          6 s
   landing check             29 of 30 (1 eq.)  20 of 20          21 s

The remaining survivor is ``rtl/iotlb_port.sv:98``, ``!core_peer_reset`` stuck at 1 in
``core_open``, which no bench test reaches yet. The bench test ``fault_pair`` is written but left
out of the run list, as ``signoff/pending`` says.
