# Release 1.1

Release 1.1 is commit 4de16b2. It adds the per-link safety inflation margin
to the rasterizers: eight LINK_MARGIN registers at 0x018 to 0x01F, reset to
0xC00, a margin bound to each box when its record enters the pose queue,
and each half extent inflated to max(q, min(q + m, 3,072)) in the lane
transform (specification, sections 3.1, 6.1 and 9.3). It also holds the
capture under full pose load, cases for the interface outcomes of
doc/interface.rst section 5 that had none, the link model's margin write and
four planted faults in the new logic. Two fresh clones of 4de16b2 were made
with build/ empty. In one, `.ci/run` ran with an empty HOME. In the other,
`make release-runs` ran every full-size target side by side, followed by
`make fpga-bit` and `make host-budget` on the four routed seeds. Both clones
ran at the same time on one machine of 15 cores, so the run times below are
those of a loaded machine.

## 1. Results

The results of each run are given in the following table, beside release
1.0's (runs/2026-12-22-release-1.0.md).

| Run | Result | Figure | Release 1.0 | Time |
|---|---|---|---|---|
| `.ci/run` (make test) | pass | 4366 passed, 0 failed | 4059 passed | 21 min 23 s |
| `make fpga-seeds`, seeds 1 to 4 | pass | every clock met on the four seeds, no hold violation, crossings pass | the same | 61 min |
| `make fpga-bit` | pass | 1,436,765 bytes from seed 1 | 1,429,823 bytes | 4 s |
| `make host-budget HOST_SEEDS="1 2 3 4"` | pass | least margins 0.88 ns setup and 1.24 ns hold (inputs), RXF_N and TXE_N loop 3.15 ns | the same, loop 2.55 ns | 85 s |
| `make rate-run` | pass | 101,210 and 59,658 poses/s at zero margins; 101,416 and 59,782 with 20-voxel cubes and 2-voxel margins; 101,398 and 59,776 with 16-voxel cubes and 0xFFF; no wrong response | 101,210 and 59,658 | not timed |
| `make rate-top` | pass | 101,197 and 59,667 poses/s at the ports at zero margins; 101,407 and 59,813 (20 voxels, 0x200); 101,395 and 59,805 (16 voxels, 0xFFF); planted slow host, wrong result and wrong model margin caught | 101,186 and 59,677 | not timed |
| `make tb-long` | pass | 3 of 3, a capture of 16,799,390 records with 46,666 refreshes, TRACE_DROPPED 0, capture FIFO at most 4 of 512 places | 16,799,390 records, at most 6 places | not timed |
| `make tb-trace-load` | pass | 2,000 poses at 101,074 poses/s at the ports, trigger at pose 1,000, every record compared, TRACE_DROPPED 0; planted record and TRACE_DROPPED faults caught | not run | not timed |
| `make tb-coverage` | pass | 96.73% (2,308 of 2,386 lines), 66 cases | 96.68%, 46 cases | not timed |
| `make tb-netlist` | pass | smoke case and netlist trace case on seed 1 | pass | not timed |
| `make model` | fail in the combined run, pass alone | 939,981, 111,228 and 23,574,686 states in 142 s alone, five planted faults caught | 628,912 link states, three planted faults | 142 s alone |
| `make lane-fault` | pass | six planted lane faults, each fails, margin-cap (N3) among them | four | not timed |
| `make lane-ooc`, seeds 1 to 3 | pass | 89.42, 93.34 and 85.07 MHz against 75 | 89.25 and 92.00 (45c62af) | not timed |
| `make fpga-bridge-ooc`, seeds 1 and 2 | pass | host_clk 164.37 and 166.61 MHz against 133.33 | 167.28 and 169.69 before the host PLL | not timed |
| `make sdram-ooc`, seeds 1 to 4 | pass | 191.42, 185.94, 185.01 and 183.49 MHz against 177.78 | the same | not timed |

In the combined run the trace model passed its limit of 300 s while the four
routes and the simulations ran beside it, and `make model` failed as it
must on a time-out:

    timeout 300 build/model/trace > build/model/trace.log 2>&1
    make[1]: *** [mk/murphi.mk:24: model] Error 124

The model is unchanged since release 1.0, whose combined run it passed. Run
alone in the same clone, `make model` passed in 142 s, the trace model in
128 s. `make release-runs` now runs the protocol models alone before the
others (d27d962).

The rate runs write every margin to zero for the release workloads, and give
the same pose rates, lane cycles and words as release 1.0 to the last digit
in the core run (runs/2026-12-22-rate-margin.md). The port figures moved by
a few poses a second, because the margin writes delay the first pose word
against the host's 1 ms USB service frames.

`make release-runs` ended with 93 passed and 1 failed (model), then
`make fpga-bit` and `make host-budget` passed, in 64 minutes 25 seconds.
`.ci/run` ran beside it and took 21 minutes 23 seconds, the
planted faults being its longest target at 1,138 s.

## 2. Place and route

Synthesis gives 31,392 LUT4, 9,797 CCU2C, 33,081 flops, 102 DP16KD and 68
MULT18X18D, against 31,045, 9,746 and 32,845 at release 1.0. After packing
nextpnr reports the following on seed 1.

    TRELLIS_IO:     116/    365    31%
    DCCA:             7/     56    12%
    DP16KD:         102/    208    49%
    MULT18X18D:      68/    156    43%
    EHXPLLL:          3/      4    75%
    IOLOGIC:        103/    224    45%
    TRELLIS_FF:   32838/  83640    39%
    TRELLIS_COMB: 55876/  83640    66%

The routed clock frequencies are given in the following table, in MHz, with
release 1.0's range in the last column.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 62.33 | 62.83 | 65.46 | 62.39 | 61.43 to 64.66 |
| host_clock | 100 | 103.44 | 104.62 | 127.06 | 110.89 | 106.20 to 121.07 |
| host_pin_clock | 100 | 195.54 | 194.02 | 216.97 | 205.09 | 192.05 to 203.96 |
| sdram_clock | 133.33 | 169.32 | 160.69 | 159.26 | 166.39 | 164.18 to 175.90 |
| osc_clk | 25 | 270.78 | 280.98 | 286.29 | 296.91 | 292.57 to 335.35 |

The same four routes were made at 2e7904f, whose RTL and constraints equal
4de16b2's, before the release run, and gave the same figures to the last
digit.

The core clock keeps 3.96 to 4.72 ns of its 20 ns. The margin adds an adder
and a compare per axis in the lane transform, a register of the largest
margin in the register bus and a select in the dispatcher, and none of them
is on a worst path. The worst core path still runs from the scheduler's
dispatch pointer through the pose memory:

    worst path of core_clk: 16.04 ns, 14 logic levels
      from core.u_scheduler.dispatch_ptr_TRELLIS_FF_Q_1.Q
           at rtl/core/ctrl/vcc_scheduler.sv:192.3, drives core.u_scheduler.u_pose_memory.raddr

The host clock falls to 103.44 MHz on seed 1, 3.4% above its target, in the
packet parser's flush index (9.67 ns, 10 levels, 7.47 ns of it routing). The
path runs from the parser at the left edge to the request FIFO's enable
logic at column 27 and back. The bridge alone reaches 164.37 and 166.61 MHz
out of context, so the loss is placement on the full device.

    worst path of host_clock: 9.67 ns, 10 logic levels
      from bridge.core_up_TRELLIS_FF_Q.Q
           at rtl/fpga/dunbar_host_bridge.sv:79.3, drives bridge.stream.core_up
      to   bridge.stream.flush_index_TRELLIS_FF_Q_1.CE
           at rtl/fpga/dunbar_host_stream.sv:244.3, drives bridge.stream.flush_index

The SDRAM clock keeps at least 1.22 ns (159.26 MHz on seed 3), still above
140 MHz on every seed, with its worst path in the per-place row compare as at
release 1.0. nextpnr reported no hold violation on any seed, and its log
does not print the margin.

The crossing check found 178 arcs in 29 groups on each seed, every one into
a synchronizer and within its bound. The longest is 7.17 ns from the reset
button pin and 2.20 ns between clock domains. It also found 175 synchronizer
first flops, each driving one input only.

![Placement of seed 1](2026-12-22-release-1.1.png)

The picture shows seed 1 (`tools/placement_png.py`): lanes 0 to 3 in red,
green, blue and yellow, the gather and node store logic in black, other
logic in grey, EBRs in blue, multipliers in dark red and I/O in green.

## 3. Not run

`make core-trace-wrap`, `make gather-ooc`, `make tb-netlist-planted` and
`make tb-netlist-planted-trace` were not part of the release run. The
top-level cases ran on seeds 1 to 10 only, the netlist cases and the rate
cases at the ports on seed 1, and the capture under full pose load on the
axis-aligned workload only. The gather read path out of context was not run
again; its RTL is unchanged.
