# Core pose rate runs

The full-length rate runs streamed the two workloads of the specification,
section 10.2 (24-voxel cubes, axis-aligned and in uniformly random
orientation, collision-free among allocated bricks), into vcc_core alone with
the FPGA wrappers and the DP16KD model. The map of 1,728 bricks was loaded
through the request port, and poses were then offered as fast as req_ready
allowed with rsp_ready held high. Every response was checked against the
model's Checker. The scene, seed and box draw are those of `vcc_model rates`,
so the first 4,000 boxes of each workload are the model's own. The RTL was at
commit 46b1249 and the testbench at 304186e. The run was `make rate-run`
with 20,000 poses a workload and took about 17 minutes.

## Results

The rates below are taken in steady state, between the 32nd and the 8th-last
pose response, so the map load, the queue fill and the drain are left out.
Lane cycles a box is four lanes times the window's cycles over the boxes
retired in it. Bank figures come from a probe bound into vcc_core, because
the trace unit is not built and its records cannot be read at the ports.

| Workload          | Poses  | Words a box | Slices a box | Poses/s | Lane cycles a box | Banks granted | Conflicts | Result |
|-------------------|--------|-------------|--------------|---------|-------------------|---------------|-----------|--------|
| Axis-aligned      | 20,000 | 402.1       | 402.1        | 101,214 | 247.0             | 81.3%         | 40.2%     | PASS   |
| Random rotation   | 20,000 | 505.6       | 653.3        | 59,659  | 419.0             | 59.7%         | 16.6%     | PASS   |
| Worst orientation | 300    | 577.8       | 582.8        | 69,813  | 358.3             | 78.3%         | 35.9%     | not judged |
| Worst box         | 300    | 672.0       | 672.0        | 51,760  | 483.0             | 69.6%         | 37.4%     | not judged |

No response was wrong in any run. The worst orientation is the one of
section 10.2 (176.5 degrees about (-0.382, 0.924, -0.015)) at placements drawn
as in the model's search, and the worst box is its 672-word placement repeated
in all eight boxes of every pose. Neither is covered by the rate target.

## Rerun with the shared transform

`make rate-run` was run again on commit 45c62af, after the transform came to
share its datapath across axes (reject 19 cycles after the box instead of 15,
coefficients after 69 instead of 68). The build took about a minute and the
run 12 minutes. The two workloads gave the same figures as above, 101,214 and
59,659 poses a second, so the longer transform latency stays hidden behind
the previous box. The worst orientation moved from
69,813 to 69,887 poses a second (357.9 lane cycles a box), and the worst box
stayed at 51,760. No response was wrong.

## What sets the rate

Both workloads are set by the span evaluator, not by the banks. For rotated
boxes the evaluator spends 78% of lane cycles on slice pairs, which is the
653 slices a box at two a cycle. The rest goes to the first-row stages
between bricks (7.7%), waiting for the walker's bricks (9.0%) and opening a
new box (4.5%). A full window slot held a pair in only 0.5% of lane cycles.

    random rotation: 20000 poses, model 505.6 words and 653.3 slices a box
      evaluator  pairs 78.3%, window full 0.5%, brick stages 7.7%, new box 4.5%, no brick 9.0%, no box 0.0%
      front end  transform 99.6%, coefficients held 83.4%, walker 99.0%, node wait 0.1%, ready with no box 0.1%

Axis-aligned cubes load the banks harder (81% granted, 40% of bank cycles
contested), and window stalls rise to 9.3% of lane cycles, yet the rate is
twice the target. The transform is busy in over 99% of cycles but holds
finished coefficients for most of them, so it is never the limit. The
scheduler left a ready lane without a box in under 0.5% of cycles.

## Simulation speed

The first build ran at about 1 ms a cycle. A profile put almost all the time
in the SECDED decoders, where `word[member(row, 4 * group + slot)]` in a
continuous assignment makes Verilator run the constant function member()
every cycle in all nine decoders. A build with full loop unrolling took 24
minutes, produced 1.2 GB of C++ and ran slower still. The rate build
therefore compiles a copy of the decoder in which the index is bound to a
localparam, which Verilator folds at elaboration. The make rule checks that
exactly this line changed.

| Build                              | Map load (118,571 cycles) | Speed            |
|------------------------------------|---------------------------|------------------|
| Decoder as committed               | about 120 s               | about 1 k cycles/s |
| Decoder index as a localparam      | about 2.4 s               | about 50 k cycles/s |

The same change in the decoder itself would speed up every Verilator run of
the core. It was made at commit c5efeeb, and since then the rate build
compiles the decoder as committed (runs/2026-12-22-rate-top.md).

## Rerun with the trace unit

`make rate-run` was run again on commit c77b8a9, whose scheduler reads the
pose sequence number from the slot memory (one more word for box 0 of every
pose) for the trace unit's sequence trigger and pose marks. The run took 11
minutes 51 seconds on a machine shared with four place-and-route runs.

| Workload          | Before (45c62af) | After (c77b8a9) | Lane cycles a box |
|-------------------|------------------|-----------------|-------------------|
| Axis-aligned      | 101,214          | 101,210         | 247.0             |
| Random rotation   | 59,659           | 59,658          | 419.1             |
| Worst orientation | 69,813           | 69,871          | 358.0             |
| Worst box         | 51,760           | 51,760          | 483.0             |

The extra word costs one cycle per pose, well below one part in a thousand
of the rate, and every response was again checked against the model.

## Checks and what was not run

`make rate-smoke` runs 200 poses of each workload against the same bar of
50,000 poses a second. Before it counts, a run with 1,200 idle cycles planted
after every pose must fail on the bar (it measured 39,038 poses a second), and
a run with one expected sequence number altered must fail on the response
check. Both failed as required.

A 24-pose axis-aligned run of a build with the decoder as committed gave the
same output as the rate build, line for line, including the map load time
(118,571 cycles), the window's 9,487 cycles and every probe counter. The
longer workloads were run on the copy alone. The ASIC wrappers were not
run, and the lockstep run is relied on for their
cycle equality with the FPGA side. The worst orientation was rebuilt from the
three decimals printed for it, and the worst box reproduces its 672 words.
