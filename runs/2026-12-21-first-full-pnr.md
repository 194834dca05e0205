# First full place and route

The whole design was taken through `make fpga-synth fpga-pins fpga-pack fpga-pnr`
from a clean export of each commit below, with Yosys 0.69 (read_slang,
synth_ecp5 -nowidelut), nextpnr-ecp5 0.11.1 (--placer static, committed seed 1)
and the LPF from tools/pinplan.py. At these commits the lanes, the control
path and the FPGA shell are complete. The gather crossbar, the eight banks and
the node store are still port-contract stubs, and the trace unit and SDRAM
controller are not built, so the EBR figure lacks the 80 map blocks and the
LUT figure lacks the gather and trace logic.

## Results

The achieved frequencies in MHz are given below, on seed 1 unless noted.

| Run             | host (100 MHz) | core (50 MHz) | sdram (133.33 MHz) | osc (25 MHz) | Result                  |
|-----------------|----------------|---------------|--------------------|--------------|-------------------------|
| 006e8f3         | 77.76          | 59.93         | 261.71             | 351.86       | host fails              |
| ed1e948         | 96.99          | 66.73         | 173.70             | 282.09       | host fails              |
| cdb7586         | 101.64         | 69.77         | 319.80             | 375.80       | every clock met, routed |
| cdb7586, seed 2 | 101.67         | 71.97         | 195.92             | 297.35       | every clock met, routed |
| cdb7586, seed 3 | 101.58         | 64.40         | 276.93             | 354.74       | every clock met, routed |
| 1ab504f         | 95.49          | 70.69         | 230.84             | 304.23       | host fails, reverted    |

The utilization of the routed run at cdb7586 is given below.

| Resource   | Used   | Available | Share |
|------------|--------|-----------|-------|
| LUT4       | 53,674 | 83,640    | 64%   |
| Flip-flops | 27,545 | 83,640    | 33%   |
| DP16KD     | 16     | 208       | 8%    |
| MULT18X18D | 72     | 156       | 46%   |
| I/O pins   | 116    | 365       | 32%   |
| I/O logic  | 112    | 365       | 31%   |
| EHXPLLL    | 2      | 4         |       |

Every one of the 112 registered interface pins has its flop in the I/O cell
(103 IOLOGIC and 9 SIOLOGIC on the top banks). nextpnr stops with an error if
a flop marked for the I/O cell cannot be packed there, so this is checked on
every run. The two unregistered inputs are the reset button and the trigger
input, which enter two-flop synchronizers.

Synthesis took about 4 minutes, pack 20 seconds and place and route 21
minutes (router 589 s).

## Cause and fix

The first run missed the host clock at 77.76 MHz. Its path ran from the parser's
receive buffer through the header decode, the request FIFO's full compare and
the take decision into the request list, 12.86 ns with 9.77 ns of routing.

```
Info:    routing  0.58  7.43 Net bridge.to_core.storage.array.a_en_LUT4_Z_C[3] (5,48) -> (7,49)
Info:      logic  0.18  9.05 Source bridge.stream.take_LUT4_Z.F
Info:      logic  0.18 12.11 Source bridge.stream.push_entry_LUT4_Z_4.F
Info:      setup  0.00 12.86 Source bridge.stream.list.0.9$DPRAM_COMB3.WD
```

The header is now decoded as the word leaves the receive buffer and the FIFO's
full flag is a flop (ed1e948). The second run reached 96.99 MHz. Its path ran
from the list pointers through the list-full compare, the FIFO push and the
pointer carry chain into the new full flag. The list now keeps a count and
sets full from it with places to spare, and the FIFO compares both outcomes
of a push before the push selects one (cdb7586). The third run meets every
clock. Its host path is now the responder, 9.84 ns from the list head pointer
through the list read to an answer flop.

The first run also ended with `ERROR: Expecting numeric value but got 'DIA9'`.
The DP16KD blackbox that the flow extracts for read_slang carried its input mux
parameters onto every instance, and nextpnr rejects their defaults. The flow
now leaves those parameters out.

The largest routed delays between domains are 1.73 ns from core to host and
1.15 ns from host to core, below the 10 ns bound of the specification's
section 9.2.

## Not met or not checked

The host clock passes by 1.6%, which is thin for a design that will grow by
the gather slice and the trace unit. A further commit (1ab504f) took the
parser's opcode tests from flags and wrote list entries a cycle later, but
its run missed the host clock at 95.49 MHz on a new path from the list head
through the responder's pop into the list count. It was reverted, so the
parser is the one measured at cdb7586. Counting pops a cycle late would take
pop off that path and is the next step. Hold
time is not reported by this nextpnr-ecp5 version, so hold is unchecked. Seeds 2
and 3 also meet every clock at cdb7586, so the committed seed and two others
pass. Seed 4 was not run. ecppack packed the routed
run into a 1.1 MB compressed bitstream, which was not loaded on a board. The bridge chip's I/O timing was not checked against
the routed pin delays.

The placement is drawn in 2026-12-21-first-full-pnr.png (grey logic, blue
EBR, red multipliers, green I/O, orange clocks).
