.. ----------------------------------------------------------------------------
.. trace.rst: trace records, trigger, capture and readback
.. ----------------------------------------------------------------------------

8 Trace
=======

The trace unit shows the host what the crossbar and the lanes did in every
core cycle around an event. While capture runs, the core forms one 32-bit
record per core cycle, and the SDRAM controller writes the records into a
circular buffer of 16 Mi records, which fills the 64 MB SDRAM. A trigger
ends capture after a programmed number of further records, so the buffer
holds the records before and after it. The host reads the buffer back over
the host link once capture has stopped.

8.1 Records
-----------

A cycle record holds a 3-bit code for each bank and a 2-bit state for each
lane, packed as in the following table.

============  ==========  ==============================================
Bits          Field       Meaning
============  ==========  ==============================================
3b+2:3b       bank b      grant code of bank b (b from 0 to 7)
2l+25:2l+24   lane l      state of lane l (l from 0 to 3)
============  ==========  ==============================================

The bank codes are the following. A lane offers a word to a bank when its
window holds a word for that bank in the grant cycle.

=====  =====================================================================
Code   Bank in the cycle
=====  =====================================================================
0      no lane offered a word
1-4    granted to lane code - 1, which was the only lane that offered a word
5      two or more lanes offered a word and one was granted (conflict)
6      never written
7      never written in a cycle record, and in bank 0 marks a mark record
=====  =====================================================================

A conflict record does not name the lane that won. A bank has nine outcomes
in a cycle (idle, and a grant to each lane with or without a conflict), and
nine outcomes for each of eight banks with four 2-bit lane states make about
1.1 x 10^10 combinations, more than 32 bits can hold. The lanes in state 2
name the candidates.

The lane states are the following.

=====  =====================================================================
State  Lane in the cycle
=====  =====================================================================
0      idle, holding no box
1      busy with a box and offering no word (transform, descent, retire)
2      offering words and granted at least one
3      offering words and granted none
=====  =====================================================================

The record of core cycle t is formed in cycle t + 1 from the window offers,
grants and lane states sampled at the end of cycle t, and it is offered on
capture_entry in cycle t + 2. The latency is fixed at two core cycles, and a
record that cannot be offered in that cycle is dropped (section 8.8).

When pose marks are enabled, the record of a cycle in which the scheduler
dispatches a pose is replaced by a mark record, so the grants of that cycle
are not recorded. A pose is dispatched in the cycle in which its first box is
handed to a lane, so a pose that completes at once without a lane gets no
mark. A mark record is packed as in the following table.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
2:0      type        7
7:3      reserved    0
31:8     sequence    bits 23:0 of the dispatched pose's sequence number
=======  ==========  ===================================================

8.2 Trigger
-----------

Four trigger sources can be enabled, each by its own bit of TRACE_CONTROL.
The trigger fires once, on the first enabled source that is seen while
capture is armed, and every later event is ignored until capture is armed
again. The trigger record is the record formed in the cycle in which the
source is seen, as in the following table.

==============  ==================================================  ===========================================
Source          Condition                                           Trigger record
==============  ==================================================  ===========================================
Pattern         record AND TRACE_MASK equals TRACE_PATTERN AND      the matching record
                TRACE_MASK
Sequence        a pose whose sequence number equals TRACE_SEQUENCE  the record of the pose's dispatch cycle
                is dispatched
Pin             rising edge of the trigger input                    the record of the cycle in which the core's
                                                                    trigger_in pulse is high
Register        TRACE_CONTROL written with bit 2 set                the record of the cycle in which the write
                                                                    takes effect
==============  ==================================================  ===========================================

The pattern is compared with every record, mark records included, and a
zero mask matches the first record. The sequence source compares all 32 bits
of the sequence number. When several enabled sources are seen in the trigger
cycle, TRACE_STATUS reports every one of them. The trigger input passes through a
two-flop synchronizer in the core clock and an edge detector, so its edge is
seen two to three core cycles after it reaches the pin. The input must hold
each level for at least two core cycles (40 ns) to be seen. A shorter
pulse may be missed. A pulse is seen at most once, and a pulse that is seen
fires the trigger as a longer one would. The register
source takes effect in the core cycle in which the write reaches the core
clock. The core decides the trigger in the cycle after the trigger record's
cycle t, and drives trigger_out high from cycle t + 2, the cycle in which the
trigger record is offered on capture_entry. trigger_out stays high until
capture is armed again or the core is reset. The pin follows one core
cycle later through its I/O register.

8.3 Capture
-----------

Capture passes through the states in the following table, which
TRACE_STATUS reports.

=====  ==========  ==============================================================
Code   State       Meaning
=====  ==========  ==============================================================
0      idle        no capture since reset, or the SDRAM side was reset or
                   ran a memory test
1      armed       a record is formed every core cycle, waiting for the trigger
2      triggered   forming the post-trigger records
3      stopped     every formed record has been written or dropped
=====  ==========  ==============================================================

A write of TRACE_CONTROL with bit 0 set arms capture in any state while
trace_up is high, and is ignored while it is low, so no marker is sent. The
write address and the dropped count return to zero, and records are written
from address 0 upward. The first record of a capture is that of the cycle in
which the arm takes effect. When bits 0 and 1 are set in one write, the arm
acts and the stop is ignored. TRACE_POST_COUNT is taken when the trigger
fires, so a later write changes only the next capture. An armed capture
wraps from address 2^24 - 1 to 0 and overwrites its oldest records, and
TRACE_STATUS reports that it has wrapped.

After the trigger record, exactly TRACE_POST_COUNT further records are
formed, and capture stops when all of them have reached the SDRAM or been
dropped. TRACE_TRIGGER_ADDR then holds the address of the trigger record, or
of the first record written after it where the trigger record was dropped,
and its bit 30 is set in the latter case. The post-trigger count is 24 bits
wide, so the trigger record is never overwritten. A write of TRACE_CONTROL
with bit 1 set stops capture at once in the armed or triggered state, and
the records formed before it are still written. TRACE_STATUS keeps reporting
armed or triggered until capture has stopped.

When capture has stopped, TRACE_WRITE_ADDR holds the address that the next
record would take. If capture has wrapped, the oldest record is at that
address and the buffer holds 2^24 records. Otherwise the records lie from
address 0 up to the address before it.

8.4 Bandwidth and overflow
--------------------------

Capture writes at most 32 bits per core cycle, or 200 MB/s. The SDRAM gives
533 MB/s at its peak of 32 bits at 133.33 MHz, and about 370 MB/s at 70%
efficiency once refresh and row changes are paid, so it can take every
record. At 200 MB/s the 64 MB buffer holds 2^24 records of 20 ns, or 0.34 s.

Records cross from the core to the SDRAM clock through the capture FIFO of
512 records, which holds 10 us of records while SDRAM writing is held up. A
record that finds the FIFO full, or the SDRAM side in reset, is dropped and
counted in TRACE_DROPPED. A dropped record takes no buffer address, so after
a drop the addresses no longer count core cycles. Pose marks can be used to
realign the records with the pose stream.

8.5 Readback
------------

The host reads the buffer with TRACE_READ (section 7.1), which gives a first
address and a count of 1 to 256 records. The addresses are taken modulo
2^24, so a read can cross the end of the buffer. A read is carried out only
when capture is idle or stopped, and it reads the buffer without changing it.
Every response to a TRACE_READ with a legal count has 1 + count words
whatever its status, and filler words take the place of the records when the
status is not OK. The status is decided when the dispatcher takes the read,
as in the following table.

===========================================  ===========  =====================
Condition when the read is taken             Status       Words after the header
===========================================  ===========  =====================
SDRAM side in reset or not yet initialized   IN_RESET     count filler words
Memory test running                          IN_RESET     count filler words
Capture armed or triggered                   ABORTED      count filler words
Capture idle or stopped                      OK           count records
===========================================  ===========  =====================

A read that is carried out sends its records through the core's response
writer in address order. No record equals the filler word 0xDEADDEAD,
because its bank 3 code is 7, which no cycle record holds, and its bits 2:0
are 5, so it is not a mark record either. Filler can therefore be told from
records within the written part of the buffer. Addresses that capture has
not written since the SDRAM was initialized hold arbitrary words. The
dispatcher takes no further header until the response writer has passed on
the last word of the read's response, records or filler, so at most one read
is in progress and a TRACE_CONTROL write that follows a TRACE_READ in the
stream acts only after that read.

8.6 Resets and link loss
------------------------

An SDRAM reset alone cuts a read in progress. The core latches the cut when
it sees trace_up low at any time between taking the read and passing on its
last record, even if trace_up has risen again since. The response writer completes
the open response to its stated length of 1 + count words, with filler words
in place of every record that it had not yet passed on, so every later
response follows in order. If the writer has not yet passed the header into
its two-word output slice, the status is ABORTED. If it has, the status
stays OK, because every core output comes from a flop and the slice is not
rewritten, and the host takes the first filler word as the end of the
records read (section 7.3).

A link loss discards the open response like every other queued response.
The core takes the records that the SDRAM side still sends for the cut read
and drops them, and it takes no request until they have all arrived, so the
first read after reconnection starts with the record at its own first
address. An SDRAM reset ends this drain as it cuts a read, because the SDRAM
side sends no further record of the read once it has been reset. A read
command that the SDRAM side has not yet taken at the link loss stays
offered, and its records are drained in the same way.

When the core sees trace_up low, it withdraws a read command that has not
been taken, discards a marker that is waiting, and returns capture to idle.
A record that arrives while no read is owed is dropped.

An SDRAM reset alone also returns capture to idle once the core sees it,
and a marker still waiting in the core is discarded. trace_up stays low
through the SDRAM initialization, far longer than the core takes to see it,
so the core sees every SDRAM reset. Records formed before then that find the
capture FIFO in reset are dropped and counted. Records that the FIFO took in
the two or three core cycles before the reset reached its core side are lost
with the FIFO and are not counted. The contents of the buffer
are undefined afterwards, because refresh stops during the reset.

A core reset returns the trace unit to idle, clears its registers to their
reset values and drives the trigger output low. Both sides of every trace
FIFO are reset with it. The SDRAM side's capture state and read engine are
reset by the same signal that holds its side of the FIFOs, so they have
forgotten the earlier capture and read before the core's first entry or read
command after the reset can reach them, and a start marker offered in the
first cycle after the reset is kept. The capture number resets to 0 with
ended clear. A link loss does not affect capture.

A memory test (section 8.9) holds the SDRAM side's FIFOs and capture state
in reset while it runs and shows trace_up low, so the core acts as on an
SDRAM reset. An arm during the test is ignored, a TRACE_READ taken
during it is answered IN_RESET, and capture returns to idle. A test is
started only while no capture is open and no read is in progress, so no
capture or read is cut by it, apart from a TRACE_READ that reaches the core
in the cycles in which the start takes effect. That read is cut as by an
SDRAM reset. When the test ends, trace_up rises again, the core sees the
SDRAM side leave reset, and the next snapshot shows the cleared capture
state. Unlike an SDRAM reset, a test leaves defined buffer contents, the
words of its pattern. A core reset during a test ends the test (section
8.9), and trace_up returns once the core's reset has ended, as after any
core reset.

8.7 Registers
-------------

The trace unit adds the registers in the following table to the register
map. Access and reset values follow the same rules as the rest of the map.

=======  ====================  ======  =====  =============================================
Address  Name                  Access  Reset  Contents
=======  ====================  ======  =====  =============================================
0x020    TRACE_CONTROL         RW      0      0 arm (self-clearing), 1 stop (self-clearing),
                                              2 trigger (self-clearing), 4 enable pattern,
                                              5 enable sequence, 6 enable pin, 7 enable
                                              register trigger, 8 pose marks
0x021    TRACE_STATUS          RO      0      1:0 state (section 8.3), 2 wrapped,
                                              7:4 sources that fired (pattern,
                                              sequence, pin, register), kept
                                              until the next arm or a core reset
0x022    TRACE_PATTERN         RW      0      record pattern
0x023    TRACE_MASK            RW      0      record bits that the pattern compares
0x024    TRACE_SEQUENCE        RW      0      pose sequence number that triggers
0x025    TRACE_POST_COUNT      RW      0      23:0 records formed after the trigger record
0x026    TRACE_TRIGGER_ADDR    RO      0      23:0 address of the trigger record,
                                              30 trigger record dropped, 31 valid
0x027    TRACE_WRITE_ADDR      RO      0      23:0 address of the next record
0x028    TRACE_DROPPED         RO      0      records dropped since capture was armed
=======  ====================  ======  =====  =============================================

Bit 2 of TRACE_CONTROL fires the trigger only when bit 7 is set in the same
write or in the value that the write replaces. A read of TRACE_CONTROL
returns bits 8:4, and the self-clearing bits read as zero. TRACE_WRITE_ADDR,
TRACE_TRIGGER_ADDR and the wrapped bit hold the fields of the last status
snapshot, also while the SDRAM side is in reset, and they are exact only in
the stopped state. TRACE_DROPPED saturates at 2^32 - 1.

8.8 Capture and readback ports
------------------------------

The trace unit in the core reaches the SDRAM side through four streams and
a readiness level, each crossing in the FPGA shell (section 9.2). The capture
stream carries entries of 36 bits, laid out as in the following table.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
31:0     data        the record, or in a marker the capture number in bits 3:0
32       record      1 for a record, 0 for a marker
33       trigger     the trigger address is taken at this entry
34       start       marker: capture number data[3:0] is armed
35       end         marker: capture number data[3:0] has formed its last record
=======  ==========  =========================================================

The SDRAM side handles the entries in order, as follows.

* A start marker sets the write address to 0, clears the wrapped flag and the
  trigger address, and records the capture number.
* A record is written at the write address, which then advances modulo 2^24.
  The wrapped flag is set when the address passes from 2^24 - 1 to 0.
* The trigger flag on a record sets the trigger address to that record's
  address, and on a marker to the address that the next record would take.
* An end marker marks the capture number ended, once every earlier record
  has been written to the SDRAM.
* A marker with several flags is applied start first, then trigger, then
  end, so a trigger flag on a start marker sets the trigger address to 0.

Every stream but the snapshots transfers on a valid and ready pair. A
snapshot is held on the SDRAM side from before its request until the core
has answered it (section 9.2), so it is never seen half old and half new. The core counts a record that
finds capture_ready low as dropped. A marker is never dropped for want of
capture_ready. It waits in the core's entry register until capture_ready is
high, and no record is offered in the meantime, so records formed while a
start marker waits are dropped. A marker that waits is always sent, and a
later marker follows it. A stop, or the last post-trigger record, while the
start marker waits therefore sends the end marker right after it, and an arm
while an end marker waits sends the new start marker after that end marker.
A trigger flag whose record is dropped moves to the next entry that the core
offers, which can be the end marker. Each arm takes the next capture number
modulo 16, and capture is stopped when a status snapshot shows the current
capture number ended. The core accepts ended only after it has itself
offered that number's end marker, and a snapshot of another number is
ignored. An arm discards the records still in the core's record stage, an
end marker not yet offered and a pending trigger flag, because the start
marker that follows supersedes them, and it counts none of them as dropped.

The SDRAM side sends a status snapshot of 55 bits whenever one of its fields
has changed, at most once every eight SDRAM cycles. The fields are given in
the following table.

=======  ================  ===================================================
Bits     Field             Meaning
=======  ================  ===================================================
23:0     write address     address that the next record will take
47:24    trigger address   address of the trigger record
48       trigger valid     a trigger address has been taken since the start
49       wrapped           the write address has wrapped since the start
53:50    number            capture number of the last start or end marker
54       ended             the end marker of that number has been handled
=======  ================  ===================================================

After a reset of either side the SDRAM side reports number 0 with ended
clear. Were ended set, a core at number 15 would arm number 0 after an SDRAM
reset and take the first snapshot as the end of that capture.

A read command of 33 bits holds the first address in bits 23:0 and the
record count (1 to 256) in bits 32:24. The SDRAM side answers it with exactly
count records on the record stream, in address order, unless it is reset
first. The record FIFO holds 512 records, and the core issues a read only
when the previous read has been taken whole, so the SDRAM side never waits
on it for longer than the core's response writer does.

trace_up is high while the SDRAM side is out of reset, its SDRAM has been
initialized and no memory test runs. While it is low, the capture and status
streams are held empty, capture_ready and read_ready are low, and no record
arrives.

