# Reset checks: registers across a core reset, transfers in reset, first accesses

The review table still listed the check that no register changes across a
core reset as not written, and no case presented an access in the first
cycle after a reset. Both were added at 5a08ac2, 7d38b57 and 2fe54a7, and the
specification's reset section now has a table of the tests of every reset
(section 9.4).

## What was added

After a core reset every register is read and compared with its value
before the reset, or with its reset value where the reset clears it. Before
the reset the registers that hold a written value are moved off their reset
values, so the clearing is seen. POSES_DONE and RESULTS_WRITTEN are compared
with the poses that the core retired and the results it wrote after the
release, counted at the core. The check follows the reset in r7_core_reset_mid_packet,
s4_core_reset_reads, core_reset_mid_map_brick, reset_core_alone, reset_board
and the new reset cases. The model leaves the counters free and has no trace
registers, so before this check a stray write to a trace register or a
counter that survived the reset passed.

A probe bound into dunbar_top fails every top-level case on a transfer at
the host pins, at a side of a crossing FIFO or at a core port while the
logic behind it is in reset. It also finds the first cycle after each
release. At the host pins the sync run and a read are placed in the chip
while the host domain is still held, so host_rxf_n is low at the first host
edge after the release (reset_host_first_word, reset_board_first_word,
reset_start_lock). At the core's request port the first ready edge comes
6 core cycles after the release, and the bridge's first word 12 to 54 cycles
after it on seeds 1 to 10, so the word in the port's first cycle is presented
by the core bench (core_reset_first_request). A TRACE_READ taken by the
dispatcher in the first cycle of trace_up, and one in the cycle before, are
timed by the trace bench (trace_read_first_cycle_after_sdram_reset).

## Planted faults

Each new check was run once on a planted fault in a copy of the tree, and the
copy was then discarded.

| Fault | Run | Failure |
|---|---|---|
| async FIFO read side valid in reset | reset_core_alone, reset_host_first_word seed 1 | `core request port took a transfer in reset`, `response FIFO, host side took a transfer in reset`, `capture FIFO, SDRAM side took a transfer in reset` |
| host_rd_n flop resets low | reset_host_first_word seed 1 | `host pins took a transfer in reset` |
| REG_WRITE of TRACE_MASK after the core reset | reset_core_first_word seed 1 | `TRACE_MASK reads 0x00000007 after the core reset, 0x00FF00FF before it, expected 0x00000000` |
| lock loss does not restart the start-up hold | reset_start_lock seed 1 | `host domain released 25.860934 us after the last lock, the start-up hold was not restarted` |
| request slice ready in reset | tb_core, ASIC wrappers | `FAIL request port ready in reset`, `FAIL core_reset_first_request` |
| trace_up raised a cycle after the read is taken | tb_trace seed 1, ASIC wrappers | `read not started in the first cycle of trace_up`, `FAIL trace_read_first_cycle_after_sdram_reset` |

## Results

| Run | Result |
|---|---|
| make tb (43 cases, seeds 1 to 10) | 430 passed, 0 failed, 3 min 5 s with 3 jobs |
| make core-test | 396 passed, 0 failed |
| make test at 2fe54a7, two checks at a time on a machine shared with other runs | 4003 passed, 0 failed, 31 min 19 s |
| register check, cases that write registers before the reset | 15 or 17 of 33 registers changed by the reset, all as expected |

The four new top-level cases take 32.5 s of run time over their 40 runs, or
about 11 s of make tb with 3 jobs. The five older cases that gained the
register check took 43.1 s over 50 runs, against 44.7 s before it, which is
within the spread between runs.

make tb-netlist was not run. Its build now compiles reset_cases.cpp, and the
probe is not bound into a netlist, so the transfer checks are not made
there. make tb-coverage was built but not run.
