# Release 1.3

Release 1.3 is commit 3f242b7. It streams the host library through a host
with a round trip of a millisecond and adds the self-tests of a board's
first day, all in the shell and the host software. The bridge checks for
room in its request list only before a header and finishes every packet
that it has started (finding C1). It answers ECHO from a payload ring in one
EBR and the shell register block at 0x100 to 0x11F, which holds
SHELL_VERSION 0x00010003, the lock-loss counts, the link state, the SDRAM
memory test and the run-time trim of the forwarded SDRAM clock's phase. The
library derives its window from the loop (71 poses at 60,000 poses/s) and
gains a streaming form, and dunbar-host gains link-test, memtest, sweep and
shell. The checker core is unchanged and VERSION stays 0x00010001.

`make release-runs` ran from a fresh clone of 3f242b7 with build/ empty and
passed in 77 minutes. The commits after 3f242b7 change only the README and
this record. `.ci/run` ran on a fresh clone of 21876db beside the routes of
section 3 and on a fresh clone of 568e46a, which adds README text to
3f242b7, beside the release run, and on another fresh clone of 568e46a on an idle
machine.

## 1. Results

The results of each run are given in the following table, beside release
1.2's (runs/2026-12-23-release-1.2.md).

| Run | Result | Figure | Release 1.2 | Time |
|---|---|---|---|---|
| `make fpga-seeds`, seeds 1 to 4 | pass | every clock 10% above its frequency on the four seeds, no hold violation, crossings and PLL inputs pass | the same | 71 min |
| `make fpga-bit` | pass | 1,479,725 bytes from seed 1 | 1,438,717 bytes | 4 s |
| `make host-budget HOST_SEEDS="1 2 3 4"` | pass, 1.0 ns bar | least margins 1.09 ns setup and 1.03 ns hold (inputs), 4.11 and 2.27 (outputs) | the same | 72 s |
| `make model` (run alone first) | pass | 954,855, 111,228 and 23,574,686 states, six planted faults caught | the same | 192 s |
| `make rate-run` | pass | 101,210 and 59,658 poses/s at zero margins, 101,416 and 59,782 (20 voxels, 0x200), 101,398 and 59,776 (16 voxels, 0xFFF) | the same | 2,184 s |
| `make rate-top` | pass | 101,197 and 59,667 poses/s at the ports; 101,407 and 59,813; 101,395 and 59,805 | the same | 998 s |
| `make host-rate` | pass | through the library with a 1 ms round trip, window 71: 67,678 poses/s axis-aligned and 58,891 random (68,596 and 59,659 steady), 57,565 with a link loss and 71 poses resent, 23,216 with release 1.2's window of 24; a 20 ms pause in reading with 71 and with 160 poses in flight, no link loss, every result against the model | not built | 1,460 s |
| `make tb-sweep` | pass | passing steps 15 to 32 (early) and 12 to 21 (late) with the assumed part, 16 to 32 and 12 to 18 with the slower part; hold edges 15 and 16 and setup edges 21 and 18, each at the step predicted | not built | 178 s |
| `make tb-memtest-full` | pass | 16,777,216 words, write pass 17,180,062 and read pass 17,161,713 SDRAM cycles, 36,019 refreshes, 520.8 MB/s written, 97.7% of the peak, against the 70% of the rate arithmetic | not built | 728 s |
| `make tb-long` | pass | 5 of 5, 16,799,388 records, TRACE_DROPPED 0, capture FIFO at most 4 of 512 places; sweep_corners and memtest_full again | 3 of 3, 16,799,390 records | 939 s |
| `make tb-trace-load` | pass | 2,000 poses at 101,074 poses/s, 895,202 records compared, TRACE_DROPPED 0 | 895,204 records | 156 s |
| `make tb-coverage` | pass | 97.01% (2,761 of 2,846 lines), 81 cases | 96.94%, 72 cases | 311 s |
| `make tb-netlist` | pass | smoke case and netlist trace case on seed 1 | fail at f9a3d13, pass at 4d8ab83 | 2,148 s |
| `make lane-fault` | pass | six planted lane faults caught | the same | 119 s |
| `make lane-ooc`, seeds 1 to 3 | pass | 89.42, 93.34 and 85.07 MHz against 75 | the same | 632 s |
| `make fpga-bridge-ooc`, seeds 1 and 2 | pass | host_clk 178.44 and 167.79 MHz against 133.33 | 176.37 and 182.15 | 103 s |
| `make sdram-ooc`, seeds 1 to 4 | pass | 182.25, 183.59, 181.79 and 184.98 MHz against 177.78 | 191.42, 185.94, 185.01 and 183.49 | 119 s |
| `.ci/run` (make test) | pass | 4835 passed, 0 failed | 4604 passed | 18 min 55 s idle, 34 min 49 s beside the release run |

The line coverage counts 2,846 lines against 2,418, because the shell block,
the memory test, the ECHO ring and the shell port are new. The bridge alone
lost 14 MHz on seed 2 to the ECHO ring and the held register requests, and
keeps a third above its clock.

## 2. Place and route

Synthesis and packing give 57,881 TRELLIS_COMB (69%), 34,780 TRELLIS_FF, 103
DP16KD, 68 MULT18X18D, 3 EHXPLLL and 7 DCCA on seed 1, against 55,848 and
32,874 with 102 DP16KD at release 1.2. The added block is the ECHO ring. The
routed clock frequencies are given in the following table, in MHz, with
each bar (the frequency with 10%) and release 1.2's range.

| Clock | Bar | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.2 |
|---|---|---|---|---|---|---|
| core_clk | 55.00 | 61.93 | 61.58 | 60.12 | 62.85 | 62.38 to 63.89 |
| host_clock | 110.00 | 133.62 | 132.77 | 135.24 | 124.78 | 135.32 to 150.42 |
| host_pin_clock | 110.00 | 366.03 | 382.26 | 336.13 | 364.43 | 312.21 to 361.53 |
| sdram_clock | 146.66 | 158.08 | 151.72 | 162.42 | 146.71 | 157.78 to 167.56 |
| osc_clock | 27.50 | 150.85 | 155.01 | 157.53 | 147.08 | 232.56 to 247.34 |

Every seed reports no hold violation. The crossing check lists 329 arcs in
41 groups on every seed (181 in 30 at release 1.2), all into synchronizers,
with 327 first flops each driving only its second flop. The new arcs are
those of the shell's two handshakes, its levels and lock counts, and the
trace busy flag. The longest arc now runs from the SDRAM side's state levels
across the die into the shell's synchronizers in host_clock, 5.95 to 6.19 ns
against 10 ns, and the request word of the SDRAM port takes 5.11 ns against
its bound of 7.5 ns (seed 4). The reset button pin's arc is 2.23 to 2.65 ns
(8.47 to 9.06 ns at release 1.2). The PLL input check passes on every seed.

Seed 4 keeps only 0.05 MHz over the SDRAM bar. Its worst path is the request
queue's per-place row compare of release 1.0, not new logic:

    worst path of sdram_clock: 6.82 ns, 8 logic levels
      from trace.controller.place_addresses_TRELLIS_FF_Q_82.Q
      to   trace.controller.row_match_TRELLIS_FF_Q.DI

On seed 1 it is the memory test's register read from the shell port's
address (6.33 ns, 5 levels). The SDRAM strip had to take 4,554 cells from
column 105 (2,346 from column 114 at release 1.2), with the memory test,
the shell port's SDRAM side and the domain's reset release, and the paths
inside it grew longer. The core clock lost about 1 MHz, and host_clock fell
from 135.32 to 150.42 MHz to 124.78 to 135.24 MHz with the wider host strip,
which now holds the shell block's host-clock side.

## 3. Runs that decided the floorplan

Three routes of the merged design came before the release run.

| Route | Seeds | sdram_clock | Worst path |
|---|---|---|---|
| shell block with the memory test, 777b2e7 | 1 | 130.29 | shell port's SDRAM-side request flops beside the bridge at column 18, 4.41 ns across the die into the memory test's decode at column 109 |
| bridge, shell and memory test merged by hand | 1, 2 | 122.46, 119.16 | the shell port's flops at columns 12 to 15 to the memory test's read mux at 107 to 112, 4.6 ns of route and 5 LUT levels |
| 21876db, shell port's SDRAM side in the SDRAM strip | 1 to 4 | 145.75, 149.41, 152.25, 128.92 | the SDRAM domain's reset release flop at the die's centre (50, 50) through a LUT at the right edge into the trace busy synchronizer's preset, 6.69 to 7.76 ns |

The first two led to a registered access on both sides of the shell port
and to the port's SDRAM side joining the SDRAM strip (4bd5d07). The third
led to the SDRAM domain's reset release joining the strip as well (3f242b7),
which took that path to within the strip on every seed of the release run.
Seeds 1 and 2 of 21876db met the core clock at 60.74 and 61.25 MHz and
host_clock at 135.78 and 136.17 MHz.

## 4. Host at the rate and self-tests

The host library's rate run (make host-rate) went through the RTL transport
with 500 us each way and the server's receive buffer of 128 words. Both
release workloads ran 5,000 poses above 50,000 poses/s, and release 1.2's
window of 24 gave 23,216 poses/s, the Little's-law cap that the window was
derived to remove. The run first requires a planted window of 24 and a
wrong result to fail. A pause in reading of 20 ms, longer than
PACKET_TIMEOUT (1 ms), ended with no link loss and every result right, with
71 and with 160 poses in flight. Only the second fills the bridge's list
behind the server's buffer, and a parser with release 1.2's check on every
word lost the link there in a run made by hand.

The sweep on the simulated top found each edge at the step that the budget
of specification section 8.9 predicts, at both corners and for both parts:

    hold edge at the early corner: step 15, 15 predicted
    setup edge at the late corner: step 21, 21 predicted
    hold edge at the early, slower part corner: step 16, 16 predicted
    setup edge at the late, slower part corner: step 18, 18 predicted

The whole-SDRAM memory test wrote 520.8 MB/s, 97.7% of the peak of 533 MB/s,
above the 70% that the requirements' rate arithmetic assumes.

## 5. Not run or not met

The SDRAM read budget still cannot keep 0.75 ns on both sides with the
assumed figures (README known issue 34). The simulated sweep takes its
figures from the same table as the budget, so it checks the arithmetic and
the phase trim, not the figures. No board was used, so the phase step's
polarity and size (README known issue 42) are unchecked. The bounded proof
of the parser's flush decision was not run again. The duplicated shell
register constants of the top-level and unit benches were left.
