.. ----------------------------------------------------------------------------
.. bridge.rst: host bridge ordering, flow control and link recovery
.. ----------------------------------------------------------------------------

7.3 Ordering and answers from the bridge
----------------------------------------

The bridge parses the host stream in the host domain and keeps an ordered
list of the requests that it has accepted and not yet answered, with the
length of each answer. Responses leave in list order. A request is answered
by the core or by the bridge itself, and the bridge answers the following
cases.

==========================================  ===========  ==================================
Request                                     Status       Answer length
==========================================  ===========  ==================================
Unknown opcode, or a length not allowed     BAD_PACKET   1 word
TRACE_READ with a count of 0 or above 256   BAD_PACKET   1 word
SYNC                                        OK           1 word
Any other request while the core is reset   IN_RESET     1 word, TRACE_READ 1 + count words
==========================================  ===========  ==================================

A request with a bad header is followed by the number of words that its
length field gives, and the bridge discards them. A header word of
0xFFFFFFFF is idle fill and gets no answer. The core receives only
well-formed packets, with req_first on the header and req_last on the last
word. A TRACE_READ is held in the bridge until its count word has been
checked, so a bad count never reaches the core.

The list has 32 places. When fewer than three are free, the parser stops
taking words, and the bridge chip holds the rest of the stream.

A core answer other than a TRACE_READ answer (at most three words) is
gathered whole in the host domain before its header is sent, because a core
reset empties the crossing FIFO. A TRACE_READ answer is sent as it arrives.
Two host cycles pass between the last word of one answer and the first word
of the next, in which the next list entry is read and examined.

While the core is in reset, the bridge finishes the packet that it is
passing at the time, discarding its remaining words, and answers that packet
and every later one with IN_RESET until the core side of the bridge is out
of reset again. A core reset also loses every answer that the core still
owed, so each request in the list that was passed to the core is answered
with IN_RESET in its turn. This includes an answer of which only some words
had reached the host domain. An answer that was wholly in the host domain when
the reset came is sent unchanged with its own status.

Only a TRACE_READ answer can be cut after its header has been sent. It is
completed to its listed length with filler words, which the host tells from
records as after an SDRAM reset (section 8.6). Filler never follows an OK
header in any other answer, and every accepted request gets one complete
response.

A request is passed to the core again from the first packet boundary after
the crossing FIFOs have left reset, which follows the end of the core reset
by at most ten host cycles. A request that reaches the bridge earlier is
answered with IN_RESET.

7.4 Flow control
----------------

The bridge chip's FIFO is half duplex. The bridge reads while RXF_N is low
and its own receive buffer has room, and it writes while it holds response
words and TXE_N is low. A direction is kept for at most 64 words, and writes
go first when both directions have work. A change of direction costs up to
four cycles, in which neither side drives the data bus.

Every chip signal passes through a flop in the I/O cell, so a change of TXE_N
or RXF_N reaches the write and read strobes two clock edges late. The bridge
handles both directions as follows.

* Writes. The four most recent words written stay in a replay buffer until
  the TXE_N sample taken at their own clock edge shows that the chip took
  them. A word written while TXE_N was high is written again, followed by
  every word after it, once TXE_N is low.
* Reads. RD_N is asserted only while the receive buffer has room for the
  three words that can still arrive after the strobe is withdrawn. A word is
  taken only at an edge at which RD_N and RXF_N were both low.

The replay keeps the order only if the chip rejects every word from the
first rejected one until the bridge can react. The bridge relies on the chip
timing in the following table. The values marked assumed are taken from the
usual 245-style FIFO behaviour and have not been measured on the board.

==============================================  ==============  =========
Parameter                                       Value           Source
==============================================  ==============  =========
Clock                                           100 MHz         chip
TXE_N high, once it rises                       2 cycles, min   assumed
Data driven by the chip after OE_N low          next edge       assumed
Data released by the chip after OE_N high       next edge       assumed
RD_N and WR_N sampled                           rising edge     chip
==============================================  ==============  =========

7.5 Link-loss detection
-----------------------

The host_clk pin's own clock (host_pin_clock, section 9.1) toggles a flag
every eight cycles while the host PLL is locked, and the core domain watches
it through a two-flop synchronizer. The link is lost when any of the
following occurs.

* The flag shows no change for 64 core cycles, because the host clock has
  stopped or the host PLL has lost its lock. The loss is seen at most 72 core
  cycles (1.44 us) after the last host clock edge.
* A started packet is not completed within PACKET_TIMEOUT core cycles.
* A response waits on the bridge for longer than DRAIN_TIMEOUT core cycles.

The core detects the last two and raises link_fault, which the bridge takes
only while link_up is asserted. Toggling every eight cycles keeps the flag
well below the core clock rate, so a host clock 100 ppm away from its nominal
rate cannot alias into a steady value.

7.6 Recovery and resynchronization
----------------------------------

On a link loss the bridge deasserts link_up, holds the host domain and both
sides of its crossing FIFOs in reset, and pulls the chip's RESET_N low for
1,024 core cycles (20.5 us) to empty the chip. The core drops its partial
packet, finishes the boxes in flight, and discards their results and every
queued result. The host-domain reset is released when the host clock has run
for 1,024 cycles without a gap with the host PLL locked, and link_up is
asserted once both sides of the FIFOs are out of reset.

After every release of the host domain, at power-up as well as after a loss,
the parser discards its input until it has seen a sync run of at least 96
words of 0xFFFFFFFF followed by a SYNC header (0x7F000000). The longest
legal packet has 81 payload words and 0xFF is not an opcode, so no packet can
contain a sync run. The response to that SYNC, one header word with status
OK, is the first word that the bridge sends. Outside a resynchronization a
sync run is idle fill followed by an ordinary SYNC request.

7.7 Resending after a link loss
-------------------------------

Results that were written into the bridge chip before a loss may never reach
the host, because the chip is reset. After the SYNC response the host resends
the batch from the first pose whose result it has not itself received. The
core's count of results written (RESULTS_WRITTEN) is kept for diagnosis only
and must not be used to choose the restart point. Results carry sequence
numbers, so the host discards any duplicate.

7.8 Timeouts
------------

The timeouts are registers in core cycles, listed in the following table with
their reset values.

================  ============  ===========  =================================
Register          Reset value   Time         Started by
================  ============  ===========  =================================
PACKET_TIMEOUT    50,000        1 ms         a header passed to the core
DRAIN_TIMEOUT     500,000       10 ms        a response word waiting on the
                                             bridge
================  ============  ===========  =================================

The fixed times of the bridge are given in the following table.

===============================  =====================  ==========
Time                             Value                  Clock
===============================  =====================  ==========
Clock-present watchdog           64 cycles              core
Chip reset pulse                 1,024 cycles           core
Steady clock before link up      1,024 cycles           host
===============================  =====================  ==========
