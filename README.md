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

<img src="runs/bagot_iotlb_route_21.png" width="480" alt="routed top">

The picture is the detailed route of the frozen RTL's top in run `bagot_iotlb_route_21`, before
the ECO: partitions at the north and south edges, the two banks' SRAMs between them, standard
cells in the centre band and the east strip, and the pass-through's wires across the die on M6.

**Status.** The design is not signed off. The RTL is frozen at commit 9b686a3, with the
outlines given in the specification (section RTL freeze), which the locked limits hold as
die-area goals: the partition's core is 79.596 x 71.01 um and the top's 435.24 x 217.62 um. The
partition is routed to GDS by `make` from an empty build folder and its full sign-off gives
SIGNOFF PASS (runs `iotlb_port_route_02` and `iotlb_port_route_03`, repeated in
`bagot_iotlb_route_16`, `iotlb_port_route_04` and `bagot_iotlb_route_21`). With the tree
builder's double-spacing rule taken off the clock nets, the top's detailed router converges to
0 violations in 7 rounds and 33 min at 14 threads (`bagot_iotlb_route_21`; route_16 needed
2 h 11 min and left 4). The top's sign-off on that route, run without the ECO, passes
equivalence with the synthesized netlist and with the RTL, gate-level simulation, power
(157.5 mW at TT), IR drop (1.39% on VDD), LVS, routing and DRC, and fails on setup (-171.4 ps
at SS), hold (-48.0 ps at FF inside clk_core, -131.5 ps at SS on the cluster inputs counted from
the ideal edge), clock skew and slew, and 717 slew violations. The clk_core tree still spreads
its flops over 181 ps at SS (487 to 668 ps). The ECO repairs these to -11.6 ps of
setup and +5.0 ps of hold, but its detailed router then rips up as much as a full route and the
nets that it routes again come back long (-807.7 ps of setup after extraction), so `make
top-route` does not yet give a better top than the router's own database, and no top has been
signed off with the ECO.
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
| partition setup / hold slack, all modes and corners | 0 | +12.8 ps / +6.7 ps (sign-off) | `iotlb_port_route_02`, `iotlb_port_route_04` |
| top setup / hold slack, all modes and corners | 0 | -171.4 ps setup at SS, -48.0 ps hold at FF inside clk_core, -131.5 ps at SS on the cluster inputs from the ideal edge (sign-off, routed, before the ECO); flat -171.4 ps, -48.0 ps in func and -100.8 ps in shift and capture at FF | `bagot_iotlb_route_21` |
| top placed WNS, clk_core | -62 ps | -9.8 ps at placement density 0.38 (+1.3 ps at 0.45) | `bagot_iotlb_place_10`, `bagot_iotlb_place_08` |
| top setup / hold at global route | 0 | -35.3 ps at SS / -12.1 ps at FF with the closing full route (-107.6 / -71.3 ps in `bagot_iotlb_route_16`) | `bagot_iotlb_route_18` |
| top setup / hold routed, before the ECO | 0 | -171.4 ps at SS (343 endpoints) / -48.0 ps at FF (174), 717 slew violations (OpenRCX); the ECO's repair reached -11.6 ps / +5.0 ps before its route | `bagot_iotlb_route_21` |
| scan chains | at most 300 flops | partition 183 to 261, top 69 to 255; all 104 flush | `bagot_iotlb_place_04` |
| RTL line and branch coverage | 90% | top 99.9% / 99.8% (the APB fault counter's saturation is not reached), partition 100% / 100% | sign-off `coverage` in CI |
| mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20; the survivor (bit 1 of the fill unit's drain count inverted on its decrement) still reaches 0 after four cycles, so no output differs, which the tool did not prove | sign-off `mutants` |
| mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 with the partition's own bench, 26 of 30 / 17 of 20 by the top's bench alone, which binds at a release | sign-off `mutants`, `iotlb_port_mutants_02` |
| hold buffers, partition / top | 8% / 10% of cell area | 4.84% routed (own check on the final database) / 5.53% routed (7,456 cells, frozen RTL, before the ECO) | `iotlb_port_route_05`, `bagot_iotlb_route_21` |
| clk_core insertion and skew | 600 ps / 100 ps | frozen RTL, routed, flat at SS: flops 487 to 668 ps (181 ps apart), SRAMs 56 to 110 ps ahead of their registers, 182 ps with SRAMs; 135 ps at FF | `bagot_iotlb_route_21` |
| port clock insertion and skew | 350 ps / 80 ps | flat at SS: mean 327.4 to 327.9 ps, skew 11.4 ps (10.2 ps at FF) on the frozen RTL | `bagot_iotlb_route_21` |
| SLVT share | at most 35% | 0.1% in the routed partition, none in the routed top | `iotlb_port_route_05`, `bagot_iotlb_route_21` |
| static IR drop | 2% per rail, 0.5% of it in the partition | 0.43% in the partition; 1.39% (VDD, 9.75 mV) and 1.24% (VSS) at the top against its 1.5% (sign-off, ideal supplies at the M9 pins, frozen RTL, before the ECO) | `iotlb_port_route_01`, `bagot_iotlb_route_21` |
| DRC / LVS of the top | clean | frozen RTL, before the ECO: router 0 violations, the kit's deck finds nothing beyond stock-block rules on 194 of 968 windows, LVS 0 shorts, 0 opens, every n-well tapped | `bagot_iotlb_route_21` |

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
| `make port-eco`, `make top-eco` | the ECO after the detailed route (extraction, repair, incremental route), which `port-route` and `top-route` include; it keeps the router's database when its own result is worse |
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

