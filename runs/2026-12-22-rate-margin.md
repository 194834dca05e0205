# Pose rates with margins at the cap

The rate runs gained four workloads whose margins bring every box to the
cap: 20-voxel cubes with LINK_MARGIN 0x200 (2 voxels) and 16-voxel cubes with
0xFFF, of which the cap leaves 4 voxels, each axis-aligned and in uniformly
random orientation. Box i of a pose stream takes link i mod 8, every link
holds the workload's margin, and each box is drawn collision-free against its
exact inflated box in the rate scene of the specification, section 10.2. The
release workloads of 24-voxel cubes stay as they were, with links zero.

Before its poses, every workload writes LINK_MARGIN0-7 and reads them back,
through the request port of vcc_core in `make rate-run` and through the link
in `make rate-top`. The release workloads write zero. The model's Checker sees
the same writes, and every response is checked against it. A witness pose
follows, in which box n takes link n and is a 16-voxel cube placed near an
occupied voxel, so that its result with the margin written differs from its
result with zero (or with the reset value 0xC00 when the margin written is
zero). The witness therefore hits FF with margins and 00 without, and a lane
or a model that takes zero (or 0xC00) on any link in place of the value
written gives another result. The runs were made on commit 9ba9460,
`make rate-run` with 20,000 poses a workload and `make rate-top` with 5,000
poses a case on seed 1.

## Core rate run

The core figures are given in the following table. Words a box are the
model's for each workload with its margins. Release 1.0 measured 101,210 and
59,658 poses/s, 402.1 and 505.6 words a box in these runs, and 402.2 and 505.1
words a box over the model's first 4,000 boxes (specification, section 10.2).

| Workload                       | Words a box | Slices a box | Poses/s | Release 1.0 | Lane cycles a box | Bank grants | Conflicts | Result     |
|--------------------------------|-------------|--------------|---------|-------------|-------------------|-------------|-----------|------------|
| Axis-aligned, 24 voxels        | 402.1       | 402.1        | 101,210 | 101,210     | 247.0             | 81.3%       | 40.1%     | PASS       |
| Random, 24 voxels              | 505.6       | 653.3        | 59,658  | 59,658      | 419.1             | 59.7%       | 16.5%     | PASS       |
| Axis-aligned, 20 voxels, 0x200 | 401.2       | 401.2        | 101,416 |             | 246.5             | 81.3%       | 40.2%     | PASS       |
| Random, 20 voxels, 0x200       | 504.5       | 651.9        | 59,782  |             | 418.2             | 59.6%       | 16.5%     | PASS       |
| Axis-aligned, 16 voxels, 0xFFF | 401.2       | 401.2        | 101,398 |             | 246.6             | 81.3%       | 40.2%     | PASS       |
| Random, 16 voxels, 0xFFF       | 504.5       | 651.9        | 59,776  |             | 418.2             | 59.6%       | 16.5%     | PASS       |
| Worst orientation              | 577.8       | 582.8        | 69,871  | 69,871      | 358.0             | 78.4%       | 36.2%     | not judged |
| Worst box                      | 672.0       | 672.0        | 51,760  | 51,760      | 483.0             | 69.6%       | 37.4%     | not judged |

No response was wrong. With every margin written to zero, the pose rates,
lane cycles, words and slices of the release workloads and of the worst
cases equal release 1.0's to the last digit, and so does the map load
(118,571 cycles). The run took 21 minutes 30 seconds beside the
other two targets.

    random rotation, 16 voxels, margin 0xFFF: LINK_MARGIN0-7 FFF FFF FFF FFF FFF FFF FFF FFF written and read back, witness pose hits FF as planned
    random rotation, 16 voxels, margin 0xFFF: 20000 poses, model 504.5 words and 651.9 slices a box (largest 623 words)
      steady state       19959 poses in 16694828 cycles, 836.5 cycles a pose
      pose rate          59776 poses/s at 50 MHz (bar 50000)
      lane cycles a box  418.2 (budget 500)

A cube at the cap issues about one word a box fewer than a release cube. The
release cube's record rounds its half extent to q = 3,075, above the cap, so
it is 24.02 voxels a side, while a margin stops at h = 3,072. For the same
reason the reset value 0xC00 adds nothing to the release cubes. The zero
writes matter for smaller boxes, as the witness shows.

## Rate at the ports

The figures at the ports are given in the following table, as first pose
word in to last result word out, with release 1.0's beside them.

| Case               | Words a box | Poses/s at the ports | Steady state | Release 1.0 | Result |
|--------------------|-------------|----------------------|--------------|-------------|--------|
| rate_top_axis      | 402.1       | 101,180              | 101,196      | 101,186     | PASS   |
| rate_top_random    | 505.5       | 59,677               | 59,679       | 59,677      | PASS   |
| rate_top_axis_20   | 401.2       | 101,391              | 101,404      |             | PASS   |
| rate_top_random_20 | 504.4       | 59,813               | 59,818       |             | PASS   |
| rate_top_axis_16   | 401.2       | 101,395              | 101,413      |             | PASS   |
| rate_top_random_16 | 504.4       | 59,805               | 59,809       |             | PASS   |

Each case checked 6,753 responses, 17 more than before (8 writes, 8 reads and
the witness). The margin writes delay the first pose word from 3.109 ms to
3.156 ms, which moves the stream against the host's 1 ms service frames. The
axis-aligned case lost 6 poses/s by this (49.417 ms against 49.414 ms), and the
random case gave the same figure. The target took 6 minutes 33 seconds.

## Planted faults

Each target runs its planted faults before the runs count. The slow host and
the wrong sequence number failed as before (39,038 poses/s in rate-smoke and
26,618 poses/s in rate-top, both below the bar). A planted wrong margin gives
the model alone another value for link 0 after the read-back, zero for
0xFFF and 0xC00 for zero. It failed in both targets, at zero margins and at
the cap, each on bit 0 of the witness pose alone.

    FAIL rate_top_axis_16 (...) first: response 1753 to margin witness: got POSE 10000002 FFFF0000 000100FF, expected POSE 10000002 FFFF0000 000100FE
    check failed: cycle 119125: got 10000002 FFFF0000 00010000, expected 10000002 FFFF0000 00010001

`make rate-smoke` passed in 19 s with the three planted faults and 200 poses
of the two release workloads and of random 16-voxel cubes with 0xFFF
(59,953 poses/s).

## Not covered

Only seed 1 was run at the ports, and only the FPGA wrapper set. Every link
of a workload holds the same margin, so mixed margins across links and link
numbers of 8 and above are left to the top-level cases. The witness catches a
wrong margin on link 0 only as planted, and on the other links by
construction, not by a planted run.
