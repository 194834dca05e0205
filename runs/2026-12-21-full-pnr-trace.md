# Full device with the trace unit

`make fpga-synth`, `make fpga-pack`, `make fpga-pnr` and `make fpga-bit` were
run on commit 8f521e8, which holds the core's trace unit (merged from the
core branch) and the shell's SDRAM side. The committed seed 1 was placed and
routed in 45 minutes 53 seconds, and seeds 2 and 3 afterwards side by side.
Seed 4 was not run.

## Utilization

Yosys counts 30,823 LUT4, 9,742 CCU2C, 82 TRELLIS_DPR16X4, 32,747 flops,
102 DP16KD and 68 MULT18X18D. After packing nextpnr reports the following.

    TRELLIS_IO:     116/    365    31%
    DCCA:             5/     56     8%
    DP16KD:         102/    208    49%
    MULT18X18D:      68/    156    43%
    IOLOGIC:        103/    224    45%
    SIOLOGIC:         9/    141     6%
    TRELLIS_FF:   32504/  83640    38%
    TRELLIS_COMB: 55155/  83640    65%

The five global nets are core_clk, sdram_clock, host_clk, osc_clk and
sdram_clock_shifted, so the trace unit added no clock. The trace FIFOs take
6 of the 102 blocks. Every SDRAM pin is in an I/O cell flop (56 IOLOGIC of
the trace unit, and the ODDRX1F for sdram_clk), and the pin check found 116
port bits without error.

## Clocks

The routed frequencies against those of seed 1 at d06aae3
(runs/2026-12-21-full-pnr-read-path.md, run E) are given below, in MHz.

| Clock | Target | d06aae3, seed 1 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| core_clk | 50 | 63.88 | 61.69 | 61.95 | 61.33 |
| host_clk | 100 | 133.40 | 112.47 | 127.40 | 113.10 |
| sdram_clock | 133.33 | 139.74 | 151.45 | 137.04 | 144.38 |
| osc_clk | 25 | 339.33 | 270.20 | 300.66 | 321.34 |

nextpnr reported no hold violation on any of the three seeds. The worst SDRAM-clock path is no longer
the pin reset (README item 17) but the FIFO pop into the controller's request
queue, six LUTs with 4.77 ns of routing:

    clk-to-q  0.40  0.40 Source trace.request_sync.meta_..._TRELLIS_FF_Q.Q
    ...
       logic  0.18  3.91 Source trace.controller.queue_pop_LUT4_Z.F
    ...
       setup  0.00  6.60 Source trace.controller.queue[0]_TRELLIS_FF_Q_41.DI
    1.84 ns logic, 4.77 ns routing

On seed 2 the same pop path reached the queue's enable with 5.46 ns of
routing (7.30 ns in all), which leaves 0.20 ns. The pop is the next thing to
shorten if the SDRAM clock is to keep a wider margin on the full device.

The host clock on seed 1 lost 21 MHz in the bridge's packet parser
(bridge.stream, 8.89 ns with 6.70 ns of routing), which the trace unit does
not touch. The larger netlist moved its placement. It still passes with
1.11 ns to spare.

## Crossings

`tools/crossing_check.py` passed on the three seeds with 174 arcs in 26
groups, every one into a synchronizer. The 13 trace groups run from 0.76 to
1.21 ns on seed 1 (55 arcs of the snapshot among them) and up to 1.95 ns on
seeds 2 and 3, against bounds of 7.5 and 10 ns.

## Not checked

Seed 4, the hold margins (nextpnr does not print them) and the SDRAM
interface budget, which nextpnr does not time, were not checked. The
bitstream packed to 1.43 MB with ecppack and was not loaded on a board.

## Four seeds at a04f1f0

The merged design (a04f1f0, whose RTL and constraints are unchanged up to
b5d08e6) adds the trace unit's register and marker rules of the review and
the top-level testbench. It was synthesized by `make fpga-pack` and placed
and routed on seeds 1 and 2 by `make fpga-seeds`, which then ran two seeds
at a time. Seeds 3 and 4 were run by hand at the same time with the same
nextpnr command on a copy of the same netlist, and the crossing check and
`tools/pnr_summary.py` were run on all four. Each seed took about 9 minutes
of placement and 26 minutes of routing (router1 1,541 s on seed 1). The
placement of seed 1 is in 2026-12-21-full-pnr-trace.png.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 66.01 | 64.09 | 64.42 | 63.88 |
| host_clk | 100 | 119.47 | 113.22 | 121.91 | 111.22 |
| sdram_clock | 133.33 | 135.72 | 151.47 | 161.26 | 134.28 |
| osc_clk | 25 | 315.76 | 314.37 | 332.23 | 335.35 |

    seed-1: PASS ... seed-4: PASS
      hold: no violation reported
      crossings: PASS
    4 passed, 0 failed

After packing, seed 1 uses 55,086 TRELLIS_COMB (65%), 32,505 TRELLIS_FF,
102 DP16KD, 68 MULT18X18D and 116 TRELLIS_IO. The crossing check found 174
arcs in 26 groups on every seed, the longest 6.90 to 7.43 ns from the reset
pin (bound 10 ns) and 1.68 to 1.91 ns between clock domains. The trigger
pin's synchronizer is now kept and timed (4.56 ns on seed 1).

The worst core path on seeds 1 and 4 runs from the request slice to a lane's
box hand-off, 15.15 and 15.65 ns with 12.4 to 12.9 ns of routing. The worst
SDRAM path on seed 4 is still the FIFO pop into the controller's request
queue, seven LUTs with 5.61 ns of routing, which leaves 0.05 ns:

    clk-to-q  0.40  0.40 Source trace.request_sync.meta_..._TRELLIS_FF_Q.Q
       logic  0.18  2.79 Source trace.controller.issue_LUT4_Z_A_LUT4_A.F
       logic  0.18  4.52 Source trace.controller.queue_pop_LUT4_Z.F
       setup  0.00  7.45 Source trace.controller.queue[0]_TRELLIS_FF_Q_18.CE
    1.84 ns logic, 5.61 ns routing

Every clock is met on all four seeds, but the SDRAM clock keeps 0.05 and
0.13 ns on seeds 4 and 1. The queue pop waits on the same cycle's command
decision, and taking the pop off that decision is the next change if the
SDRAM clock is to keep a wider margin. The hold margins, which nextpnr does
not print, and the SDRAM interface budget, which it does not time, were not
checked.
