# Full place and route with a floorplan

The whole design, with four lanes, the gather crossbar, eight banks and the
node store, was placed and routed on the LFE5U-85F-8BG554C for the first
time. `make fpga-synth` and the four seeds of `make fpga-seeds` (the rule
of mk/fpga.mk, `--placer static --pre-place constraints/floorplan.py`,
router1) were run on commit 85cf2c4 with Yosys 0.69 (read_slang,
`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1, in a build folder of
their own. Every seed routed, with 1,176 to 1,232 s in the router, and met
all four clocks. ecppack packed seed 1 into a 1.38 MB bitstream. The same
flow was run on commit 5240c5b and on the RTL of commit 3c7ce73, before the
lane's accumulator change, and those figures are given for comparison.

## 1. What changed since the congestion run

The last full run (runs/2026-12-21-full-pnr-congestion.md, commit 3ca33c9)
did not route. The first three changes below came before the first routed
run. The third decided it, and the fourth widened the core clock's margin.
Router1 was not tried on the floorplan without the smaller transform.

| Change | Effect |
|---|---|
| The lane transform shares its adders across axes (commit 62461d5) | logic cells from 62,896 (75%) to 53,493 (64%) |
| constraints/floorplan.py fixes the 64 bank blocks, the 16 node store blocks and each lane's multipliers and queue blocks (156 blocks) | router2 fell from a stall near 13,600 overused wires to about 500 |
| router1 in place of router2 on the floorplanned placement | routed in 1,127 to 1,191 s |
| One sticky hit and error bit per bank in each lane's accumulator (commit 85cf2c4) | core clock from 54.07 to 55.48 MHz up to 54.77 to 57.09 MHz |

The floorplan puts the banks in two columns, even banks on the left (x 31)
and odd banks on the right (x 93), one pair on each EBR row (22, 46, 70,
82), with the node store in the middle of row 46. Each lane has a quarter
of the die, with its multipliers and queue blocks near the middle of its
quarter. The lane logic is not constrained to its quarter, because in an
earlier attempt region constraints made the static placer's legalisation
run for more than 45 minutes.

## 2. Runs that did not route

The table below lists the runs made by hand on the netlist of commit 3c7ce73
while the floorplan was chosen. Runs 1 to 7 were stopped once their overuse
had risen for many passes. The centre layout puts all eight banks side by
side on rows 46 and 70.

| Run | Floorplan | Placer | Router | Fewest overused wires | Then |
|---|---|---|---|---|---|
| 1 | none | static | router2 | 5,361 at pass 13 | 6,251 at pass 17 |
| 2 | none | static | router2, alternate weights | 7,950 at pass 21 | stopped |
| 3 | centre | static | router2 | 700 at pass 25 | 2,593 at pass 53 |
| 4 | two columns | heap | router2 | 7,695 at pass 15 | 8,321 at pass 18 |
| 5 | two columns, seed 1 | static | router2 | 487 at pass 39 | 3,807 at pass 71 |
| 6 | two columns, seed 2 | static | router2 | 679 at pass 26 | 2,248 at pass 50 |
| 7 | two columns, seed 3 | static | router2 | 614 at pass 36 | 3,451 at pass 67 |
| 8 | two columns, seed 1 | static | router2, alternate weights | 169 at pass 737 | 253 at pass 748, stopped after run 12 routed |
| 9 | two columns, seed 2 | static | router2, alternate weights | 2,762 at pass 63 | stopped after run 12 routed |
| 10 | two columns, seed 3 | static | router2, alternate weights | 2,769 at pass 46 | stopped after run 12 routed |
| 11 | centre | static | router2, alternate weights | 2,890 at pass 48 | stopped after run 12 routed |

Router2's congestion map of run 5 (`--router2-heatmap`) put most of the
overuse in lane 2's quarter, between bank rows 46 and 70. A wire-density
estimate made by hand from the same placement (each net's bounding box
spread over its tiles) agrees. About three quarters of the demand in its
hottest 8 x 8 tiles comes from the lane's own nets, most of them in the span
evaluator, culling and transform around its 17 multipliers on row 58, and
about a fifth from the crossbar (window masks and bank decode). The
placement of run 5 was then routed with router1 alone (run 12, placed with
`--no-route` and read back), which finished in 1,212 s. The rule in
mk/fpga.mk was changed to router1, and the four seeds below were run
through it.

## 3. Utilization

The table below gives the packed design of seed 1. The other seeds have the
same counts.

| Resource | Used | Available | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 53,592 | 83,640 | 64% |
| Flip-flops | 30,581 | 83,640 | 37% |
| Distributed RAM (TRELLIS_RAMW) | 82 | 10,455 | 1% |
| DP16KD | 96 | 208 | 46% |
| MULT18X18D | 68 | 156 | 43% |
| I/O pins | 116 | 365 | 31% |
| I/O logic (IOLOGIC, SIOLOGIC) | 112 | 365 | 31% |
| PLLs | 2 | 4 | 50% |

Synthesis gave 29,848 LUT4, 9,508 CCU2C, 30,760 TRELLIS_FF and 82
TRELLIS_DPR16X4. The 96 blocks are 64 for the banks, 16 for the node store,
8 for the lane queues, 4 for the scheduler's pose memory and 4 for the two
bridge FIFOs.

## 4. Timing

The achieved frequency of each clock is given in the table below, as
reported after routing and summed up by tools/pnr_summary.py as `make
fpga-seeds` prints it.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 MHz | 57.09 | 55.98 | 55.08 | 54.77 |
| host_clk | 100.00 MHz | 125.60 | 115.46 | 126.29 | 127.19 |
| sdram_clock | 133.33 MHz | 176.83 | 174.13 | 162.58 | 188.71 |
| osc_clk | 25.00 MHz | 396.83 | 383.58 | 376.79 | 392.46 |

The core clock of the earlier commits is compared in the table below.

| Commit | Accumulator | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 3c7ce73 (RTL) | one flag per slot | 53.83 | 53.35 | 55.70 | 54.73 |
| 5240c5b | one flag per slot | 55.48 | 55.16 | 54.07 | 54.64 |
| 85cf2c4 | one bit per bank and slot | 57.09 | 55.98 | 55.08 | 54.77 |

On every seed the core's critical path is the one-cycle gather read path,
from a bank's DP16KD output (4.26 ns without the output register) through
the SECDED decoder's error class and the bank's error flag into a lane's
accumulator bit. Of its 11 to 15 LUT levels all but one are now in the
bank, and the bank and the lane lie far apart, so 11.1 to 11.4 ns of the
17.5 to 18.3 ns is routing. Seed 1:

```
Info:   clk-to-q  4.26  4.26 Source core.u_gather.g_bank[0].unit.memory.array.g_row[0].g_column[0].tile.ebr.DOB8
Info:    routing  1.02  7.59 Net core.u_gather.g_bank[0].unit.decode.syndrome_LUT4_Z_3_D[3] (28,23) -> (32,20)
Info:    routing  1.00 13.10 Net core.u_gather.g_bank[0].unit.err_LUT4_Z_D[1] (32,23) -> (37,29)
Info:    routing  1.48 14.76 Net core.bank_err[0] (37,29) -> (61,33)
Info:    routing  2.10 17.05 Net core.g_lane[0].u_lane.u_walker.slot_..._B[3] (61,33) -> (65,61)
Info:      setup  0.00 17.52 Source core.g_lane[1].u_lane.u_walker.slot_..._TRELLIS_FF_CE.CE
Info: Max frequency for clock               '$glbnet$core_clk': 57.09 MHz (PASS at 50.00 MHz)
```

The endpoint's name is derived by synthesis. Its source location is the
per-bank accumulator bit of vcc_lane.sv on every seed. The placer puts the
bits next to their lane rather than next to their bank, so the route across
the die stays on the path. The host clock's worst path runs into the packet
parser's flush counter (7.86 to 8.66 ns). The SDRAM clock's worst path is
the release of its reset synchronizer into the I/O flops along the right
edge (5.30 to 6.15 ns). After placement, before routing, nextpnr
estimated the SDRAM clock below 133 MHz on several of the hand runs (117.83
to 130.19 MHz), so that estimate is not a guide for this path.

nextpnr prints the worst path of each pair of domains. These are reset
releases and synchronizer inputs, between 1.15 and 2.79 ns routed on the
four seeds, below every receiving period. The reset button's input path to
its synchronizer is 4.36 to 5.00 ns. The skew of the gray-coded pointer
bits, bounded at 10 ns in the specification's crossings section, was not
read from the reports.

## 5. Placement

The picture below is seed 1. Lane logic is drawn in red (lane 0), green (1),
blue (2) and yellow (3), the gather and node store logic in black, the rest
in grey, EBRs in blue and multipliers in red on their rows, and I/O in
green. Row 0 is at the top, so lanes 0 and 1 take the upper half. The bank
decoders sit next to their block columns, and the scheduler and bridge take
the middle and the left edge.

![Placement of seed 1](2026-12-21-full-pnr-floorplan.png)

## 6. Not checked

Hold time is not checked, because nextpnr-ecp5 0.11.1 does not report it.
(This was wrong. nextpnr-ecp5 0.11.1 analyses hold and prints only the
paths that fail, and these logs have none. make timing-probes shows a
violation being reported.)
The core clock's margin is 2.48 ns on seed 1 and 1.74 ns on seed 4, the
worst, against a 20 ns period. That is well below the third that the unit
runs keep, and it is spent in the gather read path. The floorplan was
chosen from the runs above and not searched further, and router1 was not
tried on the centre layout. The bitstream was packed but has not been
loaded into a device.
