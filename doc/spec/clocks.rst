.. ----------------------------------------------------------------------------
.. clocks.rst: clocks, resets and clock-domain crossings
.. ----------------------------------------------------------------------------

9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

The FPGA build has four clock domains and one forwarded clock, listed in the
following table. The half-rate domain of the map loader and register bus is
the core clock with a phase enable and adds no clock net.

==============  ==========  ===================================  ===========================
Clock           Frequency   Source                               Logic
==============  ==========  ===================================  ===========================
osc_clk         25 MHz      pin A24 (URC_GPLL1T_IN)              reset sequencer
core_clk        50 MHz      core PLL                             checker core, bridge link
                                                                 control
host_clk        100 MHz     pin H2 (PCLKT6_0) from the chip      FIFO bus, parser, responder
sdram_clock     133.33 MHz  SDRAM PLL, CLKOP                     SDRAM controller and pins
sdram_clk pin   133.33 MHz  SDRAM PLL, CLKOS at 180 degrees,     SDRAM device
                            through an ODDRX1F
==============  ==========  ===================================  ===========================

The PLL settings are given in the following table. Both VCOs stay at least
133 MHz inside the 400 to 800 MHz range. A single PLL would need a VCO
frequency that is a multiple of both 50 and 133.33 MHz, which is 400 or
800 MHz, both at the edge of the range, so two PLLs are used.

===========  ========  =========  =========  ======  ===========  ==========
PLL          CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD     VCO          Output
===========  ========  =========  =========  ======  ===========  ==========
Core         1         2          12         25 MHz  600 MHz      50 MHz
SDRAM        3         16         4          8.33    533.33 MHz   133.33 MHz
===========  ========  =========  =========  ======  ===========  ==========

With SIMULATION defined, dunbar_top has four more inputs in place of the
PLLs: sim_core_clk, sim_sdram_clk, sim_core_locked and sim_sdram_locked. The
forwarded SDRAM clock is then the inverted sim_sdram_clk, and osc_clk drives
only the reset sequencer. A testbench can therefore set each clock's rate and
drift and take either lock away.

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
Clock-present flag    host      core      two-flop synchronizer            flips every 80 ns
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
====================  ========  ========  ===============================  ==================================

The status snapshot is loaded into a holding register, and its request
toggles four SDRAM cycles (30 ns) later. The holding register changes again
only after the core's answer toggle has come back. The core takes the
snapshot one core cycle after it sees the request, and its data
synchronizers have then held the new value for at least 20 ns, because their
arcs, like every arc into ``dunbar_sync``, stay below 10 ns. A round trip
takes more than 15 SDRAM cycles, so snapshots are at least that far apart.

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
their configuration values. It holds every domain in reset while the reset
pin is low, and at power-up until both PLLs have locked, and then for a
further 1,024 oscillator cycles (41 us). Each domain's reset is asserted
asynchronously and released by a two-flop synchronizer in its own clock.
What a reset of each domain does is given in the following table.

==============  ===========================  ================================================
Reset           Source                       Effect
==============  ===========================  ================================================
Everything      reset pin, PLLs at power-up  every domain, the bridge link control included,
                                             then the link comes up as after a loss
Core alone      core PLL loses lock          checker core; both sides of both crossing FIFOs;
                                             the bridge answers IN_RESET (section 7.3)
Host alone      link loss (section 7.5)      host domain and both sides of both crossing
                                             FIFOs; the chip is reset and the link
                                             resynchronized (section 7.6)
SDRAM alone     SDRAM PLL loses lock         SDRAM pins held inactive (CKE low, CS_N high,
                                             DQ released); both sides of the three trace
                                             FIFOs; the SDRAM is initialized again; trace as
                                             in section 8.6
==============  ===========================  ================================================

A core reset alone also resets both sides of the three trace FIFOs and
makes the SDRAM side forget its capture state and stop a read in progress,
while the controller goes on refreshing the SDRAM.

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

No port accepts a transfer while the logic behind it is in reset, because a
FIFO side in reset shows neither valid nor ready.
