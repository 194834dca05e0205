# Trace capture on the synthesized netlist

The netlist smoke case ended at 135 us, before the SDRAM side had finished
its 200 us initialization, so the trace unit, the SDRAM controller and the
memory pins had never run on the synthesized netlist. `make tb-netlist` now
runs a second case, netlist_trace (tb/top/netlist_cases.cpp, suite
netlist), after the smoke case. Both must pass.

The core port probe and the trace probe are bound into vcc_core, which the
flattened netlist does not have, so the case takes its expectation only
from the host link, the SDRAM chip model and the bit-exact model.

## 1. Case

The case runs the steps in the following table.

| Step | What is checked |
|---|---|
| One-record TRACE_READ every 5 us from the link coming up | IN_RESET with a filler word until the first OK answer, and no OK answer before the SDRAM model has seen its initialization completed |
| Map of 216 allocated bricks with every voxel clear, and one occupied brick far away | map load answers against the model |
| TRACE_POST_COUNT 200, arm with the register source | TRACE_STATUS armed, TRACE_DROPPED noted |
| Three poses of eight random boxes inside the block | pose answers against the model, and no box may hit, so every box gathers every word that the model's walk issues |
| Register trigger fired after the last answer, then stopped | state stopped, register source, no wrap, TRACE_TRIGGER_ADDR valid and not moved off a dropped record, TRACE_WRITE_ADDR equal to the trigger address + 1 + 200, TRACE_DROPPED unchanged since the arm |
| Every record from address 0 read back in reads of 256 | each read answered OK, each record equal to the SDRAM model's word at its row, bank and column |

Each record read back must then meet the rules in the following table.

| Rule | Reason it is exact |
|---|---|
| Bank codes 0 to 5, no mark record | marks are not enabled |
| A bank code 1 to 4 names a lane in state 2, a lane in state 2 has a grant or a conflict, a lane in state 3 has a conflict, and a conflict has two lanes offering | definitions of the codes and states in the specification's trace records section |
| Record 0 and every record from the trigger on are 0 | the lanes are idle before the first pose and after the last answer |
| The grants of each bank over the capture equal the words that the model's walk issues on that bank for the 24 boxes | a bank grants exactly one word a cycle whenever a lane offers, and with no hit no box stops early |

The case needs no probe, so it also runs on the RTL testbench, where the
trace probe adds its own checks.

## 2. Result

The netlist was synthesized and the testbench built by `make tb-netlist`
on the tree of commit 6b464bc, whose RTL is that of ee399a5. Synthesis
took 5 min 16 s. The Verilator build took 1,073 s (elaboration 19.6 s,
conversion 399.8 s, C++ 632.8 s) with four jobs, on a machine whose load
average was about 30 on 15 cores, against 682 s on an idle machine in the
earlier run. Both cases passed.

```
PASS smoke (link up, map load, a few poses) seed 1, 135 us simulated in 5.8 s, 37 responses checked
  SDRAM initialized and trace read served at 249 us, after 32 reads answered IN_RESET
  1383 records, trigger at 1182, 2108 grants as the model, 196 of them in conflict, lanes busy 822 921 886 959 cycles, 0 dropped
  SDRAM: 1 initializations, 59 refreshes, most owed 0, 1383 WRITE and 1384 READ commands, 1383 words written, 1384 read, 1 of them never written; trace_up 0, 0 captures, 0 end snapshots checked
PASS netlist_trace (trace capture and readback on the netlist) seed 1, 615 us simulated in 24.1 s, 276 responses checked
```

The one read of a word never written is the first OK answer of the polling
step, at address 0 before any capture. The `trace_up 0, 0 captures` in the
SDRAM line come from the unbound trace probe, not from the netlist.

The case was also run on seeds 2 to 5 of the same netlist build and on
seeds 1 to 10 of the RTL testbench. All passed, as summed up in the table
below. Each seed gave the same records, trigger address and grant counts on
the netlist as on the RTL.

| Build | Seeds | Result | Records | Grants | Simulated | Run time per seed |
|---|---|---|---|---|---|---|
| Netlist | 1 to 5 | 5 passed | 1,383 to 1,505 | 2,108 to 2,279 | 615 to 620 us | 21.8 to 24.1 s |
| RTL | 1 to 10 | 10 passed | 1,383 to 1,505 (seeds 1 to 5) | 2,108 to 2,279 (seeds 1 to 5) | 615 to 633 us | 1.5 to 1.9 s |

Before and after the change, the netlist checks compare as in the
following table.

| Check on the netlist | Before | After |
|---|---|---|
| Simulated time | 135 us | 135 us and 615 us |
| SDRAM initialized | no | yes, 1 initialization, 59 refreshes |
| Trace records written and read back | none | 1,383, each compared with the SDRAM model |
| Records checked against the model's gathered words | none | 2,108 grants on eight banks |

## 3. Planted faults

The case was made to fail on a bad design twice, as in the following
table.

| Bad input | Result |
|---|---|
| RTL copy with lane 1's sole offer coded as lane 2 (`4'b0010: bank_code[bank] = 3'd3` in vcc_trace_record.sv), RTL testbench | FAIL on seeds 1 and 2, first `record 283 0x5B02B000: lane 2 granted in state 1` |
| Netlist copy with the LUT that feeds bit 4 of the capture entry register inverted, INIT 16'hf000 to 16'h0fff (`make tb-netlist-planted-trace`) | smoke passes, netlist_trace fails with 7 checks, first `record 0 0x00000010: lane 1 granted in state 0`, so the target exits 0 |

The first fault leaves the grant counts of every bank unchanged and is
found by the rules that tie the bank codes to the lane states. The second
sets bank 1's code to 2 in every record, idle ones included. Its copy
differs from the netlist in that one line, and the target took 756 s, of
which the Verilator build took 724 s with four jobs.

```
PASS smoke (link up, map load, a few poses) seed 1, 135 us simulated in 4.6 s, 37 responses checked
FAIL netlist_trace (trace capture and readback on the netlist) seed 1, 7 checks failed, first: at 612.635 us: record 0 0x00000010: lane 1 granted in state 0
FAIL tb-netlist: trace case did not pass
```

The planted target fails, without building, when the capture entry flop
or exactly one LUT that drives it cannot be found in the netlist.

## 4. Not checked

The case checks the grants of each bank in total, not cycle by cycle,
because without the probes the cycle in which a lane offers a word is not
visible at the ports. Which lane was granted in a conflict is not known
either, and lane states of 1 (busy, offering nothing) are checked only
where a grant or conflict contradicts them. Pose marks, the pattern, sequence
and pin triggers, a wrapped buffer and reads across the end of the buffer
are left to the RTL trace cases. The case is not in the CI suite, so it runs
on the RTL only by hand (`python3 tb/top/run_cases.py --binary
build/tb/top/Vtb_top --suite netlist`). As in the earlier netlist run, the
simulation has no delays and the PLL stand-ins pass the testbench clocks
through, so the SDRAM clock phase and the I/O timing are not exercised.
