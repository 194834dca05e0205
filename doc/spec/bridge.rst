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
ECHO                                        OK           1 + length words, the payload
REG_READ of a listed shell register         OK           2 words, the value
REG_WRITE of a listed shell register        OK           1 word
Shell page address not listed               BAD_ADDRESS  REG_READ 2 words, the value zero,
                                                         REG_WRITE 1 word
Any other request while the core is reset   IN_RESET     1 word, TRACE_READ 1 + count words
==========================================  ===========  ==================================

The shell page is 0x100 to 0x11F (address bits 31:5 equal to 8). ECHO and
shell register requests are answered in the same way while the core is in
reset. A write of a read-only shell register is ignored and answered OK.

A request with a bad header is followed by the number of words that its
length field gives, and the bridge discards them. A header word of
0xFFFFFFFF is idle fill and gets no answer. The core receives only
well-formed packets, with req_first on the header and req_last on the last
word. A TRACE_READ is held in the bridge until its count word has been
checked, so a bad count never reaches the core. REG_READ and REG_WRITE are
held in the same way until their address word has been seen. An address in
the shell page makes a bridge entry. The held words of any other address are
passed to the core as those of a TRACE_READ are, so 0x120 and above still
get the core's BAD_ADDRESS. A core reset during that flush gets a one-word
IN_RESET answer.

An ECHO payload and the data word of a shell REG_WRITE wait in a ring of 512
words in the host domain (one EBR) until their entry reaches the head of the
list. A shell access is carried out on the shell port only then, after every
earlier answer has been sent, so a read carries the value as it was at that
time and a write is answered once the shell register block has carried it
out in the register's own domain. The shell port is given in the following
table, and every signal is in host_clock.

==================  =========  =====  ==============================================
Signal              Direction  Width  Meaning
==================  =========  =====  ==============================================
shell_valid         out        1      access requested, held until shell_done
shell_write         out        1      write when set, read otherwise
shell_address       out        5      address bits 4:0
shell_write_data    out        32     write data, held with shell_valid
shell_done          in         1      access carried out, for one cycle
shell_read_data     in         32     read value, with shell_done
shell_bad_address   in         1      address not listed, with shell_done
host_core_up        out        1      parser passes requests to the core
host_link_up        out        1      host domain out of its link reset
host_lock_held      out        1      host PLL lock held (host_pin_clock)
==================  =========  =====  ==============================================

A core answer other than a TRACE_READ answer (at most three words) is
gathered whole in the host domain before its header is sent, because a core
reset empties the crossing FIFO. A TRACE_READ answer is sent as it arrives.
Two host cycles pass between the last word of one answer and the first word
of the next, in which the next list entry is read and examined. A shell
answer waits one more cycle before shell_valid is asserted, and then for
shell_done.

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

The list has 32 places. The parser checks for room only before it takes a
header, and it takes one only while a list count a cycle old shows at least
four free places. That count can miss the two entries pushed last, and the
packet pushes one more. An ECHO header is also taken only while the ring has
room for its whole payload, and a REG_WRITE header only while the ring has
room for one word, because its address is not yet known. Such a header is
taken one host cycle later than others. Every packet whose header has been
taken is finished, and a held TRACE_READ or register request is passed to
the core, whatever the list does. When the host stops reading, the stream
therefore stops between packets and the bridge chip holds the rest. A pause
in reading never leaves the core inside a packet, so it cannot end in
PACKET_TIMEOUT. In simulation an assertion fails if the list ever holds
more than 32 entries or an entry is pushed into a full list.

7.5 Link-loss detection
-----------------------

The host PLL's lock is synchronized into the host_clk pin's own clock
(host_pin_clock, section 9.1) by two flops and held for 4,096 host_pin_clock
cycles (40.96 us at 100 MHz). The hold counts while the synchronized lock is
high and restarts from zero whenever it is seen low. Its flops start from
their configuration values and have no reset, so at power-up the hold runs
beside the reset sequencer's own. While the lock has been held,
host_pin_clock toggles a flag every eight cycles, and the core domain watches
it through a two-flop synchronizer. The link is lost when any of the
following occurs.

* The synchronized host lock is seen low. The loss is declared at once,
  without the watchdog's wait, as for a stopped flag. It was seen 4 core
  cycles after the lock fell in the bridge testbench.
* The flag shows no change for 64 core cycles, because the host clock has
  stopped. The loss is seen at most 72 core cycles (1.44 us) after the last
  host clock edge.
* A started packet is not completed within PACKET_TIMEOUT core cycles.
* A response waits on the bridge for longer than DRAIN_TIMEOUT core cycles.

The core detects the last two and raises link_fault, which the bridge takes
only while link_up is asserted. Toggling every eight cycles keeps the flag
well below the core clock rate, so a host clock 100 ppm away from its nominal
rate cannot alias into a steady value.

A lost host lock also sets the strobes RD_N, WR_N and OE_N inactive (high)
from the second rising edge of host_pin_clock after the synchronized lock is
seen low, and they stay inactive until the link returns, whatever host_clock
does. Their I/O flops run on host_clock, which an unlocked PLL may stop or
garble, so they are set asynchronously. The host_pin_clock flag of the lost
lock drives a reset synchronizer in host_clock (bridge.strobe_reset_sync)
whose output presets the three flops at once and releases them on host_clock
edges after the lock has been held again. The host-domain reset of the loss
holds them from then on. No word is therefore taken from or given to the
chip on an unlocked clock. At the pins, no strobe is low from the fourth
rising edge of host_clk after the lock output falls.

7.6 Recovery and resynchronization
----------------------------------

On a link loss the bridge deasserts link_up, holds the host domain and both
sides of its crossing FIFOs in reset, and pulls the chip's RESET_N low for
1,024 core cycles (20.5 us) to empty the chip. The core drops its partial
packet, finishes the boxes in flight, and discards their results and every
queued result. The host-domain reset is released when the host clock has run
for 1,024 cycles without a gap after the host lock has been held (section
7.5), and link_up is asserted once both sides of the FIFOs are out of reset.
After a host lock loss the link therefore returns about 5,120 host cycles
(51 us) after the lock does, the 4,096 of the hold and then the 1,024 of the
flag. The chip reset runs during the hold.

Until the reset the chip keeps the rest of a packet cut by the loss in its
receive buffer, because it does not see the loss. The reset is assumed to
empty both of its buffers, which has not been checked on the chip. Words that
the host had already passed to its USB pipe are not emptied with them. They
can reach the chip after the reset, ahead of the host's sync run, and may be
any words of the interrupted stream, including headers of every opcode and
runs of 0xFFFFFFFF.

After every release of the host domain, at power-up as well as after a loss,
the parser discards its input until it has seen a sync run of at least 96
words of 0xFFFFFFFF followed by a SYNC header (0x7F000000). The longest
legal packet has 81 payload words and 0xFF is not an opcode, so no packet can
contain a sync run. An ECHO payload may hold any words, and its limit of 64
words keeps it below the run. The response to that SYNC, one header word
with status OK, is the first word that the bridge sends. Outside a
resynchronization the host sends no run of 96 or more words of 0xFFFFFFFF.
A longer run of old words still in the pipe at a loss would otherwise end
the discard early and let the rest of the interrupted stream be carried out. A shorter run is idle
fill, and a SYNC request outside a resynchronization is answered in order.

7.7 Resending after a link loss
-------------------------------

Results that were written into the bridge chip before a loss may never reach
the host, because the chip is reset. After the SYNC response the host resends
the batch from the first pose whose result it has not itself received. The
core's count of results written (RESULTS_WRITTEN) is kept for diagnosis only
and must not be used to choose the restart point. Results carry sequence
numbers, so the host discards any duplicate. Before it resends, the host
writes back the link margins as section 7.2 requires.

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

7.9 Interface timing budget
---------------------------

The chip drives CLK and launches and samples every other signal on its
rising edge. Every bus signal passes through an I/O register clocked by
host_clock, which the host PLL makes from the host_clk pin (section 9.1).
Times are taken from the rising edge of CLK at the chip's pin. The figures in
the following table are used in the budget. Those marked Trellis are the
speed 8 figures of the Trellis timing database, and those marked routed come
from nextpnr's model of the routed design (make host-budget, which runs
tools/host_budget.py). Those marked assumed have not been measured.

==================================================  ================  =========
Figure                                              Value             Source
==================================================  ================  =========
Clock period                                        10 ns             chip
Chip clock to output, DATA, BE, RXF_N, TXE_N        1.0 to 7.0 ns     assumed
Chip input setup and hold, DATA, BE, RD_N, WR_N,    1.0 ns, 1.0 ns    assumed
OE_N
Chip releases DATA after the edge that samples      7.0 ns max        assumed
OE_N high
Board delay of CLK and of each signal net           0.3 to 0.6 ns     assumed
PLL static phase offset and jitter                  0.3 ns either     assumed
                                                    way
Pad to PADDI, LVCMOS33                              0.92 to 0.97 ns   Trellis
PADDO to pad, LVCMOS33                              1.82 to 2.19 ns   Trellis
PADDT to pad, LVCMOS33                              2.11 to 2.54 ns   Trellis
Input register setup and hold                       0.32 ns, 0.26 ns  Trellis
Output register clock to IOLDO                      1.02 ns           Trellis
Enable register clock to IOLTO                      0.76 ns           Trellis
I/O register to pad and back, each arc              0.05 to 0.10 ns   routed
Clock at the I/O registers after CLK at the         -0.27 to 0.38 ns  routed
FPGA pin
==================================================  ================  =========

The last line is the insertion delay of the host clock. Without the PLL it is
the pad's input buffer and the path through the global network,
1.27 to 1.32 ns in the model. The Trellis database has no measured figure
for the global network, so nextpnr gives each of its pips a default of
50 ps, and the real figure will be larger. The host PLL takes CLK on
dedicated routing and compares its feedback, which passes the same global
network as the I/O registers' clock, with it. Only the difference between
the two branches of the network remains. CLKOS leads by 1.04 ns, which
cancels the input buffer and the path to CLKI and sets the capture edge
where the input setup and hold margins are balanced. The insertion delay is
therefore -0.27 to 0.38 ns, a spread that is almost all the assumed phase
error of the PLL.

Words from the chip are launched on edge k and captured on edge k + 1. Their
setup margin is the period plus the early clock, less the chip's latest
output, the board, the input buffer and arc, and the register's setup. Their
hold margin is the chip's earliest output, the board and the input buffer,
less the late clock and the register's hold. Words to the chip leave the I/O
register on edge k and are sampled on edge k + 1, so the latest arrival
counts against the chip's setup and the earliest against its hold. Every
margin must keep a tenth of the period, 1.0 ns, and make host-budget fails
below it. The margins are given in the following table, with the pin's
clock on a global net as on the four seeds of a04f1f0, and with the host
PLL as on seeds 1 to 4 of the release 1.2 runs
(runs/2026-12-23-release-1.2-margin.md).

==========================  ==============  ==============  ==============  ==============
Path                        Setup, pin      Hold, pin       Setup, PLL      Hold, PLL
                            clock           clock
==========================  ==============  ==============  ==============  ==============
DATA, BE, RXF_N, TXE_N in   2.63 ns         0.09 ns         1.09 ns         1.03 ns
DATA, BE out                3.17 ns         3.81 ns         4.11 ns         2.27 ns
RD_N, WR_N, OE_N out        3.17 ns         3.81 ns         4.11 ns         2.27 ns
==========================  ==============  ==============  ==============  ==============

Without the PLL the input hold margin of 0.09 ns rests on the default pip
delay of the global network, so any real insertion delay above 1.41 ns
would make it negative. With the PLL the routed design enters only through
the difference between the two branches of the global network. The sum of
the input margins is fixed at 2.12 ns by the assumed figures, and the fine
phase of CLKOS moves the capture edge in steps of an eighth of a VCO cycle
(0.208 ns at 600 MHz). CLKOS_FPHASE 3 gives 1.09 ns of setup and 1.03 ns of
hold, where FPHASE 2 gave 0.88 ns and 1.24 ns, and no step keeps both
margins further above 1.0 ns.

Bus turnaround
~~~~~~~~~~~~~~

The bus turns towards a read as follows. The I/O registers release DATA and
BE on edge k + 1 after the sequencer leaves its write phase on edge k, and
OE_N falls on edge k + 2. The chip samples OE_N on edge k + 3 and drives
DATA from then on. The FPGA's drivers are off 4.94 ns after edge k + 1,
counted to the chip's end of the board, and the chip's first drive reaches
the FPGA 21.3 ns after that edge at the earliest, which leaves 16.37 ns.

The bus turns towards a write as follows. OE_N rises on edge k + 1 after the
sequencer leaves its read phase on edge k, and the chip samples it on edge
k + 2 and releases DATA by 7.6 ns after that edge at the FPGA's pins. The
sequencer passes its turn phase and enters its write phase on edge k + 3 at
the earliest, and the I/O registers drive the bus from edge k + 4, reaching
the chip 3.26 ns after it at the earliest. This leaves 15.66 ns. The OE_N pin
itself has the margins of the strobes above.

RXF_N and TXE_N loop
~~~~~~~~~~~~~~~~~~~~

A change of TXE_N or RXF_N that the chip launches on edge k is captured on
edge k + 1 with the input margins above. The sequencer's decision then runs
from the flag's I/O register through the fabric to the RD_N or WR_N output
register, which changes on edge k + 2, and the chip samples the strobe on
edge k + 3. The chip therefore sees the strobes of edges k + 1 and k + 2
after the flag has changed, which is the case that the replay buffer and the
read room of section 7.4 cover. The fabric stage is timed by nextpnr with
the rest of the host clock domain, which met 117.22 MHz at the least on the
release 1.2 seeds. With the I/O registers' Trellis figures and a LUT delay
of 0.18 ns its margin is 3.76 ns at the least (RXF_N, seed 1).

Trigger and status pins
~~~~~~~~~~~~~~~~~~~~~~~

The pins of banks 0 and 1 other than osc_clk have no timing relation to a
clock outside the FPGA. reset_n and trigger_in pass through two-flop
synchronizers, so their only rule is the time for which a level is held.
trigger_in must hold each level for at least two core cycles (section 8.2),
and reset_n acts for as long as it is low (section 9.3). trigger_out and the
eight LEDs leave I/O registers on the core clock, 2.94 to 3.31 ns after its
edge at the register. A receiver must synchronize trigger_out, which holds
its level until capture is armed again, and the LEDs are read by eye.
