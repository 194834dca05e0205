# Full place and route with a floorplan

The whole design, with four lanes, the gather crossbar, eight banks and the
node store, was placed and routed on the LFE5U-85F-8BG554C for the first
time. `make fpga-synth` and the four seeds of `make fpga-seeds` (the rule
of mk/fpga.mk, `--placer static --pre-place constraints/floorplan.py`,
router1) were run on commit 5240c5b with Yosys 0.69 (read_slang,
`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1. Every seed routed, with
1,127 to 1,191 s in the router, and met all four clocks. `make fpga-bit`
packed seed 1 into a 1.37 MB bitstream. The same flow on the RTL of commit
3c7ce73, before the transform's selects were rewritten for Icarus, gave
core clocks of 53.35 to 55.70 MHz on the same four seeds.

## 1. What changed since the congestion run

The last full run (runs/2026-12-21-full-pnr-congestion.md, commit 3ca33c9)
did not route. Three things changed, and each was needed.

| Change | Effect |
|---|---|
| The lane transform shares its adders across axes (commit 62461d5) | logic cells from 62,896 (75%) to 53,493 (64%) |
| constraints/floorplan.py fixes the 64 bank blocks, the 16 node store blocks and each lane's multipliers and queue blocks (156 blocks) | router2 fell from a stall near 13,600 overused wires to about 500 |
| router1 in place of router2 on the floorplanned placement | routed in 1,127 to 1,191 s |

The floorplan puts the banks in two columns, even banks on the left (x 31)
and odd banks on the right (x 93), one pair on each EBR row (22, 46, 70,
82), with the node store in the middle of row 46. Each lane has a quarter
of the die, with its multipliers and queue blocks near the middle of its
quarter. The lane logic is not constrained to its quarter, because regions
made the static placer's legalisation run for more than 45 minutes.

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
| Logic cells (TRELLIS_COMB) | 53,493 | 83,640 | 64% |
| Flip-flops | 30,461 | 83,640 | 36% |
| Distributed RAM (TRELLIS_RAMW) | 82 | 10,455 | 1% |
| DP16KD | 96 | 208 | 46% |
| MULT18X18D | 68 | 156 | 43% |
| I/O pins | 116 | 365 | 31% |
| I/O logic (IOLOGIC, SIOLOGIC) | 112 | 365 | 31% |
| PLLs | 2 | 4 | 50% |

Synthesis gave 29,739 LUT4, 9,516 CCU2C, 30,640 TRELLIS_FF and 82
TRELLIS_DPR16X4. The 96 blocks are 64 for the banks, 16 for the node store,
8 for the lane queues, 4 for the scheduler's pose memory and 4 for the two
bridge FIFOs.

## 4. Timing

The achieved frequency of each clock is given in the table below, as
reported after routing and summed up by tools/pnr_summary.py as `make
fpga-seeds` prints it.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.00 MHz | 55.48 | 55.16 | 54.07 | 54.64 |
| host_clk | 100.00 MHz | 119.27 | 131.16 | 121.79 | 110.24 |
| sdram_clock | 133.33 MHz | 189.50 | 165.15 | 183.32 | 174.86 |
| osc_clk | 25.00 MHz | 360.23 | 351.62 | 350.51 | 420.52 |

On every seed the core's critical path is the one-cycle gather read path,
from a bank's DP16KD output (4.26 ns without the output register) through
the SECDED decoder and the bank's result flags into a lane's box
accumulator, 14 to 16 LUT levels. On seeds 1 to 3 it ends in the error
flag. The bank and the lane's accumulator
are far apart, and 11.1 to 11.7 ns of the 18.0 to 18.5 ns is routing.
Seed 1:

```
Info:   clk-to-q  4.26  4.26 Source core.u_gather.g_bank[2].unit.memory.array.g_row[0].g_column[1].tile.ebr.DOB8
Info:    routing  1.09  7.77 Net core.u_gather.g_bank[2].unit.decode.syndrome_LUT4_Z_5_D[3] (29,47) -> (36,48)
Info:    routing  0.92 13.52 Net core.u_gather.g_bank[2].unit.err_LUT4_Z_D[1] (36,51) -> (42,51)
Info:    routing  2.01 15.72 Net core.bank_err[2] (42,51) -> (63,57)
Info:      setup  0.00 18.02 Source core.g_lane[3].u_lane.u_walker.slot_LUT4_B_1_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: Max frequency for clock               '$glbnet$core_clk': 55.48 MHz (PASS at 50.00 MHz)
```

The endpoint's name is derived by synthesis. Its source location is the box
accumulator of vcc_lane.sv on every seed. The host clock's worst path runs
into the packet parser's flush counter (7.62 to 9.07 ns). The SDRAM clock's
worst path is the release of its reset synchronizer into the I/O flops along
the right edge (5.28 to 6.05 ns). After placement, before routing, nextpnr
estimated the SDRAM clock below 133 MHz on several of the hand runs (117.83
to 130.19 MHz), so that estimate is not a guide for this path.

nextpnr prints the worst path of each pair of domains. These are reset
releases and synchronizer inputs, between 1.30 and 2.33 ns routed on the
four seeds, below every receiving period. The reset button's input path to
its synchronizer is 5.09 to 5.49 ns. The skew of the gray-coded pointer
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
The core clock's margin is 1.98 ns on seed 1 and 1.51 ns on seed 3, the
worst, against a 20 ns period. That is well below the third that the unit
runs keep, and it is spent in the gather read path. The floorplan was
chosen from the runs above and not searched further, and router1 was not
tried on the centre layout. The bitstream was packed but has not been
loaded into a device.
