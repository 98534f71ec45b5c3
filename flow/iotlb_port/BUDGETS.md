# Port budgets and size of iotlb_port

The partition is placed four times against the long edges of the top, in R0 at the north edge
and in MX at the south edge. Its cluster pins (`req_`, `rsp_`, `clk_port`, `rst_port_n` and the
scan pins) are on its north edge, which is always the outer edge, and its core pins (`core_`,
`clk_core`, `rst_core_n`) are on its south edge, facing the crossbar. Like the top's, every
budget below counts from the mean clock arrival at the partition's registers. The clock entry
at the top delays the partition's registers and the data at its pins alike, so it cancels.

## Cluster side

The top allows 400 ps (maximum) and 60 ps (minimum) of input delay and 450 ps and -30 ps of
output delay at its pins. Between a top pin and the partition's pin the top spends one port
buffer and at most 10 um of wire. A BUFx2 driving 5 fF takes 32 ps at SS, so we give the top
40 ps on each side and add it to the maximum budgets. The top's minimum delay is taken as
zero, so the minimum budgets pass through unchanged.

| pins | input max | input min | output max | output min |
|---|---|---|---|---|
| `req_*`, `rsp_*`, scan pins in functional mode | 440 ps | 60 ps | 490 ps | -30 ps |

At 1 GHz with 30 ps of setup uncertainty this leaves the partition 530 ps from a cluster pin
to its first register and 480 ps from its last register to a cluster pin.

## Core side

A lookup starts in cycle 0 at the partition's `core_req_` register, and the return register
of cycle 4 sits at the partition's pins. The partition's share of a path that leaves one of its
registers is the register's clock-to-output (55 ps at SS with the 5% derate), an inverter
(30 ps, because the scan flops have only an inverted output), one output buffer (34 ps) and
up to 30 ps of spread around the mean clock arrival, about 150 ps. Of the
1212.5 ps left after 37.5 ps of uncertainty, the top keeps 1060 ps for arbitration, the route
to the bank and the bank address register. The same split holds for the return register,
whose output reaches the partition's pins within 150 ps. `core_req_ready` and `core_inv_`
come from registers in the crossbar and the fill unit in the centre band, about 100 um away,
and take 250 ps.

| pins | input max | output max | partition keeps |
|---|---|---|---|
| `core_rsp_*` | 150 ps | | 1062.5 ps |
| `core_req_ready`, `core_inv_*` | 250 ps | | 962.5 ps |
| `core_req_*`, `core_inv_ack`, `core_link_up` | | 1060 ps | 152.5 ps |

Both sides of the core boundary are clocked from one balanced tree, so the hold budget is
split at the boundary. Neither side lets its data change before the mean clock arrival
(minimum input and output delay 0 ps), and each side covers the hold time and clock spread of
its own capturing registers.

## Test modes

In shift and capture mode one 100 MHz test clock drives both clock ports. Every data pin gets
the top's half test cycle plus the 40 ps of the top's port strip, 5.04 ns maximum and 0 ps
minimum.

In the top, `clk_core` reaches the partition's pin after the core trunk, which the plan
budgets at 330 ps at SS, while `clk_port` enters beside its pin. The partition alone does not
see that difference, and sign-off takes a source latency only on a whole clock, so the
committed test-mode constraints leave it out. The hold repair after the clock tree must
therefore run a capture-mode session that adds it as a late source latency on the `clk_core`
pin, with the early latency left at 0. Hold checks from the port tree into the core tree then
see the top's difference, and no check gets easier. At the typical and fast corners the entry scales with the kit's clock buffer
delay (BUFx12 LVT chains take 0.73 and 0.57 times their SS delay), giving 240 ps and 190 ps.
Flat timing of the top confirms the result.

## Core size

The core is sized for 58% utilization on the placed design with its scan flops, counted as
cells and taps over the core. We take the synthesized area, add the scan swap, and correct
for what placement adds (taps, port buffers, repair) and removes (synthesis buffers) as the
previous placement of the same netlist showed.

| item | area |
|---|---|
| synthesized cells (22,495 cells, 3,937 flops) | 2,973 um2 |
| scan swap, 0.0729 um2 for each flop | +287 um2 |
| taps, port buffers and repair, less removed buffers | -9 um2 |
| placed design | 3,251 um2 |

3,251 um2 at 58% needs 5,605 um2 of core. The outline in use, 1,474 sites by 263 rows or
79.596 by 71.01 um (5,652 um2, the plan's aspect ratio of 1.12), was sized the same way from
the previous RTL version (3,278 um2 placed), and this netlist places in it at 57.5%. The die adds 0.54 um
at the sides and four rows (1.08 um) at the north and south edges, 80.676 by 73.17 um. The RTL
area moved by up to 8% between versions during this work, so the outline is sized again from
the frozen RTL, and the top's floorplan takes the new outline.
