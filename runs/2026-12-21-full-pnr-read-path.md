# Full place and route with the shorter gather read path

The whole design was placed and routed again on the LFE5U-85F-8BG554C after
three changes to the gather read path and two to the FPGA shell. The four
seeds of `make fpga-seeds` (`--placer static --pre-place
constraints/floorplan.py`, router1) were run with Yosys 0.69 (read_slang
`--best-effort-hierarchy`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
on the sources of commit d06aae3. The synthesis came before commit 4770cb7,
which changed only vcc_gather_accum.sv, a module that dunbar_top does not
contain. Every seed routed, with 1,579 to 1,640 s in the router, and met all
four clocks. No hold violation was reported, and the crossing check passed
on every seed. ecppack packed seed 1 into a 1.38 MB bitstream.

## 1. Changes

The table below gives the changes in the order in which they were made.

| Change | Commit |
|---|---|
| SECDED (72,64) weight-five columns with one half all ones, so the error class is one LUT of a parity and a flag from each syndrome half | 2687f18 |
| The error class kept off bank_hit, because the lane already counts bank_err as a hit | e8fac43 |
| Each lane's sticky bits for a bank in a kept module, vcc_lane_bank_bits | 48e327a |
| Synthesis reads the hierarchy, and the floorplan holds each bits module in a region around its bank | d06aae3 |
| The host FIFO's two full compares kept as wires, ahead of the push | bbb8d0f |
| The SDRAM pin registers take their reset from a release stage of their own | bbb8d0f |

The two shell changes followed failures in the runs of section 2. With the
flat netlist of the first two changes, seed 1 failed the host clock at
89.77 MHz, because synthesis had put the late push at the start of a chain
of ten LUTs that compare the write pointer for full. With the region
constraints, the SDRAM clock fell to 137.57 to 143.08 MHz, because one
reset flop near the top of the die drove all 54 SDRAM pin registers.

## 2. Results

The table below gives the achieved frequency of each clock in MHz. Runs A to
D are experiments from a build folder of their own, and run E is the
committed flow.

| Run | Netlist and floorplan | Seed | Core (50) | Host (100) | SDRAM (133.33) | Osc (25) |
|---|---|---|---|---|---|---|
| before | commit 85cf2c4, runs/2026-12-21-full-pnr-floorplan.md | 1 to 4 | 54.77 to 57.09 | 115.46 to 127.19 | 162.58 to 188.71 | 376.79 to 396.83 |
| A | flat, class and bank_hit changes, old floorplan | 1 | 58.13 | 89.77 FAIL | 181.13 | 353.48 |
| A | same | 2 | 61.05 | 102.09 | 176.55 | 347.34 |
| B | hierarchy and bits module, no bits regions | 1 | 62.04 | 120.35 | 184.03 | 382.12 |
| C | hierarchy, bits regions | 1 to 4 | 58.92 to 61.66 | 108.12 to 129.77 | 137.57 to 143.08 | 339.44 to 377.93 |
| E | C with both shell changes (d06aae3) | 1 | 63.88 | 133.40 | 139.74 | 339.33 |
| E | same | 2 | 63.24 | 127.80 | 147.45 | 329.06 |
| E | same | 3 | 61.56 | 122.37 | 148.21 | 346.62 |
| E | same | 4 | 62.85 | 123.32 | 148.46 | 344.47 |

The core clock now has 3.76 to 4.35 ns of margin, where it had 1.74 to
2.48 ns. The regions take about 1.1 ns off the gather read path (16.12 ns
in run B against 15.00 ns in runs C and E on seed 1), so on seeds 1, 3 and
4 the core's worst path is now in lane and responder control. On seed 2
the read path is still the worst, at 15.81 ns.

```
Info:   clk-to-q  4.26  4.26 Source core.u_gather.g_bank[4].unit.memory.array.g_row[0].g_column[2].tile.ebr.DOB3
Info:      setup  0.00 15.81 Source core.g_lane[1].u_lane.g_slot[1].g_bank[4].u_bits.hit_TRELLIS_FF_Q.CE
Info: 5.88 ns logic, 9.93 ns routing
Info: Max frequency for clock               '$glbnet$core_clk': 63.24 MHz (PASS at 50.00 MHz)
```

The worst SDRAM path of seed 1 is still the reset of the pin registers.
The new release stage was placed at the top of the die, so one LUT drives
the pins of banks 2 and 3 from there.

```
Info:   clk-to-q  0.40  0.40 Source cas_flop.rst_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  4.50  7.06 Net cas_flop.rst (92,29) -> (126,89)
Info:      setup  0.10  7.16 Source sdram_we_n$tr_io$IOL.LSR
Info: Max frequency for clock            '$glbnet$sdram_clock': 139.74 MHz (PASS at 133.33 MHz)
```

## 3. Utilization, hold and crossings

The table below gives the packed design of run E. Every seed has the same
counts.

| Resource | Used | Available | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 53,115 | 83,640 | 64% |
| Flip-flops | 30,583 | 83,640 | 37% |
| Distributed RAM (TRELLIS_RAMW) | 82 | 10,455 | 1% |
| DP16KD | 96 | 208 | 46% |
| MULT18X18D | 68 | 156 | 43% |
| I/O | 116 | 365 | 32% |
| PLL (EHXPLLL) | 2 | 4 | 50% |

`tools/pnr_summary.py` found no hold line and no error in any of the four
logs. `tools/crossing_check.py` found 53 crossing arcs in 12 groups on each
seed, every one into a synchronizer. The longest on seed 1 was 2.90 ns from
the reset pin and 1.70 ns between clock domains, against bounds of 7.5 to
20 ns.

![Placement of run E, seed 1](2026-12-21-full-pnr-read-path.png)

Lane logic is drawn in red (lane 0), green (1), blue (2) and yellow (3),
the gather and node store logic in black and the rest in grey. The lanes'
bits modules keep their lane's colour, so each bank's black logic has
specks of all four colours beside it.

## 4. Not met and not checked

The SDRAM clock keeps only 0.34 ns of margin on seed 1, through the reset of
the pin registers, which the SDRAM controller will replace. The gather read
path still misses 75 MHz out of context (runs/2026-12-21-gather-slice-ooc.md).
Runs A and B were made on one or two seeds only. Hold is as nextpnr models
it, with no figure for the margin, because nextpnr prints hold paths only
when they fail.
