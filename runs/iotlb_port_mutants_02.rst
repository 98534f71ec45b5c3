iotlb_port: a bench at the partition's own ports
================================================

Until this run, the partition's function checks drove ``iotlb_port`` only
through the top's bench, at ``dut.u_port0`` to ``u_port3``. A bench may not
look inside the design, so the top's bench never saw the partition's ``core_``
ports. Two survivors of ``iotlb_port_mutants_01`` came from that gap. The
generation bit of ``core_req_slot`` could stick at 1, and slot 7's stale mark
could be lost, without any cluster response changing.

The bench
---------

``tb/iotlb_port_tb.sv`` drives the cluster side on ``clk_port`` and plays the
top on the ``core_`` ports on ``clk_core``. The two clocks are asynchronous.
The core clock runs at 1.25 ns, and the port clock at 1.0, 2.1, 3.3 or 4.7 ns
depending on the run. The bench's top answers every miss exactly once with its
``core_req_slot``. Answers come out of order after a random delay, or when a
test releases them. Each page has a fixed VMID, PASID, VPN and permissions, and
gets a new page number after every invalidation that matches it. The bench
checks the following rules from *Bagot-IOTLB specification*, section The port
partition, and *Bagot-IOTLB interface*, sections Partition ports, Between the
partition and the top and Reset:

- A response to a miss carries the answer given for that miss. A hit carries a
  translation installed since the last reset or matching invalidation, with
  the permission that the access needs. Fault 6 is accepted only for requests
  that were open at a core reset.
- A hit is answered within three port cycles, one hit in every cycle.
- No two misses are outstanding with one slot number. No new miss is sent
  while an answer to a miss from before a port reset is still due. The
  generation bit is 0 after a core reset and flips at each port reset.
- No response is given for a request taken before a port reset.
- ``core_inv_ack`` waits until every answer queued at least 3 core cycles
  before the invalidation has been handed to the cluster. After it, no hit
  returns a matched translation. One answer per invalidation arrives in the
  cycle that the invalidation rises, with ``core_rsp_noinstall`` clear.
- Reset levels, the link opening within 16 cycles of each clock, and valid and
  data held until taken on ``rsp_`` and ``core_req_``.

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``hits``
     - fills the twelve entries, reads and writes them back as hits, then adds two pages
   * - ``stale_slots``
     - for each slot, holds its answer across a port reset while eight new misses wait
   * - ``held_over``
     - for each slot, leaves a miss offered on ``core_req`` at the port reset, so that the top takes it after the reset, and holds its answer while eight new misses wait
   * - ``generation``
     - three core resets, each followed by four port resets
   * - ``invalidation``
     - each kind twice, with hits and answers held by a stalled cluster
   * - ``resets``
     - core and port resets with misses, hits and answers in flight, a port reset during an invalidation, and two port resets in a row
   * - ``traffic``
     - random requests, stalls on both sides, answers with no-install, and invalidations

The seven runs take 0.2 s together. A sweep of 80 seeds, with port clocks of
0.9 to 5 ns and core clocks of 0.9 to 2 ns, passed. The bench fails on the
three RTL copies kept in ``tests/cases/iotlb_port_tb``.

How sign-off runs it
--------------------

The design's bench stays the top's, at ``dut.u_port0``, with all twelve runs
of the top's list, so the partition's ``bench``, ``gatesim`` and ``power``
checks are unchanged. The new bench is an ``[[extra_bench]]`` in
``signoff/iotlb_port.toml``. ``signoff help function`` describes that key as
"another bench of the same top; counts for both checks, but not at a
release". Here the two checks are coverage and mutants. The ``bench`` check
still gives 16 items and does not run the partition bench. The partition bench
runs twice in the mutants check with no mutant on, and passes both times.

Results
-------

``signoff run signoff/iotlb_port.toml --only lock,design,bench,coverage,mutants -j 2``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 575 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1043 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - partition, all
     - 26 of 30
     - 28 of 30
   * - partition, control
     - 17 of 20
     - 18 of 20
   * - partition, by the top's bench alone (binds at a release)
     - 26 of 30 and 17 of 20
     - 26 of 30 and 17 of 20

The draw is not the one in ``iotlb_port_mutants_01``, where control read
18 of 20, because the RTL and the top's bench have changed since then. The
partition bench catches mutant 0 (the generation bit stuck at 1, in run
``resets``), mutant 11 (bit 7 of the stale mark of a held-over miss stuck at
0, in run ``hits,stale_slots,held_over,generation``) and mutant 98 (the age
mark of an answer inverted, in run ``traffic,invalidation``, which saw
``core_inv_ack`` arrive before an answer queued earlier had been handed over).

Survivors left
--------------

- ``iotlb_link_reset.sv:122`` and ``:135``, a side's clear flag stuck at 1.
  The link then opens one cycle earlier, which the specification's bound
  allows.
- ``iotlb_port.sv:562``, two mutants of the skid register's age mark. They
  only mark new responses as old. This delays the acknowledge of an
  invalidation while a cluster holds ``rsp_ready`` low, and the specification
  allows that delay.

For both pairs we used the reasoning of ``iotlb_port_mutants_01`` and wrote no
test.

Open
----

- At a release only the design's bench counts, so the two caught survivors of
  ``iotlb_port_mutants_01`` count as survivors again. The draw still passes
  its bars there.
- The partition bench does not run in ``bench`` or on the netlists in
  ``gatesim``.
- The specification does not say what the generation bit is after a port
  reset and a core reset that overlap. At power-up, when the port reset is
  released first, the first misses carry generation 1, because the core side
  sees the port's reset only after its own reset has ended. The bench learns
  the bit from the first miss after such a reset, and after a core reset alone
  it expects 0.
