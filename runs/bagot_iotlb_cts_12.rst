bagot_iotlb: hold repair in shift and capture after the trees
=============================================================

The tree stage repairs hold with the func constraints alone. In shift and capture the test clock
drives all six clock ports, so the APB-to-core crossings are timed for hold, and every port counts
its budget from the mean arrival of all the top's registers with a minimum of 0. Nothing repaired
these checks, and global route of ``bagot_iotlb_cts_11`` read 358 endpoints below 0 in shift at FF.

We measured the database of ``bagot_iotlb_cts_11`` with placement parasitics, in one session for
each mode with both corners loaded. Read as committed, the test modes' SDC leaves 6,906 of the
top's 10,229 register clock pins without a clock, and 9,226 endpoints unconstrained. The cause is
OpenSTA's model of the clock gate: with ``test_mode`` held at 1 the gate's test enable is constant
and no rising edge reaches the gated registers. Our own reading unsets the case analysis on the
two ports, holds ``scan_en`` on the scan flops' SE pins and on the partitions' pins instead, holds
``test_mode`` on the partitions' pins, leaves the gates' test enables free, puts a false path on
paths from the two ports (the tester holds them) and sets the test budgets again so that they
count from the mean over every register. It leaves no register unclocked and 75 endpoints
unconstrained. The scan flop's view has a hold arc on D without a condition, and capture times
SI as well, so shift and capture give exactly the same endpoints in both readings.

Hold endpoints below 0 before repair
------------------------------------

Our reading; the committed reading's figures follow in parentheses.

.. list-table::
   :header-rows: 1

   * - group
     - shift and capture, SS
     - shift and capture, FF
   * - (a) top outputs driven from partition pins: 220 cluster outputs and 52 of the
       partitions' ``scan_out``
     - 268, -66.3 ps (268, -60.7 ps)
     - 272, -72.2 ps (272, -79.6 ps)
   * - (b) ``apb_prdata*`` (21 at FF) and APB-to-core crossings
     - 14, -28.9 ps (14, -28.9 ps)
     - 44, -65.3 ps (54, -65.3 ps)
   * - (c) scan paths: 30 chain heads behind ``scan_in`` and one shift in the APB block (FF)
     - 25, -82.5 ps (13, -31.7 ps)
     - 31, -64.3 ps (13, -24.8 ps)
   * - (d) other inputs: ``rdn_in_*`` 521, ``cas_rsp_*`` 67, ``inv_req_*`` 67,
       ``walk_fill_data`` 17, resets 2 (FF counts)
     - 150, -45.6 ps (1, -24.6 ps)
     - 674, -40.8 ps (10, -19.3 ps)
   * - all
     - 457 (296)
     - 1,021 (349)

Func, read with the flow's constraints, has no hold endpoint below 0 (worst +13.8 ps) and setup
-13.2 ps at SS on 8 cluster outputs. Group (d) is almost all inputs into registers behind clock
gates, which the committed reading leaves unclocked. Their func minimum input delays (50 and
60 ps) become 0 in the test modes.

Fix
---

The installed OpenROAD does not repair several modes in one session. Scenes of a second mode
defined after the parasitics crash the delay calculator (signal 11 in
``LumpedCapDelayCalc::findParasitic``), ``estimate_parasitics`` after them fails an assertion in
``est::ParasiticsCapacitance``, ``set_mode`` renamed the flow's one mode instead of adding one,
and with scenes defined before ``read_db`` the mean-arrival measurement in shift.sdc stopped with
ORD-2018. Nor can shift.sdc be read over the func constraints in one session, since an input
delay with a reference pin can't be moved to another clock. The test modes are therefore
repaired as in the partition's flow:
``flow/bagot_iotlb/hold_test_modes.tcl`` adds the test-mode checks to the func reading, repairs
hold once with the flow's 15 ps margin and buffer cap, and reads the func constraints again.
Because the repair runs on the func reading, it also sees func setup at both corners. The script
does the following:

- It lifts the hold false paths between ``clk_apb`` and ``clk_core``. Their periods have edges
  in common, so each crossing is checked at the same edge, as under one test clock.
- It moves each port budget that has a reference register to the test clock's mean (the core
  and APB registers together, 346.4 ps at FF and 551.9 ps at SS), with the offset of the
  stricter corner.
- It gives resets and ``scan_in``/``scan_out``, which have no func budget, a budget from the
  ideal edge at the FF mean, and takes them out again afterwards.
- It leaves out a cluster output whose func setup slack at SS is below 2.5 times the delay that
  its test-mode hold needs at FF, and lists these outputs in the log. The rule leaves out all
  220 cluster outputs. Their func setup slack at SS is -13.2 to +14.7 ps, and each needs more
  than 15 ps of hold delay at FF.

.. code-block:: text

   [INFO FLW-0996] func before the test-mode repair: 0 hold endpoints below 0, worst hold 13.8 ps.
   [INFO FLW-0995] slow: clk_core mean 552.4 ps, clk_apb 477.6 ps, test clock 551.9 ps.
   [INFO FLW-0995] fast: clk_core mean 346.8 ps, clk_apb 273.7 ps, test clock 346.4 ps.
   [INFO FLW-0997] 220 cluster outputs keep their func hold budget, for their func setup at SS: port0_req_ready {port0_rsp_addr[0]} ...
   [INFO FLW-0996] shift and capture before repair: 849 hold endpoints below 0, worst hold -247.7 ps.
   [INFO RSZ-0046] Found 1012 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3963 hold buffers.
   [INFO FLW-0998] shift and capture after repair: 0 hold endpoints below 0, worst hold 15.0 ps.
   [INFO FLW-0999] 3963 hold buffers for shift and capture.
   [INFO FLW-0998] func after the test-mode repair: 0 hold endpoints below 0, worst hold 15.0 ps.

The mean arrivals' line was given the number FLW-0984 after this run, since FLW-0995 belongs to
the pass-through's input registers.

Results
-------

The script ran in a scratch session on a copy of ``cts_11``'s database, with the flow's
libraries, wire settings and cell restrictions (2 threads, about 220 s, the repair 57 s),
followed by detailed placement. Three runs gave the same 3,963 buffers and the same slacks.
The figures after it come from fresh sessions on the first run's database, in the readings
above, with placement parasitics. The constraints that ``write_sdc`` wrote after the script were
identical, byte for byte, to those written before it.

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - ``cts_11``
     - this run
   * - shift, SS: endpoints below 0, worst hold
     - 457, -82.5 ps (committed reading 296, -60.7 ps)
     - 220, -66.3 ps, the cluster outputs left out (220, -60.7 ps)
   * - shift, FF
     - 1,021, -72.2 ps (349, -79.6 ps)
     - 220, -72.2 ps (220, -79.6 ps)
   * - capture, SS and FF
     - as shift
     - as shift in our reading (the committed reading was run for shift alone)
   * - func hold, SS and FF (flow's constraints)
     - 0 below 0, worst +13.8 ps
     - 0 below 0, worst +15.0 ps
   * - func setup at SS
     - -13.2 ps, 8 cluster outputs (TNS -54.2 ps)
     - -13.2 ps, 8 cluster outputs (TNS -54.2 ps)
   * - hold buffers, counted as the tree stage counts them
     - 3,067, 223.6 um2, 2.40% of 9,308.3 um2
     - 7,030, 512.5 um2, 5.34% of 9,597.2 um2 (3,963 added)

Traced from the ports through the hold buffers, 1,516 of the new buffers stand on the 521
``rdn_in_*`` inputs of the pass-through, about three on each. Their func minimum input delay of
50 ps becomes 0 in the test modes. Another 209 stand on ``scan_in``, 161 on ``scan_out``, 211 on
``cas_rsp_*``, 138 on ``inv_req_*``, 75 on ``walk_fill_data``, 32 on the APB outputs and 10 on
the resets and two ready outputs. The other 1,611 lie deeper in the input cones or on the
crossings and were not traced further.

What is open
------------

- The 220 cluster outputs keep -66.3 ps at SS and -72.2 ps at FF in both test modes. Their func
  setup at SS is already short against budgets that count from the ideal edge at this level (top
  port budget). Flat timing must judge them in the test modes too.
- Resets and ``scan_in`` are judged at SS against the FF mean, which is 205 ps early. The 50
  chain heads that got buffers (38 of the top's, 12 of the partitions') have 57 to 150 ps of hold
  slack at FF and 181 to 211 ps at SS after repair, against the 15 ps margin. Their 209 buffers
  are about twice what they need. The other inputs keep their reference register and are not
  affected.
- Global-route parasitics, a detailed route and sign-off's shift and capture reports were not
  run on this database. ``cts_11`` lost up to 38 ps of func hold between placement and global
  route, and the test-mode repair has no more margin than the func one.
- The script has run only in the scratch session above. The tree stage does not source it yet.
- The test-mode reading used for these measurements ran from a scratch script and is not in the
  repository. Sign-off's own shift and capture reports remain the check.
