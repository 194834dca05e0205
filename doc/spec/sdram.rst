.. ----------------------------------------------------------------------------
.. sdram.rst: trace SDRAM controller and its interface timing
.. ----------------------------------------------------------------------------

8.9 SDRAM controller
--------------------

The SDRAM side of the trace unit runs in the SDRAM clock of 133.33 MHz. It
takes capture entries and read commands from their crossing FIFOs, writes
records into a 64 MB, 32-bit SDR SDRAM of 4 banks, 8,192 rows and 512
columns, returns the records of each read command on the record FIFO, and
sends the status snapshots of section 8.8. It also runs the memory test
described at the end of this section. One command register feeds the pins,
and only the head request of the queue is in the command stage, so commands
leave in request order.

Address map
~~~~~~~~~~~

A record address of 24 bits is split as in the following table. A capture
fills the 512 columns of one row before it moves to the next bank, so it
opens each row once per pass. Apart from refresh, its stream of WRITE
commands breaks only for the PRECHARGE and ACTIVATE of one bank in every 512
records.

==============  ==============  ================================================
Record address  SDRAM field     Pins
==============  ==============  ================================================
23:11           row             sdram_a[12:0] with ACTIVATE
10:9            bank            sdram_ba[1:0] with every bank command
8:0             column          sdram_a[8:0] with READ and WRITE, sdram_a[10] low
==============  ==============  ================================================

Commands
~~~~~~~~

Every row stays open until it is needed for another row of its bank or a
refresh falls due. A request whose row is open is sent as a READ or WRITE in
the first free cycle, so a stream of records or reads on one row takes one
command a cycle. A request whose bank holds another row gets a PRECHARGE of
that bank and then an ACTIVATE. Auto precharge is never used. The choice in
each cycle is made in the order of the following table.

=====  ===================================================  ===================
Order  Condition                                            Command
=====  ===================================================  ===================
1      initialization not finished                          next step of the
                                                            power-up sequence
2      refresh due, a bank open, tRAS and tWR met           PRECHARGE ALL
3      refresh due, every bank closed                       AUTO REFRESH
4      head request's bank closed                           ACTIVATE
5      head request's bank holds another row, tRAS and tWR  PRECHARGE
       met
6      head request is a read                               READ
7      head request is a write, five cycles after the last  WRITE
       READ
=====  ===================================================  ===================

Every command waits until the gap after the last bank command, refresh or
mode load has passed. Capture entries go ahead of reads. A record takes the
write address when it leaves the capture FIFO, and markers and the trigger
flag are applied there as section 8.8 states. An end marker waits until
every earlier record has been issued as a WRITE. A read
command is split into one request per record, and its records enter the
record FIFO in address order, seven SDRAM cycles after the READ decision. The
record FIFO holds two reads of 256 records, so it is never full while the
core keeps to the rule of section 8.8. A record that found it full would be
lost, and a read command with a count of zero is taken and answered with no
record.

Request queue
~~~~~~~~~~~~~

Requests wait in four places in arrival order. A request is written into a
free place when it leaves the capture FIFO, the read generator or the memory
test, and it stays in that place until its READ or WRITE is decided, so a
decision moves a pointer and loads no request register. The head request is
the place under the read pointer. Each place holds the fields in the
following table.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
read        1      the request is a read
address     24     record address
data        32     record of a write
filled      1      set by the push, cleared by the READ or WRITE decision
ready       1      filled in the cycle before, so the two flags below hold
bank open   1      the request's bank holds an open row
row match   1      the open row of the request's bank is the request's row
==========  =====  ==========================================================

Each place compares its own row and bank with the open rows in every cycle
and registers the result, so its flags show the banks as they stood one
cycle earlier. The decision reads three head flags of its own (bank open,
row match and read). They are loaded from the next place in a cycle that
decides the head's READ or WRITE, and from the head place while no request
is at the head.

Only ACTIVATE, PRECHARGE and PRECHARGE ALL change the banks, and each of
them is followed by tRCD or tRP, in which no command is decided for two
cycles. The open row of an ACTIVATE is written in the cycle after it, from a
copy of the head's bank and row, so that the decision drives no row enables.
The row flags show it from the third cycle after the ACTIVATE decision,
the first in which tRCD allows a decision. The flags are kept exact as
follows:

* The head is loaded from the next place only in a cycle that decides a
  READ or WRITE. The wait rules out a bank command in the two cycles
  before, and the cycle's own command is not one, so the flags are current
  before and after the load.
* A head loaded while no request was at the head can follow a PRECHARGE
  ALL of a refresh in the same or the cycle before, but no ACTIVATE or
  PRECHARGE, which only a head request is given. Its bank is then taken as
  closed.
* While a request is at the head, its bank changes only through its own
  ACTIVATE or PRECHARGE or a PRECHARGE ALL, and the head flags follow those
  commands directly.

In simulation the head flags are compared with the open rows in every
cycle, the row flag in every cycle that allows a decision, and a difference
fails the testbench.

The capture FIFO is popped, and the read generator pushes, only while the
registered room flag is set. The flag is cleared when all four places will
be filled after the cycle's push, unless the cycle also decides the head's
READ or WRITE. The drained flag that an end marker waits for is set one
cycle after a cycle in which no place was filled and no request was pushed.
Neither flag depends on more of the command decision than the head's issue,
so the pop from the capture FIFO does not wait on the decision. A request
pushed in cycle n is ready in cycle n + 2 and at the head in cycle n + 3, so
a stream of requests on open rows keeps three places filled and still takes
one command a cycle.

Timing parameters
~~~~~~~~~~~~~~~~~

The controller is built for a -7 grade part at CAS latency 3. The figures
in the following table are assumed from the usual 133 MHz SDR SDRAM
datasheets and must be checked against the part that is fitted. Each is
rounded up to whole cycles of 7.5 ns.

=========  ===========  ======  ==================================================
Parameter  Figure       Cycles  Enforced by
=========  ===========  ======  ==================================================
tRCD       20 ns        3       wait after ACTIVATE
tRP        20 ns        3       wait after PRECHARGE
tRAS       45 ns        6       counter since the last ACTIVATE of any bank
tRC        67.5 ns      9       tRAS and tRP in turn
tRRD       15 ns        2       wait after ACTIVATE (tRCD)
tWR        15 ns        2       counter since the last WRITE
tRFC       70 ns        10      wait after AUTO REFRESH
tMRD       2 cycles     2       wait after LOAD MODE REGISTER
tREFI      7.8 us       960     refresh timer (7.2 us)
=========  ===========  ======  ==================================================

The tRAS and tWR counters run over all banks, so a PRECHARGE can wait a few
cycles longer than its own bank needs. A READ is followed by a WRITE only
five cycles later, which lets the SDRAM release DQ before the FPGA drives it.

Refresh
~~~~~~~

A refresh falls due every 960 cycles (7.2 us) from the end of
initialization, counted whatever delay the last refresh had. It waits for at
most tRAS, tWR and tRP of the open rows, under 20 cycles, so refreshes are
at most 7.35 us apart, and 8,192 of them take 60.2 ms of the 64 ms
retention. The refresh takes precedence over every request, and the rows
that it closes are opened again as requests need them.

Initialization
~~~~~~~~~~~~~~

The SDRAM domain leaves reset 41 us after its PLL has locked (section 9.3).
The controller then runs the sequence in the following table, and trace_up
rises once it is done.

====  ============================================  ==========================
Step  Action                                        Duration
====  ============================================  ==========================
1     CKE high, command inhibit (CS_N high)         26,800 cycles (201 us)
2     PRECHARGE ALL                                 tRP
3     AUTO REFRESH, eight times                     tRFC each
4     LOAD MODE REGISTER 0x030                      tMRD
====  ============================================  ==========================

The mode value selects burst length 1, sequential bursts, CAS latency 3 and
single-location writes. Eight refreshes are given because some parts ask
for eight rather than two. DQM is held high until step 4 is done and low
afterwards. The power-up wait is the parameter POWER_UP_CYCLES of
dunbar_trace, which dunbar_top passes on as SDRAM_POWER_UP_CYCLES, so that a
testbench can shorten it.

Resets
~~~~~~

The controller has three resets. The SDRAM domain reset clears everything,
and the pins go inactive at the next clock edge, apart from CKE and CS_N,
which are cleared at once through a release stage of their own. The other
pin registers have no reset, because the command registers behind them
reset to the idle values, so no reset net runs to 54 pin registers across
banks 2 and 3. The trace reset of section 9.3 clears the queued requests
and the records still on their way from the pins, while initialization,
refresh and the open-row state run on. The capture reset is asserted with
the trace reset and also while a memory test runs. It clears the capture
state, the read in progress, the status snapshot logic and the SDRAM sides
of the three trace FIFOs.

The core side asks for a trace reset only from its own reset onwards. When
a running core side sees the SDRAM side enter reset by itself, after an
SDRAM reset or at the start of a memory test, it resets its own FIFO sides
without asking, because the request would reach a running test as a trace
reset and end it.

Memory test
~~~~~~~~~~~

The memory test writes a range of SDRAM words through the request queue and
reads them back, so that a board's SDRAM wiring and part can be checked
from the host. It is controlled through the shell registers
SDRAM_TEST_CONTROL to SDRAM_TEST_READ_CYCLES (0x108 to 0x113), which are
kept in the SDRAM clock domain. They start from their configuration values,
and no reset changes them.

A write of SDRAM_TEST_CONTROL starts a test with the pattern in its bits 1:0
over SDRAM_TEST_COUNT words from SDRAM_TEST_START. A start that is taken
clears the status, the mask, the error count, the first-failure registers
and both cycle counts, sets running and begins the write pass. The write
pass pushes one write request per word in address order whenever the queue
has room, and it ends in the cycle in which the queue is seen empty after
the last push. The read pass then pushes one read request per word in
address order. The words come back in order on the controller's read path,
seven cycles after each READ decision, and go to the test's compare instead
of the record FIFO. Each word is compared with the word that the pattern
gives for its address, regenerated as it arrives. The test ends when the
last word has been compared, and running clears and done sets whether or
not a word differed. Refresh runs through both passes with the rules above,
and rows are opened and closed by the same command decision as for trace
requests. Writes to SDRAM_TEST_START, SDRAM_TEST_COUNT and SDRAM_TEST_SEED
during a test take effect at the next start.

The patterns are given in the following table for the word address a.

=======  =============  ====================================================
Pattern  Name           Word written at address a
=======  =============  ====================================================
0        address        a[7:0] in bits 31:24 and a[23:0] in bits 23:0
1        pseudo-random  state of a 32-bit Galois LFSR
2        walking ones   a 1 in bit a mod 32
3        none           the start is refused
=======  =============  ====================================================

The address pattern repeats the low address byte in the top byte, so DQ
31:24 toggle as fast as DQ 7:0 rather than staying low. The LFSR has the polynomial
x^32 + x^22 + x^2 + x + 1 in its right-shifting form. Each step shifts the
state right by one and, when the bit shifted out was set, XORs it with
0x80200003. The first word of the range holds SDRAM_TEST_SEED (a seed of 0
is taken as 1) and every later word the next state, so the sequence follows
the range rather than the address. From a seed of 1 the first words are
0x00000001, 0x80200003, 0xC0300002, 0x60180001 and 0xB02C0003.

The compare is pipelined. The first stage registers the XOR of the read
word and the expected word, the second ORs it into SDRAM_TEST_MASK and
reduces it to one mismatch flag, and the third counts the word and keeps the
first failure. The results are given in the following table.

========================  ==================================================
Register                  Contents at the end of a test
========================  ==================================================
SDRAM_TEST_MASK           OR of expected XOR read over every compared word
SDRAM_TEST_ERRORS         words that differed in any bit, saturating at
                          0xFFFFFFFF
SDRAM_TEST_FIRST_ADDRESS  address of the first word that differed, with
                          bit 31 set
SDRAM_TEST_EXPECTED       expected word at that address
SDRAM_TEST_READ           word read at that address
SDRAM_TEST_WRITE_CYCLES   SDRAM cycles from the cycle after the start to the
                          end of the write pass
SDRAM_TEST_READ_CYCLES    SDRAM cycles from the end of the write pass to the
                          compare of the last word
========================  ==================================================

A pass of n words on open rows with no refresh in it takes n + 6 cycles for
the writes and n + 13 cycles for the reads, whose count includes the words'
way back from the pins and through the compare. Over the whole SDRAM the
write pass measures the controller's sustained write bandwidth, which
section 10.7 compares with the efficiency assumed for the trace.

The status bits change as in the following table.

=======  ========================================  =========================
Bit      Set                                       Cleared
=======  ========================================  =========================
running  by a start that is taken                  when the last word has
                                                   been compared, or by an
                                                   abort
done     when the last word has been compared      by a start that is taken
failed   when a compared word differs              by a start that is taken
aborted  when a reset ends a running test          by a start that is taken
refused  by a start that is refused                by a start that is taken
pass     1 by a start that is taken, 2 at the end  never, so it names the
         of the write pass                         last pass after the end
                                                   or an abort
=======  ========================================  =========================

A start is refused in each of the following cases, and a refused start
changes nothing but the refused bit. SDRAM_TEST_CONTROL takes the written
value whether or not the start is taken.

* The SDRAM side is not initialized, or a trace reset is asserted.
* A test is running.
* The capture unit is busy or a TRACE_READ is in progress, as defined below.
* The pattern is 3.
* SDRAM_TEST_COUNT is 0, or SDRAM_TEST_START plus SDRAM_TEST_COUNT exceeds
  2^24.

The core side of the trace FIFOs keeps a busy level while the core has sent
a start marker and not yet its end marker, while it offers a capture entry
or a read command, while it is owed a record of a read command it has sent,
and for 8 core cycles after each entry or command it hands over. The level
reaches the SDRAM clock through a two-flop synchronizer. The SDRAM side
also counts an entry or read command waiting at its side of either FIFO as
busy. The 8 cycles cover the FIFO's crossing, so an entry or command is
seen at the SDRAM side before the level falls there. A TRACE_READ therefore
counts as in progress from its read command until the core has taken its
last record. The bridge can pass a TRACE_READ that follows the start in the
host stream to the core before it carries out the start, which waits at the
head of its list. Either the read command arrives first and the start is
refused, or the start is first and the read is answered as during an SDRAM
reset.

While a test runs, the capture reset is held and trace_up is low, as during
an SDRAM reset, while the request queue, the read path, initialization and
refresh run on. trace_up falls two to three core cycles after the start and
rises two to three core cycles after the end. The core then acts as in
section 8.6, so an arm is ignored, a TRACE_READ is answered IN_RESET and
capture returns to idle. After the test the capture state is that of a
fresh SDRAM reset, with capture number 0, ended clear, write address 0 and
no trigger. The snapshot logic sends that state once trace_up is high, so
TRACE_STATUS reads idle with wrapped clear and TRACE_WRITE_ADDR reads 0.
The buffer holds the test's words.

A reset of the SDRAM domain (the reset button, a loss of the SDRAM PLL lock
or a write of SDRAM_PHASE) or a trace reset (asked for by a core reset)
during a test clears the queue and the read words on their way, as it does
for trace requests. The test's requests are not kept out of the trace
reset. The test samples the trace reset through a two-flop synchronizer,
because a domain reset asserts it asynchronously and the registers have no
reset. Within three cycles it stops its requests, clears running and sets
aborted, and in the meantime the queue takes none of its requests. The mask, error count, first failure and cycle counts keep the
values that they had, and pass names the pass that was cut. trace_up then
returns with the SDRAM side as after any such reset, once the core's reset
has ended and the handshake of section 9.3 is done, or once the SDRAM has
been initialized again. While the SDRAM clock is stopped the registers do
not change, and the abort is shown within three edges once the clock runs
again.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM signal leaves through a flop in its I/O cell on the rising edge
of the SDRAM clock. The forwarded clock is the PLL output CLKOS through an
ODDRX1F. It lags the SDRAM clock by 2.25 VCO cycles of 1.5 ns (VCO
666.67 MHz, CLKOS_DIV 5, CPHASE 6, FPHASE 2), which is 162 degrees or
3.375 ns, so the SDRAM samples each command 0.375 ns short of half a cycle
after it leaves. The figures in the following table are used in the budget,
and those marked assumed have not been measured.

==================================================  ==============  =========
Figure                                              Value           Source
==================================================  ==============  =========
Clock period                                        7.5 ns          design
Forwarded clock after the SDRAM clock               3.375 ns        design
FPGA clock to pad, I/O flop or ODDRX1F, LVCMOS33    2.5 to 4.0 ns   assumed
Skew between two SDRAM outputs of the FPGA          0.5 ns          assumed
FPGA input flop setup and hold at the pad           0.5 ns, 1.0 ns  assumed
Board delay of each net                             0.3 to 0.5 ns   assumed
Board delay mismatch between two nets               0.2 ns          assumed
SDRAM tAC at CAS latency 3                          5.4 ns max      assumed
SDRAM tOH                                           2.7 ns min      assumed
SDRAM input setup tIS and hold tIH                  1.5 ns, 0.8 ns  assumed
SDRAM tHZ                                           5.4 ns max      assumed
==================================================  ==============  =========

Commands, addresses and write data leave on the same edge as the clock and
reach the SDRAM 3.375 ns ahead of its rising edge. Only the skews count, so
the setup margin is 3.375 - 0.5 - 0.2 - 1.5 = 1.175 ns and the hold margin
is 4.125 - 0.5 - 0.2 - 0.8 = 2.625 ns.

Read data return over the full path from the FPGA clock through the
forwarded clock, the SDRAM and back, so the range of each delay counts. For
a READ that leaves the FPGA on edge m, times are taken from edge m + 3. The
SDRAM's edge m + 2 reaches it at -7.5 + 3.375 + 2.8 to 4.5 ns, and its data
are valid from that edge plus tAC and the return delay until its next edge
plus tOH, which is from 6.275 ns at the latest to 9.175 ns at the earliest.
The margins of the three candidate edges are given in the following table.

======================================  ===========  ===========
Capture edge                            Setup        Hold
======================================  ===========  ===========
Falling edge after m + 3 (3.75 ns)      fails        fails
Rising edge m + 4 (7.50 ns)             0.725 ns     0.675 ns
Falling edge after m + 4 (11.25 ns)     4.475 ns     fails
======================================  ===========  ===========

The DQ input flops therefore capture on the rising edge of the SDRAM clock,
four cycles after the READ left the command pins, and no falling-edge path
is needed. The bus turns from a read to a write with 4.225 ns to spare,
since the SDRAM releases DQ by 13.275 ns after edge m + 3 and the FPGA
drives it from edge m + 5.

The read window cannot keep a tenth of the period (0.75 ns) on both sides
with these figures. The data are valid for 7.5 - 5.4 + 2.7 = 4.8 ns at the
SDRAM, less 1.5 ns for the spread of the FPGA's clock to pad on the
forwarded clock and 0.4 ns for the spread of the board delay on the clock
and on DQ, which leaves 2.9 ns. The input flop needs 1.5 ns of it, so the
two margins add to 1.4 ns, 0.7 ns each at best. The forwarded clock's phase
moves in steps of an eighth of a VCO cycle, and at 666.67 MHz the best
step gives 0.725 ns of setup and 0.675 ns of hold, against 0.35 ns and
1.05 ns with the clock at exactly half a cycle. The margin would reach
0.75 ns on both sides with a clock to pad spread of 1.4 ns or less, or
with a part whose tAC and tOH leave 0.1 ns more.

In simulation the harness makes the forwarded clock from the SDRAM clock's
own edges, lagged by the phase that the trim reports in steps of 187.5 ps
plus the FPGA's clock to pad, and applies the board delays, the output
skews and the input flop's setup and hold of the table above. The SDRAM
model drives read data only from tOH after one edge to tAC after the next,
and checks tIS and tIH on every command, address and write word. Each
figure is taken at one of two corners. The early corner has the least clock
to pad and board delay, with the part's data changing at tOH. The late
corner has the largest, with tAC at its maximum. The budget's hold edge
comes from the early corner and its setup edge from the late one, so a
sweep of the phase must find the steps in the following table, within one
step, for the assumed part and for a slower part (tAC 6.0 ns, tOH 2.5 ns,
assumed). Every other case runs at the late corner with the assumed part.

==========  ========  ====================  ==============
Corner      Part      Passing steps         Budget's edge
==========  ========  ====================  ==============
early       assumed   15 to 32              15 (hold)
late        assumed   12 to 21              21 (setup)
early       slower    16 to 32              16 (hold)
late        slower    12 to 18              18 (setup)
==========  ========  ====================  ==============

The step of 18 that configuration sets keeps both edges with the assumed
part, and with the slower part it is the last step that keeps setup at the
late corner (0.125 ns). The last passing step at the early corner lies on
the SDRAM's hold bound, so drift alone decides whether step 32 passes.
