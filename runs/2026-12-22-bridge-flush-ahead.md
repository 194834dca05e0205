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

The nearby parser paths were shortened as well. The header flags (length
checks, opcode decode, the sync words, the trace count) are decoded as each
word is written into the receive buffer and stored beside it, so the
parser's flags load straight from the buffer's read. The buffer fill is
counted in a register, so rx_room and rx_any no longer subtract the
pointers.

The bridge testbench was run with a hash of every pin and core port value at
every edge, on the RTL before and after the change. The ten cases gave the
same hashes, so nothing changes at the ports and the flush latency of the
specification (section 7.3) stands.

## Results

`make fpga-bridge-ooc` was run on seeds 1 and 2 before the change (fadf7d8,
with the lock changes of e3c5c5b not yet in), after the flush and decode
change alone, and at a538a7a. The routed frequencies are given in the
following table, in MHz.

| Clock        | Target | Seed 1 before | Seed 2 before | Seed 1 flush and decode | Seed 2 flush and decode | Seed 1 at a538a7a | Seed 2 at a538a7a |
|--------------|--------|---------------|---------------|-------------------------|-------------------------|-------------------|-------------------|
| host_clk     | 133.33 | 164.37        | 166.61        | 165.40                  | 177.21                  | 178.44            | 176.27            |
| host_pin_clk | 133.33 | 594.88        | 635.73        | 295.16                  | 328.19                  | 311.33            | 315.66            |
| core_clk     | 66.67  | 181.46        | 181.49        | 180.86                  | 183.28                  | 183.22            | 184.09            |

host_pin_clk now carries the 13-bit hold counter of the host PLL lock, which
accounts for its lower figure. It stays more than twice its target.

Before the change the worst host_clk path on both seeds ran from the receive
buffer's read pointer through the buffer and the header decode:

    seed 1: stream.rx_head -> stream.rx_buffer -> ... -> stream.header_ok.DI
            1.65 ns logic, 4.43 ns routing, 6.08 ns
    seed 2: stream.rx_head -> stream.rx_buffer -> length compare chain -> stream.header_ok.DI
            2.13 ns logic, 3.87 ns routing, 6.00 ns

After the flush and decode change alone, seed 1 ended in the bus sequencer's
read decision through rx_room (6.05 ns), which the fill count removed. At
a538a7a no parser path is the worst:

    seed 1: to_host.storage ... ebr.DOB14 -> to_host.queue[0].DI
            4.44 ns logic (4.26 ns clock to out of the EBR), 1.16 ns routing, 5.60 ns
    seed 2: phy.data_pin[27].capture -> stream.rx_decode -> stream.rx_flags write
            1.48 ns logic, 4.20 ns routing, 5.67 ns

In the synthesized bridge the enable of the flush index has 3 LUT levels
behind it, down from 6, and the header_ok flop loads from the buffer with
none, down from 11 counting each carry cell. The bridge uses 1,439
TRELLIS_COMB, 780 TRELLIS_FF, 49 TRELLIS_RAMW and 4 DP16KD, up from 1,402,
755, 44 and 4.

## Not checked

The full device was not placed and routed with this change, so the worst
host_clock path of the whole design and its 110 MHz bar on the four release
seeds remain to be read from `make fpga-seeds`, together with the bridge's
floorplan region. The out-of-context run cannot show the release 1.1 path,
because its length came from the distance between the parser and the
request FIFO on the full device.
