# Gather slice out of context at 75 MHz

The gather read path was timed as one slice (`make gather-ooc`): the lane
windows as registers, the eight bank arbiters and crossbar, the eight banks
of 2048x72 in 64 DP16KD blocks with their SECDED decoders, and four lane
accumulators. It was synthesized with Yosys 0.69 (read_slang,
`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 75`, one thread, default seed). Ten versions were run. None reaches
75 MHz. The best, run 10, reaches 70.96 MHz, and run 9, whose RTL is
committed, 69.15 MHz, which is 14.46 ns against the 20 ns of the 50 MHz core
clock.

## Decoder depth

The first version failed at 56.68 MHz. The path left an EBR output, took
twelve LUT levels through the decoder and the accumulator and crossed the die
twice, once from the block to the decoder and once to the accumulator.

```
Info:   clk-to-q  4.26  4.26 Source gather.g_bank[2].memory.array.g_row[0].g_column[6].tile.ebr.DOB5
Info: 6.42 ns logic, 11.22 ns routing
ERROR: Max frequency for clock 'clk': 56.68 MHz (FAIL at 75.00 MHz)
```

The error class was taken from the 64 column matches, and the syndrome trees
shared partial sums between rows, which made them a level deeper. In run 2
the column match became one AND of two shared half decoders and the class a
table over the syndrome. This moved little, because the decoder still sat far
from its blocks and synthesis built the table deep. From run 4 the class is
taken from the same decoded halves, and the first level of every syndrome
tree is kept through synthesis.

## Floorplan

nextpnr-ecp5 takes a Python script before placement. The script fixes each
bank's eight blocks with BEL attributes, four on the EBR row at y 70 and four
on the row at y 82, banks side by side from x 26 to x 98, and constrains
each bank's logic to the rectangle between its blocks. This needs the bank to
keep its hierarchy (`read_slang --best-effort-hierarchy` and a keep_hierarchy
attribute). The decoder then sat beside its blocks (run 3), and the kept
syndrome trees took effect (run 4).

## Accumulator

The accumulator had one flag per box slot, whose enable ORed eight banks and
the clear in three levels, placed in the middle of the banks, 29 columns from
the farthest one. It now keeps one sticky bit per bank and slot, so the
enable of a bit is one LUT of its qualifier, its bank's result, the clear and
the gate enable, and the box result is the OR of the bits after the flops.
Constraining these bits into the bank rectangles left the static placer in
strict legalisation for more than seven minutes, when the run was stopped.
Unconstrained, the bits land near their banks but not beside them.

```
Info:   clk-to-q  4.26  4.26 Source gather.g_bank[7].unit.memory.array.g_row[0].g_column[1].tile.ebr.DOB2
Info:      setup  0.00  14.82 Source g_lane[0].accum.box_hit_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.CE
Info: 6.06 ns logic, 8.76 ns routing
ERROR: Max frequency for clock 'clk': 67.49 MHz (FAIL at 75.00 MHz)
```

## Results

The following table gives each run.

| Run | Change | Fmax (MHz) | Path (ns) | LUT levels | Routing (ns) |
|---|---|---|---|---|---|
| 1 | first version | 56.68 | 17.64 | 12 | 11.22 |
| 2 | shared half decoders, class from a syndrome table, bank hierarchy | 56.19 | 17.80 | 13 | 11.19 |
| 3 | floorplan of blocks and bank logic | 59.77 | 16.73 | 12 | 10.31 |
| 4 | class from the decoded halves, kept syndrome level, accumulator in halves | 63.73 | 15.69 | 11 | 9.45 |
| 5 | accumulator bits constrained beside the banks | stopped | | | |
| 6 | one sticky bit per bank, bits unconstrained | 67.49 | 14.82 | 10 | 8.75 |
| 7 | class from the two syndrome half weights, class kept off bank_hit | 70.73 | 14.14 | 10 | 8.07 |
| 8 | run 7 with every level of the 64-bit OR kept | 66.09 | 15.13 | 11 | 8.89 |
| 9 | run 7 with each bank's accumulator bits in a region around the bank | 69.15 | 14.46 | 10 | 8.40 |
| 10 | run 9 with no kept wires in the decoder | 70.96 | 14.09 | 10 | 8.03 |

The path of run 6 is the EBR clock-to-out (4.26 ns), nine LUT levels in the
bank (two syndrome levels, one merged with the half decode, the error class,
the mask test and a three-level OR into which the error class enters) and one
in the accumulator. Routing is 59% of it, 0.7 to 1.2 ns a hop, and the hop
from bank 7 to its accumulator bit still spans 18 columns.

## Error class

In run 6 the error class still took the longest route, through a table of
the decoded halves and into the last level of the hit OR. The eight
weight-five columns of the (72,64) code were then chosen with one half all
ones (specification section 2.5). A syndrome's class is then a function of
the weights of its two halves, which is one LUT of a parity and a flag from
each half. The bank's hit no longer carries the class either, because the
lane already counts bank_err as a hit. Run 7 gained 3.2 MHz and moved the
critical path to the hit OR.

```
Info:   clk-to-q  4.26  4.26 Source gather.g_bank[0].unit.memory.array.g_row[0].g_column[2].tile.ebr.DOB0
Info: 6.06 ns logic, 8.07 ns routing
ERROR: Max frequency for clock 'clk': 70.73 MHz (FAIL at 75.00 MHz)
```

Synthesis still builds the half decode in two levels and the 64-bit OR in
four. Run 8 kept every level of the OR as a named wire, and the path grew a
level, because ABC maps the pieces between kept wires as separate cones with
slack to spare and recovers area in them. Run 8 was reverted.

## Accumulator bits beside the banks

From run 9 each lane's hit and error bits for a bank are one kept module
(vcc_lane_bank_bits, shared with the lane), so the floorplan can hold them
in a region around their bank, two columns wider and five rows taller than
the bank's blocks. Legalisation finished at once, unlike run 5, whose
regions were the narrow bank rectangles. The hop into the bit fell to
0.8 ns, but the bank's own hops grew on this placement and the path stayed
at ten levels. Run 10 dropped every kept wire in the decoder. ABC then built
the syndrome in four levels and the OR in three, again ten levels in all.
Runs 9 and 10 are within the spread of one seed of run 7, and the committed
RTL is that of run 9.

## Not met and not checked

75 MHz is not met, and the target stands. A 72-bit correction needs eight
levels of four-input LUTs in the bank: three for the syndrome, one for the
column match, one for the masked bit and three for the 64-bit OR. Synthesis
builds nine, and the accumulator adds one. What is left to try is holding
synthesis to eight levels without cutting its cones and a layout with each
bank in one EBR row. Only the default seed was run. The full-device timing of the gather path is in
runs/2026-12-21-full-pnr-read-path.md.
