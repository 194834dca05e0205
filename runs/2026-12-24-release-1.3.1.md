# Release 1.3.1

Release 1.3.1 is commit 59c078c. It mends three defects of release 1.3 in
the core and the bridge, makes the out-of-context recipes judge routed
results only, and adds a four-state run of the FPGA top level. No feature
is added, and VERSION and SHELL_VERSION keep their release 1.3 values.

`make release-runs` ran from a fresh clone of 59c078c with build/ empty and
took 36 minutes 30 seconds. Every run passed except `make model`, which
stopped at once because rumur was not installed on this machine. rumur was
then installed from Debian's packages (v2025.02.02) and `make model` ran
alone in the same clone and passed in 114 seconds. `.ci/run` on a fresh
clone of 59c078c, beside the release run, ended with `4859 passed, 0 failed`
in 17 minutes 42 seconds, and on a fresh clone of 3725a2c, which adds only
this record and README text, with the same count in 12 minutes 5 seconds on
an idle machine.

## 1. Defects mended

| Defect | Cause | Mend | Test that fails on b4fe7d0 |
|---|---|---|---|
| A link loss in the cycle in which the scheduler reads the last word of a box or of a frame left the staging register marked full, so the next frame was applied before its word 3 (origin z) was read and the next pose's box 0 was offered before its sequence number was read | capture_last was registered from the read in the loss's own cycle and set staging_full in the next cycle, in D_IDLE | a read issued in the cycle of the abort is not captured (vcc_scheduler.sv) | make tb-link-sweep |
| TRACE_READ counts with bits 31:16 set were carried out | the bridge and the dispatcher judged only bits 15:0 of the count word | both judge the whole word (dunbar_host_stream.sv, vcc_dispatch.sv) | core-test (tb_core, tb_trace) and the top-level case trace_read_counts |
| STATUS bits 31:24 read 32 too few, modulo 256, once the write pointer had wrapped and the retire pointer had not | the five-bit pointers were widened to eight bits before the subtraction | the difference is taken at the pointers' width | core-test (tb_core, STATUS poses in queue) |

The link sweep runs vcc_core with its real lanes against the bit-exact
model, on both wrapper sets. It drops link_up at each offset from 1 to 348
cycles after a POSE header is taken and from 1 to 43 cycles after a lone
LOAD_BEGIN is taken. After each loss it reloads the map under a new frame,
reads the frame back and checks a pose whose box 0 covers an occupied voxel,
and it checks the next pose's mark record and sequence trigger. With
b4fe7d0's RTL it failed at one offset in every 12, one for each box:

    POSE lost at offset 94, then LOAD_BEGIN: MAP_ORIGIN_Z read 00004000, expected 00000666
    POSE lost at offset 94, then LOAD_BEGIN: checked pose result 00030000, box 0 must hit and box 1 be clear
    POSE lost at offset 94, then POSE: mark records 0B00BC07, expected 0C00BC07
    LOAD_BEGIN lost at offset 10, then LOAD_BEGIN: MAP_ORIGIN_Z read 00000003, expected 00000666
    FAIL link sweep, 45 checks failed in 782 losses

At 59c078c:

    PASS link sweep, 782 losses at offsets 1 to 348 of a pose and 1 to 43 of a barrier, 783 marks and 9155 responses checked in 753927 cycles

The second line of the failing run is a missed collision. The other
counts failed on b4fe7d0 as follows and pass now:

    tb_core: response 40010001 last 0, expected 40020000 last 1 ... FAIL trace read record counts
    tb_core: STATUS f0011601 in group 34 under refusal ... FAIL STATUS poses in queue
    top: response 11 to refused count 0x80000001: got TRACE_READ 40010001 DEADDEAD, expected TRACE_READ 40020000

The dispatcher, responder, trace read engine, map loader and half-rate
request logic were read for the same pattern of a registered read or
capture outliving a link loss, and none was found. A sweep of link losses
over a MAP_BRICK, a MAP_NODES and a LINK_MARGIN0 write, each followed by a
reload and a checked pose, was run once by hand and found no failure. It is
not in the tree.

## 2. Out-of-context recipes and the four-state run

The lane, bridge and SDRAM-side recipes kept a log whatever nextpnr did and
read the last frequency line, which a run cut after placement still holds
as an estimate. They now share one recipe that keeps nextpnr's exit status,
and tools/ooc_timing.py, which requires a log that finished normally and a
report, and reads each clock only after the router's last line. make
ooc-timing-test runs the lane recipe in CI with a stand-in for nextpnr: a
routed log passes, and a log cut after placement with a routing error, a
failed run, a missing clock, a slow route and a report that disagrees with
its log all fail. With b09a30a's recipe the same test failed 7 of 7, and the
cut log passed on its estimate of 75.22 MHz.

The four-state run now covers dunbar_top in Icarus Verilog 13 from
configuration through the start-up reset, traffic and a core lock loss
(runs/2026-12-23-fourstate-top.md). Three constructs that Icarus rejects
were written in forms it takes, and synthesis writes the same netlist as at
b09a30a apart from its source attributes.

## 3. Results

The results of each run are given in the following table, beside release
1.3's (runs/2026-12-23-release-1.3.md).

| Run | Result | Figure | Release 1.3 | Time |
|---|---|---|---|---|
| `make fpga-seeds`, seeds 1 to 4 | pass | every clock 10% above its frequency on the four seeds, no hold violation, crossings and PLL inputs pass | the same | 35 min |
| `make fpga-bit` | pass | 1,474,303 bytes from seed 1 | 1,479,725 bytes | 2 s |
| `make host-budget HOST_SEEDS="1 2 3 4"` | pass, 1.0 ns bar | least margins 1.09 ns setup and 1.03 ns hold (inputs), 4.11 and 2.27 (outputs) | the same | 43 s |
| `make model` (alone, after rumur was installed) | pass | 954,855, 111,228 and 23,574,686 states, six planted faults caught | the same | 114 s |
| `make rate-run` | pass | 101,210 and 59,658 poses/s at zero margins, 101,416 and 59,782 (20 voxels, 0x200), 101,398 and 59,776 (16 voxels, 0xFFF) | the same | 1,235 s |
| `make rate-top` | pass | 101,197 and 59,667 poses/s at the ports; 101,407 and 59,813; 101,395 and 59,805 | the same | 458 s |
| `make host-rate` | pass | window 71: 67,678 axis-aligned and 58,891 random, 57,565 with a link loss, 23,216 with the window of 24; 20 ms reading pause with 71 and 160 in flight | the same | 677 s |
| `make tb-sweep` | pass | hold edges 15 and 16, setup edges 21 and 18, each at the step predicted | the same | 40 s |
| `make tb-memtest-full` | pass | 16,777,216 words, 520.8 MB/s written, 97.7% of the peak | the same | 340 s |
| `make tb-long` | pass | 5 of 5 | the same | 415 s |
| `make tb-trace-load` | pass | 2,000 poses, 895,202 records compared, TRACE_DROPPED 0 | the same | 89 s |
| `make tb-coverage` | pass | 97.01% (2,761 of 2,846 lines), 82 cases | 97.01%, 81 cases | 129 s |
| `make tb-netlist` | pass | smoke case and netlist trace case on seed 1 | the same | 962 s |
| `make lane-fault` | pass | six planted lane faults caught | the same | 79 s |
| `make lane-ooc`, seeds 1 to 3 | pass | 89.42, 93.34 and 85.07 MHz against 75, routed results | the same | 168 s |
| `make fpga-bridge-ooc`, seeds 1 and 2 | pass | host_clk 177.15 and 161.13 MHz, host_pin_clk 346.26 and 384.76, against 133.33, routed results | host_clk 178.44 and 167.79 | 33 s |
| `make sdram-ooc`, seeds 1 to 4 | pass | 182.25, 183.59, 181.79 and 184.98 MHz against 177.78, routed results | the same | 70 s |
| `.ci/run` (make test) | pass | 4859 passed, 0 failed | 4835 passed | 17 min 42 s beside the release run |

The out-of-context figures of release 1.3 were read by the old recipes.
Those of this release come from routed logs and reports, and the lane and
SDRAM-side figures are the same to the hundredth. The bridge lost 1.3 and
6.7 MHz on host_clk to the 32-bit count check.

## 4. Place and route

Synthesis and packing give 57,831 TRELLIS_COMB (69%), 34,780 TRELLIS_FF, 103
DP16KD, 68 MULT18X18D, 3 EHXPLLL and 7 DCCA, against 57,881 TRELLIS_COMB at
release 1.3. The floorplan fixes the same 166 blocks. The host strip keeps
2,655 cells (1,638 LUTs) in columns 2 to 11, and the SDRAM strip 4,566 cells
(2,356 LUTs) in columns 105 to 124, 12 cells more than at release 1.3. The
routed clock frequencies are given in the following table, in MHz, with each
bar (the frequency with 10%) and release 1.3's range.

| Clock | Bar | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.3 |
|---|---|---|---|---|---|---|
| core_clk | 55.00 | 64.28 | 64.72 | 60.68 | 61.18 | 60.12 to 62.85 |
| host_clock | 110.00 | 135.26 | 145.56 | 140.45 | 139.78 | 124.78 to 135.24 |
| host_pin_clock | 110.00 | 339.67 | 361.53 | 305.72 | 354.61 | 336.13 to 382.26 |
| sdram_clock | 146.66 | 154.66 | 148.26 | 169.03 | 166.22 | 146.71 to 162.42 |
| osc_clock | 27.50 | 155.81 | 155.47 | 152.53 | 172.50 | 147.08 to 157.53 |

Every seed reports no hold violation. The crossing check lists 329 arcs in
41 groups on every seed, with 327 synchronizer first flops, each driving
only its second flop. The longest arc runs from the SDRAM side into the
shell's synchronizers in host_clock, 5.63 to 5.87 ns against 10 ns, and the
shell port's request word takes at most 4.77 ns against 7.5 ns. The PLL
input check passes on every seed.

Seed 2 keeps 1.60 MHz over the SDRAM bar. Its worst path is release 1.0's
request queue row compare, as on seed 4 of release 1.3:

    worst path of sdram_clock: 6.75 ns, 8 logic levels
      from trace.controller.place_addresses_TRELLIS_FF_Q_81.Q
      to   trace.controller.row_match_TRELLIS_FF_Q.DI

The core clock's worst paths still run from a lane's bank error bit into
the span evaluator, 15.45 to 16.48 ns in 11 to 13 LUT levels. The
scheduler's added abort term is not among them. The same netlist was routed
on the same four seeds at b09a30a before the release run, with the same
frequencies to the hundredth.

## 5. Not run or not met

The SDRAM read budget still misses 0.75 ns on both sides with the assumed
figures (README known issue 34), the core clock's margin stays below a
third (known issue 1), and the gather read path misses its out-of-context
target (known issue 2). The link sweep holds the lanes idle and the
response port ready at the loss, and no case stops the host clock at the
pins in the cycles it sweeps (known issue 46). The four-state runs are RTL
simulations and say nothing of the netlist (known issue 48). The version
registers were not changed (known issue 47). No board was used.
