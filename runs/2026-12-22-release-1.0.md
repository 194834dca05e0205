# Release 1.0

Release 1.0 is commit 9ec99b5. It holds the SDRAM request queue of four
places, the PLL on host_clk, the host FIFO interface budget, the reset table
and its cases, the trace checks against the real crossbar, the top-level
rate run, the netlist trace case and the third draw of planted faults. Two
fresh clones of 9ec99b5 were made with build/ empty. In one, `.ci/run` ran
with an empty HOME. In the other, `make release-runs` ran every full-size
target side by side, followed by `make fpga-bit` and `make host-budget` on
the four routed seeds. Both clones ran at the same time on one machine of
15 cores, so the run times below are those of a loaded machine.

## 1. Results

The results of each run are given in the following table.

| Run | Result | Figure | Time |
|---|---|---|---|
| `.ci/run` (make test) | pass | 4059 passed, 0 failed | 19 min 7 s |
| `make fpga-seeds`, seeds 1 to 4 | pass | every clock met on the four seeds, no hold violation, crossings pass | 46 min |
| `make fpga-bit` | pass | 1,429,823 bytes from seed 1 | 5 s |
| `make host-budget HOST_SEEDS="1 2 3 4"` | pass | least margins 0.88 ns setup, 1.24 ns hold (inputs) | seconds |
| `make rate-run` | pass | 101,210 and 59,658 poses/s, no wrong response | 15 min |
| `make rate-top` | pass | 101,186 and 59,677 poses/s at the ports, planted slow host and wrong result caught | 7 min |
| `make tb-long` | fail in the combined run, pass alone | 3 of 3 alone, a capture of 16,799,390 records with TRACE_DROPPED 0 and the capture FIFO at most 6 of 512 places | not timed |
| `make tb-coverage` | pass | 96.68% (2,269 of 2,347 lines), 46 cases | 4 min |
| `make tb-netlist` | pass | smoke case and netlist trace case on seed 1 | 22 min |
| `make model` | pass | 628,912, 111,228 and 23,574,686 states, planted faults caught | 5 min |
| `make lane-fault` | pass | four planted lane faults, each fails | 3 min |
| `make sdram-ooc`, seeds 1 to 4 | pass | 191.42, 185.94, 185.01 and 183.49 MHz against 177.78 | 3 min |

In the combined run, tb-long and rate-top both built the shared top-level
testbench at the same time, and the compiler found the other's precompiled
header half written:

    cc1plus: error: one or more PCH files were found, but they were invalid
    <command-line>: fatal error: Vtb_top__pch.h.fast: No such file or directory

rate-top's build finished and its runs passed. `make tb-long` was then run
alone in the same clone, on the testbench that rate-top had built, and
passed. `make release-runs` now builds the shared testbench before the runs
start (b82a52d).

`make release-runs` was then run once more, on a fresh clone of 4d0838a on
an idle machine. That commit differs from 9ec99b5 only in documents and in
that order. Every run passed (63 passed, 0 failed, and fpga-bit), tb-long
among them, in 46 minutes 17 seconds. The four seeds gave the same clock
figures as in section 2, to the last digit.

| Run | Time at 4d0838a |
|---|---|
| `make fpga-seeds` | 44 min 56 s |
| `make rate-run` | 12 min |
| `make rate-top` | 4 min |
| `make tb-long` | 7 min 25 s |
| `make tb-coverage` | 2 min 15 s |
| `make tb-netlist` | 18 min |
| `make model` | 3 min |
| `make lane-fault` | 1 min 28 s |
| `make sdram-ooc` | 1 min 27 s |

## 2. Place and route

Synthesis gives 31,045 LUT4, 9,746 CCU2C, 32,845 flops, 102 DP16KD and 68
MULT18X18D. After packing nextpnr reports the following on seed 1.

    TRELLIS_IO:     116/    365    31%
    DCCA:             7/     56    12%
    DP16KD:         102/    208    49%
    MULT18X18D:      68/    156    43%
    EHXPLLL:          3/      4    75%
    IOLOGIC:        103/    224    45%
    TRELLIS_FF:   32602/  83640    38%
    TRELLIS_COMB: 55389/  83640    66%

The routed clock frequencies are given in the following table, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 63.34 | 61.43 | 64.66 | 62.59 |
| host_clock | 100 | 121.07 | 115.15 | 106.20 | 120.06 |
| host_pin_clock | 100 | 198.41 | 192.05 | 203.96 | 202.59 |
| sdram_clock | 133.33 | 164.18 | 172.68 | 174.22 | 175.90 |
| osc_clk | 25 | 292.57 | 335.35 | 329.82 | 312.40 |

The SDRAM clock keeps at least 1.41 ns on every seed, against 0.05 ns on
seed 4 of a04f1f0, and is above 140 MHz on all four. Its worst paths are
the command timers into a counter's clock enable and the per-place row
compare:

    worst path of sdram_clock: 5.79 ns, 7 logic levels
      from trace.controller.open_rows_TRELLIS_FF_Q_35.Q
           at rtl/fpga/dunbar_sdram.sv:365.3, drives trace.controller.open_rows
      to   trace.controller.row_match_TRELLIS_FF_Q.DI
           at rtl/fpga/dunbar_sdram.sv:337.5, drives trace.controller.row_match

The core clock keeps 3.7 to 4.5 ns of its 20 ns, less than the third kept
in the unit runs. Its worst paths run from a request word to the result
FIFO and from a lane's bank error bit into the span evaluator:

    worst path of core_clk: 16.28 ns, 14 logic levels
      from core.g_lane[2].u_lane.g_slot[1].g_bank[1].u_bits.err_TRELLIS_FF_Q.Q
           at rtl/core/lane/vcc_lane_bank_bits.sv:21.3, drives core.g_lane[2].u_lane.err_bits
      to   core.g_lane[2].u_lane.u_span.pair_end_TRELLIS_FF_Q_1.LSR
           at rtl/core/lane/vcc_lane_span.sv:250.3, drives core.g_lane[2].u_lane.u_span.pair_end

The host clock with its PLL falls to 106.20 MHz on seed 3, in the packet
parser's flush index (9.42 ns, 10 levels). nextpnr reported no hold
violation on any seed, and its log does not print the margin.

The crossing check found 178 arcs in 29 groups on each seed, every one into
a synchronizer and within its bound. The longest is 6.78 ns from the reset
pin and 2.09 ns between clock domains. It also found 175 synchronizer first
flops, each driving one input only.

![Placement of seed 1](2026-12-22-release-1.0.png)

The picture shows seed 1 (`tools/placement_png.py`): lanes 0 to 3 in red,
green, blue and yellow, the gather and node store logic in black, other
logic in grey, EBRs in blue, multipliers in dark red and I/O in green.

## 3. Not run

`make core-trace-wrap`, `make gather-ooc`, `make lane-ooc`, the bridge out of
context, `make tb-netlist-planted` and `make tb-netlist-planted-trace` were
not part of the release run. The top-level cases ran on seeds 1 to 10 only,
and the netlist cases on seed 1. make test took 19 minutes on the loaded
machine and 17 minutes 7 seconds on an idle one, at 274e1bf.
