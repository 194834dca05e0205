# Lock cases: chattering PLL locks and a host lock loss in mid-batch

Three top-level cases and one bridge bench case were written for the lock
qualification of specification sections 7.5 and 9.3. They were run first on
fadf7d8, where a lock that returns releases its domain after three or four
oscillator cycles and a host lock loss is seen only by the watchdog, and
then with the lock qualification of e3c5c5b merged (00615e5 and later).

## What the cases check

core_lock_chatter and sdram_lock_chatter take a PLL lock away in
mid-traffic and give it back three to five times for 50 to 1,000
oscillator cycles, always less than the hold. The domain must stay in reset
from the first fall, as the reset probe sees core_rst_n or sdram_rst_n, and
must be released 1,024 to 1,032 oscillator cycles after the last return.
Requests sent while the core lock chatters must be answered IN_RESET. The
core case then checks the first request word offered after the release,
every register against its reset value, and a reload of the map with every
unanswered pose resent and each pose answered once against the model. The
SDRAM case runs with a capture in progress and poses flowing, which must be
answered as the model answers them. TRACE_READs are kept queued in the chip
as trace_up rises, and the capture must be idle afterwards, with a new
capture read back.

host_lock_loss sets the host PLL stand-in unlocked in a read burst while
host_clk runs on. From the fourth host edge after the fall until the host
pins leave reset, RD_N, WR_N and OE_N must be high. link_up at the core must
fall within 12 core cycles and the chip's RESET_N within 13. The lock then
returns for 500 to 3,596 host cycles, falls again briefly and returns for
good, and the host pins must stay in reset until 4,096 host cycles after
that last return. The host resynchronizes and resends from its first
unanswered pose, every result is checked against the model, and
LINK_LOSSES must read 1. lock_strobes in the bridge bench applies the same
bars to dunbar_host_bridge alone, with the loss seen within 10 core cycles.

## Before and after

Each case before and after the lock qualification is given in the following
table, with its first failure or its figures.

| Case | fadf7d8 | 00615e5 and later |
|---|---|---|
| core_lock_chatter | FAIL on seeds 1 to 10, `core domain left reset 4 oscillator cycles after its lock returned, before the hold of 1024` | PASS, release 1,028 oscillator cycles after the last return |
| sdram_lock_chatter | FAIL on seeds 1 to 10, `sdram domain left reset 3 oscillator cycles after its lock returned, before the hold of 1024` | PASS, release 1,027 cycles after the last return, first read command 1 to 3 core cycles after trace_up rose |
| host_lock_loss | FAIL on seeds 1 to 10, `strobe low at the pins 4 host edges after the host lock fell` on seven seeds and 236 to 306 edges after it on three (before the fall was placed in a read burst), then `link_up still high 4 us after the host lock fell` | PASS, link_up low 6 to 7 core cycles after the fall, host pins out of reset 5,133 to 5,141 host cycles after the last return |
| lock_strobes (make fpga-tb) | FAIL, `strobe low 4 host edges after the lock fell`, `loss seen 67.0 core cycles`, `link back 1550 host cycles after the lock fell, before its final return` | PASS, loss seen 4.0 core cycles after the fall, link back 5,131 host cycles after the last return |

On the merged design host_lock_loss first failed on seeds 5, 8 and 9 with
`no read burst after 19 poses were answered, case not set up`. By then the
batch had left the chip, so the fall now comes after 2 to 10 answered poses
(11b047b).

## Planted faults

Each fault was planted in a copy of the merged tree, which was then
discarded.

| Fault | Run | Failure |
|---|---|---|
| strobe reset taken two host_pin_clock edges later | host_lock_loss seeds 1 to 10, lock_strobes | `strobe low at the pins 4 host edges after the host lock fell (RD_N 0, WR_N 1, OE_N 0)` on every seed |
| core lock hold paused by a fall instead of restarted | core_lock_chatter seeds 1 to 3 | `core domain left reset 4 oscillator cycles after its lock returned, before the hold of 1024` |
| SDRAM lock hold of 1,036 cycles | sdram_lock_chatter seeds 1 to 3 | `sdram domain released 1039 oscillator cycles after its lock returned, later than the hold and 8 cycles` |
| host lock hold paused by a fall instead of restarted | host_lock_loss seeds 1 to 3, lock_strobes | `link back 1087 host cycles after the host lock returned, before the hold of 4096`, `link back after only 1029 host cycles of lock` |

The older bridge case lock_loss passes on the last fault, because it
requires only 1,024 host cycles before the link returns.

## Results

| Run | Result |
|---|---|
| make tb at 8cfda8a (69 cases, seeds 1 to 10 or fewer as each case sets) | 683 passed, 0 failed, 3 min 33 s with 3 jobs |
| make fpga-tb at 8cfda8a | 11 passed, 0 failed |
| the three new cases, 30 runs | 35.9 s in all, at most 809 us simulated and 3.1 s a run |

## Not checked

The top level cannot place a TRACE_READ at the dispatcher in the first cycle
of trace_up, because the bridge turns the FIFO bus round after bursts of up
to 64 words. sdram_lock_chatter only requires the first read command within
40 core cycles, and the first cycle stays with the core bench
(trace_read_first_cycle_after_sdram_reset). The strobe bar is checked on the
pins as the FPGA drives them, so a strobe that the chip would sample wrongly
on an unlocked clock is not modelled. make test as a whole, make tb-coverage
and make tb-netlist were not run, and the new cases are not in the netlist
suite, where the reset probe is not bound.
