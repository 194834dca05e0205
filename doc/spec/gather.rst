.. ----------------------------------------------------------------------------
.. gather.rst: gather crossbar, occupancy banks and node store
.. ----------------------------------------------------------------------------

5 Gather crossbar and banks
===========================

The gather takes words from the windows of the four lanes and tests them
against the map. Bank k holds z-slice k of every brick and serves window slot
k of every lane. Each bank arbitrates on its own, so one lane can be granted
by several banks in the same cycle. A word takes two cycles. In the grant
cycle the bank picks a lane, takes the brick index as its read address and
registers the mask. In the read cycle the bank decodes the stored word,
corrects it, tests it against the mask and returns one hit bit and one error
bit to every lane. Only these two bits cross from the banks to the lanes.

The node store holds the octree and serves the four walkers through two read
ports. Both memories are written by the map loader while every lane is idle.

5.1 Ports
---------

The ports of vcc_gather are listed in the following table. Lane l's window
slot for bank k is element [l][k] of the window ports.

==================  ===  =====  ====================================================
Port                Dir  Bits   Function
==================  ===  =====  ====================================================
clk                 in   1      core clock
rst_n               in   1      asynchronous reset, active low
win_valid           in   32     slot [l][k] holds a word for bank k
win_brick           in   352    brick index of each slot
win_mask            in   2048   mask of each slot
win_grant           out  32     bank k takes lane l's word in this cycle
bank_hit            out  8      bank k's word hits, in the read cycle
bank_err            out  8      bank k's word was uncorrectable, in the read cycle
load_we             in   8      write brick word load_addr of bank k
load_addr           in   11     brick index to write
load_data           in   72     stored word, check bits in 71:64
ecc_corrected       out  4      corrected reads, one cycle after the read cycle
ecc_uncorrectable   out  4      uncorrectable reads, one cycle after the read cycle
fail_valid          out  1      a read failed, one cycle after the read cycle
fail_where          out  14     bank in 13:11 and brick index in 10:0
==================  ===  =====  ====================================================

5.2 Arbitration
---------------

Each bank keeps a pointer to the lane after the one it granted last. In the
grant cycle it grants the first lane, counted upward from the pointer and
wrapping from lane 3 to lane 0, whose slot for the bank is valid. The grant is
combinational from win_valid and the pointer, and the pointer moves to the
lane after the granted one at the end of the cycle. A bank that sees no
request keeps its pointer. The pointer is 0 after reset.

A bank grants at most one lane a cycle, and grants exactly one whenever any
lane requests it. A lane that keeps its word offered is granted after at most
three grants to other lanes, so it waits at most three cycles. The lane frees
a granted slot in the grant cycle itself, and it may fill the slot again in
the next cycle.

5.3 Read cycle
--------------

The granted slot's brick index and mask pass through a four-way multiplexer
per bank. The brick index goes to the bank's read address, and the mask is
registered beside the memory. The mask register is cleared in a cycle without
a grant, so a bank that granted nothing returns bank_hit and bank_err low in
the next cycle.

In the read cycle the bank reads the 72-bit word and decodes it by the rules
of section 2.5. The corrected data are ANDed with the registered mask and
OR-reduced, which gives bank_hit. An uncorrectable word sets bank_err, and
its bank_hit is the test of the uncorrected data. The lane treats bank_err as
a hit, because an uncorrectable word is taken as fully occupied, so the error
class stays off the OR of the read path. The cycles of one word are given in
the following table, counted from the grant cycle t.

=====  ===============================  ======================================
Cycle  Port                             Content
=====  ===============================  ======================================
t      win_grant                        the bank takes the slot
t+1    bank_hit, bank_err               the word's result, for one cycle
t+2    ecc_corrected and the others     the word's error event
=====  ===============================  ======================================

A lane registers its grants with the box slot of each granted word and ORs
the results of its own banks in cycle t+1 (section 4.5). The results of the
other lanes' words are on the same ports in the same cycle, so the
registered grant is the only qualifier.

The read cycle is one cycle in the ASIC, correction included, and no wrapper
adds a stage to it. It runs from the memory's clock-to-out through the
syndrome, the column match, the mask test and the OR to the lane's
accumulator flops. The decoder is built for depth. The first level of every
syndrome tree adds four stored bits and is kept through synthesis, the two
halves of the syndrome are decoded once and shared by all columns, and the
error class is taken from the same decoded halves rather than from the
column matches. A check-bit error changes no data bit.

5.4 Banks
---------

Each bank is one vcc_sram_1r1w of 2,048 words of 72 bits, addressed by brick
index. Bits 63:0 hold the z-slice of section 2.4 and bits 71:64 the check
bits. The read port serves the crossbar, and the write port serves the map
loader, whose writes arrive with check bits already computed. On the FPGA a
bank takes eight blocks (section 9.4), 64 in all.

A read of the word that is written in the same cycle is undefined. The map
loader writes only while every lane is idle, so no window word is offered
during a write and the gather never meets this case.

5.5 Node store
--------------

The node store is one vcc_sram_1rw1r of 8,192 words of 36 bits, addressed by
node index, with the payload of section 2.3 in bits 28:0 and the check bits
in 35:29. Its ports are listed in the following table.

==================  ===  =====  ====================================================
Port                Dir  Bits   Function
==================  ===  =====  ====================================================
clk                 in   1      core clock
rst_n               in   1      asynchronous reset, active low
rd_req              in   4      walker l requests a node, held until granted
rd_addr             in   52     node index of each walker, 13 bits each
rd_gnt              out  4      walker l's request is taken in this cycle
rd_valid            out  4      walker l's node, in the cycle after rd_gnt
rd_data             out  116    corrected payload of each walker, 29 bits each
rd_err              out  4      walker l's node was uncorrectable
load_we             in   1      write node load_addr
load_addr           in   13     node index to write
load_data           in   36     stored word, check bits in 35:29
ecc_corrected       out  2      corrected reads, one cycle after the read cycle
ecc_uncorrectable   out  2      uncorrectable reads, one cycle after the read cycle
fail_valid          out  1      a read failed, one cycle after the read cycle
fail_addr           out  13     node index of the failed read
==================  ===  =====  ====================================================

The arbiter keeps a pointer to the walker after the one it granted last. It
grants up to two requests a cycle, counted upward from the pointer, and the
pointer moves past the second. The first grant uses port A and the second
port B. With four walkers and two ports a walker that holds its request is
granted in the next cycle at the latest. rd_gnt is combinational in the
request cycle, and rd_valid, rd_data and rd_err follow in the next cycle.
rd_data is undefined when rd_err is set.

The map loader writes through port A. While load_we is high the arbiter
grants at most one request, on port B. A read on port B of the node written
in the same cycle is undefined. The map loader must write only while every
lane is idle, and the scheduler guarantees this by the load barrier
(section 6).

5.6 Error handling and counting
-------------------------------

Every word read from a bank or the node store is classed by its syndrome as
in section 2.5. A corrected word is used corrected. An uncorrectable brick
word gives a hit and an error for its lane, and an uncorrectable node gives
rd_err, which the walker turns into a hit and an error for its box
(section 4.6).

At the end of the read cycle each bank, and each node store port, registers
whether its read was corrected or uncorrectable and the address it read. In
the next cycle the error ports are decoded from these flags as in the
following table. Only reads that were granted are classed.

===================  ========================================================
Port                 Content
===================  ========================================================
ecc_corrected        number of corrected reads in the read cycle
ecc_uncorrectable    number of uncorrectable reads in the read cycle
fail_valid           at least one read of the cycle was corrected or not
fail_where           the lowest bank with an uncorrectable read, or else the
                     lowest bank with a corrected read, and its brick index
fail_addr            the node of an uncorrectable read, or else of a
                     corrected read, port A ahead of port B
===================  ========================================================

The control path adds the counts to BANK_CORRECTED, BANK_UNCORRECTABLE,
NODE_CORRECTED and NODE_UNCORRECTABLE and keeps the last failing address in
BANK_LAST_FAIL and NODE_LAST_FAIL (section 6).

5.7 Lane accumulator
--------------------

vcc_gather_accum is the end of the read path on the lane side and may be
instantiated by a lane. Its ports are listed in the following table.

==========  ===  ====  ==========================================================
Port        Dir  Bits  Function
==========  ===  ====  ==========================================================
clk         in   1     core clock, gated with the lane
rst_n       in   1     asynchronous reset, active low
enable      in   1     enable of the lane's clock gate
win_grant   in   8     the lane's grants, in the grant cycle
win_slot    in   8     box slot of each window slot's word
bank_hit    in   8     results of the read cycle
bank_err    in   8     results of the read cycle
box_clear   in   2     start a new box in the slot
box_hit     out  2     some word of the slot's box hit
box_err     out  2     some word of the slot's box was uncorrectable
box_busy    out  2     a word of the slot's box is in its read cycle
==========  ===  ====  ==========================================================

The accumulator registers win_grant split by win_slot. In the next cycle each
bank's result sets a sticky bit of the slot that its grant belongs to, and
box_hit and box_err are the OR of the slot's bits. A box_clear in cycle t
empties the slot and drops the results that return in cycle t, and words
granted from cycle t on count toward the new box. No register changes while
enable is low.

vcc_gather_slice joins vcc_gather and four accumulators for out-of-context
timing. A window slot takes a fill word when it is empty or granted
(fill_ready), and box_clear and the loader inputs are registered, so each
reaches the gather and the accumulators a cycle after it is driven.
