# Trace SDRAM side out of context

`make -j2 sdram-ooc` synthesizes `dunbar_trace` alone (the three trace
FIFOs, the snapshot and reset crossings and the SDRAM controller with its pin
registers) and places and routes it with `nextpnr-ecp5 --out-of-context
--placer static` on seeds 1 and 2, each on one thread, side by side. The
SDRAM clock is constrained to 177.78 MHz and the core clock to 66.67 MHz, a
third above their rates (`constraints/sdram_ooc.py`). The pin registers are
placed in the fabric, because an out-of-context run has no pads, so every
path to and from them is timed. Seeds 3 and 4 were added with
`SDRAM_SEEDS="1 2 3 4"` from step 7 on.

## Utilization

Seed 1, final RTL:

    DP16KD:        6/   208     2%
    TRELLIS_FF:    1477/  83640     1%
    TRELLIS_COMB:  1151/  83640     1%
    TRELLIS_RAMW:     0/  10455     0%

Yosys counts 919 LUT4 and 87 CCU2C. Each FIFO takes two DP16KD, because
the FPGA memory wrapper tiles a 512-word FIFO as 1024 x 18 blocks and has no
512 x 36 mode.

## Runs

The SDRAM clock after each change is given in the table below. The core
clock passed in every run (166 to 186 MHz).

| Step | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | first version | 109.71 | 112.89 | | |
| 2 | open rows in flops, both candidates compared | 170.65 | 177.68 | | |
| 3 | one-hot command decision, registered zero flags | 177.40 | 174.55 | | |
| 4 | fabric read register behind the SDRAM-side FIFO blocks | 147.67 | 177.59 | | |
| 5 | pop one LUT deep, fetch independent of the pop | 185.12 | 177.12 | | |
| 6 | next write pointer held in gray code | 186.43 | 189.32 | 184.95 | 191.42 |
| 7 | DQ byte lanes kept as modules | 186.36 | 188.71 | 174.61 | 170.18 |
| 8 | head bank state without a compare | 187.23 | 186.36 | 185.98 | 186.29 |
| 9 | open rows as four registers, no packed array | 186.25 | 189.54 | 185.32 | 186.25 |

Figures are the routed SDRAM-clock frequency in MHz, against 177.78.

In step 1 Yosys mapped the four open-row registers to distributed RAM. Its
read address was the bank of the queue head or of the head request, chosen
by this cycle's command, so the command decision ran through the address
mux, the RAM and a 13-bit compare (6.9 ns of routing on 9.1 ns). The rows
were moved to flops, and both candidates are now compared with all four
rows, so the command only selects a result.

Steps 3 to 5 shortened the decision and the FIFO pop. With the decision at
two LUT levels, the worst path became the FIFO block's own clock-to-out
(4.26 ns) plus a queue mux. A fabric register behind the block
(`READ_REGISTER`) removed the mux, but the pop still came from the entry's
marker bits and reached the block's read enable through the fetch count. A
marker now waits for room in the request queue like a record, so the pop is
one LUT of registered inputs, and with the read register the fetch counts
two more queue places instead of this cycle's pop. Step 6 removed the carry
chain of `wptr + 1` ahead of the full compare on the record FIFO's write
side, which the host bridge FIFOs share.

Step 7 kept the four DQ drive registers apart. Yosys had merged them into
one flop that drove all 32 output enables, the same shape as the reset net
of README item 17, so each byte lane is now a module with keep_hierarchy.
The logic did not change, but seeds 3 and 4 then placed the head request's
13-bit row compare badly (4.4 ns of routing on 5.9 ns). Step 8 removed that
compare. The head's bank can only change through the head's own ACTIVATE or
PRECHARGE or a PRECHARGE ALL, so its open and match flags are set from the
command, and only a request entering the head is compared with the open
rows. Step 9 only rewrote the open rows so that Icarus elaborates the
module, which it did not with a packed two-dimensional array.

On seeds 1 and 2 the final critical path is the block read itself:

    clk-to-q  4.26  4.26 Source capture_fifo.storage.array.g_row[0].g_column[0].tile.ebr.DOB1
     routing  1.11  5.37 ...
    4.26 ns logic, 1.11 ns routing

On seeds 3 and 4 it is the FIFO pop into the request queue's enable, four
LUTs with 4.1 ns of routing in 5.4 ns. The crossing arcs into the synchronizers are
1.1 to 1.3 ns.

## Step 10, not merged: the pop from registers only

On the full device (runs/2026-12-21-full-pnr-trace.md, a04f1f0) the SDRAM
clock kept only 0.05 ns on seed 4. On every seed the worst path ran from the
command decision through `head_issue` and `queue_pop` into the clock
enables of the two queue places and the head register, 57 flops each, seven
LUTs with 5.6 ns of routing. A change made `head_issue` a flop, decided a
cycle early from the next values of the flags it reads, and loaded each
queue place whenever it was free, so that the pop was one LUT of registers.
The testbench (`make tb`, 390 runs) passed, and a copy of the controller
that kept the old queue beside the new one and compared them every cycle
reported no difference in the same runs.

Out of context the enables then arrived at 3.0 to 3.4 ns instead of 4.2 to
5.1 ns, but seed 1 fell from 186.25 to 180.96 MHz, because the 13-bit row
compare of the request in place 0 now fed the early flag, six LUTs into one
flop. The full device was placed and routed with it on four seeds side by
side, with the following SDRAM-clock results in MHz.

| Seed | a04f1f0 | With step 10 |
|---|---|---|
| 1 | 135.72 | 137.10 (row compare into the early flag, 7.29 ns) |
| 2 | 151.47 | 149.37 |
| 3 | 161.26 | still routing after 36 minutes, not finished |
| 4 | 134.28 | 144.20 |

The core clock on the same seeds fell to 58.77 to 61.95 MHz from 63.88 to
66.01 MHz as the placement moved. The least SDRAM margin rose only from
0.05 to 0.21 ns, because the path moved to the row compare rather than going
away, so the change was not merged. The next step is to compare a request's
row with the open rows when it enters the queue, so that neither the pop nor
the early flag waits on that compare.

## Not checked

The run places the pin registers in the fabric, so the paths into the I/O
cells, the CKE and CS_N reset net and the read capture of the interface
budget (specification, section 8.9) are not timed here. The full device with
the trace unit is recorded in runs/2026-12-21-full-pnr-trace.md. The bridge testbench (`make fpga-tb`, 9 of 9) passed after the FIFO
changes.
