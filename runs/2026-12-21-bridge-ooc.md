# Host bridge out of context at 133 MHz

The host bridge (dunbar_host_bridge with its crossing FIFOs in DP16KD and its
I/O flops) was synthesized alone and placed and routed with `make
fpga-bridge-ooc`, using Yosys 0.69 (read_slang, `synth_ecp5 -nowidelut`) and
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --out-of-context
--placer static`, seeds 1 and 2). The host clock is constrained to 133.33 MHz
and the core clock to 66.67 MHz, a third above their rates. An out-of-context
run has no pads, so the I/O flops are placed in the fabric.

## Parser and list count

The bridge at 8943bba missed the host clock on both seeds. On seed 1 the path
ran from the parser's word register through the SYNC and TRACE_READ opcode
compares, the take decision and the list push into the carry chain of the
list count.

```
Info:   clk-to-q  0.40  0.40 Source stream.word_TRELLIS_FF_Q_3.Q
Info:    routing  0.73  1.12 Net stream.opcode[3] (71,48) -> (71,47)
Info:      setup  0.00  9.08 Source stream.sync_header_..._TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'host_clk': 110.16 MHz (FAIL at 133.33 MHz)
```

On seed 2 it was the path that the full run at 1ab504f had shown, from the
list head pointer through the list's LUT RAM read and the responder's pop
into the same count.

```
Info:   clk-to-q  0.40  0.40 Source stream.list_head_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  1.45 Source stream.list.0.9$DPRAM_COMB3.F
Info:      setup  0.00  8.45 Source stream.sync_header_..._TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'host_clk': 118.34 MHz (FAIL at 133.33 MHz)
```

## Fix

The opcode tests, the zero and one lengths and the header check are now flags
registered with the word as it leaves the receive buffer, and the last word
of a body is a flag kept beside the remaining count. List entries are
written a cycle after the parser decides them, so the full flag is set at 30
entries, when fewer than three places are free. The responder reads the head
entry into flops and chooses the answer from them in the next cycle, and the
count moves with that read instead of with the last word sent. This is the
same step that gathers core answers whole before their header is sent
(a95b989). The new critical path is the header decode between the receive
buffer and the header flags, 5.98 ns on seed 1.

```
Info:   clk-to-q  0.40  0.40 Source stream.rx_head_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.98 Source stream.header_ok_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'host_clk': 167.28 MHz (PASS at 133.33 MHz)
```

The runs are compared in the following table. TRELLIS_COMB counts LUT4
cells and the halves of each CCU2C.

| Version | Host, seed 1 | Host, seed 2 | Core, seed 1 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| 8943bba | 110.16 (fail) | 118.34 (fail) | 181.49 | 1,213 | 651 | 36 |
| a95b989 | 167.28 | 169.69 | 178.76 | 1,370 | 727 | 44 |

Both versions use 4 DP16KD. The change costs 157 LUT cells and 76 flops,
mostly the three gathered words and the head entry, and it leaves two idle
host cycles between answers.

## Not checked

The out-of-context run does not time the routes between the IOLOGIC flops at
the left edge and the fabric, nor the bridge's place among the core's
logic, so the full-device run is the judge of the host clock. Place and
route of the whole design was not run after this change. Hold is not
reported by this nextpnr version, and only seeds 1 and 2 were run.
