11 Protocol models
==================

Three Murphi models check the rules that the RTL of the host link, the
gather pipeline and the trace unit must follow. The link model
(model/murphi/link.m) and the trace model (model/murphi/trace.m) work on
messages. The gather model (model/murphi/gather.m) works cycle by cycle. All
three are checked with rumur by ``make model``, which runs outside CI and
fails when rumur is not installed, when a verifier does not finish within
300 s, or when it reports an error. The numbered rules below are the decisions that the
models had to make. The RTL follows them.

11.1 Link model
---------------

The link model contains the host, the bridge chip's two buffers, the bridge
in the host domain and the core's queues. The host runs a fixed program with
map 1 already loaded and LINK_MARGIN0 at its reset value: POSE 0 for map 1,
REG_WRITE of LINK_MARGIN0 = 0, LOAD_BEGIN for map 2, MAP_BRICK, MAP_COMMIT
and POSE 1 for map 2. Each pose has two boxes on link 0. The
first hits in map 1 and is clear in map 2, so a pose checked against the
wrong map gives a wrong hit bit. The second grazes an occupied voxel in both
maps, so it hits with a margin of 0xC00 and is clear with zero. These are the
only two margin values in the model. POSE and MAP_BRICK travel in two parts,
so that a link loss can fall inside a packet. Up to two link losses and two
core resets can happen at any point. The sizes are given in the following
table.

===================================  =====
Size                                 Value
===================================  =====
Bridge chip buffer, each direction   3
Host-to-core and core-to-host FIFOs  3
Pose queue                           2
Lanes                                2
Bridge list of unanswered requests   7
Link losses                          2
Core resets                          2
===================================  =====

With FIFOs of two entries the reply FIFO filled before the barrier could be
passed, which hid a barrier fault, so the FIFOs hold three. For the same
reason the margin write takes the place of the REG_READ that the program
held before. With both, the three replies filled the FIFO ahead of MAP_BRICK
and the planted barrier fault passed.

The checks are the following. A message that the receiving state does not
expect stops the run.

====================  =====================================================
Check                 Failure
====================  =====================================================
Ownership             a response arrives with no request outstanding
Order                 a response's opcode or sequence number differs from
                      the oldest outstanding request
Data                  a result without an error differs from the map the
                      pose was sent for, or carries another map number
Margin                a result without an error is clear on the grazing
                      box although the margin in force when the pose was
                      first sent was 0xC00
Framing               a header inside a packet, a tail without a header, or
                      a sync run or SYNC while the link is up
Reconnect             any response other than SYNC's reaches a host that has
                      just sent the sync run
Load                  a valid map while a load is open
Deadlock              a state with no rule enabled before the host has a
                      result for every pose
====================  =====================================================

A hit on the grazing box of a pose sent with a margin of zero is a false hit
and is allowed, because the box was checked with more margin than the host
set. The model must reach such a result (after a core reset has returned the
margin to 0xC00), or the run fails.

The rules of the link are the following.

1. The bridge lists a request when its last word has been parsed. It takes
   the answer from the source that the opcode names: pose results from the
   result FIFO, other core replies from the reply FIFO, and SYNC and IN_RESET
   answers from the bridge itself. A register access is answered without
   waiting for the pose queue, and the list restores request order.
2. LOAD_BEGIN enters the pose queue as a barrier, and the core stops reading
   the host stream behind it until the barrier has been taken. The barrier is
   taken at the head of the queue when no pose is in a lane. It then sets the
   map number, clears map-valid, opens the load and sends its reply.
3. A pose's map number and map-valid are tested at dispatch. Its bricks are
   read while it is in its lane.
4. MAP_BRICK or MAP_COMMIT outside a load is answered NOT_LOADING. A commit
   whose counts do not match is answered BAD_COUNT and closes the load with
   the map not valid.
5. On a link loss the bridge drops the partial packet and its list, and the
   host-to-core FIFO, the pose queue with any barrier not yet taken, and both
   core-to-host FIFOs are cleared. The margin and a committed map are kept.
   An open load is closed with the map not valid, as the loader does at a
   loss (interface, section 5.6), so MAP_BRICK and MAP_COMMIT are answered
   NOT_LOADING until the next LOAD_BEGIN. A barrier already taken has opened
   its load, and the loss closes it.
6. Poses in a lane at the loss run to the end, and their results are dropped
   even when they finish after the link is back up. The model holds the link
   down until no such pose is left.
7. After the link comes up the parser discards every word until a sync run.
   The next packet must be SYNC, or the parser hunts again. SYNC is the first
   listed request, so its response is the first output.
8. During a core reset every listed request, and every packet parsed while
   the core is held, is answered IN_RESET in list order. The reset clears
   map-valid and the map number, closes any open load and returns
   LINK_MARGIN0 to 0xC00.
9. The model moves each core response into the bridge whole, as the bridge
   gathers every core response other than a trace answer before it sends the
   header (section 7.3). A core reset therefore never cuts a response.
10. The host sends the sync run only after it has seen the link drop. A host
    that restarts without a link loss first makes the link drop (for example
    by cycling the bridge chip's USB port), because a sync run that meets a
    partial packet completes it with 0xFFFFFFFF words.
11. On a link loss the host drops its outstanding requests and any half-sent
    packet, and forgets which map is current.
12. The host completes a packet that it has begun before it pauses for
    anything else.
13. After an IN_RESET answer, a failed load reply, or a result with reason
    bit 3 or 4, the host forgets which map is current and waits until every
    outstanding request has been answered. It then resends, as after a
    reconnect, from the first pose whose result it has not received. A resend
    point inside a load moves back to that load's LOAD_BEGIN. The pose's map
    is reloaded first unless the host knows it is current.
14. The host knows a map is current only from a MAP_COMMIT answered OK with
    no later LOAD_BEGIN sent. A result whose sequence number already has a
    result is discarded.

The margin adds the following two rules.

33. A REG_WRITE of a margin takes effect when the core reads it from the host
    stream, and a pose binds the margin when the core reads it into the pose
    queue. A pose therefore uses the value written last before it in the
    stream, however long it waits in the queue.
34. Before every resend of rule 13, whether after a reconnect, an IN_RESET
    answer, a failed load reply or a result with reason bit 3 or 4, the host
    writes back the margins in force at the point of its program from which
    it resends. When that point is a pose, these are the margins in force when
    the pose was first sent. Margin writes of the program that lie after that
    point are resent among the other requests in their order. A write-back
    after a reconnect alone is not enough. When a core reset answers a pose
    IN_RESET and a later REG_WRITE in the stream reaches the core after the
    reset has ended, the write takes effect, and the resent pose binds the new
    margin although it was first sent with the old one.

The link model leaves out the word level (TXE and RXF resends, packet
lengths, BAD_PACKET), register reads and every register write other than
LINK_MARGIN0, trace readback
and the padding of a cut trace answer, SDRAM resets, the values of the
timeouts and the 1,024-cycle count. It runs two poses, two maps, one link and
two margin values only, so it leaves out the other seven margin registers,
the choice for link numbers of 8 and above and the cap arithmetic, which the
bit-exact model checks. At these sizes it explores 954,855 states in about
7 s on two threads. Closing the load at a loss changes no answer that the
host sees, because the host resends a cut load from its LOAD_BEGIN (rule 13),
and it added 14,874 states to the 939,981 of the rule that kept the load
open.

11.2 Gather model
-----------------

The gather model runs one rule per core cycle. Lane 0 is modelled in full,
with its brick queue, window, two box accumulators and walker. Lane 1 stands
for every other lane and requests any set of banks in any cycle, which covers
whatever a real lane could request. The walker of lane 0 finds three boxes of
zero to three words each, with any bank and any hit bit, and pushes one item
a cycle or none. The sizes are given in the following table.

=========================  =====
Size                       Value
=========================  =====
Lanes                      2
Banks                      2
Boxes in lane 0            3
Words per box              0-3
Brick queue                3
Evaluator rate, items      2 a cycle
=========================  =====

The checks are the following.

====================  =====================================================
Check                 Failure
====================  =====================================================
Retirement            a box retires twice, or a box is not retired once
                      the walker and pipeline are empty
Data                  a box's result differs from the OR of the hit bits of
                      all its words
Slot reuse            a result that is not ignored lands on another box in
                      its box slot, or a word is issued after its box retired
Deadlock              lane 0 holds work and moves nothing for two cycles in
                      a row
====================  =====================================================

The data check compares against every word that the walker found, so it also
shows that a flush never loses a hit. The rules of the gather pipeline are the
following.

15. Box n of a lane uses box slot n mod 2. The first item of a box (a word or
    its marker) takes the slot, and the items of a box whose slot still holds
    the box two earlier wait at the head of the brick queue.
16. A box retires when its marker has reached the window, no window slot holds
    a word of the box, and every issued word of the box has returned.
17. The accumulator is registered. A box whose accumulator holds a hit is
    flushed from the next cycle: its window words are removed before
    arbitration, the evaluator drops its remaining items up to and including
    the marker at its normal rate, and the walker ends the box with its marker.
18. A result for a box whose accumulator already holds a hit counts as
    returned and is otherwise ignored. A flushed box retires only after its
    words in flight have returned, so a slot is never reused while a word of
    its old box is in flight.
19. Each bank arbitrates on the window as it was at the clock edge. A window
    slot freed by a grant is refilled in the next cycle at the earliest.
20. The evaluator moves at most two items a cycle in queue order and stops at
    the first item that cannot move.
21. After a grant the granted lane has the lowest priority in that bank.
22. A box with no words (marker only) takes its slot and retires clear.

The gather model leaves out error bits, SECDED, the node store, the span
arithmetic and the scheduler's reordering across lanes. A run with three
banks explored 1,161,173 states in 340 s, over the 300 s limit, so the model
was cut to two banks.

11.3 Trace model
----------------

The trace model contains the host, the core's trace unit and the SDRAM side.
The core arms capture, forms records, takes the trigger and ends capture
after the post-trigger records or a stop. Its records and markers cross to
the SDRAM side through the capture FIFO. Status snapshots come back through a
channel that holds the newest snapshot not yet taken, so a snapshot can be
delayed or replaced by a newer one but never overtaken. The host sends
TRACE_READ and TRACE_CONTROL writes (arm, stop) in any order and at any
time, and the dispatcher, the SDRAM side's read engine and the response
writer carry them out. A record stands for the arm that formed it and its
index in that capture, so every record in the buffer can be told apart. One
SDRAM reset, one core reset and one link loss can each happen at any point.
The sizes are given in the following table.

========================================  =======================
Size                                      Value
========================================  =======================
Capture numbers                           16
Buffer addresses                          3
Capture FIFO                              1
Record FIFO                               1
Records formed by one capture             up to 4
Post-trigger count                        1
Records per TRACE_READ                    2, from address 0 or 2
Requests waiting for the dispatcher       2
Responses queued for the writer           2
Arms, stops and TRACE_READs               2, 1 and 2
SDRAM resets, core resets, link losses    1 each
========================================  =======================

Four records wrap the buffer, and a read from address 2 crosses its end. A
capture FIFO of one entry fills at the second record that the SDRAM side has
not yet handled, so records are dropped and markers wait.

The checks are the following. A message that the receiving state does not
expect stops the run.

====================  =====================================================
Check                 Failure
====================  =====================================================
Ownership             the SDRAM side writes a record while a read is in
                      progress, or sends one with no read in progress
Data                  a record passed on differs from the record that the
                      buffer held at its address when the read was taken
                      (a cell undefined by an SDRAM reset matches any)
Stop                  capture is declared stopped before its end marker has
                      been handled, with a formed record neither written
                      nor counted dropped, or with a trigger address other
                      than the trigger record or the first record written
                      after it
Length and status     a TRACE_READ response other than 1 + count words, a
                      record after a filler word or under a status other
                      than OK, or a status against the table of section 8.5
Order                 a response header that differs from the oldest
                      outstanding request
Reconnect             a record of the lost read reaches the first read after
                      reconnection (reported by the data check)
Messages              a record before any start marker, an end marker for
                      another number, or a second end marker
Deadlock              a state with no rule enabled before every request has
                      been answered and capture is idle or stopped
====================  =====================================================

The rules of the trace protocol that the model had to decide are the
following, and section 8 now states each of them.

23. The core has one entry register, and a marker that waits in it is
    always sent unchanged. A stop, or the last post-trigger record, while
    the start marker waits leaves the end marker pending, and it is loaded
    as its own entry once the start marker has been taken. A trigger flag of
    a record dropped meanwhile moves to the next record or to that end
    marker, never to a waiting marker. Loading the end marker over the
    waiting start marker lost the start, and the SDRAM side then saw an end
    marker for a capture that it never started.
24. An arm while a marker waits leaves that marker to be sent and loads the
    new start marker in the cycle in which the register is freed. An arm
    discards an end marker not yet loaded and a pending trigger flag. When
    the end marker was kept, it was loaded after the new start marker with
    the new number, and the new capture was stopped before its own end
    marker was sent. When the trigger flag was kept, the new capture
    reported a trigger address without a trigger. Replacing the waiting
    marker by the new start marker, as the model first had it, also passes.
25. A marker with several flags is applied start, trigger, end, so a trigger
    flag on a start marker would set the trigger address to 0. The core
    sets the trigger flag only on records and end markers.
26. The core stops capture only on a snapshot that shows its own number
    ended. Without the number test, the snapshot of the previous capture
    stopped a capture armed behind it before its end marker was sent.
27. After a reset the SDRAM side reports number 0 with ended clear. With
    ended set and the numbers cut to 2, a capture armed as number 0 after a
    reset was stopped at once, and with 16 numbers the same happens to a
    core at number 15 when the SDRAM side is reset.
28. trace_up stays low until the core has seen it, because SDRAM
    initialization lasts far longer than the synchronizer. The core then
    returns capture to idle, drops the waiting marker, the pending markers
    and the trigger flag, and cuts the read.
29. The status of a TRACE_READ depends only on trace_up and the core's
    capture state when the dispatcher takes it. The dispatcher takes no
    header of any kind until the read is finished, so an arm behind a read
    never changes the buffer under it.
30. A read command that the SDRAM side has not taken at a link loss stays
    offered, and the core drains every record of the read.
31. An SDRAM reset ends the drain of a lost read as well as a read in
    progress. Section 8.6 had the core wait for every record of the lost
    read, and after an SDRAM reset none arrives, so the core never took a
    request again (section 11.4).
32. A core reset resets both sides of every trace crossing, and the SDRAM
    side forgets its capture state and stops its read while its side is
    still held in reset. When the SDRAM side forgot a step later, it
    forgot the start marker of a capture armed in the first cycle after the
    reset, and the next record arrived with no capture started.

The trace model leaves out TRACE_WRITE_ADDR, TRACE_TRIGGER_ADDR and the
wrapped flag as the core sees them. The snapshot carries only the number and
the ended flag, and the trigger address is checked on the SDRAM side. It also
leaves out the snapshot rate, the trigger sources other than one trigger
event, pose marks, REG_READ polling of TRACE_STATUS, read counts other than
2, and every timing. The bridge's IN_RESET answers and filler after a core
reset are taken as given, so neither model checks the padding of a trace
response cut by a core reset. A capture number can wrap only after 16 arms,
which two arms cannot reach, so the aliasing of rule 27 was shown with the
numbers cut to 2. A first version with 4 addresses, a capture FIFO of 2
entries and 5 records a capture explored 188,232,820 states in 308 s on 14
threads, and did not finish in 300 s on two, so the buffer, the FIFO and
the records were each cut by one. At these sizes the model explores
23,574,686 states in about 130 s on two threads.

11.4 Counterexamples and testbench cases
-----------------------------------------

The models found the following faults, in the plan, in the specification or
in a first version of a rule, before the rules above were written. Each
becomes a testbench case.

=================================  ===========================================================
Testbench case                     Failing case and rule
=================================  ===========================================================
``retire_with_word_in_window``     A box has words for banks 0 and 1, another lane holds bank
                                   1, and the marker reaches the window. The box retires when
                                   the bank-0 word returns, and the bank-1 word is then issued
                                   for a retired box, so a hit in it is lost (rule 16).
``link_loss_with_pose_in_lane``    A pose is in a lane when the link is lost, and the link
                                   comes back up before it finishes. Its result follows the
                                   SYNC response and answers a later request (rule 6).
``core_reset_mid_map_brick``       The host receives IN_RESET while it has sent half of a
                                   MAP_BRICK and pauses to resend. The packet never completes
                                   and the link stalls (rule 12).
``n2_margin_resend``               LINK_MARGIN0 is 0xC00, POSE 0 (a graze) is read into the
                                   pose queue, REG_WRITE LINK_MARGIN0 = 0 is carried out and
                                   the link is lost. Without the write-back the resent POSE 0
                                   binds zero and its graze comes back clear (rule 34).
``n2_margin_resend_core_reset``    LINK_MARGIN0 is 0xC00, and a core reset answers POSE 0
                                   IN_RESET. The REG_WRITE LINK_MARGIN0 = 0 behind it is
                                   parsed after the reset and carried out. The host
                                   reloads map 1 and resends POSE 0, which binds zero unless
                                   the margin is written back first (rule 34).
``trace_drain_sdram_reset``        A TRACE_READ is taken with capture idle or stopped, and
                                   the SDRAM side is reset and the link lost before its last
                                   record reaches the core, in either order. The core must end
                                   the drain when it sees trace_up low, take SYNC and a
                                   REG_READ after reconnection, answer a TRACE_READ IN_RESET
                                   while trace_up is low, and one taken after trace_up rises
                                   with records from its own first address (rule 31).
``trace_stop_while_start_waits``   capture_ready is held low by a full capture FIFO, then
                                   capture is armed and stopped. The start marker is sent and
                                   then the end marker as its own entry, capture stops with a
                                   write address of 0, and every formed record is counted in
                                   TRACE_DROPPED (rule 23).
``trace_arm_while_end_waits``      capture_ready is held low while the end marker waits, and
                                   capture is armed again. The end marker and then the new
                                   start marker are sent, and the second capture stays armed
                                   until its own end marker has been handled (rule 24).
``trace_arm_after_last_record``    Capture is armed in the cycle after its last record, before
                                   the end marker is loaded, with a trigger flag pending from a
                                   dropped record. No end marker is sent for the first capture,
                                   and the second capture reports no trigger until its own
                                   trigger record (rule 24).
``trace_rearm_stale_snapshot``     Capture is armed, triggered and ended, and is armed again
                                   before the snapshot that shows the end reaches the core.
                                   The second capture stays armed until its own end (rule 26).
``trace_number_15_sdram_reset``    The core reaches capture number 15, the SDRAM side is
                                   reset, and capture is armed as number 0. It stays armed
                                   until its own end marker has been handled (rule 27).
``trace_arm_after_core_reset``     A core reset ends during a read and a capture, and
                                   capture is armed in the first cycle after it. Its start
                                   marker is kept, its records are written from address 0,
                                   and it stops normally (rule 32).
``trace_arm_behind_read``          A TRACE_READ with capture stopped is followed at once by
                                   a TRACE_CONTROL write that arms capture. Every record of
                                   the read comes from the buffer as it was before the arm
                                   (rule 29).
=================================  ===========================================================

``make model`` also checks that each model catches a planted fault. The
barrier is taken with a pose still in a lane, which the link model reports
as a result from the wrong map. The barrier leaves the old map valid, which
the link model reports as a valid map while a load is open. The host resends without writing the margin
back, or writes it back only after a reconnect, and the link model reports
a result checked with less margin than the host set. A box retires with a word still in its
window, which the gather model reports as a word issued after its box
retired. The trace dispatcher takes a TRACE_CONTROL write while a read is in
progress, which the trace model reports as a record written while a read
holds the buffer. The run fails if any planted fault passes.

11.5 Bit-exact model
--------------------

The bit-exact model (model/checker.cpp) takes request words in stream order
and gives every response with a don't-care mask for each word. It carries out
a request when its last word arrives. The top-level testbench, the lockstep
run and the word-stream cases compare each response with it outside the
masks. The answers that are not exact in every bit are given in the
following table.

==================================  ===============================  ===========================================
Answer                              Don't-care bits                  Reason
==================================  ===============================  ===========================================
POSE                                error bit of a box, and reason   the lane stops at a clean hit or an
                                    bit 2, when the box has a clean  uncorrectable word or node, whichever it
                                    hit and an uncorrectable word    meets first
                                    or node
REG_READ of STATUS                  31:24                            poses in the queue depend on timing
REG_READ of 0x00A to 0x014          all                              the counters depend on timing and on
                                                                     where a box stops
REG_READ of TRACE_STATUS,           all                              capture state and SDRAM progress
TRACE_TRIGGER_ADDR,
TRACE_WRITE_ADDR, TRACE_DROPPED
TRACE_READ with a count of 1-256    header bits 23:16 (status) and   the records depend on the cycle of every
                                    every record                     grant
REG_READ of LINK_STATE and the      all                              clock and link history
three lock-loss counts
REG_READ of SDRAM_TEST_STATUS to    all                              SDRAM progress and contents
SDRAM_TEST_READ_CYCLES
==================================  ===============================  ===========================================

The model keeps the read-write trace registers as the register bus does:
TRACE_CONTROL bits 8:4, TRACE_PATTERN, TRACE_MASK and TRACE_SEQUENCE whole,
and TRACE_POST_COUNT bits 23:0. The arm, stop and trigger bits act only in
the trace unit and read as zero, and a write replaces bits 8:4 whatever its
other bits. A REG_WRITE to any address up to 0x028 is answered OK, and a
write to a read-only register has no effect. A core reset returns the trace
registers to zero with the rest of the map, and a link loss keeps them.

The model answers ECHO with its payload, and a length of 0 or above 64 with
BAD_PACKET, the payload discarded. It keeps SDRAM_TEST_CONTROL and
SDRAM_TEST_SEED whole, SDRAM_TEST_START bits 23:0, SDRAM_TEST_COUNT bits
24:0 and SDRAM_PHASE bits 5:0. A phase above 39 is ignored, and each phase
write adds (v - present) mod 40 to SDRAM_PHASE_STEPS. SHELL_VERSION reads
0x00010003, an unlisted shell address is answered BAD_ADDRESS (a REG_READ
with data zero), and a write to a read-only shell register is ignored. A
core reset and a link loss keep the whole block. make tb-serve compares
these answers with the RTL's.

A TRACE_READ answer carries the flag contents_known = false, which no other
answer carries. Its header gives the opcode and the count exactly. The
status and the records are given as zero under a full mask, so a caller
that needs them, such as a trace testbench case or the host library's
model transport, must take them from elsewhere. A TRACE_READ with a count
of 0 or above 256 is answered BAD_PACKET exactly.

At a link loss the model drops the partial packet, hunts for the sync run,
keeps every register and closes an open load with the map not valid.
BRICKS_LOADED and NODES_LOADED keep their counts. The RTL may drop a
complete request that is still queued at the loss (interface, section 5.6),
which the model has already carried out, so the testbench compares the
model with the RTL after a loss only where every request before it was
answered.

The following testbench cases reach these answers through the model.

=================================  ===========================================================
Case or run                        Answers compared with the model
=================================  ===========================================================
``contend_cut_brick_link_loss``    STATUS after a MAP_BRICK cut short by a link loss
``contend_load_link_loss``         STATUS, the load counts and the frame after a link loss
                                   between the packets of a load, the rest of the load
                                   answered NOT_LOADING, poses for either map answered map
                                   not valid, and a reload
``trace_registers_model``          every trace register written with bits that it drops,
                                   read back, armed, triggered and stopped, TRACE_READ,
                                   across a link loss and a core reset
``word_streams``                   the five word-stream cases that the model writes, each
                                   after a core reset, among them writes and reads of every
                                   trace register and a TRACE_READ
``tb-lockstep``                    the trace registers of both wrapper sets during and after
                                   captures
``tb-link-sweep``                  every answer after a link loss in each cycle of a pose's
                                   dispatch or of a lone LOAD_BEGIN's frame read: a reload,
                                   and a pose against a map that is still valid or newly
                                   loaded, with the model's state before or after the lost
                                   LOAD_BEGIN as STATUS shows
=================================  ===========================================================
