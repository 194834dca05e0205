# Lane out of context at 75 MHz

One vcc_lane was synthesized with the FPGA wrappers (`make lane-ooc`, Yosys 0.69
with read_slang, `synth_ecp5 -nowidelut`) and placed and routed alone with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 75`). The target is a third above the 50 MHz core
clock. Four versions were run before the lane passed with margin on two seeds.

## Ready chain from the window to the brick queue

The first version failed at 72.84 MHz. The path ran from a registered window
mask through its 64-bit OR, the word stage's clear, the combinational ready
chain of all six evaluator stages, the queue's pop and read issue, and into
the queue's occupancy counter.

```
Info:   clk-to-q  0.40  0.40 Source u_span.word_mask_TRELLIS_FF_Q_65.Q
Info:      setup  0.00  13.73 Source u_queue.u_sram.array.a_en_..._TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 72.84 MHz (FAIL at 75.00 MHz)
```

The base stage now refills only when it starts a cycle empty. A brick stays
one to four cycles in the slice-pair stage, so the base stage is full again in
time and the chain ends at the pair stage. In the same step the walker began
to register node data before examining them, because the node store delivers
them straight from its decoder, and the transform shares one rounding adder
per multiplier. The lane then passed at 78.96 MHz, with the mask OR still in
front of the enables of the pair stage (12.66 ns, 2.45 ns of it the enable
net).

## Mask OR off the enables

The row bounds are now registered as column limits (0 to 8 per slab and
row) in a stage of their own, the masks are formed from them in the next
stage, and each word's nonzero flag is registered with its mask. The window's
ready chain then starts from registered flags. Seeds 1 and 2 passed at 85.48
and 82.15 MHz. The critical path moved to the transform, from the rotation
registers through the absolute values and the slab-mode compare into the
coefficient adders (12.54 ns on seed 1 after the clamp fix below).

## Transform paths

The clamp constants of the evaluator were corrected between these runs (a
functional fix found by the random test, timing-neutral), which gave 79.75
and 87.63 MHz. The magnitudes of the rotation entries are now registered with
the record and the slab mode, the magnitude sum and r_j in the transform's
first step.

The runs are compared in the following table. TRELLIS_COMB counts LUT4 cells
and the two halves of each CCU2C.

| Version | Change | Seed 1 MHz | Seed 2 MHz | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | first full lane | 72.84 (fail) | not run | 12,004 | 6,346 |
| 2 | base refill, node register, shared rounding | 78.96 | not run | 11,798 | 6,243 |
| 3 | row-bound stage | 85.48 | 82.15 | 12,648 | 7,218 |
| 3a | clamp fix | 79.75 | 87.63 | 12,662 | 7,218 |
| 4 | transform magnitudes registered | 91.18 | 89.39 | 12,698 | 7,446 |
| 5 | transform datapath shared across axes and slabs | 89.25 | 92.00 | 10,146 | 6,651 |

The last critical path runs in the walker, from the level register through
the pending-child select, the sibling count and the child index into
node_addr (10.97 ns on seed 1).

```
Info:   clk-to-q  0.40  0.40 Source u_walker.level_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  10.97 Source u_walker.node_addr_TRELLIS_FF_Q_11.DI
Info: Max frequency for clock 'clk': 91.18 MHz (PASS at 75.00 MHz)
```

## Shared transform datapath

Version 5 forms the transform one world axis or one slab at a time. One
multiplier takes the inverse-pitch products and a second the bounding-box
and gate terms, a column register holds the current slab's rotation column,
and the three dividers start a cycle apart on a shared operand. The integers
are unchanged, and the lane testbench passes with the new latencies (reject
19 cycles after the box, coefficients after 69). It was run with `make
lane-ooc LANE_SEEDS="1 2"` on commit 45c62af, where the column selects are
written as case statements for Icarus.

| Figure | Version 4 | Version 5 |
|---|---|---|
| LUT4 | 5,600 | 4,556 |
| CCU2C | 2,938 | 2,294 |
| LUT equivalent | 11,476 | 9,144 |
| TRELLIS_FF | 7,446 | 6,651 |
| MULT18X18D | 18 | 17 |
| Seed 1, seed 2 | 91.18, 89.39 MHz | 89.25, 92.00 MHz |

The critical path is still the walker's level register into node_addr
(11.20 ns on seed 1). The full device went from 75% to 64% of its logic
cells with this change (runs/2026-12-21-full-pnr-floorplan.md).

## Resources

The budget of the plan is about 8,000 LUTs per lane (6,000 for the
transform and rasterizer, 2,000 for the walker), 4 EBRs and 20 multipliers.
Version 4 used 18 MULT18X18D (nine for culling, six for the evaluator's row
bases, three shared by the transform steps) and version 5 uses 17, two of
them for the transform. Both use 2 DP16KD for the 64 x 36 brick queue,
because a true dual-port DP16KD is at most 18 bits wide. Version 4 has 5,600
LUT4 and 2,938 CCU2C cells, or 11,476 LUT equivalents, and 7,446
flip-flops, so LUT use is about 40% above the estimate. Version 5 has 9,144
LUT equivalents, about 14% above. A run of
version 1 with the hierarchy kept gave the split below (LUT equivalent is
LUT4 plus two per CCU2C).

| Unit | LUT4 | CCU2C | LUT equivalent | FF |
|---|---|---|---|---|
| Span evaluator | 1949 | 1570 | 5089 | 1729 |
| Transform | 2024 | 939 | 3902 | 2091 |
| Dividers (3) | 183 | 60 | 303 | 174 |
| Culling | 288 | 219 | 726 | 534 |
| Walker | 518 | 52 | 622 | 1203 |
| Queue, window, top | 219 | 18 | 255 | 753 |

The evaluator's 84 row adders of 24 bits and its limit logic are the bulk,
and they follow from two words a cycle with all eight rows in parallel.

## Not checked

The out-of-context run sees the lane's inputs as ideal, so it does not time
the gather read path into the accumulators, nor the node store's data into
the walker. Both belong to the full-device run. The LUT estimate is not met.
Only seeds 1 and 2 were run.
