# Trace unit in the top-level testbench

The top-level testbench now drives the SDRAM pins of dunbar_top with a chip
model (tb/models/sdram_chip.cpp) and checks the trace unit against
specification section 8. The core probe follows the capture, snapshot and
read streams at vcc_core and builds the buffer that the SDRAM side must
hold, and every TRACE_READ answer is compared word for word with it. All
runs used Verilator 5.046 on the merge of the core and shell trace branches,
commit a707bf8 unless stated.

| Check | Before | After |
|---|---|---|
| make tb, CI suite on seeds 1 to 10 | 28 cases, 280 runs passed, 2 not built | 38 cases, 380 runs passed |
| Seeds 11 to 20 by hand | not run for trace | 380 runs passed |
| trace_wrap_full (make tb-long) | not built | pass on seeds 1 (79f2861) and 2, 336 ms simulated in 427 to 533 s |
| make tb-sdram (model unit test) | none | 25 checks passed, 16 planted sequences caught |
| make tb-coverage, whole RTL | 95.69% (1,756 of 1,835 lines) at 3bb67ec | 96.55% (2,211 of 2,290 lines) |
| make tb-netlist, smoke case on the synthesized netlist | pass at 3bb67ec | pass, 37 responses checked, 17 min 45 s with synthesis |
| make test | 3458 passed in 10 min 46 s at 3bb67ec, clean clone | 3583 passed, 0 failed, in 10 min 58 s at 4f9f25d and 9 min 18 s at edcef9c, in a tree whose unchanged stages were already built |

## 1. Run time

make tb was timed with its binary already built. The base was commit 71912e5
on an idle machine, the new figure commit 7916e00 with other builds running
(load average 10).

| Figure | Before | After |
|---|---|---|
| Wall time, 3 jobs | 53.5 s | 1 min 41 s |
| CPU time of the cases | 2 min 36 s | 4 min 53 s |
| tb target inside make test | not measured | 135.6 s |

About half of the increase is the 110 trace runs (0.5 to 1.4 s each), and the
rest is the trace logic and the SDRAM model in every case. The SDRAM model
itself costs about a tenth of a case's time. The SDRAM keeps its 200 us
power-up wait, so every trace case spends about 250 us of simulated time
before trace_up rises. Every new case runs on all ten CI seeds, since the
cut points, trigger lanes, post counts and clock phases are drawn from the
seed.

## 2. Planted faults

Each fault was planted in a copy of the tree exported from git and built on
its own. None was committed.

| Fault | Cases run | Result |
|---|---|---|
| SDRAM write data bit 8 inverted | trace_pattern, trace_register | caught, `word 1 is 0x00000100, expected 0x00000000` |
| TRACE_POST_COUNT taken plus one | trace_pattern, trace_register | caught, `388 records formed after the trigger record, TRACE_POST_COUNT 387` |
| Refresh never falls due | trace_pattern, trace_register | caught, `refresh: 9 refreshes owed, more than 8` |
| T_RFC of 2 cycles | trace_pattern | caught, `tRFC: AUTO REFRESH 15.00 ns after the last` |
| T_RP of 1 cycle | trace_pattern, smoke | not caught: the command register never issues two bank commands less than two cycles apart, so tRP stayed at 15 ns on the pins |
| T_RCD of 2 cycles | trace_pattern, trace_register, smoke | not caught: 15 ns meets the model's tRCD of 15 ns |
| Unit test, PRECHARGE right after a write burst | make tb-sdram | caught, `tWR: PRECHARGE of bank 0 7.50 ns after its last written word` |

## 3. Faults found in the testbench

Two faults of the SDRAM model first made every readback compare zeros. The
model dropped all but the last two READs still within their CAS latency, so
single-word READs on successive edges lost their data. It now keeps every
READ in flight, and the unit test reads six words on successive edges (the
old model fails it). The model also drove read data in the cycle before
their edge, where no capture edge of a forwarded clock can see them. It now
drives the data of edge d from edge d to d + 1, as specification section 8.9
asks of a model. No check of the design failed on the merged tree.

## 4. Not checked

The smoke case on the netlist ends at 135 us, before the SDRAM has been
initialized, so the netlist's SDRAM controller meets the chip model only in
its power-up wait.

The model cannot see whether the FPGA releases DQ, so contention shows only
where it corrupts data. TRACE_STATUS bit 3, the saturation of TRACE_DROPPED,
two trigger sources in one cycle, a trigger_in pulse shorter than two
cycles, a trigger flag that moves onto a marker and records refused because
the capture FIFO is full were not reached. After an SDRAM reset in capture,
TRACE_DROPPED may exceed the records refused at the port by up to two, for
records still in the record stage, because the specification does not fix
that number.
