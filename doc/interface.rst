.. ----------------------------------------------------------------------------
.. interface.rst: ports, packets, registers and contending requests
.. ----------------------------------------------------------------------------

=======================================================
Voxel Collision Checker Prototype: Interface
=======================================================

The prototype is seen from outside at its pins, and the checker core at its
ports. The host reaches every function through packets on the bridge chip's
FIFO, and the registers through REG_READ and REG_WRITE packets. Every request
gets one response, and responses return in request order.

1 Top-level ports
=================

Every pin is LVCMOS33 in a bank at 3.3 V, and every interface signal passes
through an I/O register. The host FIFO chip sits on the left side of the die
and the SDRAM on the right.

1.1 Host FIFO chip
------------------

The host FIFO chip is a 245-style synchronous FIFO bridge. Its pins are given
in the following table. They are placed in banks 6 and 7 and timed against
host_clk, whose pin feeds the host PLL that clocks the bus registers
(specification, sections 7.9 and 9.1).

==============  =========  =====  ==========================================================
Port            Direction  Width  Function
==============  =========  =====  ==========================================================
host_clk        in         1      100 MHz clock from the chip, on a PCLK pin
host_data       inout      32     data, driven by the chip while host_oe_n is low
host_be         inout      4      byte enables, all set on every word the FPGA writes
host_rxf_n      in         1      low while the chip holds a word for the FPGA
host_txe_n      in         1      low while the chip can take a word from the FPGA
host_rd_n       out        1      low to take a word from the chip
host_wr_n       out        1      low to write a word to the chip
host_oe_n       out        1      low to let the chip drive host_data
host_siwu_n     out        1      held high, no immediate send
host_reset_n    out        1      low to reset the chip after a link loss (section 5.6)
host_wakeup_n   out        1      held high, no remote wakeup
host_gpio       out        2      held low
==============  =========  =====  ==========================================================

host_rxf_n and host_txe_n are seen two edges late through their I/O registers.
The bridge therefore resends the words that it wrote while host_txe_n was
high, and it stops reading while its own FIFO still has room for the words
already in flight. Every word reaches the host once and in order.

1.2 SDRAM
---------

The SDRAM is a 64 MB, 32-bit single data rate part on the right side, in
banks 2 and 3. Its pins are given in the following table and are timed
against the forwarded clock sdram_clk.

==============  =========  =====  ==========================================================
Port            Direction  Width  Function
==============  =========  =====  ==========================================================
sdram_clk       out        1      133.33 MHz, from a PLL output at a set phase
sdram_cke       out        1      clock enable
sdram_cs_n      out        1      chip select
sdram_ras_n     out        1      row address strobe
sdram_cas_n     out        1      column address strobe
sdram_we_n      out        1      write enable
sdram_ba        out        2      bank address
sdram_a         out        13     row and column address
sdram_dqm       out        4      byte masks
sdram_dq        inout      32     data
==============  =========  =====  ==========================================================

The SDRAM controller drives these pins as the specification gives (section
8.9). When the SDRAM domain is reset, sdram_cke goes low and sdram_cs_n high
at once. From the next edge of the SDRAM clock, sdram_dq is released,
sdram_dqm and the other command pins are high and the address pins are low.
sdram_clk runs on while its PLL does.

1.3 Board
---------

The board pins are given in the following table. They are placed in banks 0
and 1 on the top side.

==============  =========  =====  ==========================================================
Port            Direction  Width  Function
==============  =========  =====  ==========================================================
osc_clk         in         1      25 MHz oscillator, on URC_GPLL1T_IN (A24)
reset_n         in         1      board reset, resets every domain
trigger_in      in         1      external trace trigger, asynchronous
trigger_out     out        1      high from the trace trigger until capture is armed again
led             out        8      status, below
==============  =========  =====  ==========================================================

The status LEDs carry the core's status outputs, which show bit 0 map valid,
bit 1 loading, bit 2 link up, bit 3 link fault and bits 7:4 lanes 0 to 3
busy.

2 Checker core ports
====================

The core is vcc_core. Every port is in the core clock, and every output is
driven from a register.
A transfer on a valid and ready pair takes place at a rising edge of clk at
which both are high. The ports are given in the following table.

==============  =========  =====  ==========================================================
Port            Direction  Width  Function
==============  =========  =====  ==========================================================
clk             in         1      core clock, 50 MHz
rst_n           in         1      core reset, asynchronous assertion, synchronous release
scan_en         in         1      clock gate test enable, low in operation
req_valid       in         1      a request word is offered
req_ready       out        1      the core takes the word, low during reset
req_data        in         32     request word
req_first       in         1      the word is a packet header
req_last        in         1      the word is the last of its packet
rsp_valid       out        1      a response word is offered
rsp_ready       in         1      the bridge takes the word
rsp_data        out        32     response word
rsp_last        out        1      the word is the last of its response
link_up         in         1      the link is up, synchronized to clk
link_fault      out        1      a packet or drain timeout has expired
trigger_in      in         1      external trigger, one-cycle pulse, synchronized in the shell
trigger_out     out        1      trace trigger output
status          out        8      status LED bits of section 1.3
trace_up        in         1      SDRAM side out of reset and initialized, no memory test running
capture_valid   out        1      a capture entry is offered
capture_ready   in         1      the capture FIFO takes the entry
capture_entry   out        36     record or marker (specification, section 8.8)
snapshot_valid  in         1      a status snapshot is presented for one cycle
snapshot        in         55     SDRAM-side capture status (specification, section 8.8)
read_valid      out        1      a trace read command is offered
read_ready      in         1      the SDRAM side takes the command
read_command    out        33     first address 23:0, record count 32:24
record_valid    in         1      a record read from the SDRAM is offered
record_ready    out        1      the core takes the record
record_data     in         32     record read from the SDRAM
==============  =========  =====  ==========================================================

A request packet starts with the word marked req_first and ends with the
word marked req_last. The bridge passes words on as they arrive, so the core
can wait inside a packet, and the packet timeout runs from the header to the
last word. req_ready is low while rst_n is asserted. Every response starts
with its header and ends with rsp_last, and the core offers responses in
request order.

When link_up falls, the core drops the partial packet, finishes the boxes in
flight, discards their results and every queued result, and counts what it
dropped. It takes no request until link_up has risen again and its queues
are empty. req_valid and rsp_ready must be low while link_up is low,
because req_ready and rsp_valid are registers and can still be high in the
first cycle in which link_up is low. link_fault is asserted when the packet
or drain timeout expires and stays asserted until link_up falls, and the
bridge treats it as a link loss.

3 Packet interface
==================

The packets, their opcodes and lengths, the response statuses and the result
word are given in the specification (Voxel Collision Checker Prototype:
Specification, section 7). Every request is answered by exactly one response,
and the responses return in request order.

The bridge answers some requests itself, and those answers keep their place
in the response order. They are SYNC, ECHO, every request with a bad header
or a TRACE_READ count of 0 or above 256, REG_READ and REG_WRITE at 0x100 to
0x11F (the shell registers), and every other request that arrives while the
core is in reset, which is answered IN_RESET. ECHO and the shell registers
are answered as usual during a core reset. Every other request is answered
by the core (specification, section 7.3).

The bridge sends the header of a core response only once the whole response
has crossed into the host domain, so a reset of the core never cuts a pose,
register or map response. A TRACE_READ response is sent as it is read, and
one whose header has been sent when the logic behind it is reset is completed
to its stated length with filler words (0xDEADDEAD) under its original
header. The host takes the first filler word after an OK header as the end of
the records read (specification, section 8.5).

After a link loss, the bridge holds host_reset_n low for 1,024 core cycles to
empty the chip's buffers. After every release of the host domain it discards
every word until it has seen a run of at least 96 words of 0xFFFFFFFF
followed by a SYNC header, and the SYNC response is the first word it sends.
The bridge's own answers, flow control and timeouts are given in the
specification (sections 7.3 to 7.8).

4 Registers
===========

The registers are read and written with REG_READ and REG_WRITE. A REG_READ
response carries the value as it was when the request was carried out, and a
REG_WRITE response is sent once the write has taken effect. The trace
registers, from address 0x020, are given in the specification (section 8.7).

.. include:: spec/registers.rst

Shell registers
---------------

The shell's own registers at 0x100 to 0x11F are answered by the bridge and
never reach the core. Their handshakes, the lock-loss counts and the phase
trim are given in the specification (section 12).

.. include:: spec/shell.rst
   :start-after: .. shell-register-table-start
   :end-before: .. shell-register-table-end

5 Contending requests
=====================

The cases below are the places at which two requests or events can meet on
one address or resource. Requests not listed here are carried out in stream
order, so they never meet.

5.1 Gather banks
----------------

Each bank arbitrates on its own among the lanes whose windows hold a word for
it, and grants one of them a cycle. The priority rotates, so the lane after
the one granted last has the highest priority in the next cycle at that bank.
A lane that is refused keeps its word in the window and offers it again, and
it is granted within three further grants of that bank. The eight banks
decide independently, so one lane can be granted by up to eight banks in a
cycle.

Up to four lanes can finish a box in the same cycle. Each result carries its
box tag, and the scheduler takes all of them in that cycle. The order in
which lanes finish is free, and the results are returned in pose order.

5.2 Node store
--------------

The four walkers share the node store's two read ports through a round-robin
arbiter, which grants at most two of them a cycle, the first on port A and
the second on port B. A refused walker keeps its request and is granted in
the next cycle at the latest, and the data of a granted read arrive in the
cycle after its grant. The map loader writes nodes and brick words only while
every lane is idle and no pose is dispatched, so its writes never meet a
walker read or a bank read.

5.3 Map loads and poses
-----------------------

LOAD_BEGIN enters the pose queue as a barrier behind the poses sent before
it. Those poses are dispatched and checked against the old map and frame.
When the barrier reaches the head of the queue, dispatch stops until every
lane is idle. The map valid flag is then cleared and the new map number and
frame take effect. LOAD_BEGIN holds every later request until then, so map
data never reach the loader while a lane is busy, and every request after
LOAD_BEGIN sees the new frame, map number and load counts.

A pose that is dispatched while no map is valid, or that carries a map number
other than the current one, is answered at once with every box a hit and an
error. Reason bit 3 (map not valid) takes precedence over reason bit 4 (map
number mismatch). A pose never waits for a map, because the map data lie
behind it in the stream. After a link loss, the host reloads the map that a
pose was planned against before it resends the pose.

The dispatcher takes the next header only after the map loader has given the
status of a map packet, so a pose sent between the packets of a load is
answered as map not valid, and a pose sent after a MAP_COMMIT with status OK
is checked against the new map (case contend_pose_after_commit). A
LOAD_BEGIN sent while a load is open starts the load again. The load counts
return to zero, and words already written stay in the memories until they
are written again (case contend_load_restart).

Map packets are written in stream order, so when two MAP_BRICK packets give
the same brick index, or two MAP_NODES packets cover the same node, the later
one holds. BRICKS_LOADED counts every complete MAP_BRICK packet and
NODES_LOADED every node payload, repeated ones included, and MAP_COMMIT
compares its counts with these (case contend_repeated_map_words). A
MAP_BRICK cut short is answered BAD_PACKET and is not counted, but the
slices that it completed stay written. At the pins only a link loss or a
core reset can cut a packet, and the slices are checked after each (cases
contend_cut_brick_link_loss and contend_cut_brick_core_reset).

5.4 Register accesses
---------------------

A register access is carried out when it is parsed, and the parser takes the
next packet only once the access is done. Register accesses and map data
packets are therefore carried out in stream order among themselves. A read of
BRICKS_LOADED or NODES_LOADED counts every map packet before it, and a write
of INJECT applies to the next word of the type that bit 30 selects. The
loader clears INJECT bit 31 in the half-rate cycle in which it writes the
flipped word, before it can take the next map word and before any later
register access is carried out. A second map word therefore never takes the
same flip, a read of INJECT after the packet shows bit 31 clear, and a write
of INJECT after the packet arms a new flip (case contend_inject_next_access).

Poses wait in the pose queue, so a register access that follows poses without
a LOAD_BEGIN between them can be carried out before those poses are checked.
Its response still returns after theirs. A read of POSES_DONE or STATUS can
therefore count those poses or not, and that order is free.

A write of PACKET_TIMEOUT or DRAIN_TIMEOUT applies from the cycle in which it
is carried out, to every wait in progress and to every later one. The
responses of poses sent ahead of the write can be timed with either value, so
that order is free.

A write of a LINK_MARGIN register is not free in this way. Every box takes
the margin in force when its pose entered the pose queue, and a pose enters
the queue before any later request is carried out. A pose sent before the
write therefore keeps the old value, even when it is still queued or in a
lane after the write, and a pose sent after the write uses the new one. A
read of 0x018 to 0x01F returns the margin in bits 11:0 and zero above, and
VERSION reads 0x00010001.

A REG_READ returns the value that the register held at the half-rate edge at
which the access was carried out, whichever side last wrote it. The counters
and status fields are updated by the core on edges of the same clock, so a
read never shows a value partly updated.

A counter that is cleared through CONTROL in the same cycle as an event that
it counts reads zero afterwards, and the event is not counted. Likewise a
failing read in the cycle in which BANK_LAST_FAIL or NODE_LAST_FAIL is
cleared is counted nowhere and not kept. When several reads fail in one
cycle, the counters add every one of them, BANK_LAST_FAIL keeps the lowest
bank with an uncorrectable read, or else the lowest bank with a corrected
read, and NODE_LAST_FAIL keeps an uncorrectable read ahead of a corrected one
and port A ahead of port B. A write to a read-only register is ignored.

5.5 Trace readback and capture
------------------------------

A TRACE_READ is carried out only when capture is idle or stopped. A read
while capture is armed or triggered is answered with status ABORTED and
filler words, and capture goes on. The dispatcher takes no header after a
TRACE_READ until the read has passed on its last record or been cut, so a
TRACE_CONTROL write that follows a TRACE_READ in the stream takes effect
after that read.

A stop takes capture to the stopped state only once every record formed
before it has been written to the SDRAM, and TRACE_STATUS shows armed or
triggered until then. A TRACE_READ sent right after the stop can therefore
be answered ABORTED (case contend_read_after_stop), and the host waits for
TRACE_STATUS to show stopped (3) before it reads. Capture writes the SDRAM only while armed or triggered,
and a read is carried out only while capture is idle or stopped and holds
every later request until its last record has been passed on, so a read and
a capture write never meet on one buffer address.

The TRACE_CONTROL bits act as follows when they meet capture in a given
state. A write takes effect in the core cycle after the half-rate edge at
which it is carried out, and the trigger bit acts only as bit 7 allows
(specification, section 8.7).

========================  ==================================================
Write                     Outcome
========================  ==================================================
arm (bit 0), trace_up     capture restarts in any state with the next
high                      capture number, address 0 and TRACE_DROPPED 0
arm, trace_up low         ignored, answered OK, TRACE_STATUS shows idle
stop (bit 1) while idle   ignored
or stopped
trigger (bit 2) while     ignored, and not kept for a later arm
idle, stopped,
triggered or after a
stop
arm and stop              capture is armed, the stop is ignored
arm and trigger           capture is armed and fires on its first record,
                          which is written at address 0 unless it is dropped
stop and trigger          capture stops without a trigger, because the stop
                          makes the record before the trigger record the
                          last one, and TRACE_TRIGGER_ADDR bit 31 stays clear
bits 8:4                  the enables and pose marks change from that cycle,
                          in the middle of a capture too
========================  ==================================================

When two trigger sources are seen in one cycle, the trigger fires once and
TRACE_STATUS bits 7:4 show every source seen in that cycle. A write of
TRACE_POST_COUNT while triggered acts on the next capture. TRACE_PATTERN,
TRACE_MASK and TRACE_SEQUENCE are compared from the cycle in which their
write takes effect, also while armed. The pattern and the mask are written
one at a time, so an armed capture with the pattern source enabled can fire
on the new pattern with the old mask (case contend_pattern_then_mask). To
avoid this, the host writes them while capture is idle or stopped, or while
the pattern source is disabled.

5.6 Resets and link loss
------------------------

Every asynchronous FIFO is reset on both sides together whenever either
domain is reset, so no FIFO is reset on one side alone. No port accepts a
transfer while the logic behind it is in reset.

The bridge keeps an ordered list of the requests that it has accepted and not
yet answered, with their response lengths. A core reset alone loses every
answer that the core still owed. The bridge finishes the packet that it is
passing and discards its remaining words. A response that had wholly crossed
into the host domain before the reset is sent unchanged, and a TRACE_READ
response whose header has been sent is completed with filler words. Every
other request in the list, and every request that arrives before the core
side is out of reset, is answered with status IN_RESET in list order. The
reset returns every register of section 4 to its reset value, counters and
read-write registers included. It clears the map valid flag and the map
number and closes any open load. The occupancy banks and the node store keep
their words, but the host must load and commit a map again before it resends
its poses, and it must write again every register that it had set. An
IN_RESET response is one word, except for TRACE_READ, whose response always
has 1 + count words.

An SDRAM reset alone cuts a trace read in progress, and the core's response
writer completes its response with filler words, under status ABORTED when
the header has not yet entered the core's output slice. The bridge does not
see SDRAM resets and passes the response on unchanged. A TRACE_READ taken by
the core during an SDRAM reset is answered with status IN_RESET.

An SDRAM reset during a capture returns capture to idle, and the records that
it loses are dropped and counted as the specification gives (section 8.6). A
core reset returns capture to idle with the other registers, and a link loss
does not affect capture.

A link loss meets a response in progress when the host clock stops, the host
PLL loses its lock or a timeout expires while a response is being sent. After
a lost host lock the strobes are held inactive within the bound of
specification section 7.5, so every word that the chip took was sent on a
locked clock. The host domain is then
reset, so the response and every result held in the core are lost and counted
in RESULTS_DROPPED, and a partial request packet (specification, section
6.7) is dropped and counted in PACKETS_DROPPED. The core finishes the boxes
in flight and discards their results. After reconnection the host resends
every pose whose result it has not itself received, from the first, and
discards a result whose sequence number it has already seen.

A request whose response was lost in a link loss may or may not have been
carried out. A register access is carried out when its packet was complete in
the core and had been passed to the register bus by the cycle in which the
core saw link_up low, and is dropped otherwise. The map words that reached
the loader stay written, and an open load is closed with the map not valid.
The host therefore reads back every register that it wrote after its last
answered request, and reloads the map when a load was open.

A margin write whose answer a core reset loses, or that arrives during the
reset, is answered IN_RESET and has no effect, because the reset leaves every
margin at its reset value of 0xC00. A margin write whose answer a link loss loses may or may not
have been carried out, by the rule above, and the margins keep their values
through the loss. A margin write that follows a pose answered IN_RESET can
arrive after the reset has ended and take effect. Before every resend the host
writes back the margins in force when the first resent pose was first sent,
and resends its later margin writes among the other requests in their order
(specification, section 7.2), so every resent pose uses the margins it was
first sent with.

A core reset and a link loss can come in either order or together. Each takes
its own course, and the order between them is free. Every answer still owed
is lost either way, and the bridge first sends the SYNC response after the
host's sync run (case contend_core_reset_link_loss). A reset through the reset pin resets every domain at once
and brings the link up as after a loss.