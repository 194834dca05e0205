.. ----------------------------------------------------------------------------
.. control.rst: dispatcher, scheduler, map loader and register bus
.. ----------------------------------------------------------------------------

6 Query scheduler, map loader and register bus
==============================================

The control path turns the ordered request stream into work for the lanes,
the map loader, the register bus and the trace unit, and returns one
response for every
request in request order. The dispatcher parses packets and routes them. The
scheduler keeps poses and load barriers in one queue, hands boxes to the
lanes and puts box results back into pose order. The response writer merges
the results with the answers of the other units through a response order
queue. The map loader and the register bus run in the half-rate domain, and
everything else runs in the core clock.

6.1 Dispatcher
--------------

Request words enter through a two-entry register slice, so req_ready is a
flop output. It is low in reset and while the core recovers from a link loss.
A packet starts with the word marked req_first and ends with the word marked
req_last. The dispatcher checks the opcode and length field of the header and
then routes the packet as in the following table.

==============  ==================================  ==================================
Opcode          Destination                         Response produced by
==============  ==================================  ==================================
POSE            pose queue slot                     scheduler result, in pose order
LOAD_BEGIN      pose queue slot, as a barrier       scheduler, when the barrier has run
MAP_BRICK       map loader, one word at a time      map loader status
MAP_NODES       map loader, one word at a time      map loader status
MAP_COMMIT      map loader                          map loader status
REG_READ        register bus                        register bus data and status
REG_WRITE       register bus                        register bus status
TRACE_READ      trace read engine, if status is OK  response writer, records or filler
SYNC            none                                OK
other           none, payload discarded             BAD_PACKET
==============  ==================================  ==================================

A header is taken only when the packet can be carried out, so the core never
waits inside a packet for room. The conditions are the following.

* Every header needs a free entry in the response order queue.
* POSE and LOAD_BEGIN need a free pose queue slot.
* Every header after a LOAD_BEGIN waits until that barrier has run, so the
  request sees the new frame, map number and load counts.

A TRACE_READ with a legal count gets its status when its last word is taken
(specification, section 8.5). The dispatcher gives the read engine the first
address and the count only when the status is OK, and it then takes no
header until the read engine reports the read finished. The order entry
holds the response length of 1 + count in every case.

A box's margin is bound when the dispatcher writes the box's record into the
pose queue. With word 9 it writes the margin of the box's link (section 3.1)
in bits 27:16 and zero in bits 31:28, in place of the field that the host
reserves, and the margin travels with the record to the lane. A register
access is finished before the dispatcher takes the next header, so a pose
sent after a REG_WRITE to a margin register uses the new value and a pose
sent before it uses the old one, however many poses the queue holds.

Map data that arrive while no load is in progress are answered NOT_LOADING
and their payload is discarded. A register access is carried out as soon as
its packet is complete, and the dispatcher takes the next header only after
the register bus has answered. A word of 0xFFFFFFFF where a header is
expected is idle fill and is dropped without a response, and so is any word
without req_first in that place.

The bridge answers unknown opcodes, bad lengths and bad trace record counts
itself, but the dispatcher handles them too. A packet whose req_last does not
fall on the word that its length gives is answered BAD_PACKET. A pose or
barrier in that case is not queued, and a register access is not carried
out. Map words that reached the loader before the short or long packet ended
stay written.

6.2 Response order
------------------

The dispatcher pushes one entry into the response order queue for every
packet, in stream order. An entry holds the response kind, opcode, status,
length and one data word (the pose sequence number or the register data).
The queues on the response side are given in the following table.

=====================  =======  =========================================================
Queue                  Entries  Contents
=====================  =======  =========================================================
Response order         32       one entry per request packet not yet answered
Result                 16       result word of every retired pose, and a barrier marker
Output slice           2        response words, ahead of the port
=====================  =======  =========================================================

The writer takes the entry at the head of the order queue. A POSE entry waits
for the next result, and a LOAD_BEGIN entry for the next barrier marker. Both
come from the scheduler in queue order, which is stream order, so no tag is
needed to pair them. The writer sends the header, then the sequence number
and the result word of a pose, the data word of a register read, or the
records or filler words of a trace read. A new response starts one cycle
after the last word of the previous one has entered the output slice.

The result queue holds 16 results, one for every pose slot, so a stalled
bridge does not hold back dispatch until the pose queue itself is full.

For a TRACE_READ entry with status OK, the writer takes each word after the
header from the record stream and waits while no record is ready. A read
that the SDRAM side does not complete because trace_up fell while records
were owed is cut. The writer then sends filler words for the rest of the
response, and the header carries ABORTED if it had not yet entered the
output slice. Other TRACE_READ statuses give filler words only.

The trace read engine holds the read command in an output register until the
SDRAM side takes it. Records enter through a two-entry register slice, so
record_ready is a flop output, and the engine counts the records still owed.
A record that arrives while none is owed is taken and dropped. A read ends
when the writer has accepted the last word of its response. After a link
loss the engine takes and drops the owed records instead, and the read ends
when all of them have arrived or trace_up is low. The dispatcher's recovery
waits for the read to end.

6.3 Scheduler
-------------

The pose queue has 16 slots (POSE_SLOTS). A slot holds a pose or a load
barrier. Its payload is kept in one vcc_sram_1r1w of 2,048 words of 32 bits,
addressed by slot (10:7), box (6:4) and word (3:0). Word 10 of box 0 holds
the pose's sequence number, the other words from 10 to 15 are unused, and a
barrier keeps its four frame words in box 0. Word 9 of each box holds the
bound margin in bits 27:16 (section 6.1). The slot
state, its map number and its per-box results are kept in flops.

The scheduler works on one slot at a time, in queue order. For each box it
reads the ten record words into a staging register, and for box 0 also the
sequence number into its own register, and offers the box to the
lowest-numbered lane whose box_ready is high. The box tag is the slot number
(6:3) and the box number (2:0). A box is offered 12 cycles after the one
before it was taken, so eight boxes take about 100 cycles when lanes are
free, against the 1,000 cycles a pose may take at 50,000 poses a second. An idle lane must
hold box_ready high, because it is offered a box only when it is ready.

The cycle in which box 0 of a pose is handed to a lane is the pose's
dispatch cycle. The scheduler then gives the trace unit a one-cycle dispatch
pulse with the sequence number.

Each lane reports a box with a one-cycle done pulse. Up to four lanes can
finish in one cycle, and every report sets its box's done, hit and error
bits and ORs its reason bits into the slot in that cycle. An error also sets
the box's hit bit. A slot retires when all eight boxes are done and every
earlier slot has retired, and its result word (section 7.1) goes into the
result queue. Retirement waits while the result queue is full.

A pose that reaches dispatch while the map is not valid completes at once
with every box a hit and an error and reason bit 3 only. A pose whose map
number differs from the current map completes the same way with reason
bit 4. Neither uses a lane.

6.4 Barrier, map valid and map number
-------------------------------------

LOAD_BEGIN takes a slot as a barrier. When the barrier reaches dispatch, the
scheduler waits until every earlier slot has retired and every lane reports
idle. It then reads the frame words and sets the inverse pitch, the origin
and the map number from the barrier's tag. These are read-only registers and
the lanes' frame inputs, so they change only while every lane is idle. The
scheduler then sends the begin command to the map loader, which clears map
valid and the load counts and starts the load. When the loader has taken the
command, the barrier retires and its marker releases the LOAD_BEGIN response
and the dispatcher's held header.

Map valid is set only by a MAP_COMMIT whose brick and node counts both match
BRICKS_LOADED and NODES_LOADED. A commit ends the load whatever its status,
so after BAD_COUNT the map stays not valid until the next LOAD_BEGIN and
commit. Lanes stay idle through a load, because every pose dispatched while
the map is not valid completes at once.

6.5 Map loader
--------------

The map loader sits behind its own clock gate on the half-rate clock, and
every register in it is also enabled by half_en and by the gate's enable. It
takes one command per half-rate cycle: begin, abort, or a map word with its
opcode and first and last flags. The statuses of map packets are given in
the following table. The loader returns the status on a packet's last word,
except NOT_LOADING, which the dispatcher gives at the header.

===============  ==========================================================
Status           Condition
===============  ==========================================================
OK               packet carried out
BAD_COUNT        MAP_COMMIT counts differ from the words loaded
BAD_PACKET       length mismatch, or a MAP_BRICK without all 16 slice words
NOT_LOADING      no load in progress when the header was taken
===============  ==========================================================

A MAP_BRICK packet gives a brick index, taken modulo 2,048, and then the
eight slices, each as its low word and then its high word. When a high word
arrives, the loader computes the slice's check bits with secded72_check and
writes bits 71:64 as check bits and 63:0 as data to bank k at the brick
index, where k is the slice number. A MAP_NODES packet gives a first node
index, taken modulo 8,192, and up to 64 payloads. Each payload is written
with its check bits from secded36_check to the next node index, and bits
31:29 of a payload word are ignored. BRICKS_LOADED counts complete brick
packets, and NODES_LOADED counts node payloads.

INJECT is applied after the check bits are computed. An armed brick
injection flips bits of the selected slice of the next brick packet, and an
armed node injection flips bits of the next node. Bit positions beyond the
stored word flip nothing. The loader clears INJECT bit 31 in the half-rate
cycle in which it writes the flipped word.

A loader write enable is a register held for one half-rate cycle and is
ANDed with half_en at the output. On the FPGA the bank is written once. With
the ASIC divider the same word is written on two successive core edges, which
changes nothing because no lane reads the banks during a load.

6.6 Register bus and the half-rate handshake
--------------------------------------------

The register bus decodes the register map (Voxel Collision Checker Prototype:
Interface, section 4), holds the read-write
registers and answers with the read data and status. An address outside the
map is answered BAD_ADDRESS with a data word of zero, and a write to a
read-only register is ignored and answered OK. A write to CONTROL with bit 0
set clears the memory error registers (0x00A to 0x00F), and with bit 1 set
clears LINK_LOSSES, RESULTS_DROPPED, PACKETS_DROPPED and RESULTS_WRITTEN.
POSES_DONE is never cleared.

Every signal from the core clock into the half-rate domain is held until the
half-rate side has taken it. The core side places the request in flops and
inverts a request toggle. On its next enabled edge the half-rate side sees
that its acknowledge toggle differs, takes the request, writes its answer
registers and copies the toggle. The core side sees the toggles equal, takes
the answer and may then issue the next request. A request therefore lasts at
least one half-rate cycle, and the handshake takes two or three core cycles. The same handshake carries map loader commands, one word at a time.

The crossings between the two domains are given in the following table.
Signals from the half-rate domain are held for a whole half-rate cycle, so
the core samples them directly.

=======================================  ===============  =====================================
Signal                                   Direction        Method
=======================================  ===============  =====================================
register request                         core to half     held, request toggle
map loader command and word              core to half     held, request toggle
register answer, loader status           half to core     acknowledge toggle
map valid, loading, load counts          half to core     level
PACKET_TIMEOUT, DRAIN_TIMEOUT            half to core     level
LINK_MARGIN0 to LINK_MARGIN7             half to core     level
counter clear requests                   half to core     toggle, one clear per change
counters, frame, status fields           core to half     level, read by the register bus
trace arm, stop and trigger requests     half to core     toggle, one request per change
trace control, pattern, mask, sequence   half to core     level
trace status, addresses, dropped count   core to half     level, read by the register bus
=======================================  ===============  =====================================

The memory error events from the gather and the node store arrive as
one-cycle counts in the core clock, so the counters are kept in the core
clock and read by the register bus as levels. BANK_LAST_FAIL and
NODE_LAST_FAIL keep the latest failing address with bit 31 set.

6.7 Link loss
-------------

The core treats the cycle in which link_up is first seen low as a link loss.
It then does the following.

* The input and output slices are emptied and stay empty until recovery ends.
  Words dropped from the input slice are not counted.
* A partial request packet is dropped and counted in PACKETS_DROPPED. A
  packet is partial when the dispatcher has taken its header and not its
  last word.
* Slots that are waiting for dispatch are removed, and boxes of the pose
  being dispatched that were not yet handed out count as done.
* Slots already in the lanes are marked for discard. The lanes finish their
  boxes, and those slots retire without a result.
* The order queue, the result queue and the response being written are
  dropped. Every pose that had an entry and whose last response word had
  not left the port is counted in RESULTS_DROPPED.
* A register access or loader word in flight completes, and its answer is
  dropped. A barrier whose begin command was sent completes, and then the
  scheduler sends the loader an abort, which ends any load with map valid
  cleared.
* A trace read in progress takes the records still owed and drops them.
* LINK_LOSSES is incremented.

Recovery ends when link_up is high again, every discarded slot has retired,
every lane is idle and no trace read is in progress. The input slice is then ready again, and the first
request is answered normally. The map stays valid through a link loss unless
a load was in progress, and the margin registers keep their values.

6.8 Timeouts
------------

link_fault is asserted when either timeout below expires and stays asserted
until link_up is seen low. Both counters saturate and run only while link_up
is high.

===============  ==============================================================
Timeout          Expires when
===============  ==============================================================
PACKET_TIMEOUT   a packet's last word has not been taken PACKET_TIMEOUT cycles
                 after the dispatcher took its header
DRAIN_TIMEOUT    a response word has been offered with rsp_ready low for
                 DRAIN_TIMEOUT cycles
===============  ==============================================================

Because a header is taken only when its packet can be carried out, the packet
timeout measures the host, apart from the map loader's pace of about three
core cycles a word.

6.9 Clock gates
---------------

Each lane sits behind its own clock gate. The gate is enabled while the lane
is not idle, while it is offered a box and in the cycle of its done pulse, so
the pulse is cleared on the next edge. The map loader's gate on the half-rate
clock is enabled while a command is pending, while a load is in progress and
while a write enable is held. The trace capture logic has its own gate on
the core clock, enabled while capture is armed or triggered, while it has
stopped and trace_up is low, while a marker
is pending or an entry is offered, in the cycle of a register request and in
the cycle of a status snapshot. The same enable is passed to every register
behind each gate.

6.10 Status outputs
-------------------

The status outputs are registered and carry the bits in the following table.

=====  =====================================================================
Bit    Meaning
=====  =====================================================================
0      map valid
1      load in progress
2      link up
3      link fault
7:4    lane busy, one bit per lane (lane 0 in bit 4)
=====  =====================================================================

trigger_out is a register of the trace unit (specification, section 8.2).
