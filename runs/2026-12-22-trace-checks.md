# Trace records against the crossbar, full-wrap bandwidth, short pin pulses and a saturated drop count

The top-level testbench now rebuilds every trace record from the gather
banks and the lanes, inside vcc_gather and vcc_lane, rather than taking it
from the capture's input. The full-wrap capture of make tb-long checks the
drop count and the capture FIFO's fill at the stop, and two edge cases of
specification section 8 have cases of their own. All runs used Verilator
5.046 on commit b6ba66c, except the planted faults, whose copies are named
below. make tb passed again (400 of 400) at 3e4f4eb, after two unread
counters were removed from the probe.

| Check | Before | After |
|---|---|---|
| Top-level record contents | against the entries probed at the capture input | against the crossbar and lanes of the record's cycle, at the capture port and on every TRACE_READ |
| make tb, CI suite on seeds 1 to 10 | 39 cases, 390 runs passed | 40 cases, 400 runs passed |
| trace_wrap_full (make tb-long) | wrap and readback checked, drops not read | TRACE_DROPPED 0, capture FIFO at most 6 of 512 places |
| make core-test, trace bench | 35 cases passed on seeds 1 to 5, both wrapper sets | 36 cases passed, TRACE_DROPPED saturation among them |
| Pin pulse shorter than two core cycles | not tested | trace_pin_short on seeds 1 to 10 |
| make tb-coverage, whole RTL | 96.51% (2,215 of 2,295 lines) at 588f235 | 96.51%, unchanged |

## 1. Records against the crossbar and lanes

The core probe is bound into vcc_core and reaches each bank's `request` and
`grant` ports in `u_gather.g_bank[b].unit`, and each lane's `win_valid`,
`win_grant`, `idle` and box hand-off in `g_lane[l].u_lane`. From them it
forms the record of every core cycle as specification section 8.1 defines
it (bank code from the count of lanes requesting, lane state from the lane's
own offers and the banks' grants). A mark record takes the dispatch from the
lane that accepted box 0 of a pose, and its sequence number from the
scheduler's `pose_sequence` register. The entry offered on capture_entry in
cycle t + 2 must equal the record rebuilt for cycle t. The expected SDRAM
buffer stores the rebuilt records at the addresses that the taken entries
occupy, so every TRACE_READ answer is compared with what the crossbar and
lanes did. Every cycle the probe also checks that each bank grants exactly
one requesting lane when any requests, and that every lane sees the banks'
grants and offers as the banks do.

Each stopped capture notes how often each code and state was compared in
its case. In make tb on seeds 1 to 10, 118 of the 130 notes show every bank
code from 0 to 5 and every lane state. Of the other 12, ten come from
captures in which every lane was idle and two from short captures that met
no conflict or no grant to two of the lanes. trace_sequence on seed 2, for
example, compared 2,376 records, with codes 0 to 5 seen 16,944, 401, 476,
484, 551 and 64 times and lane states 0 to 3 seen 2,340, 6,043, 1,060 and
17 times.

The check was seen to fail on a planted fault. Lane states 2 and 3 were
swapped in vcc_trace_record.sv in copies of commits ee399a5 and 57067cf,
the testbench before and after this change.

| Cases, seeds 1 and 2 | Testbench of ee399a5 | Testbench of 57067cf |
|---|---|---|
| trace_pattern, trace_sequence, trace_register, trace_pin | 8 passed | 8 failed |

```
FAIL trace_register (...) seed 2, 22 checks failed, first: response 240 to TRACE_READ 826 of 4,
  records from the buffer: ... word 1 is 0x13009000, expected 0x12009000
  check failed: at 428.747 us: trace port: core cycle 19064: record 0x157008000 offered,
  the crossbar and lanes of core cycle 19062 give 0x056008000
```

## 2. Full wrap at one record a core cycle

trace_wrap_full arms with no trigger, runs 2^24 + 20,000 core cycles with
poses flowing and stops by register. At the stop it now reads TRACE_DROPPED
and requires 0, and requires that no record was refused at the capture port,
that no capture cycle went without a record, that refresh ran during the
capture and that the capture FIFO was never full while an entry was
offered. A second probe, bound into dunbar_trace, follows the capture
FIFO's pointers at every core edge. The fill as the write side sees it
(write pointer against the synchronized read pointer) is the one that
decides refusal. The exact fill is also kept, but it is sampled at core
edges and can read up to three places low.

```
16799390 records in 16799390 SDRAM writes, 46665 refreshes during the capture, TRACE_DROPPED 0,
  capture FIFO at most 4 of 512 places (6 as its write side sees them)
PASS trace_wrap_full (trace, full wrap of the buffer) seed 1, 336407 us simulated in 396.0 s
```

The case was also run alone on seed 2, whose clocks have other offsets.
The following table gives both seeds.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| Records written, one per core cycle | 16,799,390 | 16,800,692 |
| TRACE_DROPPED at the stop | 0 | 0 |
| Refreshes during the capture | 46,665 | 46,669 |
| Capture FIFO, highest fill seen by the write side | 6 of 512 places | 6 of 512 places |
| Capture FIFO, highest exact fill at a core edge | 4 of 512 places | 4 of 512 places |
| Run time | 396 s, in make tb-long (6 min 37 s) | 455 s |

This is the 200 MB/s of specification section 8.4 (32 bits every 20 ns
core cycle), and it is met in simulation. The FIFO keeps 506 of its 512
places free, so the SDRAM side writes each record within a few SDRAM cycles
of its arrival even across refresh and row changes. The SDRAM chip model
checks the usual figures of a -7 grade part, not those of a named part.

The check was seen to fail on a planted fault. In a copy of commit 36a5a79,
which has the same checks, the capture FIFO was popped only on every third
SDRAM cycle (44.4 million records/s, below the 50 million a capture forms):

```
check failed: TRACE_DROPPED 2052618 at the stop of a full wrap
check failed: capture FIFO full in 2052618 cycles with an entry offered
14746772 records in 14746772 SDRAM writes, 46667 refreshes during the capture, TRACE_DROPPED 2052618,
  capture FIFO at most 512 of 512 places (512 as its write side sees them)
```

## 3. Short pin pulses and TRACE_DROPPED saturation

Specification section 8.2 asks the trigger input to hold each level for two
core cycles and does not say what a shorter pulse does. trace_pin_short
drives four pulses of 1 ns to about 11 ns, each starting 2 ns after a core
edge so that no edge samples them, then one pulse that an edge samples,
either shorter than a cycle across an edge or between 1.05 and 1.95 cycles
long. The rule checked is that a pulse is seen at most once, and that a
pulse that is seen fires the trigger as a longer one would, its record
offered two cycles after the trigger_in pulse. Because the two-state
simulation has no metastability, the case also requires that a pulse is
seen exactly when a core edge samples it high, two edges after that first
edge. A later short pulse must leave the stopped capture unchanged.

A glitch filter that passes only a level held for two edges was planted in
dunbar_top.sv in a copy of commit f44962c. trace_pin passed on seeds 1 to 3 with
it, since its 200 ns pulse is still seen and its window of two to three
cycles is met, while trace_pin_short failed on all ten seeds:

```
FAIL trace_pin_short (...) seed 1, 5 checks failed, first: pin pulse of 14.3 ns sampled high by 1 core edges, seen 0 times
FAIL trace_pin_short (...) seed 5, 2 checks failed, first: trigger_in pulse 3 core edges after the first edge that sampled the pin, expected 2
```

TRACE_DROPPED saturates at 2^32 - 1 (section 8.7). At one drop a core
cycle the top level would need 86 s of simulated time, which at this
testbench's speed is more than a day, and the core-level bench more than
four hours. The core-level bench therefore forces the count to 2^32 - 16
while every record is refused and releases it a cycle later, then reads
0xFFFFFFFF after 40 more drops. It then forces 2^32 - 2 in the cycle in
which trace_up falls with a refused record in the entry register, so that
two drops arrive in one cycle, and again reads 0xFFFFFFFF. An arm then reads
0. With the saturation removed from vcc_trace_capture.sv in a copy of
commit f44962c the test failed:

```
error at cycle 66538: one drop a cycle past the limit: register 028 is 0000001d, expected ffffffff
error at cycle 66556: two drops in one cycle from the limit minus one: register 028 is 00000000, expected ffffffff
FAIL TRACE_DROPPED saturates
```

## 4. Run time

The probe adds one DPI call per core edge. CPU time of the CI suite on
seeds 1 and 2 was 58.7 s with the earlier testbench (39 cases, built on the
copy with the planted record fault, which does not change its speed) and
57.7 s with the new one (40 cases), within the noise of a loaded machine. trace_pin_short takes 0.7 to 1.8 s a seed, about the same
as trace_pin, so make test gains about 12 s of CPU, or 4 s of wall time at
three jobs. The added core-level test takes well under a second on each of
its ten runs. make tb took 3 min 25 s here with the machine's load average
near 30, against 135.6 s idle in the earlier record, so that figure is not a
measure of the change.

## 5. Not checked

Records refused because the capture FIFO is full are still not reached
without a planted fault, because the SDRAM side never lets it fill outside
a reset. The mark-enable bit and the mark's sequence number are taken from
the register bus and the scheduler, which also feed the capture, so a mark
record is independent of the capture only in its dispatch cycle. The
saturation is tested only at the core level and only through a force. The
short-pulse rule in a real device also depends on metastability, which a
two-state simulation cannot show.
