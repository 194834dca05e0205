# Pose rate at the top-level ports, and the SECDED index

The two workloads of the specification, section 10.2, were streamed through
the whole FPGA design, from the bridge chip model on the host pins to the
results written back into it. The rate cases of the top-level testbench
(`rate_top_axis` and `rate_top_random`, run by `make rate-top`) start the
design as every top-level case does, load the rate scene of 1,728 bricks
through the link, queue all poses at once and leave the pace to the host's
USB service. The SDRAM chip model sits on the memory pins and the trace unit
is idle. Every response is checked against the model's Checker, and every
pose must be answered exactly once. The run was made on commit 0b67c84 with
5,000 poses a workload, seed 1, whose clocks are offset and drift as in the
CI cases.

## Host

The host serves both directions of the bridge chip in USB-sized bursts. The
settings are given in the following table.

| Setting                          | Value                                   |
|----------------------------------|-----------------------------------------|
| Burst                            | 128 host cycles (one 512-byte packet)   |
| Gap between bursts               | 300 to 1,500 host cycles, uniform       |
| Service gap                      | the last 125 us of every 1 ms           |
| Receive buffer of the chip       | 256 words                               |
| Transmit buffer of the chip      | 16 words                                |
| Mean throughput a direction      | about 44 MB/s                           |

A burst moves a word in each cycle in which the buffer allows it, and
nothing moves in a service gap. The receive buffer runs dry in the service
gaps and whenever the bridge reads faster than the host delivers, so RXF_N
rises. The transmit buffer fills in the service gaps, so TXE_N rises and the
result queue backs up behind it.

## Results

The rate at the ports is the pose count over the time from the first pose
word read by the FPGA (RD_N with RXF_N low) to the last result word written
(WR_N with TXE_N low), as the chip model sees them at its clock edges. The
steady state leaves out the first 31 and the last 8 results. The results are
given in the following table.

| Workload        | Poses | Words a box | First in to last out | Poses/s at the ports | Steady state | RXF_N toggles | TXE_N toggles | Result |
|-----------------|-------|-------------|----------------------|----------------------|--------------|---------------|---------------|--------|
| Axis-aligned    | 5,000 | 402.1       | 49.414 ms            | 101,186              | 101,202      | 2,202         | 106           | PASS   |
| Random rotation | 5,000 | 505.5       | 83.784 ms            | 59,677               | 59,679       | 1,026         | 166           | PASS   |

```
  random rotation: 5000 poses, model 505.5 words a box
  ports: first pose word in at 3.109 ms, last result word out at 86.893 ms, 83.784 ms
  pose rate at the ports 59677 poses/s (bar 50000), steady state 59679 poses/s between results 32 and 4992
  flags: RXF_N toggled 1026 times, TXE_N 166, 410000 words read by the FPGA, 15000 written, 166 writes refused with TXE_N high
PASS rate_top_random (pose rate at the ports, random rotation) seed 1, 87002 us simulated in 218.2 s, 6736 responses checked
```

Both workloads reach the rate that vcc_core reaches alone (next section), so
the link, the speed bridges and the 125 us service gaps cost nothing that
shows. The pose queue covers each gap, as section 10.6 of the specification
works out. Each rise of TXE_N caught two writes in flight (104 and 166 in
all), which the bridge wrote again, and no result was lost or repeated.

## Core rate run

`make rate-run` was run again on the same commit, with 20,000 poses a
workload. The figures are given in the following table.

| Workload          | Before (c77b8a9) | After (0b67c84) | Lane cycles a box |
|-------------------|------------------|-----------------|-------------------|
| Axis-aligned      | 101,210          | 101,210         | 247.0             |
| Random rotation   | 59,658           | 59,658          | 419.1             |
| Worst orientation | 69,871           | 69,871          | 358.0             |
| Worst box         | 51,760           | 51,760          | 483.0             |

Every figure is unchanged and no response was wrong. The run took 10
minutes 46 seconds. The workload draw moved from the rate testbench into the
model library, so that both runs share it, and the boxes are the same as
before.

## SECDED index

The simulation-speed section of runs/2026-12-21-rate-runs.md describes a
modified copy of the decoder compiled by the rate build. That copy was
removed at commit c5efeeb, when the decoder itself came to bind the bit
index to a localparam, which Verilator folds at elaboration. No RTL change
was needed here. What had not been shown is that the change kept the logic,
and this was checked in three ways.

First, `make secded-equiv` (now in `make test`) proves the committed decoder
equal to a plain reference decoder (tb/gather/secded_reference.sv) for both
codes. Yosys builds a miter of the two with undefined values as free inputs,
and ABC's `&cec` proves it. A copy with one syndrome bit taken from the
neighbouring stored bit must be found different first.

```
build/gather/secded/committed/miter72: i/o =   73/    1  lat =    0  and =   2430  lev = 58
build/gather/secded/committed/miter36: i/o =   36/    1  lat =    0  and =   1045  lev = 35
Networks are NOT EQUIVALENT.  Time =     0.00 sec       (planted copy, both codes)
PASS secded-equiv: both codes of the decoder equal the reference
```

Second, the decoder as it stood before c5efeeb (the same file with
`word[member(row, 4 * group + slot)]` in place of the localparam) was proved
equal to the committed one by the same miter, by hand, for both codes.

Third, `make gather-ooc` was run on both forms, the default seed each. The
two synthesized slices are the same netlist once source locations are
removed, so the read path is unchanged. The figures are given in the
following table.

| Slice                    | LUT4  | Flops | DP16KD | Fmax (MHz) | Path (ns) | LUT levels | Routing (ns) |
|--------------------------|-------|-------|--------|------------|-----------|------------|--------------|
| Index as a function call | 4,457 | 3,483 | 64     | 69.15      | 14.46     | 10         | 8.40         |
| Index as a localparam    | 4,457 | 3,483 | 64     | 69.15      | 14.46     | 10         | 8.40         |

The simulation speed of the two forms is given in the following table, for
the rate build and a 24-pose axis-aligned run. The output of the two runs was
the same line for line.

| Decoder                  | Build  | Map load and 24 poses |
|--------------------------|--------|-----------------------|
| Index as a function call | 201 s  | 171 s                 |
| Index as a localparam    | 59 s   | 2.5 s                 |

## Checks and what was not run

Before the rate cases count, `make rate-top` runs a planted slow host (gaps
of 4,000 to 6,000 cycles from the end of the map load), which must fail on
the bar and measured 26,555 poses/s, and a planted wrong expectation for the
fourth pose, which must fail on the response check. Both failed as required.
The whole target took 3 minutes 57 seconds on a shared machine, the two
5,000-pose cases running side by side in 131 s and 218 s.

`make test` on the same commit ended with `3952 passed, 0 failed`, with
gather-test (34), core-test (384), tb-lockstep and the new secded-equiv among
them. It took 23 minutes 14 seconds with four checks side by side
(`CI_PARALLEL=4`, where CI uses six) on a machine shared with other runs, so
the time does not stand for that of CI. secded-equiv took 38 s of one slot
and ran beside the planted faults (895 s), which end the run.

Only seed 1 was run, and only the FPGA wrapper set. The host pattern is an
assumed one and has not been compared with a measured USB host. The trace
unit made no capture during the rate runs, so SDRAM traffic under full pose
load is not covered. Out of context, the gather read path still misses
75 MHz on the default seed (69.15 MHz), as before. Only that seed was run.
