.. ----------------------------------------------------------------------------
.. clocks.rst: clocks, resets and clock-domain crossings
.. ----------------------------------------------------------------------------

9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

The FPGA build has five clock nets from two board clocks and one forwarded
clock, listed in the following table. The half-rate domain of the map loader
and register bus is the core clock with a phase enable and adds no clock net.

===============  ==========  ===================================  ===========================
Clock            Frequency   Source                               Logic
===============  ==========  ===================================  ===========================
osc_clk          25 MHz      pin A24 (URC_GPLL1T_IN)              SDRAM PLL input
osc_clock        25 MHz      osc_clk through a global buffer      reset sequencer, core PLL
                                                                  input
core_clk         50 MHz      core PLL                             checker core, bridge link
                                                                  control
host_clock       100 MHz     host PLL, CLKOS, from pin H2         FIFO bus, parser, responder
                             (PCLKT6_0)
host_pin_clock   100 MHz     pin H2 through its own global        clock-present beat, host
                             buffer                               system reset
sdram_clock      133.33 MHz  SDRAM PLL, CLKOP                     SDRAM controller and pins
sdram_clk pin    133.33 MHz  SDRAM PLL, CLKOS at 162 degrees      SDRAM device
                             after configuration, trimmed by
                             SDRAM_PHASE, through an ODDRX1F
===============  ==========  ===================================  ===========================

The PLL settings are given in the following table. Every VCO stays at least
133 MHz inside the 400 to 800 MHz range. A single PLL for the oscillator's
clocks would need a VCO frequency that is a multiple of both 50 and
133.33 MHz, which is 400 or 800 MHz, both at the edge of the range, so two
PLLs are used.

===========  ========  =========  =========  =======  ===========  ==========
PLL          CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD      VCO          Output
===========  ========  =========  =========  =======  ===========  ==========
Core         1         2          12         25 MHz   600 MHz      50 MHz
SDRAM        3         16         5          8.33     666.67 MHz   133.33 MHz
Host         1         1          6          100 MHz  600 MHz      100 MHz
===========  ========  =========  =========  =======  ===========  ==========

The host PLL cancels the delay from the host_clk pin to the I/O registers of
the FIFO bus (section 7.9). It is placed at the lower left (EHXPLL_LL),
because of the two PLLs left free it is the one that takes pin H2 on
dedicated routing, through the reference clock select beside it. CLKOP runs
through a global buffer of its own back to CLKFB, so the feedback passes the
same global network as the logic clock. CLKOS has the same divider with
CLKOS_CPHASE 10 and CLKOS_FPHASE 3, so it lags CLKOP by 5.375 VCO cycles.
Its edges therefore come 1.04 ns ahead of the chip's clock at the PLL input,
which cancels the pad's input buffer and the path to CLKI and leaves the
input setup and hold margins balanced (section 7.9). CLKOS drives host_clock
through a second global buffer.

Pin A24 reaches only the upper right PLL on dedicated routing, and no pin
reaches two PLLs, so the SDRAM PLL is placed there (EHXPLL_UR) and takes
the oscillator from the pin. The core PLL is placed at the lower right
(EHXPLL_LR) and takes the oscillator from its global buffer, osc_clock,
which also clocks the reset sequencer. The SDRAM PLL is given the dedicated
path because the forwarded SDRAM clock has the narrowest budget (section
8.9), while the core clock keeps several nanoseconds of slack.

The clock-present beat of section 7.5 runs on host_pin_clock, the pin's own
clock on a third global buffer, and only while the host PLL's lock,
synchronized in that clock, has been held for 4,096 cycles (section 7.5).
The beat therefore stops when the chip's clock stops, whatever the PLL does
without its input, and the link cannot come up before the PLL has locked. The global buffers are
instantiated in the RTL. nextpnr would otherwise leave the feedback on local
routing, and it would move the PLL input off its dedicated route onto the
global net that it makes for the pin clock.

The SDRAM PLL has its dynamic phase ports enabled, and the oscillator domain
moves CLKOS in steps of 187.5 ps when SDRAM_PHASE is written (section 12.4).
The other two PLLs keep their static phases.

With SIMULATION defined, dunbar_top has six more inputs and one output:
sim_core_clk, sim_sdram_clk, sim_core_locked and sim_sdram_locked in place
of the core and SDRAM PLLs, sim_host_unlock for the host PLL, and
sim_sdram_clk_forward and sim_sdram_phase for the phase trim. The forwarded
SDRAM clock is then sim_sdram_clk_forward, which the testbench makes at the
phase that sim_sdram_phase gives, and sim_sdram_phase counts the PHASESTEP
pulses from 18 (section 12.4). A testbench can therefore set each clock's
rate and drift and take either lock away. The host PLL becomes a zero-delay buffer, so
host_clock and host_pin_clock are host_clk itself. Its lock is modelled from
a flag that host_clk toggles every eight cycles. It falls once osc_clk has
seen no change of the flag for four of its cycles, within 240 ns of the last
host_clk edge, and rises 16 host_clk cycles after the flag is seen to change
again. The link therefore sees the lock fall and return whenever a testbench
stops and restarts the host clock. While sim_host_unlock is high the lock is
low and host_clock runs on, as an unlocked PLL's output may, so that a case
can check that no strobe reaches the pins after the lock falls.

9.2 Crossings
-------------

Every signal that crosses between domains is listed in the following table.
A two-flop synchronizer is placed in the receiving domain and carries a
level that holds for longer than three receiving cycles. The FIFOs use
gray-coded pointers, each synchronized by two flops, and a word is read at
least two read cycles after its pointer update was written.

====================  ========  ========  ===============================  ==================================
Signal                From      To        Method                           Bound
====================  ========  ========  ===============================  ==================================
Requests              host      core      FIFO, 512 x 34, EBR              pointer skew below 10 ns
Responses             core      host      FIFO, 512 x 33, EBR              pointer skew below 10 ns
Clock-present flag    host pin  core      two-flop synchronizer            flips every 80 ns
Host PLL lock         PLL       host pin  two-flop synchronizer            level
Host lock lost        host pin  core      two-flop synchronizer            level, held 4,096 host cycles
Strobe reset          host pin  host      asynchronous assert, two-flop    reset release
                                          release
Host system reset     host pin  host      asynchronous assert, two-flop    reset release
                                          release
Host running          host      core      two-flop synchronizer            level
Host FIFO side reset  host      core      two-flop synchronizer            level, acknowledges a FIFO reset
FIFO reset request    core      host      two-flop synchronizer            level
Link down             core      host      asynchronous assert, two-flop    reset release
                                          release
Domain resets         osc       each      asynchronous assert, two-flop    reset release
                                          release
PLL lock              PLL       osc       two-flop synchronizer            level
Reset pin             pin       osc       two-flop synchronizer            level
Trigger pin           pin       core      two-flop synchronizer, edge      pulse of one core cycle
                                          detect
Capture entries       core      sdram     FIFO, 512 x 36, EBR              pointer skew below 10 ns
Read commands         core      sdram     FIFO, 512 x 33, EBR              pointer skew below 10 ns
Records               sdram     core      FIFO, 512 x 32, EBR              pointer skew below 10 ns
Status snapshot       sdram     core      two-flop synchronizers, held     held from 30 ns before the
                                          while a toggle is answered       request until the answer
Snapshot request      sdram     core      two-flop synchronizer            toggle, level
Snapshot answer       core      sdram     two-flop synchronizer            toggle, level
Trace reset request   core      sdram     two-flop synchronizer            level
SDRAM side reset      sdram     core      two-flop synchronizer            level, acknowledges a trace reset
trace_up              sdram     core      two-flop synchronizer            level
Shell request word    host      osc,      two-flop synchronizers, held     loaded 20 ns before the request
                                sdram     while a toggle is answered       toggle, held until the answer
Shell request         host      osc,      two-flop synchronizer            toggle, level
                                sdram
Shell read word       osc,      host      two-flop synchronizers, held     loaded 40 ns (osc) or 15 ns
                      sdram               while a toggle is answered       (sdram) before the acknowledge,
                                                                           held until the next request
Shell acknowledge     osc,      host      two-flop synchronizer            toggle, level
                      sdram
Host lock held        host pin  host      two-flop synchronizer            level
SDRAM state levels    sdram     host      two-flop synchronizers           level
Host PLL lock         PLL       osc       two-flop synchronizer            level, counted at its falls
Trace busy            core      sdram     two-flop synchronizer            level, held 8 core cycles after
                                                                           each transfer
====================  ========  ========  ===============================  ==================================

The status snapshot is loaded into a holding register, and its request
toggles four SDRAM cycles (30 ns) later. The holding register changes again
only after the core's answer toggle has come back. The core takes the
snapshot one core cycle after it sees the request, and its data
synchronizers have then held the new value for at least 20 ns, because their
arcs, like every arc into ``dunbar_sync``, stay below 10 ns. A round trip
takes more than 15 SDRAM cycles, so snapshots are at least that far apart.

The shell's handshakes follow the same rule as the status snapshot. A word
is loaded into its holding register at least 15 ns before its toggle moves,
and every arc into ``dunbar_sync`` stays below 10 ns, so the word has
settled at its receiving synchronizer when the toggle is first seen there
(section 12.2). The PHASESTEP, PHASEDIR and PHASESEL inputs of the SDRAM PLL
are driven from oscillator-domain flops and are not timed by nextpnr. The
pulse widths of section 12.4 are counted in oscillator cycles.

Each crossing path must have a routed delay below the receiving clock's
period, and the bits of a gray-coded pointer a skew below 10 ns. nextpnr
reports the crossing paths of the routed design but does not constrain them,
and its false-path command has no effect. The bounds are therefore checked
on every routed seed by a script that reads the detailed timing report and
the routed netlist. Every arc whose launching and capturing clocks differ
must end in a flop of ``dunbar_sync`` or ``dunbar_reset_sync``, with a
maximum delay below the receiving clock's period. Arcs into ``dunbar_sync``,
which carries the pointers, must also stay below 10 ns. The bits of a
pointer leave their flops on one edge, so this bounds their skew as well.
The first flop of a synchronizer may drive only the second flop of the same
synchronizer, because any other logic would read a value that can still be
metastable. The script finds the first flop by its signal name in the routed
netlist and fails on any other input that it drives. Arcs to output pins belong to the interface budgets, and the PLL lock
outputs are not timed by nextpnr, so neither is judged by the script.

9.3 Resets
----------

The reset sequencer runs in the oscillator domain, whose flops start from
their configuration values. It synchronizes the lock outputs of the core and
SDRAM PLLs and holds each one for 1,024 oscillator cycles (41 us). A hold
counter runs while its lock is high and restarts from zero whenever the lock
is seen low or the reset pin is low, so a lock is taken only after it has
been high without a break for the whole hold. At power-up and after the
reset pin, every domain stays in reset until both locks have been held.
After that, the core domain is in reset whenever the core lock is low or not
yet held again, and the SDRAM domain likewise with the SDRAM lock, so a lock
that chatters keeps its domain in reset until it has been steady for 41 us.
A fall of either lock asserts its domain's reset within three oscillator
cycles. Each domain's reset is asserted asynchronously and released by a
two-flop synchronizer in its own clock. What a reset of each domain does is
given in the following table.

==============  ===========================  ================================================
Reset           Source                       Effect
==============  ===========================  ================================================
Everything      reset pin, PLLs at power-up  every domain, the bridge link control included,
                                             then the link comes up as after a loss
Core alone      core PLL lock low or not     checker core; both sides of both crossing FIFOs;
                held for 1,024 oscillator    the bridge answers IN_RESET (section 7.3)
                cycles
Host alone      link loss (section 7.5),     host domain and both sides of both crossing
                host PLL lock loss included  FIFOs; the chip is reset and the link
                                             resynchronized (section 7.6)
SDRAM alone     SDRAM PLL lock low or not    SDRAM pins held inactive (CKE low, CS_N high,
                held for 1,024 oscillator    DQ released); both sides of the three trace
                cycles, or an SDRAM_PHASE    FIFOs; the SDRAM is initialized again; trace as
                write (section 12.4)         in section 8.6
Shell block     none                         the shell registers, their handshakes, the
                                             lock-loss counts and SDRAM_PHASE start from
                                             configuration values only (section 12)
==============  ===========================  ================================================

A core reset alone also resets both sides of the three trace FIFOs and
makes the SDRAM side forget its capture state and stop a read in progress,
while the controller goes on refreshing the SDRAM.

A board reset and a core reset set every LINK_MARGIN register to 0xC00
(12 voxels), which brings every box to the size cap. A pose that reaches the
pose queue after a core reset and before the host writes the margins again,
such as one already in the host stream when the reset began, is then never
checked with less margin than the host had set. A margin write during a core
reset is answered IN_RESET and has no effect. A link loss keeps the margins.

An SDRAM_PHASE write holds the SDRAM side in reset through an input of the
reset sequencer that restarts the SDRAM lock hold, as a fall of the lock
does. The SDRAM side is released 1,024 oscillator cycles after the trim
ends. The shell block has no reset, so the reset pin leaves SDRAM_PHASE
naming the phase at which the PLL still runs, while it ends a running memory
test through the SDRAM reset.

A crossing FIFO is never reset on one side alone. Both sides are reset when
either domain is, and the core side leaves reset only after the host side
has been seen in reset and the link is up, through a request and
acknowledgement on the two FIFO reset signals of section 9.2. The host side
follows within four host cycles.

The trace FIFOs follow the same rule with a handshake of their own. The core
side asks for a trace reset from its own reset onwards and withdraws the
request once it has seen the SDRAM side in reset. The SDRAM side is held in
reset while the request is seen, and also until the SDRAM has been
initialized. The core side leaves reset, and trace_up rises, only once the
SDRAM side has been seen out of reset again. An SDRAM reset resets the SDRAM
side at once. trace_up falls two to three core cycles later and holds
capture_ready, read_ready, snapshot_valid and record_valid low from then on,
and the core side is reset within a cycle of it. Entries taken by the core
side in those cycles are discarded with the rest of the FIFO contents.

A memory test (section 8.9) holds the SDRAM side's capture state, read
engine and FIFO sides in reset for the whole test, while the request queue
and the read path run for the test. A running core side that sees the SDRAM
side enter reset by itself, in an SDRAM reset or at the start of a test,
resets its own FIFO sides without asking for a trace reset. A core reset or
an SDRAM reset during a test ends the test with status aborted, because the
trace reset empties the request queue and the read words on their way from
the pins, and trace_up returns with the SDRAM side.

No port accepts a transfer while the logic behind it is in reset, because a
FIFO side in reset shows neither valid nor ready.

9.4 Reset tests
---------------

Each reset is tested alone in mid-traffic, with an access in the first cycle
after it ends, and with a check that no port takes a transfer while the logic
behind it is held. After start-up each PLL lock resets only its own domain,
so the core and SDRAM rows are those of the two locks. Their release comes
1,024 oscillator cycles after the lock returns, so a testbench case that
releases a lock waits for the hold before it counts on the domain. A lock lost before
start-up has ended restarts the hold for every domain, as the board reset
does, and shares the board's row. The shell block (section 12) has no reset and
no row, and an SDRAM_PHASE write resets the SDRAM side through the same hold
as a lost SDRAM lock. make tb: shell_registers and sweep_button press the
reset pin with the phase trimmed and check that SDRAM_PHASE still names the
phase afterwards. The half-rate domain has no reset of its
own. The divider restarts at phase 0 with the core, so half_en is low in the
first core cycle after the release and high in the second. The release is
therefore never on an unknown phase, and the half-rate ports are covered by
the core's cases.

The first cycle after a release is found at the port itself. At the host pins
it is the first host edge at which the host domain is out of reset, and the
sync run and a register read already wait in the chip, so host_rxf_n is low
at that edge. At the core's request port it is the first edge at which
req_ready is high. The bridge's request FIFO opens later than that port,
because it waits for its host side to be seen in reset, so only the
core-level bench can present a word there in the first cycle. The core
offers no capture entry or read command while trace_up is low (section
8.6), so after an SDRAM reset the first access is a TRACE_READ that the
dispatcher takes in the first core cycle with trace_up high. It is timed in
the core-level bench, which drives trace_up.

The transfer checks run in every top-level case. A probe bound into the top
level fails the case on any transfer at the host pins while the host domain
is in reset, at either side of the two host crossing FIFOs while that side is
in reset, at the core's request, response, capture, read and record ports
while the core or its FIFO side is in reset, and at the SDRAM sides of the
three trace FIFOs while the SDRAM side is in reset. The SDRAM chip model fails
a case on CKE high or CS_N low while the SDRAM side is in reset. The tests are
given in the following table, each named by its make target and case.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 20 18 16

   * - Reset
     - Clears
     - Runs on
     - Alone in mid-traffic
     - Access in the first cycle after
     - Nothing accepted during it
   * - Board (reset pin, or the PLLs before start-up ends)
     - every domain and the bridge link control, every register, the SDRAM
       contents
     - the reset sequencer in the oscillator domain
     - make tb: reset_board, reset_board_first_word, reset_start_lock (each
       lock lost for 3 us in the start-up hold, which must restart),
       margin_after_resets (margins 0xC00 after power-up)
     - make tb: reset_board_first_word, reset_start_lock (a word waits at
       the host pins)
     - make tb: reset probe at the host pins, FIFOs and core ports, SDRAM
       chip model on the SDRAM pins
   * - Core (core PLL lock)
     - the checker core with every register, both sides of the two host
       FIFOs and of the three trace FIFOs, the SDRAM side's capture state
       and read engine
     - the host domain, which answers IN_RESET with the link up, the
       bridge link control, the SDRAM controller and its refresh
     - make tb: reset_core_alone, r7_core_reset_mid_packet,
       s4_core_reset_reads, reset_core_first_word, trace_core_reset_readback,
       margin_after_resets (margins 0xC00 after each core reset),
       n1_margin_core_reset (a graze after a core reset ahead of LOAD_BEGIN
       must hit), core_lock_chatter (the lock returns three to five times for
       less than the hold with poses in flight, and the release must come
       1,024 to 1,032 oscillator cycles after the last return). make fpga-tb:
       core_reset
     - make core-test: core_reset_first_request (core request port, because
       the bridge cannot present a word in that cycle). make tb:
       reset_core_first_word and core_lock_chatter check the first word the
       bridge offers
     - make tb: reset probe and core probe at the core ports,
       margin_write_in_reset (a margin write answered IN_RESET has no
       effect). make core-test: core_reset_first_request. make fpga-tb:
       every test at the bridge's core port
   * - Half-rate domain (map loader and register bus)
     - as the core, with the divider at phase 0
     - as the core
     - as the core
     - make core-test: core_reset_first_request (a register read follows
       the first word at once and crosses the half-rate handshake)
     - as the core
   * - Host domain (link loss)
     - the PHY, parser, responder and request list, both sides of the two
       host FIFOs, the bridge chip through host_reset_n
     - the core, which drops its queues and finishes the boxes in its lanes
       (section 6.7), trace capture, the SDRAM side, the link control
     - make tb: reset_host_alone, r8_resend, s3_drain_sync,
       margin_after_resets (margins kept), n2_margin_resend, host_lock_loss
       (host PLL lock lost in mid-batch, no strobe from the fourth host edge
       after the fall, link_up low within 12 core cycles, link back no sooner
       than 4,096 host cycles after the lock returns). make fpga-tb:
       clock_stop, drain_timeout, lock_loss, lock_strobes (the same bars at
       the bridge, the loss within 10 core cycles)
     - make tb: reset_host_first_word (a word waits at the host pins)
     - make tb: reset probe at the host pins and the host FIFO sides
   * - SDRAM side (SDRAM PLL lock)
     - the controller, which initializes the SDRAM again, both sides of the
       three trace FIFOs, the capture state, the buffer contents
     - the core and the host link, with trace_up low
     - make tb: reset_sdram_alone, r6_sdram_reset_readback,
       trace_sdram_reset_capture, sdram_lock_chatter (the lock chatters in
       mid-capture with poses flowing, and the release must come 1,024 to
       1,032 oscillator cycles after the last return)
     - make core-test: trace_read_first_cycle_after_sdram_reset (a
       TRACE_READ taken in the first cycle of trace_up, and one in the
       cycle before it). make tb: sdram_lock_chatter keeps TRACE_READs
       queued in the chip as trace_up rises, and the first must reach the
       SDRAM side within 40 core cycles, because the bridge turns the bus
       round after bursts of up to 64 words
     - make tb: reset probe at the capture, read and record ports and the
       SDRAM FIFO sides, SDRAM chip model on the SDRAM pins
   * - Trace FIFOs (handshake after a core or SDRAM reset)
     - both sides of the capture, command and record FIFOs, the SDRAM
       side's capture state and read engine
     - the SDRAM controller and refresh, the core once its own reset has
       ended
     - make tb: trace_core_reset_readback, trace_core_reset_capture,
       r6_sdram_reset_readback. make core-test: tb_trace core reset
     - make core-test: trace_arm_after_core_reset (an arm presented in the
       first cycle after a core reset with trace_up high, whose start
       marker must be the first entry), trace_read_first_cycle_after_sdram_reset
     - make tb: reset probe at the capture, read and record ports and the
       SDRAM FIFO sides
   * - Core reset during a memory test
     - the test's queued requests and the read words on their way; the test
       ends with status aborted
     - the memory test registers, the SDRAM controller and its refresh
     - make tb: memtest_resets (a core reset in mid-test). make memtest-tb:
       abort_trace_reset
     - make memtest-tb: abort_trace_reset (a start during the reset is
       refused, a start after it is taken and the test passes)
     - make memtest-tb: the queue takes no test request while the trace
       reset holds it
   * - SDRAM reset during a memory test (SDRAM lock, reset pin or an
       SDRAM_PHASE write)
     - the controller, the queue and the SDRAM contents; the test ends with
       status aborted
     - the memory test registers, the core with trace_up low
     - make tb: memtest_resets (an SDRAM reset and the reset pin in
       mid-test), sweep_button. make memtest-tb: abort_sdram_reset (during
       the write pass)
     - make memtest-tb: abort_sdram_reset (a test after the SDRAM is
       initialized again passes)
     - make tb: SDRAM chip model on the SDRAM pins
