Bagot-IOTLB
===========

Bagot-IOTLB is the translation cache of one of the chip's two IOMMUs, built in ASAP7 with
OpenROAD-flow-scripts. Four engine clusters send 48-bit IOVA requests on their own clocks and get
back 44-bit host addresses. A 12-entry micro-TLB in each of four hardened port partitions answers
most requests in the cluster's clock. Misses cross to the 800 MHz core clock, where two
set-interleaved banks of a shared 4-way cache (sixteen SRAMs) answer them or send a walk to the
page-table walker outside. A first write to a clean page sets the dirty bit of both leaf
descriptors by compare-and-swap before the write is answered. The block also carries the
read-data network's 512-bit bus from west to east with a fixed latency of two core cycles.

<img src="runs/bagot_iotlb_route_25.png" width="480" alt="routed top">

The picture is the routed top of run `bagot_iotlb_route_25`, after its second ECO: partitions at the
north and south edges, the two banks' SRAMs between them, standard cells in the centre band and
the east strip, and the pass-through's wires across the die on M6.

**Status.** The design is not signed off. The RTL was frozen at commit 9b686a3 and has since
taken two fixes, each with the bench test that failed before it: an APB read in flight when a
core reset starts now returns the register or an error, never 0 without one
(`apb_read_core_reset`), and `EVT_CAS_RETRIES` counts the retries that `RETRY_LIMIT` limits
(`cas_retry_count`). The outlines are those of the specification (section RTL freeze), which the
locked limits hold as die-area goals: the partition's core is 79.596 x 71.01 um and the top's
435.24 x 217.62 um. `make` takes both levels from an empty build folder to GDS (runs
`iotlb_port_route_05` and `bagot_iotlb_route_24`); route_25's rebuild from an empty folder gave
the same figures as far as the top's detailed route, and a second rebuild as far as its first ECO.
`make` now runs the tree stage of `bagot_iotlb_route_26`, which splits wide clock nets on global
routes of the tree, and that run was taken to global routing only. The latest routed layout of the top,
`bagot_iotlb_route_25`, is route_24's placed top with a reworked `clk_core` tree and a second ECO.
Its flow, flat timing and clock tree figures were read, but its sign-off did not finish, so the
top's sign-off figures below are route_24's. The partition's full sign-off gives SIGNOFF PASS.
The top's sign-off (route_24) passes equivalence with the synthesized netlist and with the RTL,
gate-level simulation, power, IR drop (1.385% on VDD against the top's 1.5%), LVS, routing, DRC
and the constraint checks. Every channel between macros holds two M5 straps of each rail, and the
crossbar's return registers stand at the partitions' pins. It fails on setup (-76.9 ps at SS),
hold on the cluster inputs counted from the ideal edge (-131.9 ps at SS), the cluster outputs in
shift and capture (up to -105.4 ps), five tester-interface inputs in shift and capture
(-17.6 ps), the `clk_core` port-register skew at SS, clock slew at TT and 359 slew violations.
On route_25 flat timing reads func setup -68.8 ps at SS and passes func at FF, and it still finds
test-mode hold misses of up to -118.4 ps at SS. The `clk_core` flops lie 176.3 ps apart.
What is open stands in `signoff/pending` with its figure.

Targets and results
-------------------

Measured figures name the run that gave them (see `runs/`). Placed figures are at the SS corner
with 5% derate and the setup uncertainty, before the clock tree.

| target | specification | measured | run |
|---|---|---|---|
| micro-TLB hits per port clock | 1.0 | 1.0 | bench `test=workload` |
| shared-cache lookups per bank per core cycle | 1.0 | 1.0 | bench `test=workload` |
| shared-cache hit at the partition boundary | 6 core cycles | 6 (64 uncontended hits at the partition pins) | `make hit-latency` |
| pass-through latency | 2 core cycles | 2 | bench `passthru_latency` |
| partition cells | about 22,000 | 22,568 synthesized, 25,242 routed | `iotlb_port_route_01` |
| top cells of its own | about 18,000 (planned size corrected in the specification) | 48,693, 44,403 without buffers | `bagot_iotlb_synth_03` |
| partition utilization | 58% | 57.5% placed, 63.9% routed | `iotlb_port_place_03`, `iotlb_port_route_02` |
| top utilization | 52% | 51.8% placed in 435.2 x 217.6 um | `bagot_iotlb_place_10` |
| partition setup / hold slack, all modes and corners | 0 | +12.8 ps / +6.7 ps (sign-off) | `iotlb_port_route_05` |
| top setup / hold slack, all modes and corners | 0 | sign-off: -76.9 ps setup at SS; hold -131.9 ps at SS on the cluster inputs from the ideal edge, up to -105.4 ps on 220 cluster outputs and -17.6 ps on 5 inputs in shift and capture; flat (route_25): -68.8 ps setup at SS, func hold met at FF, -118.4 ps hold at SS in shift and capture | `bagot_iotlb_route_24`, `bagot_iotlb_route_25` |
| top placed WNS, clk_core | -62 ps | -9.8 ps at placement density 0.38 (+1.3 ps at 0.45) | `bagot_iotlb_place_10`, `bagot_iotlb_place_08` |
| top setup / hold at global route | 0 | -14.0 ps at SS / -7.1 ps at FF (the stage's last reading), no overflow | `bagot_iotlb_route_26` |
| top setup / hold routed | 0 | after the second ECO: -68.8 ps at SS (135 endpoints) / +2.0 ps at FF, 348 slew violations (OpenRCX, the ECO's reading); before the first -77.8 ps / -15.4 ps (152) | `bagot_iotlb_route_25` |
| scan chains | at most 300 flops | partition 183 to 261, top 69 to 255; all 104 flush | `bagot_iotlb_place_04` |
| RTL line and branch coverage | 90% | top 99.9% / 99.8% (the APB fault counter's saturation is not reached), partition 100% / 100% | sign-off `coverage` in CI |
| mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20; the survivor (bit 1 of the fill unit's drain count inverted on its decrement) still reaches 0 after four cycles, so no output differs, which the tool did not prove | sign-off `mutants` |
| mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 with the partition's own bench, 26 of 30 / 17 of 20 by the top's bench alone, which binds at a release | sign-off `mutants`, `iotlb_port_mutants_02` |
| hold buffers, partition / top | 8% / 10% of cell area | 4.84% / 6.87% (8,939 cells), own checks on the routed databases | `iotlb_port_route_05`, `bagot_iotlb_route_25` |
| clk_core insertion and skew | 600 ps / 100 ps | routed, flat at SS: flops 511.6 to 687.9 ps (176.3 ps apart, with the SRAMs too), SRAMs 33.3 to 117.3 ps ahead of their registers | `bagot_iotlb_route_25` |
| port clock insertion and skew | 350 ps / 80 ps | flat at SS: mean 327.4 to 327.7 ps, skew 11.4 ps | `bagot_iotlb_route_25` |
| SLVT share | at most 35% | 0.1% in the routed partition, none in the routed top | `iotlb_port_route_05`, `bagot_iotlb_route_25` |
| static IR drop | 2% per rail, 0.5% of it in the partition | 0.43% in the partition; 1.385% on VDD (9.7 mV) and 1.242% on VSS at the top against its 1.5% (sign-off, ideal supplies at the M9 pins) | `iotlb_port_route_01`, `bagot_iotlb_route_24` |
| DRC / LVS of the top | clean | router 0 violations, the kit's deck finds nothing beyond stock-block rules, LVS passes (sign-off) | `bagot_iotlb_route_24` |

Building and testing
--------------------

The test command is `make ci`. It needs the machine's OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog and the `signoff`
command, which is the project's sign-off and is required. It runs the locked-limits check, the
bench and coverage at both levels, the top's mutants, the four-state simulation, the
shared-cache hit latency probe, the partition's flow through global placement with its
floorplan, scan and constraint checks and early sign-off, and the top's synthesis with early
sign-off.

| command | what it does |
|---|---|
| `make ci` | the landing check above |
| `make bench` | `signoff` function checks of both levels on the RTL |
| `make hit-latency` | the shared-cache hit latency judged at the partitions' core pins, and its bad input |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`, outside CI) |
| `make port-place`, `make port-route`, `make port-views` | the partition to placement, to GDS, and its abstract views |
| `make top-synth`, `make top-place`, `make top-route` | the top level |
| `make port-check-failures` | every own floorplan and scan check on its bad case |
| `make top-cts`, `make top-grt` | the top's clock trees and global routing |
| `make port-eco`, `make top-eco` | the ECO after the detailed route (extraction, repair, and a route of the changed nets, or at the top of every net from its guides), which `port-route` and `top-route` include; it keeps the router's database when its own result is worse |
| `make port-hold-share`, `make port-slvt-share`, `make top-hold-share`, `make top-slvt-share` | hold-buffer and SLVT shares of each routed level (own checks) |
| `make top-route-image` | the layout picture of the routed top |
| `make signoff` | every level to GDS, the full sign-off of both, and the own scripts |
| `make flat-timing`, `make clock-report` | flat timing and clock trees across the partitions (own scripts) |
| `make handoff`, `make handoff-check-failures` | the hand-off views of both levels read back in `sta`, and the read-back's bad inputs |
| `scripts/xcheck_sim.sh`, `scripts/scan_flush.sh` | four-state simulation and scan flush, each with `--self-test` |

`build/` holds every result and is not committed. Stages rerun when the content of their
inputs changes. Own checks are held to `signoff/pending` by `scripts/own_check`, as the
`signoff` command holds its own items.

Documents
---------

- `doc/specification.rst`: the design, its units and pipeline, clocks, resets, floorplan and
  budgets.
- `doc/interface.rst`: ports, transfers, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run that covers each case.
- `doc/integration.rst`: what chip integration must provide.
- `model/protocol/FINDINGS.md`: what the protocol models check and found.
- `runs/`: the run table `runs.csv` and a record of each run that decided something.

