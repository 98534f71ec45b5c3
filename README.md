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

<img src="runs/bagot_iotlb_placed.png" width="480" alt="placed top">

The picture is the placed top of run `bagot_iotlb_place_06`: partitions at the north and south
edges, the two banks' SRAMs between them, standard cells in the centre band and the east strip.

**Status.** The design is not signed off, and the RTL is not frozen. The partition is routed
to GDS and its full sign-off run gives SIGNOFF PASS (run `iotlb_port_route_01`). No top has
been detail-routed yet, so there is no top GDS or full top sign-off. The scoreboard's and the
miss table's page registers now load from registered enables, which took the top's setup
after the trees and repair from -261 ps to -13.3 ps at SS with placement parasitics (only the
cluster outputs miss, run `bagot_iotlb_cts_03`). With global-route parasitics the top still
misses by 115 to 176 ps (runs `bagot_iotlb_route_04` to `bagot_iotlb_route_06`, the last with
the scoreboard's page select taken from registers at -144 ps), on the paths from the partitions
through the crossbar into the banks, the walk issue and the crossbar's replay registers. Hold
repair at the top stops at its buffer cap with 42 to 68 ps left, on shift paths and on bank 0's
SRAM inputs, whose clock taps lose their lead during the tree stage (run `bagot_iotlb_cts_04`). Detailed
routing of the previous netlist was run again and stopped in its third round (run
`bagot_iotlb_route_03`). The bench passes at both levels with both throughput figures at 1.0.
What is open stands in `signoff/pending` with its figure.

Targets and results
-------------------

Measured figures name the run that gave them (see `runs/`). Placed figures are at the SS corner
with 5% derate and the setup uncertainty, before the clock tree.

| target | specification | measured | run |
|---|---|---|---|
| micro-TLB hits per port clock | 1.0 | 1.0 | bench `test=workload` |
| shared-cache lookups per bank per core cycle | 1.0 | 1.0 | bench `test=workload` |
| shared-cache hit at the partition boundary | 6 core cycles | 6 by design (lookup pipeline); the bench does not measure it | specification, Lookup pipeline |
| pass-through latency | 2 core cycles | 2 | bench `passthru_latency` |
| partition cells | about 22,000 | 22,568 synthesized, 25,242 routed | `iotlb_port_route_01` |
| top cells of its own | about 18,000 (planned size corrected in the specification) | 48,693, 44,403 without buffers | `bagot_iotlb_synth_03` |
| partition utilization | 58% | 57.5% placed, 63.9% routed | `iotlb_port_place_03`, `iotlb_port_route_01` |
| top utilization | 52% | 51.8% placed in 435.2 x 217.6 um | `bagot_iotlb_place_06` |
| partition setup / hold slack, all modes and corners | 0 | +12.8 ps / +6.7 ps (sign-off) | `iotlb_port_route_01` |
| top placed WNS, clk_core | -62 ps | -2.5 ps at density 0.55, -7.8 ps at 0.45 (allocation RTL) | `bagot_iotlb_place_05`, `bagot_iotlb_place_06` |
| scan chains | at most 300 flops | partition 183 to 261, top 69 to 255; all 104 flush | `bagot_iotlb_place_04` |
| RTL line and branch coverage | 90% | top 99.9% / 99.8% (the APB fault counter's saturation is not reached), partition 100% / 100% | sign-off `coverage` in CI |
| mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 29 of 30 (1 proved equivalent) / 19 of 20 (1 proved equivalent) | `bagot_iotlb_mutants_02` |
| mutants caught in the partition, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | sign-off `mutants` |
| hold buffers, partition / top | 8% / 10% of cell area | 4.84% / 4.25% after the tree, repair capped at 8% of the instances with hold still failing (placement estimate) | `iotlb_port_route_01`, `bagot_iotlb_cts_04` |
| clk_core insertion and skew | 600 ps / 100 ps | partition tree 262 ps; top registers 539 ps mean, partitions' registers 536 to 546 ps at SS (placement estimate) | `iotlb_port_route_01`, `bagot_iotlb_cts_03` |
| port clock insertion and skew | 350 ps / 80 ps | 325 ps in the partition, 7 ps more at the top; skew 11 ps | `iotlb_port_route_01` |
| SLVT share | at most 35% | 0.1% in the routed partition | `iotlb_port_route_01` |
| static IR drop | 2% per rail, 0.5% of it in the partition | 0.43% in the partition; top not measured yet | `iotlb_port_route_01` |

Building and testing
--------------------

The test command is `make ci`. It needs the machine's OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with its slang front end, Verilator, Icarus Verilog and the `signoff`
command, which is the project's sign-off and is required. It runs the locked-limits check, the
bench and coverage at both levels, the top's mutants, the four-state simulation, the partition's flow through
global placement with its floorplan, scan and constraint checks and early sign-off, and the
top's synthesis with early sign-off.

| command | what it does |
|---|---|
| `make ci` | the landing check above |
| `make bench` | `signoff` function checks of both levels on the RTL |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`, outside CI) |
| `make port-place`, `make port-route`, `make port-views` | the partition to placement, to GDS, and its abstract views |
| `make top-synth`, `make top-place`, `make top-route` | the top level |
| `make port-check-failures` | every own floorplan and scan check on its bad case |
| `make top-cts`, `make top-grt` | the top's clock trees and global routing |
| `make top-hold-share`, `make top-slvt-share`, `make top-route-image` | own checks and the layout picture of the routed top |
| `make signoff` | every level to GDS, the full sign-off of both, and the own scripts |
| `make flat-timing`, `make clock-report` | flat timing and clock trees across the partitions (own scripts) |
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
