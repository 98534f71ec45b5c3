Bagot-IOTLB specification
=========================

Bagot-IOTLB is the translation cache of one of the chip's two IOMMUs. It
serves four engine clusters, each on its own clock. A cluster sends a 48-bit
IOVA with its PASID, VMID and a write bit, and gets back a 44-bit host
address or a fault. Translation is nested in two stages, and the page-table
walker is outside the block.

Each cluster's request enters its own port partition. A 12-entry micro-TLB
in flops answers most requests in the cluster's clock. A miss crosses to the
core clock through an asynchronous queue and reaches one of two
set-interleaved banks of a shared 4-way cache. A bank hit is answered from
the bank. A bank miss goes to the walker on the east edge, and its fill is
written into the bank and answered. The first write to a page that is not
dirty in both stages waits in a scoreboard while the block sets the accessed
and dirty bits of both leaf descriptors by compare-and-swap on the fabric.
Invalidations arrive on the east edge and clear the banks, the pending work
and the four micro-TLBs before they complete.

The block also carries the read-data network's 512-bit bus from the west
edge to the east edge with a fixed latency of two core cycles. It has no
logic in common with the translation path.

What is seen at the ports and registers, including the outcome of every
request that can meet another on one page or resource, is given in
*Bagot-IOTLB interface*. This document gives the design behind it, its
floorplan, clocking and test.

Levels and names
----------------

We build two levels in ASAP7 with OpenROAD-flow-scripts. The partition is
hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - measured cells
     - routing layers
     - supply pins
   * - partition
     - ``iotlb_port``
     - ``u_port0`` to ``u_port3``
     - about 22,000 each
     - 22,495 each (run ``iotlb_port_place_03``)
     - M1 to M5
     - M5
   * - top
     - ``bagot_iotlb``
     -
     - about 18,000 of its own
     - 48,693 of its own (run ``bagot_iotlb_synth_03``)
     - M1 to M7
     - M8 and M9 mesh

The partition lands on the plan with ``UTLB_ENTRIES = 12``. The top does
not. Its own cells were planned at about 18,000 and measure 48,693 at
synthesis, or 44,403 without buffers (run ``bagot_iotlb_synth_03``), after
the fill unit and the crossbar were re-pipelined. Before that they measured
61,556 (run ``bagot_iotlb_synth_02``). The plan left out most of the top's
state. The crossbar keeps a request context (VMID, PASID and VPN) for every
port and slot, 32 in all, the miss table keeps 8 entries with their page
and result fields, and the scoreboard keeps 8 entries with their page fields,
leaf addresses, compare value and waiting writes. The top holds 9,992
flops (run ``bagot_iotlb_synth_03``), against 3,937 in each partition (run
``iotlb_port_place_03``).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells at synthesis
     - flops
     - cell area before scan swap
     - cell area after scan swap
   * - partition, first RTL
     - ``iotlb_port_synth_01``
     - 21,407
     - 3,835
     - 2,891.6 um2
     - 3,172 um2, with 0.0729 um2 added to each flop
   * - partition, RTL in use
     - ``iotlb_port_place_03``
     - 22,495
     - 3,937
     - 2,973 um2
     - 3,251 um2 placed, taps, port buffers and repair included
   * - top, own cells, first RTL
     - ``bagot_iotlb_synth_01``
     - 65,027
     - 8,493
     - 7,594 um2
     - 10,886 um2 placed and resized on placeholder partition views (run
       ``bagot_iotlb_place_01``)
   * - top, own cells
     - ``bagot_iotlb_synth_02``
     - 61,556
     - 9,678
     - 7,766 um2
     - 10,086 um2 placed (run ``bagot_iotlb_place_02``)
   * - top, own cells, re-pipelined RTL
     - ``bagot_iotlb_synth_03``
     - 48,693
     - 9,992
     - 6,662 um2
     - 8,442 um2 placed (run ``bagot_iotlb_place_03``)

The top's area after the scan swap alone, before placement, is not measured
yet.

The RTL units are the following modules, one module to a file.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - function
   * - partition
     - ``iotlb_utlb``
     - micro-TLB
   * - partition
     - ``iotlb_async_fifo``
     - request queue and response queue
   * - partition
     - ``iotlb_port``
     - slot table, invalidation crossing, link reset, and the two above
   * - top
     - ``iotlb_xbar``
     - crossbar from the four partitions to the two banks, and the return route
   * - top
     - ``iotlb_bank``
     - one bank, 4 ways of 256 sets (two instances)
   * - top
     - ``iotlb_fill``
     - miss table, walks, fills, invalidations and the tag sweep
   * - top
     - ``iotlb_scoreboard``
     - pending dirty updates and their compare-and-swaps
   * - top
     - ``iotlb_apb``
     - APB registers and their crossing to the core clock
   * - top
     - ``iotlb_passthru``
     - read-data network registers
   * - both
     - ``iotlb_sram_tag``, ``iotlb_sram_data``, ``iotlb_clock_gate``, ``iotlb_sync``
     - the only users of SRAMs, clock gates and synchronizers

Widths and encodings shared by the units are in ``iotlb_pkg``.

Clocks and modes
----------------

Every clock is asynchronous to the others.

.. list-table::
   :header-rows: 1

   * - clock
     - top port
     - partition port
     - period
     - domain
   * - ``clk_core``
     - ``clk_core``
     - ``clk_core``
     - 1.25 ns
     - shared cache, east interfaces, pass-through, core half of each partition
   * - ``clk_port0`` to ``clk_port3``
     - ``clk_port0`` to ``clk_port3``
     - ``clk_port`` (SDC name ``clk_port``)
     - 1.0 ns, any period from 1.0 to 5 ns must work
     - port half of partition N
   * - ``clk_apb``
     - ``clk_apb``
     - none
     - 10 ns
     - APB side of ``iotlb_apb``
   * - ``clk_test``
     - all six clock ports
     - both clock ports
     - 10 ns
     - every flop, in ``shift`` and ``capture``

A cluster scales its own clock, so a port clock can be slower than
``clk_core``. We design every crossing for the full range of port periods.

We time three modes. The tester drives one 100 MHz clock into all six clock
ports in both test modes, so ``clk_test`` is one SDC clock with six source
ports and there is no separate test clock pin.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - what it times
   * - ``func``
     - ``clk_core``, ``clk_port0`` to ``clk_port3``, ``clk_apb``
     - 0
     - 0
     - normal operation. Each crossing between clocks is bounded by
       ``set_max_delay -ignore_clock_latency`` to the shorter period of its
       two clocks, with the hold check removed.
   * - ``shift``
     - ``clk_test``
     - 1
     - 1
     - scan shift through every chain
   * - ``capture``
     - ``clk_test``
     - 0
     - 1
     - the capture cycle, flop to flop across the six trees

Setup uncertainty is 3% of the period and hold uncertainty is 10 ps in every
mode. Case analysis sets ``scan_en`` and ``test_mode`` as in the table, in
the test modes at the scan flops' SE pins and the partitions' pins, so that
the clock gates' test enables stay free and the registers behind them are
timed (OpenSTA passes no rising edge through a gate whose test enable is
constant).
``capture`` exists because every functional path between two domains becomes
a timed path when one clock drives all the trees. Its setup is easy at
10 ns, but its hold spans the difference between the trees, which is the same
difference that the crossings see in ``shift``.

Targets hold at SS (0.63 V, 100 C) for setup and at SS and FF for hold.

Timing budgets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers of each
interface. We keep every port register within 30 ps of that mean at every
corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max
     - output delay, hold and max
   * - ``portN_req_*``, ``portN_rsp_*``
     - ``clk_portN``
     - 60 ps, 400 ps
     - 30 ps, 450 ps
   * - ``walk_*``, ``cas_*``, ``inv_*``
     - ``clk_core``
     - 60 ps, 500 ps
     - 0 ps, 550 ps
   * - ``rdn_in_*``, ``rdn_out_*``
     - ``clk_core``
     - 50 ps, 600 ps
     - 50 ps, 600 ps
   * - ``apb_*``
     - ``clk_apb``
     - 0, 5 ns
     - 0, 5 ns

SLVT cells are at most 35% of the cells at each level. We map to LVT and RVT
first and use SLVT only where repair needs it.

The port partition
------------------

Each partition holds the micro-TLB and every crossing between its cluster's
clock and ``clk_core``. Its port side runs on ``clk_port`` and its core side
on ``clk_core``. The core side only forwards misses and answers. Every
decision about a miss is made at the top.

Micro-TLB
~~~~~~~~~

``iotlb_utlb`` is fully associative, with ``UTLB_ENTRIES`` entries in flops
(default 12, from 8 to 16 after trial synthesis). An entry holds valid, VMID,
PASID, VPN[35:0], PPN[31:0], read, write and dirty, where dirty means dirty in
both stages.

A request's VPN is ``iova[47:12]``. A read hits a valid entry with matching
VMID, PASID and VPN and read set. A write hits such an entry only with write
and dirty both set. A hit is answered in the port clock with
``{ppn, iova[11:0]}``, and the micro-TLB sustains one request and one hit
answer in every port cycle. Everything else is a miss. The micro-TLB never
decides a fault, so a read of a page without read permission also goes to the
core, which answers with the permission fault.

An answer from the core is installed only when it has no fault, does not
carry the no-install bit, and its slot was not marked no-install. An entry
that already holds the page is updated in place and is never duplicated.
Otherwise the lowest-numbered invalid entry is taken, or else the entry at
the replacement pointer, which a port reset sets to entry 0 and which moves
to the next entry, wrapping, each time an install replaces a valid entry.

Queues and slot table
~~~~~~~~~~~~~~~~~~~~~

The request queue (port to core) and the response queue (core to port) are
``iotlb_async_fifo`` instances of 8 entries with Gray-coded pointers. Requests
are taken in order. Each miss takes one of 8 slots, and a slot is taken only
when the response queue has room for its answer, so the core side never holds
back an answer. With no free slot, a miss waits in the lookup's result
register, and ``req_ready`` falls once the two registers before it are full,
so up to three requests are taken after the last slot is used. They wait
there, hits included, until a slot is free.

The slot table on the port side keeps, for each slot, the cluster's tag, the
page offset, VMID, PASID, VPN, the write bit and a no-install bit. The core
side sends ``{generation, slot}`` on ``core_req_slot``, the top returns it
unchanged on ``core_rsp_slot``, and the core side drops an answer whose slot
is not outstanding. The generation bit lives in the core side. It flips each
time the link closes for a port reset, so resets that come again before the
link reopens flip it once, and it is cleared only by a core reset. When a
port reset and a core reset overlap before the link reopens, the bit after it
reopens is free.

An answer is sent to the cluster as ``{core_rsp_ppn, offset}`` with the
slot's tag, or with address 0 when it carries a fault. Answers and hits share
one response output, and responses leave in any order.

Invalidation crossing
~~~~~~~~~~~~~~~~~~~~~

The top holds ``core_inv_valid`` with the kind and fields until
``core_inv_ack``. The request crosses to the port clock by a request and
acknowledge handshake. The port side drops every matching entry, marks every
outstanding slot no-install, and waits until every response that it had
already formed (a micro-TLB hit, or an answer in its response queue) has been
handed to the cluster. Only then does it acknowledge. ``core_inv_ack`` is one
``clk_core`` pulse. An old answer that was already queued would otherwise
reach the cluster after ``inv_done``, since the no-install mark keeps it only
out of the micro-TLB. The matching rules for the four kinds are in
*Bagot-IOTLB interface*, section Invalidation.

Link reset
~~~~~~~~~~

The two halves of the partition reset together. When either domain is
reset, both halves of both queues and of the invalidation handshake are
reset. A short reset seen only by the faster clock must still reach the
slower one, so we carry it across as a four-phase handshake in each
direction:

#. The side in reset captures its reset in a request flop of its own domain,
   resets its halves and closes its side of the link.
#. The other side sees the request through ``iotlb_sync``, resets its halves
   of the queues and of the invalidation handshake, closes its side of the
   link and raises its acknowledge.
#. Once its own reset has ended and the acknowledge has been seen, the first
   side drops its request.
#. The other side sees the request drop, releases its halves and drops its
   acknowledge. Its side of the link opens here.
#. The first side sees the acknowledge drop, and its side of the link opens.

A side sends nothing until its side of the link is open, so neither half ever
writes into a queue whose other half is in reset. The one exception is a
request already offered to the top on ``core_req`` when the link closes. It
stays offered until the top takes it, and its answer is dropped with the
other answers for slots outstanding at the reset. A reset that comes again
during the handshake sets the request again. ``core_link_up`` is high in
``clk_core`` only while the core side of the link is open, and ``req_ready``
is low while the port side is closed.

Each side also synchronizes the other side's reset pin. While that pin is seen
low, the side keeps its link closed and ignores the other side's request and
acknowledge. This matters at power-up, when the faster side leaves reset
before the slower side's handshake flops have taken their reset. Those flops
are reset by the third edge of their own clock, and the pin stays low for at
least four, so the first value read after the pin rises is a defined one. The
handshake then runs as above.

After a port reset, the core side keeps the record of the slots that were
outstanding at the top. It drops every answer for them and sends no new
request until all of them have come back. A reused slot number can therefore
never take an old answer, however many port resets come in a row.

A core reset also clears the micro-TLB, and the port side answers every
outstanding miss with fault 6 (reset).

The top
-------

Crossbar
~~~~~~~~

``iotlb_xbar`` routes each partition's ``core_req_`` to bank ``vpn[0]``. A
request that is taken is written into its context, and its slot number into
the two-entry skid buffer of its port. It is offered to the banks from there
in the next cycle at the earliest, never in the cycle of its transfer. The
partition's outputs load only registers and the contexts' clock-gate
enables. The candidates, the bank
pick, the lookup fields, the replay state and ``core_req_ready`` never depend
on ``core_req_`` of the same cycle. This keeps the long wires from the
partitions' pins off the arbitration, at the cost of one cycle of hit latency
(see Lookup pipeline).

``core_req_ready`` is a register. It is high in a cycle when the skid buffer
holds at most one request after the previous cycle's issue and transfer, so
no combinational ready crosses the partition boundary. At full rate one
request waits and one arrives in every cycle, and two entries sustain one
request per port per core cycle. A port issues at most one lookup per cycle.

A replayed lookup counts as its port's issue in the cycle it re-enters, and
holds back that port's new request. The two banks therefore never answer one
port in the same cycle. Each port has one return path per cycle. Answers from
fills and from the scoreboard take free return cycles, and one that waits
blocks its port's next issue to get a free cycle.

Each skid entry keeps its request's bank bit (``vpn[0]``), and the bank bit of
each port's next replay is looked up when that replay is chosen, so the bank
pick never waits for a context read. Replays from the banks, the fill unit and
the scoreboard are registered before they join a port's pending replays. The replay that each port offers next is
chosen a cycle ahead, so a replay reported in one cycle is offered three
cycles later.

Banks
~~~~~

Each ``iotlb_bank`` holds 4 ways of 256 sets. The set index is ``vpn[8:1]``
and the address tag is ``vpn[35:9]``. Each way has a 256x64 tag SRAM and a
256x128 data SRAM, behind ``iotlb_sram_tag`` and ``iotlb_sram_data``.

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - 0
     - valid
   * - [16:1]
     - VMID
   * - [36:17]
     - PASID
   * - [63:37]
     - tag, ``vpn[35:9]``

.. list-table::
   :header-rows: 1

   * - data bits
     - field
     - written from fill word
     - read by
   * - [31:0]
     - PPN
     - [113:82]
     - answer
   * - 32
     - read
     - 114
     - hit decision, answer
   * - 33
     - write
     - 115
     - hit decision, answer
   * - 34
     - stage-1 accessed
     - 116
     - nothing
   * - 35
     - stage-1 dirty
     - 117
     - hit decision, answer, scoreboard
   * - 36
     - stage-2 accessed
     - 118
     - nothing
   * - 37
     - stage-2 dirty
     - 119
     - hit decision, answer, scoreboard
   * - [78:38]
     - stage-1 leaf address [43:3]
     - [40:0]
     - scoreboard
   * - [119:79]
     - stage-2 leaf address [43:3]
     - [81:41]
     - scoreboard
   * - [127:120]
     - spare
     - written 0
     - nothing

The SRAM registers its read data inside the macro, and a write is a whole
word, since there is no write mask. Only a fill writes the data word. The
two accessed bits are stored with it but never read, because a hit and the
scoreboard's choice of stages depend on the dirty bits alone. Read bits 34,
36 and [127:120] of every data SRAM therefore have no load, and the resizer
reports them as nets with one pin (RSZ-0104).

Each bank starts one lookup per core cycle. A bank slot goes first to a
sweep clear or to the tag clear after a core reset, then to a scoreboard
write, a fill write, a fill's tag read, a sweep read, and a lookup last.
Lookups are taken in round-robin order over the ports, and each port offers
its pending replays ahead of its new requests.

A hit is decided as follows.

* A read of a page with read set is answered.
* A read of a page without read, and a write of a page without write, are
  answered with fault 3.
* A write of a page with write set and both dirty bits set is answered.
* A write of a page with write set and either dirty bit clear goes to the
  scoreboard. It opens an entry, or joins the entry already open for that
  page.

Every answer carries the page's read and write permissions and
``core_rsp_dirty`` set when both dirty bits are set.

A bank write sets up its SRAM address in cycle 1 of its slot, as a lookup
does, so every lookup granted after the write's slot sees it. Each bank
write (fill, scoreboard write or sweep) compares its set with the lookups in
pipeline cycles 1 to 3 of its bank and replays those that match, so no lookup
acts on a set read before the write. A lookup's outcome is registered in
cycle 3, and a write granted in its cycle 4 takes effect after it. Such a
lookup is therefore ordered before the write. A write hit that reaches the
scoreboard in that cycle cannot open an entry on the way that a fill is
writing, because no entry opens in the fill's set during its write step.

Fill and invalidation unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``iotlb_fill`` keeps an 8-entry miss table. The entry index is the walk id.
A miss to a page (VMID, PASID, VPN) that already has an open entry that is not
stale joins it. Otherwise it opens a new entry, which sends one walk. When
the table is full, the miss is replayed as a lookup until an entry is free.
Each bank can open an entry in the same cycle, bank 0 the lowest free entry
and bank 1 the highest. With one entry free, a miss in bank 1 that needs a
new entry is replayed in any cycle in which bank 0 has a miss, whether or not
that miss opens the entry. A miss in bank 1 that joins an open entry is
taken. The free entry's page registers and its list of waiting requests then
select their bank before the page match has settled, and load on every miss
while the entry is free. Only the list of an open entry is read.

Walks leave through three registers. An entry without a walk is picked in
round-robin order, its page is registered in the next cycle, and that
registered page is compared with the pending scoreboard entries in the cycle
after. If none matches, ``walk_req_valid`` rises at the end of that cycle, so
a walk is offered four cycles after the miss that opened its entry at the
earliest. An entry is not picked while it stands in the page or compare
stage, and it counts as walked from the cycle its request is loaded. An
entry whose page matches is not loaded, stays unwalked and is picked again
on a later turn. While the walk slot is held, the compare stage keeps its
entry and the page stage keeps its own, so no entry is lost under the
walker's back-pressure. The request's fields load whenever the walk slot is
free and the compare stage holds an entry, match or not, so only
``walk_req_valid`` waits for the compare.

A fill whose fault field is not zero answers every waiting request with that
fault and writes nothing. Otherwise the fill reads the set's tags in a bank
slot of its own, takes the result in cycle 3 of that slot and chooses its way
in the next cycle, against the scoreboard holds of that cycle. It chooses
again in every cycle until its write slot is granted, and each choice is
registered before the write is requested. Its write slot follows, and only
other bank writes, which replay every lookup behind them, can come in
between.

* A page already present is updated in place, so a page is never held in two
  ways.
* Else the fill takes an invalid way that no scoreboard entry holds, else an
  LFSR choice among the valid ways that no entry holds. A way held by a
  pending entry is never a victim, even when an invalidation has cleared it,
  because the entry may still write that way before it retires.
* A fill whose four ways are all held waits with ``walk_fill_ready`` low.
* A walk or a fill that matches a pending scoreboard entry waits until that
  entry retires. The fill makes this comparison at each choice of its way,
  because a replayed write can open an entry on the page during the tag read.
  On a match it waits in its write step, and it does not read the tags
  again.

The miss entry takes joiners until the fill's write slot is granted, and
closes in that cycle. In the next cycle, its waiting writes to a page that
grants write but is not dirty in both stages are replayed as lookups, hit,
and go to the scoreboard. From the cycle after that, the fill answers its
other waiting requests, at most one answer per cycle for the whole unit and
one every four cycles for a port. An answer is picked in one cycle. In the
next, its entry's fields are registered in one answer stage that the four
ports share, and in the cycle after that the stage loads the port's answer
register. The request leaves the entry's waiting list only with that load.
An entry marked stale before it therefore replays the request with the rest
of its list, and the load is dropped, because an entry's stale mark holds
until the entry opens again. A port is not picked while it holds an answer
or one is on its way to it. The first answer reaches ``core_rsp_valid`` six
cycles after the grant at the earliest. Reads of a
page with read, and writes of a page that grants write and is dirty in both
stages, are answered with the page. A read of a page without read, or a write
of a page without write, gets fault 3.

After a core reset the unit clears every tag of both banks, one set of each
bank per cycle for 256 cycles, before the banks take a lookup.

Scoreboard
~~~~~~~~~~

``iotlb_scoreboard`` holds 8 pending dirty updates. The entry index is the
compare-and-swap id. An entry keeps VMID, PASID, VPN, set, way, the two leaf
addresses and the two dirty bits of the data word, and the list of waiting
writes. Every lookup, walk issue, fill and
invalidation compares against all 8 entries in one cycle. When all 8 entries
are busy, a write that needs a new entry is replayed as a lookup until one is
free. One entry opens per cycle. A write hit in bank 1 that needs a new entry
is replayed in any cycle in which bank 0 also has a write lookup in cycle 4,
whether it hits or not. The free entry's page registers then select their
bank from registers, and load on every write hit that needs the dirty update,
whether or not the entry opens. The hit, join and fill checks settle too late
in the cycle to drive the select of every page register or a clock gate's
enable.

The cache holds neither the stage-1 output address nor the descriptors'
software bits, so no compare value can be built from the cache alone. The
entry reads each descriptor first, with a compare-and-swap that cannot change
memory, and then swaps it. The address of each compare-and-swap is the leaf
address from the data word with three zero bits below it. Stage 2 is updated
before stage 1, and a stage whose dirty bit is already set in the data word
is skipped.

.. list-table::
   :header-rows: 1

   * - step
     - compare
     - swap
     - result
   * - 1. read stage-2 leaf
     - 0
     - 0
     - the returned value is the descriptor. Memory is unchanged, since a
       match writes 0 over 0. Not a retry.
   * - 2. set stage-2 accessed and dirty
     - value read
     - value read with bits 6 and 7 set
     - a returned value equal to the compare is success. Otherwise the
       returned value becomes the next compare, the swap is rebuilt from it,
       and one retry is counted.
   * - 3. read stage-1 leaf
     - 0
     - 0
     - as step 1
   * - 4. set stage-1 accessed and dirty
     - value read
     - value read with bits 6 and 7 set
     - as step 2

The rules around the sequence are these.

* Every returned value, from a read or from a miscompare, is first checked
  for valid (bit 0) and write (bit 2). If either is clear, the entry ends,
  the cached way is invalidated and the waiting writes replay as misses.
* A value read with both the accessed bit (bit 6) and the dirty bit (bit 7)
  already set needs no swap, and its step 2 or 4 is not sent. A miscompare
  that returns a value with both bits set also ends that stage and is not
  counted as a retry. A value with the dirty bit but not the accessed bit
  still gets its swap, so both bits end up set.
* Retries are counted per entry over both stages. One more retry than the
  ``RETRY_LIMIT`` register allows answers the waiting writes with fault 4.
  The entry then retires without a bank write, and the cached way stays as it
  was.
* When every needed swap has succeeded, the entry invalidates its cached way
  and the waiting writes replay as misses. Their walk finds both leaves
  dirty, and the fill answers them.
* Writes to the page that arrive while the entry is open join it and are
  answered with it.

The entry invalidates its way rather than writing the dirty bits back. The
cache does not hold the stage-1 output address, so it cannot tell whether a
descriptor was remapped between the fill and the swap, and only a new walk
gives the page that the descriptor now maps. An uncontended first write
therefore takes four fabric round trips and one walk.

Invalidation
~~~~~~~~~~~~

The unit takes one invalidation at a time and keeps ``inv_req_ready`` low
until ``inv_done`` is taken. An invalidation runs these steps in order.

#. In the cycle after acceptance, matching miss-table entries whose walk
   the walker has taken are marked stale. A stale entry takes no joiners and
   answers none of its waiting requests, which are replayed as lookups in
   the next cycle, so at most one entry for a page is open to joiners. The
   stale entry never walks again. It is freed once its walk has returned,
   and a fill that returns after acceptance is discarded without a bank
   write. A fill write granted in the cycle after the marking still lands,
   and the sweep clears it.
#. The sweep reads the tags of every set of both banks, or only of the
   page's set for ``INV_PAGE``, and clears the matching ways of a set in the
   cycle its read result returns. This step ends in the cycle in which the
   last read result returns and its clear, if any, is granted.
#. The unit waits at least four cycles after the sweep, so every lookup
   issued before the last sweep clear has left the bank (pipeline drain). It
   also waits until every cancelled scoreboard entry is free and every fill
   answer that was already loaded for its port when the miss entries were
   marked stale has been taken. An answer that was picked or staged then is
   dropped at its load, as its entry is stale.
#. ``core_inv_`` goes to every port whose ``core_link_up`` is high. A port
   counts as acknowledged when it acknowledges, or when its link goes down.
#. ``inv_done_valid`` rises and stays high until ``inv_done_ready``.

The scoreboard cancels every matching entry from the cycle after acceptance
to the end of the sweep, entries opened in that time included. A cancelled
entry sends no further compare-and-swap and is freed once any that it has
already sent has returned. An entry that has finished its swaps and waits
for its bank slot is freed at once, and an entry already answering with
fault 4 finishes its answers. The writes of a cancelled entry replay, and so
does a write hit on its way. A cancelled entry writes nothing into the bank,
except a way clear that was picked in the cycle of acceptance. That clear is
still sent in the next cycle, and it clears a way that the sweep would clear
anyway.

Every answer loaded into the crossbar's return registers while an
invalidation is open, from the cycle after its acceptance to the cycle in
which ``inv_done`` is taken, carries the no-install bit, whatever its page.
Answers for pages that the invalidation does not cover therefore cost a
later micro-TLB miss. The micro-TLBs are invalidated only after the sweep
and the drain, and each port acknowledges only after its old responses have
left, so no cluster receives a translation that the invalidation removed
once ``inv_done`` has been taken.

A port in reset is sent no invalidation, and its acknowledge counts as
given, because its reset empties its micro-TLB and its slot table. Each
port's raw reset is therefore also seen at the top through
``core_link_up``, and an invalidation never waits for a port whose link is
down.

Register block
~~~~~~~~~~~~~~

``iotlb_apb`` holds control, status, the retry limit, the fault record and
the event counters. Every register lives in ``clk_core`` and is reset by the
core reset. The APB side holds only the handshake that carries each access
to the core clock and back, with its data held until acknowledged. That
handshake resets in the same way as a partition's link, so either side may
be reset alone. The register map is in *Bagot-IOTLB interface*, section
Registers.

Faulted answers take their return cycles like any other answer. The crossbar
reports them from its return registers as one bit per port, with one record
chosen among them, and ``FAULT_COUNT`` adds the bits of each cycle. A fault
therefore never replays a lookup or holds back another answer, and the two
banks can both answer with a fault in one cycle. The order in which the
record is chosen is given with the registers in *Bagot-IOTLB interface*.

Pass-through
~~~~~~~~~~~~

``iotlb_passthru`` registers ``rdn_in_*`` at the west edge and again at the
east edge, so ``rdn_out_*`` is the input exactly two ``clk_core`` cycles
later. The data registers are clock-gated by the valid of their stage through
``iotlb_clock_gate``. The valid and tag registers are reset by the core
reset. The data registers are not reset.

Clock gating
~~~~~~~~~~~~

Storage that is written rarely holds its value behind a clock gate instead of
a multiplexer on every bit. We gate each request context of the crossbar by
port and slot, the page and result fields of each miss-table entry, the page
fields and compare value of each scoreboard entry, and the capture registers
of fills, invalidations, compare-and-swap requests and responses, and fill
answers. Each group has its own ``iotlb_clock_gate``, enabled by the write of
that group, with ``scan_en`` or ``test_mode`` as the test enable. None of these
registers is reset.

Lookup pipeline
---------------

The requirement is a shared-cache hit back at the partition boundary within
6 core cycles, and we use all six. The bank pipeline takes five of them, and
the sixth is the wire stage between the partitions' pins and the crossbar's
arbitration. Cycles are counted from the ``core_req`` transfer. Elsewhere in
this document a lookup's cycles are counted from its bank slot, so bank cycle
``c`` is cycle ``c + 1`` below.

.. list-table::
   :header-rows: 1

   * - cycle
     - bank cycle
     - work
     - register at the end
   * - 0
     -
     - request leaves the partition's flop and crosses to the crossbar
     - request context, skid buffer, ``core_req_ready``
   * - 1
     - 0
     - crossbar offers the request from its registers and arbitrates
     - bank address register beside the SRAMs
   * - 2
     - 1
     - tag SRAM address and enable set up
     - tag SRAM input register
   * - 3
     - 2
     - tag SRAM read (240 ps at SS with the 10% derate), four tag compares,
       data SRAM address set up
     - hit vector register, data SRAM input register
   * - 4
     - 3
     - data SRAM read, way select, permission and dirty check
     - selected data word and outcome registers
   * - 5
     - 4
     - miss table and scoreboard match, return route to the partition
     - return register at the partition's pins
   * - 6
     -
     - ``core_rsp_valid`` at the partition boundary
     -

Between ``core_req_`` and the registers of cycle 0 there are only the
transfer, the slot decode, and the skid buffer's write select and count. The
same transfer and slot decode also enable the clock gates of the port's
eight request contexts, which take their enable ahead of the registers
behind them. These enables are the tightest cycle-0 endpoints of the
partitions' wires and are timed as such. No
SRAM output passes more than the way select and the outcome decision before a
register. The bank decides in cycle 3 whether a lookup is answered, misses,
goes to the scoreboard or is replayed, and the answer, the miss and the update
leave the bank as registers in cycle 4. Their consumers (the crossbar's
return route and fault record, the miss table and the scoreboard) stand
across the centre band from the SRAMs, and a decision formed in cycle 4 left
no time for those wires.

The return registers belong at the partition's ``core_rsp_`` pins, which lie
at the west end of each partition's core edge, because the partition spends
most of the next cycle behind them. Placement alone pulls them towards their
input logic in the centre band and the east strip, and for the west ports
that put them about 350 um from their pins (run ``bagot_iotlb_route_23``).
After global placement the flow moves each of them, with the buffers and
inverters between it and its pin, to just outside the partition in front of
its pin, and detailed placement legalizes them there. The route from the
banks, the miss table and the scoreboard then takes cycle 4, as the table
gives it.

The latency has no cycle to spare. Any further stage on the lookup path,
such as a register on the return route, would break the requirement.

Reset of each clock domain
--------------------------

Resets are active low and asynchronous at the pins. Each domain synchronizes
its own reset with ``iotlb_sync`` (two flops, clear input tied low), and every
register uses a synchronous reset from that synchronizer, because ASAP7 scan
flops have no asynchronous reset. The synchronizers of the link, invalidation
and APB handshakes are cleared by the synchronized reset of the domain that
they sample in, and the Gray pointer synchronizers of a queue by the link
clear of their side. Only the synchronizers of reset pins have no clear. A
reset pulse must last at least 4 cycles of its own domain's clock, with that
clock running. A reset of any one domain alone must work in mid-traffic, and
no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what the other domains see
   * - ``rst_core_n``
     - the whole ``clk_core`` domain: crossbar, banks' pipelines, miss table,
       scoreboard, registers, pass-through valid and tag, and the core half
       of each partition. The tag sweep follows.
     - every link goes down. Each port side clears its micro-TLB and answers
       its outstanding misses with fault 6. APB accesses complete with an
       error until the core is out of reset.
   * - ``portN_rst_n``
     - partition N's port side: micro-TLB, slot table, its halves of the
       queues and of the invalidation handshake. Requests and responses in
       progress at the port are lost.
     - partition N's link goes down and its core half resets its halves. The
       core half drops the old answers and holds new requests until all have
       come back. Invalidations count port N as acknowledged.
   * - ``apb_presetn``
     - the APB side of ``iotlb_apb`` and the handshake across to the core.
       No register changes.
     - nothing outside the register block

The walker, the fabric's compare-and-swap port and the invalidation source
are reset with ``rst_core_n``, so no walk, compare-and-swap or invalidation
survives a core reset. A cluster holds its port in reset before it stops its
clock. The timing of each reset as seen at the ports is in *Bagot-IOTLB
interface*, section Reset.

Protocol model findings
-----------------------

The shared cache, the fill and invalidation unit and the scoreboard form a
small protocol in which lookups, walks, fills, compare-and-swaps and
invalidations meet on one page, one way or one scoreboard entry. We
model-check it with two Murphi models, run by rumur. They were written before
the RTL of these units, and were brought to the RTL's timing and rules after
the bank was re-pipelined.

* The message model treats a lookup as one atomic step, and a bank write as
  another. Walks, fills, compare-and-swaps, micro-TLB invalidations and their
  acknowledgements are separate steps, and the walker reads memory at a step
  of its own. Software changes to the leaf descriptors, invalidation requests
  and one core reset can happen at any step. Each port has one miss slot, one
  micro-TLB entry and a one-entry response queue, and each descriptor carries
  its accessed and dirty bits.
* The pipeline model follows one bank cycle by cycle with the RTL's timing. A
  slot is granted in cycle 0 and the set is read at the end of cycle 1. A
  lookup's outcome is registered in cycle 3, and the miss table and the
  scoreboard match it in one cycle in cycle 4. Bank writes land at the end of
  their cycle 1 and replay the lookups in cycles 1 to 3. The model holds the
  sweep's read and clear, the fill's tag read, way choice and registered
  write request, the walk request checked against the scoreboard when it is
  loaded, the miss table and the scoreboard as the RTL has them, and the
  crossbar's replay path of three cycles. The compare-and-swap sequence is one
  step there, because the message model checks it.

``make model`` runs the message model at two sizes and the pipeline model at
three, outside CI, with two threads. It fails if a run finds an error, runs
past five minutes or cannot start. ``make counterexamples`` switches off each
rule that the checker added, one at a time, and requires its counterexample to
be found again.

.. list-table::
   :header-rows: 1

   * - group
     - property checked
     - model
   * - ownership
     - a way held by a pending scoreboard entry holds no other page
     - both
   * - ownership
     - a page is never held in two ways of a set
     - both
   * - ownership
     - a fill never writes a way that a scoreboard entry holds
     - pipeline
   * - ownership
     - at most one open miss entry and at most one scoreboard entry per page
     - both
   * - data
     - every answer uses a translation that memory held after the last
       completed invalidation of its page
     - messages
   * - data
     - a write is answered only with a translation that, at some time after
       that invalidation, had write permission in both stages and both dirty
       bits set
     - messages
   * - data
     - a write is never answered before both descriptors are dirty in memory
     - pipeline
   * - data
     - no way holds a translation walked before an invalidation once its
       sweep is over, and no answer carries one once the invalidation has
       left its cancellation step
     - pipeline
   * - order
     - a request waits in exactly one place (lookup, miss entry, scoreboard
       entry or response queue)
     - both
   * - order
     - an invalidation reaches the ports only after its scoreboard
       cancellations
     - messages
   * - progress
     - every request is answered and every invalidation completes
     - both

Progress is one liveness property. From every reachable state, a state must
be reachable in which no request is outstanding and no invalidation is open.
Ports may stop issuing, so this covers every request and every invalidation.
A core reset answers every request, so only one is allowed in a run and every
state after it is checked without that escape.

Software may change a descriptor and invalidate later, so an answer between
the change and ``inv_done`` may still use the old translation. After
``inv_done``, only translations that memory has held since the invalidation
was taken are allowed. A write answered with a host page for which memory
never had both dirty bits set is an error at any time. That covers a
remapped stage-1 leaf, in which the cached stage-2 leaf address belongs to
the old intermediate page and only a new walk gives the right host page. A
message that arrives in a state that does not expect it, such as an answer
for a slot that is not outstanding or a second answer for one slot, is also
an error.

The first models found four faults in the architecture. Each is fixed above,
can be switched off in the models to replay it, and has a directed test in
*Directed tests from the protocol model counterexamples*.

.. list-table::
   :header-rows: 1

   * - case
     - failing sequence
     - fix
     - test
   * - C1
     - A scoreboard entry holds way 0 for page 0 and waits for its
       compare-and-swap. An invalidation of page 0 clears way 0, and a fill
       for page 1 of the same set takes the now invalid way 0 while the entry
       still holds it.
     - a way held by a pending entry is never a fill victim, valid or not
     - ``sweep_held_way``
   * - C2
     - A port takes ``core_inv`` while the answer for page 1 is still in its
       response queue, acknowledges, and hands the old translation to the
       cluster after ``inv_done``.
     - a port acknowledges only after every response it had already formed
       has been handed to the cluster, so ``inv_done`` can wait on a
       cluster's ``rsp_ready``
     - ``inv_queued_answer``
   * - C3
     - An invalidation makes miss entry 0 stale. A second port's miss on the
       page opens entry 1, entry 0 walks again when its old fill returns, and
       the two fills read the set's tags in consecutive cycles and write the
       page into two ways.
     - the waiters of a stale entry replay at once, and a stale entry never
       walks again
     - not in the bench yet
   * - C4
     - A fill's tag read is granted while no scoreboard entry matches its
       page. A replayed write then opens an entry on the page's way, and the
       fill writes that way under the pending entry.
     - the fill compares with the scoreboard again when it chooses its way
       and waits on a match
     - not in the bench yet

We re-ran both models on the timing and rules of the re-pipelined RTL. Every
run of ``make model`` passes, so the checks of ownership, data, order and
progress find no counterexample in the RTL at these sizes. The fixes of C1 to
C3 are still found necessary when they are switched off. The case of C4 can
no longer arise, because it needs a fill for a page that is already cached,
and under the RTL's stale rule no such fill exists.

Four rules were confirmed by removing them. Without the replay of lookups in
cycles 1 to 3 behind a bank write, a fill write lands on a way that a write
hit has just taken. Without the LFSR choice skipping held ways, a fill
chooses a held way. Without stale miss entries, a way older than the
invalidation is left after its sweep. Without the hold on new scoreboard
entries in the set during a fill's write step, a write hit decided in the
cycle of the fill's choice opens an entry on the chosen way. The walk's and
the fill's checks against the scoreboard cover each other. Either can be
removed alone, but without both a second scoreboard entry opens for a page
whose cancelled entry still waits for its compare-and-swap.

Several rules were not shown necessary at these sizes. Scoreboard clears
ahead of fill operations never mattered. Neither did the fill's compare with
the scoreboard, for the reason given for C4. The drain of four cycles after
the sweep never held back an answer, because with one set every lookup that
read the set before the sweep clear decides within three cycles. The port's
no-install mark on its outstanding slots was not shown necessary by the first
models either, but that run stopped at its time limit, so it proves nothing.
We keep all of these rules.

Some rules were open until the models fixed them, and the RTL decided four of
them otherwise than the first models. The models now follow the RTL on
each.

* A miss while no miss entry is free, or a write that needs a scoreboard
  entry while none is free, is replayed as a lookup. It is never dropped and
  never holds the pipeline.
* A stale miss entry replays its waiters in the cycle after it is marked and
  is freed when its old walk returns. It never walks again. The first models
  kept the waiters and walked again.
* Every answer sent while any invalidation is open carries the no-install
  bit, not only those for the pages it covers.
* A returned descriptor counts as already dirty only with both bit 6 and bit
  7 set. The first models looked at bit 7 alone.
* Every returned descriptor is checked for valid and write, and either one
  clear invalidates the cached way and replays the waiting writes.
* Retries are counted per entry over both stages, fault 4 is given at the
  miscompare that takes the count past ``RETRY_LIMIT``, and the cached way is
  then left as it is.
* An entry that has set every dirty bit it needed invalidates its way in a
  bank slot of its own. Matching entries are cancelled from the cycle after
  the invalidation is taken to the end of the sweep. A cancelled entry writes
  nothing into the bank and replays its writes once no compare-and-swap of
  its own is out.
* A fill's miss entry closes when its write slot is granted. Its writes that
  need the dirty update replay a cycle later, and its other waiters are
  answered from the fourth cycle, after the pick and the shared answer stage,
  at most one per cycle and one every four cycles for a port.
* A fill chooses its way in the cycle after its tag read result and again in
  every cycle until its write is granted. While a pending entry has its page,
  it waits in its write step and does not read the tags again.
* Bank slots go to the sweep's clear, a scoreboard clear, a fill write, a
  fill's tag read, the sweep's read and a lookup, in that order. The first
  models put the whole sweep first.

The models leave out the following.

* More than one set of one bank. The second bank, the crossbar's skid
  buffers, the rule that a replay counts as its port's issue and conflicts on
  a port's return path are not modelled, because each port has one request
  outstanding.
* The sweep of 256 sets. With one set the drain never holds back an answer,
  so the drain is argued, not checked.
* Port resets, the link reset and the slot generation bit. One core reset is
  modelled, in the message run with one software change.
* VMID and PASID. There is one address space, so ``INV_ALL`` stands for
  ``INV_VMID`` and ``INV_PASID``.
* In the message model, more than one page, one way and one scoreboard entry,
  and more than two software changes in a run. Stage-2 leaves never become
  invalid and are never remapped. A compare-and-swap and its response are one
  step.
* In the pipeline model, the micro-TLBs, software changes to the descriptors,
  permissions and faults. The ports' acknowledgements and ``inv_done`` take
  no cycles.
* In the pipeline run with one way and two miss entries, ``INV_ALL`` and a
  walker that takes a walk late. Both are checked in the other two pipeline
  runs.
* Three pages in two ways, where a fill chooses between two valid ways. At
  two pages the LFSR choice is reached in one way only.
* The walk's page and compare stages. The model checks a walk against the
  scoreboard when its request is loaded, as the RTL does, but loads it at any
  step after its entry opens. A pending entry that opens on the page between
  the load and the walker's take would not hold the walk back, and no run
  reached that case.

.. list-table::
   :header-rows: 1

   * - run
     - sizes
     - states
     - rules fired
     - time
   * - ``messages``
     - 2 ports, 1 page, 2 intermediate pages, 1 way, 1 scoreboard entry, 1
       miss entry, retry limit 1, 2 table changes, no reset
     - 3,922,656
     - 14,819,893
     - 139 s
   * - ``messages_reset``
     - as above with 1 table change and one core reset
     - 903,873
     - 3,474,896
     - 24 s
   * - ``pipeline_two_ways``
     - 2 ports, 2 pages, 2 ways, 2 scoreboard entries, 1 miss entry
     - 747,916
     - 1,401,418
     - 41 s
   * - ``pipeline_one_way``
     - 2 ports, 2 pages, 1 way, 1 scoreboard entry, 2 miss entries,
       ``INV_PAGE`` only, walks taken at once
     - 3,095,762
     - 7,643,899
     - 169 s
   * - ``pipeline_one_page``
     - 2 ports, 1 page, 2 ways, 1 scoreboard entry, 2 miss entries
     - 269,301
     - 629,275
     - 15 s

Times are wall-clock with two threads on a loaded machine, liveness
included. ``make model`` takes 7 min 52 s in all. The pipeline figures are
those of the model with the outcome registered in cycle 3 and the walk
checked at its load. The model answers a fill's waiter in one step in the
fourth cycle and checks the stale mark there, as the RTL does at the load,
but has no separate pick and shared stage. It also leaves out conflicts on a
port's return path. Three larger runs passed once outside ``make model``: the
message model with two table changes and a core reset (8,670,540 states,
312 s), the one-way pipeline run without its two cuts (5,741,664 states,
293 s), and the pipeline model at three pages and two ways (3,397,924
states, 179 s). The first two run past five minutes or too close to it to be
part of ``make model``, and two pages already make requests collide.

``make counterexamples`` finds the cases of C1 to C3, and those of the replay
behind a bank write, the LFSR choice, the hold during a fill's write step and
the two scoreboard checks removed together, in about two minutes. The other
removals were one-off edits of the pipeline model. Without stale entries, or
with a sweep that clears nothing, a way older than the invalidation is left
after its sweep, and with compare-and-swaps that never complete the liveness
check fails.

RTL freeze
----------

The RTL is frozen at commit 9b686a3. On it the partition signs off (run
``iotlb_port_route_02``), and global route of the top reads -14.7 ps of setup
slack at SS on the cluster outputs alone (run ``bagot_iotlb_route_09``). A
later change to the RTL needs a reason from a report, a review or a failing
test, and its commit names that reason.

The outlines at freeze are the ones below. They give the specification's 58%
in the partition and 52% at the top on the placed design, counted as
described under Floorplan.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - placed
     - after routing
   * - ``iotlb_port``
     - 80.676 by 73.17 um
     - 79.596 by 71.01 um (1,474 sites by 263 rows)
     - 57.5% (run ``iotlb_port_place_03``)
     - 63.9% routed (run ``iotlb_port_route_02``)
   * - ``bagot_iotlb``
     - 437.40 by 219.78 um
     - 435.24 by 217.62 um
     - 51.7% (run ``bagot_iotlb_place_08``)
     - 53.2% after global route (run ``bagot_iotlb_route_10``)

Floorplan
---------

We measure utilization as sign-off reports it, as cells, taps and macros over
the core area, on the placed design with the scan flops swapped in. The
estimate column gives the plan, and the last column the figure measured
since, with the run that gave it.

Partition
~~~~~~~~~

The partition has no macros, so its 58% is cell area over core area. We size
it on the area after the scan swap.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - estimate
     - measured
   * - cell area before the scan swap
     - first estimate
     - 2,600 um2
     - 2,891.6 um2 at first synthesis (run ``iotlb_port_synth_01``), 2,973 um2
       for the RTL in use (run ``iotlb_port_place_03``)
   * - scan swap
     - about 3,300 flops, each 0.073 um2 larger as ``SDFHx1`` than as
       ``DFFHQNx1``
     - +240 um2
     - 3,937 flops (run ``iotlb_port_place_03``), 3,937 x 0.0729 = +287 um2
   * - cell area after the swap
     - 2,600 + 240
     - 2,840 um2
     - 3,251 um2 placed, with taps, port buffers and repair, less the
       synthesis buffers that placement removed (run ``iotlb_port_place_03``)
   * - core area
     - 2,840 / 0.58
     - 4,900 um2
     - 5,652 um2 (run ``iotlb_port_place_03``)
   * - core outline
     - 74 by 66 um is 4,884 um2, 58.1%. The height leaves 18 um of the 84 um
       band beside it.
     - 74 by 66 um
     - 79.596 by 71.01 um, 57.5% (run ``iotlb_port_place_03``). The die of
       80.676 by 73.17 um leaves 10.83 um of the band.

The plan's outline rested on 2,600 um2 of cells, and the first netlist had
2,891.6 um2. The outline was sized from each RTL version as it came. The
first netlist's outline of 80.028 by 71.55 um placed a smaller RTL at 53.0%
(run ``iotlb_port_place_01``), because placement removes the synthesis
buffers. The next outline of 76.356 by 68.04 um placed at 63.1% (run
``iotlb_port_place_02``), and the outline in use, 1,474 sites by 263 rows,
places the RTL in use at 57.5%. The die adds 0.54 um at the sides and 1.08 um
at the north and south edges, and the top places the partition by its die.

The port pins are on the partition's outer edge with ``clk_port`` and the
core pins on its inner edge with ``clk_core``, facing the crossbar. The inner
edge carries 202 pins and the outer edge 184 with the scan pins. Both edges
are horizontal in the north orientation, so the pins use M3 and M5, and the
79.596 um edge offers about 1,650 M5 tracks, eight or more for each pin.

Top
~~~

At the top, 52% counts the four partitions and the 16 SRAMs as macros. The
top is a 2:1 rectangle with its long edges north and south.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - estimate
     - measured
   * - partitions
     - 4 x 4,900 um2
     - 19,600 um2
     - 4 x 80.676 x 73.17 um = 23,612 um2, by the partition's die (run
       ``bagot_iotlb_synth_01``)
   * - SRAMs
     - 8 x 16.72 x 42 um (256x64) plus 8 x 16.72 x 84 um (256x128)
     - 16,854 um2
     - fixed by the macros
   * - top's own cells
     - about 18,000 cells
     - 2,400 um2
     - 48,693 cells and 6,662 um2 at synthesis (run ``bagot_iotlb_synth_03``),
       8,442 um2 placed (run ``bagot_iotlb_place_03``)
   * - core area
     - (19,600 + 16,854 + 2,400) / 0.52
     - 74,720 um2
     - 98,754.6 um2, at 51.5% with the netlist of run
       ``bagot_iotlb_synth_02`` (run ``bagot_iotlb_place_02``) and at 49.9%
       with the re-pipelined one (run ``bagot_iotlb_place_03``). Derived
       again as (40,466 + 8,442 + 355) / 0.52 = 94,737 um2 from the macros,
       cells and taps of run ``bagot_iotlb_place_03``.
   * - core outline
     - 2:1, the square root of 74,720 / 2 is 193.3
     - 387 by 193 um
     - 444.42 by 222.21 um (runs ``bagot_iotlb_place_02`` and
       ``bagot_iotlb_place_03``). Derived again as 435.24 by 217.62 um and
       placed there at 52.4% (run ``bagot_iotlb_place_04``).
   * - north and south bands
     - height of a 256x128 SRAM, or of two stacked 256x64 SRAMs
     - 84 um each
     - fixed by the macros
   * - centre band
     - 193 - 2 x 84
     - 25 um
     - 47.8 um in the 444.42 um core and 43.4 um in a floorplan of the
       435.24 um core (run ``bagot_iotlb_place_03``)

The plan had the top's standard cells fill about 6% of the area left between
the macros. They fill 14.5% of it (8,442 of 58,289 um2, run
``bagot_iotlb_place_03``), so the top is still limited by pins and wires
rather than by cells.

::

    north edge: port0_*, port1_*, partition 0 and 1 scan pins
   +------+---------+---+------------------------+---+---------+------------+
   | west | port 0  |   | bank 0: 4 data SRAMs   |   | port 1  | east strip |
   | strip| (R0)    |gap| and 2 stacks of 2 tag  |gap| (R0)    | east I/O   |
   | rdn  |         |   | SRAMs, pins facing in  |   |         | registers, |
   | in   +---------+---+------------------------+---+---------+ APB, CAS,  |
   | regs | centre band: crossbar, bank pipelines, scoreboard,  | fill, rdn  |
   |      | miss table, clk_core trunk                          | out regs   |
   |      +---------+---+------------------------+---+---------+            |
   |      | port 2  |   | bank 1 SRAMs           |   | port 3  |            |
   |      | (MX)    |   |                        |   | (MX)    |            |
   +------+---------+---+------------------------+---+---------+------------+
    south edge: port2_*, port3_*, partition 2 and 3 scan pins

Each SRAM band holds six columns of 16.72 um (four data SRAMs and two stacks
of two tag SRAMs). The SRAMs have every signal pin on one edge in M4, so we
place them upright in pairs, one in MY and one in R0, with their pins facing
across a channel. A channel holds that pair's address, enable and write-data
registers.

.. list-table::
   :header-rows: 1

   * - across the die, west to east
     - width
     - reason
     - placed in the 444.42 um core (run ``bagot_iotlb_place_03``)
   * - west strip
     - 16 um
     - ``rdn_in`` registers and their repeaters
     - 25.704 um
   * - partition 0 or 2
     - 74 um
     - partition outline
     - 80.676 um, the partition's die
   * - gap
     - 8 um
     - read-data network repeaters, partition halo
     - 11.772 um
   * - SRAM band
     - 144.3 um
     - 6 x 16.72 um of SRAM, three pin channels of 12 um, two back-to-back
       gaps of 4 um
     - 130.32 um, with pin channels of 10 um and the backs of the pairs
       abutting
   * - gap
     - 8 um
     - as above
     - 11.808 um
   * - partition 1 or 3
     - 74 um
     - partition outline
     - 80.676 um
   * - east strip
     - 62.7 um
     - the rest of 387 um
     - 103.464 um, the rest of 444.42 um

Every channel and gap between neighbouring macros is at most 12 um. A pin
channel must carry its pair's signals down to the centre band. For a pair of
data SRAMs that is 256 read bits, one 128-bit write bus shared by the pair
and about 20 address and enable bits, about 404 wires. A 12 um channel offers
about 770 vertical tracks on M3, M5 and M7, so it is about half used. The
10 um channels of the floorplan offer about 640, about two thirds used.

The east edge carries about 1,280 pins (walker, fill, compare-and-swap,
invalidation, APB, ``rdn_out_*``, the top's 40 scan chains, clocks and
resets), on M4 and M6. That is about 6.6 per um of the planned 193 um, and
about 5.9 per um of the 217.62 um of the core derived again. The west edge
carries the 521 ``rdn_in_*`` pins.

Pass-through route
~~~~~~~~~~~~~~~~~~

The read-data network crosses the die from the west strip to the east strip
in one full cycle. M7 is vertical in ASAP7, so the crossing uses M6 only. It
runs over the north and south bands, about 261 signals over each. A band of
84 um offers 84 / 0.064 = 1,312 M6 tracks, so the bus takes about 20% of M6
there. The partitions route only M1 to M5 and the SRAMs block only M1 to M4,
so M6 and M7 over them belong to the top. Repeaters stand in the gaps beside
the partitions and in the two strips, and no unbuffered run is longer than
the SRAM band (130.32 um in the floorplan).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry the top's power mesh. It drops through to the partitions' M5
supply pins and to the SRAMs' M4 pins. The static drop limit is 2% per rail,
and the drops of the two levels add, so we share it out.

.. list-table::
   :header-rows: 1

   * - level
     - static drop limit per rail
   * - partition
     - 0.5%
   * - top, from its pins to every cell, SRAM and partition pin
     - 1.5%

Below the mesh the top has rails on M1 and M2, M5 straps in ``VDD`` and
``VSS`` pairs every 20 rows (5.4 um) as in the partitions, and M6 straps every
4.32 um. Every M5 strap joins each rail through an M2 to M5 via stack, whose
M4 landing sits off the M4 track grid and blocks two tracks. With straps every
2.16 um those landings took a third of the M4 tracks east of the SRAMs, where
the router left most of its violations (``bagot_iotlb_route_13``), so global
routing keeps 30% of M4 for them.

The rows in a channel between two macros (the 10 um SRAM pin channels and
the gaps beside the partitions) are fed only by the M5 straps inside it.
With one ``VDD`` strap in the tag channel of bank 1, the far ends of its rows
hung on 5 um of M1 and M2 rail and gave the top's worst drop, 1.54%
(run ``bagot_iotlb_route_23``). The phase of the M5 pattern is therefore set
from the macro positions, so that every such channel holds two straps of
each rail. The straps stop 1.07 um from a macro, so the rows keep 1.2 um
from a macro's top and bottom edges, where their first rail still meets the
straps' ends. Once the grid is built the flow stops if a channel holds fewer
than two straps of a rail, or if any point of a row's rail lies more than
3.5 um from a via stack (the pitch of 5.4 um leaves 2.7 um at most in the
open rows).

SRAM power for the analysis is 3 mW for each 256x64 and 5 mW for each
256x128, 64 mW in all and 32 mW for each bank. A data SRAM draws about
3.6 W/mm2 and a tag SRAM about 4.3 W/mm2 of its own area, several times the
density of the logic, so the mesh is denser over the two SRAM bands than over
the centre band. The power of the logic is taken from the sustained workload
run. It is not measured yet.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - root pin
     - insertion target
     - skew target
     - structure
   * - ``clk_core``
     - east edge, middle
     - 600 ps to every flop and SRAM, partitions included
     - 100 ps
     - trunk along the centre band. 330 ps to each partition's ``clk_core``
       pin and 250 ps inside the partition.
   * - ``clk_portN``
     - over partition N's ``clk_port`` pin
     - 300 to 350 ps
     - 80 ps
     - short entry from the die edge, tree inside the partition
   * - ``clk_apb``
     - east edge
     - about 450 ps, our own target
     - 80 ps, our own target
     - local tree in the east strip, delayed at its root

Every SRAM input needs 50 ps of hold at every corner. We tap each SRAM's clock
pin at least 35 ps at SS (about 20 ps at FF) ahead of the registers that drive it,
which leaves about 5 ps of hold margin over the launching flop's clock to
output at FF. The tap is the lowest net of the register tree that all of the
SRAM's input registers share and that leads the earliest of them by 70 ps,
through one buffer beside that net's driver (35 ps for the buffer and 35 ps of
lead). Where the write-data registers of an SRAM span several leaf nets, that
net lies higher in the tree, often at the register tree's root in the centre
band, up to 200 um from the SRAM's clock pin. A chain of buffers then carries
the tap along the route, one every 60 um or less along the centre band, one
where the SRAM's pin channel meets the band and one every 60 um or less up
the channel, the last beside the pin, so that no SRAM clock pin hangs on a
long wire. Delay buffers beside the pin then
bring each lead down to 35 ps at SS, since the chain and a high tap leave
leads of up to about 200 ps. Setup into the SRAM loses the same lead, which is
why the address and write-data registers stand in the SRAMs' pin channels. The SRAM pins are
listed apart in the clock report, and every flop, gated branches included,
must fall within 65 ps. We balance the gated branches to that by buffers at
the clock gates' inputs, and a gate whose registers arrive more than about
27 ps after the free tree's mean moves its clock input one level up the tree.

The tree builder can leave one buffer driving many branches across a wide
area, or a leaf buffer far from the registers that stay on it after a long
leaf is cut into runs. A tree net whose clock slew at a branch exceeds 100 ps
at SS therefore has its farther branches moved to a copy of its driver placed
among them, and a leaf buffer more than 20 um from its remaining run moves to
that run. The slew for that check is read on a global route of the tree, since
the placement estimate gives a wide leaf net less than half of its routed wire
delay. The tree is routed again after each round of copies until no net is
over the limit.

The partitions' ``clk_core`` pins sit at the west ends of their inner edges.
They are fed by a trunk of buffers about 60 um apart along the centre band,
from the root pin, with one branch buffer at each pair of pins. The register
tree starts at the root pin on its own. The registers' mean arrival and the
partitions' pins are then brought together by buffers at the register tree's
root and at the partition pins, with the partitions' own insertion counted
at 255 ps.

The APB tree is delayed at its root to about 450 ps, so that it arrives within
about 150 ps of the core tree at the 46 crossing flops in the test modes. An
undelayed APB tree of 100 to 150 ps would arrive 330 to 480 ps before the core
tree there. The port trees are built to 300 to 350 ps, so in the test modes
they arrive up to 300 ps before the core tree at the partitions' crossing
flops.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

Hold buffers may take at most 8% of each partition's cell area and 10% of the
top's. We count them at FF, in the small hold buffer of the kit
(``HB1xp67``, 0.058 um2, about 12 to 15 ps at FF), against a flop clock to
output of about 35 ps at FF. The estimates rest on the planned cell areas.
The last row of each table gives the counts measured after the first clock
tree. The top's count is from its frozen RTL.

.. list-table::
   :header-rows: 1

   * - partition, one copy
     - endpoints
     - hold buffers
     - area
   * - budget, 8% of 2,840 um2 after the scan swap
     -
     -
     - 227 um2
   * - port to core crossings in ``shift`` and ``capture``, port trees up to
       300 ps ahead
     - about 110
     - about 1,600
     - 93 um2
   * - functional hold within each clock, port I/O
     -
     -
     - 134 um2 left
   * - measured after the clock tree (run ``iotlb_port_cts_01``)
     - 1,852 with functional hold violations
     - 1,746 in the functional repair. The count that the test-mode repair
       adds is not measured yet.
     - 4.68% of the cell area, against the budget of 8%

.. list-table::
   :header-rows: 1

   * - top
     - endpoints
     - hold buffers
     - area
   * - budget, 10% of 2,400 um2
     -
     -
     - 240 um2
   * - SRAM inputs with the early tap (without it about one buffer each,
       99 um2)
     - 1,696
     - reserve for pins whose local skew takes the margin
     - 20 um2
   * - APB to core crossings in ``shift`` and ``capture``, about 150 ps
     - 46
     - about 340
     - 20 um2
   * - ``rdn_out_*``, 50 ps of output hold against a 35 ps clock to output
     - 521
     - about 800, one or two each
     - 47 um2
   * - ``rdn_in_*``, 50 ps minimum input delay
     - 521
     - none expected
     - 0
   * - functional hold within ``clk_core``, east I/O
     -
     -
     - 153 um2 left
   * - measured after the clock tree (run ``bagot_iotlb_cts_11``)
     - 2,094 under the 15 ps margin
     - 3,067
     - 223.6 um2, 2.40% of the top's cell area of 9,308 um2
   * - with the test-mode repair on the same tree (run
       ``bagot_iotlb_cts_12``)
     - 1,012 more in ``shift`` and ``capture``, 220 cluster outputs left out
       for their ``func`` setup
     - 3,963 more, 1,516 of them on ``rdn_in_*``, whose minimum input delay
       is 0 in the test modes
     - 512.5 um2 in all, 5.34% of 9,597 um2

The ``rdn_in_*`` row holds in ``func`` alone. In the test modes those inputs
count from the test clock's mean with no minimum delay, and the pass-through's
input registers are clocked 15 to 55 ps ahead of the mean at SS, so they take
about three buffers each. The upper bound keeps them inside the sign-off's
port-register skew of 62.5 ps. Core to port paths in the test modes have the opposite sign and
need no buffers, and so do core to APB paths. The crossing endpoints are the same in
``shift`` and ``capture``, so one repair serves both. In ``func`` the
crossings carry no hold check.

Scan
----

Flops are mapped to non-scan cells that have a scan twin and swapped to
``SDFH`` cells by script after the floorplan. Chains are stitched by location
after global placement. The RTL declares every scan port and ties
``scan_out`` low until the flow stitches the chains.

* A chain holds at most 300 flops.
* A chain stays inside one clock domain, so no shift path joins two trees and
  no lockup latch is needed.
* No chain crosses a partition boundary.
* No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - capacity at 300 flops
     - flops, port and core domains (or core and APB)
   * - partition N
     - 16
     - ``scan_in[16N+15:16N]``, ``scan_out[16N+15:16N]``
     - 4,800
     - 3,937 in all (run ``iotlb_port_place_03``), stitched as 13 chains in
       ``clk_port`` and 3 in ``clk_core``. The flops of each domain are not
       measured yet.
   * - top
     - 40
     - ``scan_in[103:64]``, ``scan_out[103:64]``
     - 12,000
     - 10,005 in all, 9,936 in ``clk_core`` and 69 in ``clk_apb`` (run
       ``bagot_iotlb_place_04``), stitched as 39 chains of 254 or 255 in
       ``clk_core`` and one of 69 in ``clk_apb``.

Each domain rounds up to whole chains, so a partition's two domains together
may use 16 chains and the top's ``clk_core`` flops at most 39, since the APB
domain needs at least one. The partition's 3,937 flops fit in its 16 chains.
The top's ``clk_core`` flops need 34 chains and its ``clk_apb`` flops one. We
give the top 40, so each ``clk_core`` chain keeps about 45 flops of room for
later RTL. The top's chains are cut into upright bands and start and end in
the centre band, because their ports are on the east edge and a sideways link
over a partition or an SRAM band would take an M6 track that the read-data
network needs. ``test_mode`` and ``scan_en`` together open every clock gate in
the test modes.

A shift from one flop to the next is a hold path with almost no delay, so any
skew between their clock leaves must be covered by hold buffers. After the
clock tree is built, each of the top's chains keeps its flops, and its leaves
are put in order of falling clock arrival at FF, in steps of 15 ps. A shift
between leaves then runs from a later clock to an earlier one, or at most one
step up. Inside a step the leaves, and inside a leaf the flops, keep their
order by location, and a synchronizer's two stages stay together. The order
lengthens the top's scan links from about 61 to 85 mm, and steps of 5 ps
(102 mm) overflowed global route east of the SRAMs. The partitions' chains are
ordered inside the partition.
