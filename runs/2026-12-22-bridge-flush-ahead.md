# Parser flush decision a cycle ahead

At release 1.1 the host clock fell to 103.44 and 104.62 MHz on seeds 1 and 2
of the full device. Its worst path ran from the synchronized core_up flag
through the packet parser's flush logic into the clock enable of the flush
index, ten levels with 7.47 of 9.67 ns in routing. The flush state offered a
word when core_up, to_core and the list's room allowed it, and the same cycle
decided from the FIFO's ready whether the index moved, whether an entry was
pushed and whether the parser left the state.

## Change

Two flops now hold the flush decision from the cycle before. flush_offer is
set when the parser will be in FLUSH with the core path open and room in the
list, and flush_drop when it will be in FLUSH with the core path shut. Both
are computed from the next parse state, the next to_core, the list count
that list_full is taken from, and fifo_open, a copy of the flop that core_up
is taken from. Only the FIFO's ready is left in the flush cycle itself. The
flush index is cleared in every other state, so the entry into FLUSH no
longer reaches its enable.

The nearby parser paths were shortened as well. The buffer fill is counted
in a register, so rx_room and rx_any no longer subtract the pointers. The
header decode was first moved whole to the write side of the receive buffer
(a538a7a). On the full device that put ten levels behind the data pins, so
the decode was then split (ba8c345): the opcode and length
matches are compared as a word is written and stored beside it, and combined
after the buffer's read. The two length ranges are compared by bit fields
instead of carry chains.

The bridge testbench was run with a hash of every pin and core port value at
every edge, on the RTL before and after each step. The ten cases gave the
same hashes, so nothing changes at the ports and the flush latency of the
specification (section 7.3) stands. The hash did not change either when the
list-full term or the next core_up was planted wrong in flush_offer, because
the bench never fills the list or resets the core during a flush. A bounded
check with yosys `sat` of the old and the new parser side by side (sync run
cut to 2 words, list cut to 4 entries, 24 cycles from reset) found both
planted faults. On the unplanted RTL (a538a7a) it timed out, after 1,400 s
at 24 cycles and after 2,300 s at 16 cycles, so the equivalence in those two
corners rests on the derivation. `make tb` passed all 653 runs at a538a7a and
at ba8c345.

## Results

`make fpga-bridge-ooc` was run on seeds 1 and 2 before the change (fadf7d8),
after the flush change with the decode on the write side, at a538a7a with
the fill count, and with the split decode. The routed frequencies are given
in the following table, in MHz.

| Step                    | host_clk seed 1 | host_clk seed 2 | host_pin_clk seed 1 | host_pin_clk seed 2 |
|-------------------------|-----------------|-----------------|---------------------|---------------------|
| fadf7d8                 | 164.37          | 166.61          | 594.88              | 635.73              |
| flush and write decode  | 165.40          | 177.21          | 295.16              | 328.19              |
| a538a7a, fill count     | 178.44          | 176.27          | 311.33              | 315.66              |
| ba8c345, split decode   | 176.37          | 182.15          | 348.43              | 351.74              |

The target of both host clocks is 133.33 MHz, and core_clk stayed between
180.02 and 185.56 MHz against 66.67. host_pin_clk now carries the 13-bit
hold counter of the host PLL lock, which accounts for its lower figure.

Before the change the worst host_clk path on both seeds ran from the receive
buffer's read pointer through the buffer and the header decode:

    seed 1: stream.rx_head -> stream.rx_buffer -> ... -> stream.header_ok.DI
            1.65 ns logic, 4.43 ns routing, 6.08 ns
    seed 2: stream.rx_head -> stream.rx_buffer -> length compare chain -> stream.header_ok.DI
            2.13 ns logic, 3.87 ns routing, 6.00 ns

With the split decode no parser path is the worst on either seed. Both end
in the response FIFO's block RAM:

    seed 1: to_host.storage ... ebr.DOB11 -> to_host.queue[0].DI
            4.44 ns logic (4.26 ns clock to out of the EBR), 1.23 ns routing, 5.67 ns

In the synthesized bridge the enable of the flush index has 3 LUT levels
behind it, down from 6. The bridge uses 1,439 TRELLIS_COMB, 780 TRELLIS_FF,
49 TRELLIS_RAMW and 4 DP16KD at a538a7a, up from 1,402, 755, 44 and 4.

## Full device at a538a7a

`make fpga-pnr` (seed 1, the committed floorplan without a bridge region)
was run once at a538a7a. It met every clock with its target but not the
110 MHz bar of the host clock.

    Max frequency for clock 'host_pin_clock': 366.84 MHz (PASS at 100.00 MHz)
    Max frequency for clock     'host_clock': 106.35 MHz (PASS at 100.00 MHz)
    worst host_clock path: host_data_pad[31] input flop -> stream.rx_decode (10 LUTs)
                           -> stream.rx_flags write, 2.30 ns logic, 7.10 ns routing, 9.40 ns

The seed 1 figure rose from 103.44 MHz, and the flush path is gone from the
top of the report. The core clock reached 61.24 MHz and the SDRAM clock
150.76 MHz. The crossing check passed with 181 arcs in 30 groups and 177
synchronizer first flops, among them the new arcs from host_pin_clock into
bridge.strobe_reset_sync (1.04 ns) and into bridge.link_control.host_flags.

## Not checked

The split decode was not placed and routed on the full device, so its
effect on the 9.40 ns path above is not known, and seeds 2 to 4 were not
run. The 110 MHz bar of the host clock is therefore not shown met. It
remains to be read from `make fpga-seeds` together with the bridge's
floorplan region.
