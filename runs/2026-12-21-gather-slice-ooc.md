# Gather slice out of context at 75 MHz

The gather read path was timed as one slice (`make gather-ooc`): the lane
windows as registers, the eight bank arbiters and crossbar, the eight banks
of 2048x72 in 64 DP16KD blocks with their SECDED decoders, and four lane
accumulators. It was synthesized with Yosys 0.69 (read_slang,
`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 75`, one thread, default seed). Six versions were run. None reaches
75 MHz. The best reaches 67.49 MHz, which is 14.82 ns against the 20 ns of
the 50 MHz core clock.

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

The path of run 6 is the EBR clock-to-out (4.26 ns), nine LUT levels in the
bank (two syndrome levels, one merged with the half decode, the error class,
the mask test and a three-level OR into which the error class enters) and one
in the accumulator. Routing is 59% of it, 0.7 to 1.2 ns a hop, and the hop
from bank 7 to its accumulator bit still spans 18 columns.

## Not met and not checked

75 MHz is not met, and the target stands. The remaining levels are the ones
that a 72-bit correction needs with four-input LUTs: three for the syndrome,
one for the column match, one for the masked bit, three for the 64-bit OR and
one for the uncorrectable term. What is left to try is placing the
accumulator bits beside their banks in a way that the placer can legalise,
and a layout with each bank in one EBR row. Only the default seed was run.
The full device flattens the hierarchy, so this floorplan does not yet apply
there, and the full-device timing of the gather path is not part of this
record.
