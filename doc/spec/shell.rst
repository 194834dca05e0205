.. ----------------------------------------------------------------------------
.. shell.rst: shell registers, lock-loss counts and SDRAM phase trim
.. ----------------------------------------------------------------------------

12 Shell registers
==================

The shell holds a small register block of its own at 0x100 to 0x11F, beside
the checker core's registers. It gives the host the shell's version, the
state of the link and of the SDRAM side, a lock-loss count for each PLL, the
SDRAM memory test and a run-time trim of the forwarded SDRAM clock's phase.
REG_READ and REG_WRITE requests to these addresses are answered by the
bridge in list order and never reach the core, so they are answered while
the core is in reset too (section 7.3). The block lives in host_clock
(dunbar_shell). The registers of other domains are reached through a
handshake into the oscillator domain and one into the SDRAM domain.

12.1 Register map
-----------------

.. shell-register-table-start

The shell registers are listed in the following table. Every flop of the
block starts from its configuration value and no reset of any kind clears
it, so the counts and the phase survive the reset pin, link losses, core
resets and SDRAM resets. An address of the block that the table does not
list is answered with status BAD_ADDRESS, and the block gives zero as its
read value. A write to a read-only register is
ignored and answered with status OK.

=======  ========================  ======  ============  ==============================================
Address  Name                      Access  Config value  Contents
=======  ========================  ======  ============  ==============================================
0x100    SHELL_VERSION             RO      0x00010003    major 31:16, minor 15:0
0x101    LINK_STATE                RO      (levels)      0 host PLL lock held, 1 core side up, 2 SDRAM
                                                         side initialized, 3 memory test running,
                                                         31:16 link losses since configuration,
                                                         saturating
0x102    HOST_LOCK_LOSSES          RO      0             15:0 falls of the host PLL lock, saturating
0x103    CORE_LOCK_LOSSES          RO      0             15:0 falls of the core PLL lock, saturating
0x104    SDRAM_LOCK_LOSSES         RO      0             15:0 falls of the SDRAM PLL lock, saturating
0x108    SDRAM_TEST_CONTROL        RW      0             a write starts a test, 1:0 pattern
0x109    SDRAM_TEST_START          RW      0             23:0 first word address
0x10A    SDRAM_TEST_COUNT          RW      0x01000000    24:0 number of words
0x10B    SDRAM_TEST_SEED           RW      1             seed of the pseudo-random pattern
0x10C    SDRAM_TEST_STATUS         RO      0             0 running, 1 done, 2 failed, 3 aborted,
                                                         4 refused, 6:5 pass
0x10D    SDRAM_TEST_MASK           RO      0             failing DQ bits
0x10E    SDRAM_TEST_ERRORS         RO      0             failing words, saturating
0x10F    SDRAM_TEST_FIRST_ADDRESS  RO      0             23:0 first failing word address, 31 valid
0x110    SDRAM_TEST_EXPECTED       RO      0             expected word at the first failure
0x111    SDRAM_TEST_READ           RO      0             word read at the first failure
0x112    SDRAM_TEST_WRITE_CYCLES   RO      0             SDRAM clock cycles of the write pass
0x113    SDRAM_TEST_READ_CYCLES    RO      0             SDRAM clock cycles of the read pass
0x118    SDRAM_PHASE               RW      18            5:0 lag of the forwarded SDRAM clock in steps
                                                         of 187.5 ps, 0 to 39
0x119    SDRAM_PHASE_STEPS         RO      0             PHASESTEP pulses issued, modulo 2^32
=======  ========================  ======  ============  ==============================================

.. shell-register-table-end

The memory test registers (0x108 to 0x113) belong to the SDRAM side and are
described with the memory test (section 8.9). The rest of the block is
described here.

12.2 Access and handshake
-------------------------

The bridge presents one access at a time on its shell port (section 7.3)
when the entry reaches the head of its list, and holds it until shell_done.
SHELL_VERSION, LINK_STATE, unlisted addresses and writes to read-only
registers are answered in the next host cycle. Every other access is carried
out in the register's own domain, so a read carries the value as it was when
the read was carried out there and a write is answered once it has taken
effect. Beside the bridge's shell port and its three link levels, the block
has the ports given in the following table.

==================  ======  ======  ==========  ===============================================
Signal              Dir     Width   Clock       Function
==================  ======  ======  ==========  ===============================================
host_locked         in      1       PLL         host PLL lock output
core_lock_seen      in      1       osc         core PLL lock, synchronized
sdram_lock_seen     in      1       osc         SDRAM PLL lock, synchronized
sdram_trim_hold     out     1       osc         holds the SDRAM side in reset for a trim
phase_step          out     1       osc         PHASESTEP of the SDRAM PLL
phase_direction     out     1       osc         PHASEDIR, always 0 (delay)
phase_select        out     2       osc         PHASESEL, always 0 (CLKOS)
test_access         out     1       sdram       one-cycle memory test register access
test_write          out     1       sdram       write, else read
test_address        out     5       sdram       address bits 4:0 (0x08 to 0x13)
test_write_data     out     32      sdram       value to write
test_read_data      in      32      sdram       value read, in the cycle after test_access
test_running        in      1       sdram       memory test running
sdram_initialized   in      1       sdram       SDRAM side initialized
==================  ======  ======  ==========  ===============================================

Each handshake (dunbar_shell_port) carries the access in a request word of
38 bits and a request toggle, and the answer in a read word of 32 bits and
an acknowledge toggle, each through two-flop synchronizers. The request word
is loaded two host cycles (20 ns) before the request toggle moves, and it is
held until the acknowledge has come back. On the far side the access is
carried out from a register loaded with the synchronized word once the
toggle has been seen. The read value is loaded into a holding register one
oscillator cycle (40 ns) or two SDRAM cycles (15 ns) before the acknowledge
toggles, and held until the next access.
Every arc into a synchronizer stays below 10 ns (section 9.2), so each word
has settled at its receiving synchronizer before the toggle can be seen
there, and the word and the toggle reach the second flops on the same edge.
From shell_valid to shell_done, an access to the SDRAM side takes about 13
host cycles (130 ns) and one to the oscillator domain about 30 (300 ns),
with the trim of section 12.4 added to a write of SDRAM_PHASE.

Neither side of a handshake has a reset, because the two toggles are equal
whenever no access is open and a reset of one side alone would break that.
The requesting side starts a new access only once the acknowledge of the
last one has returned. When the bridge gives up an access in mid-flight,
because the host domain is reset and shell_valid falls, the block returns to
idle and the handshake runs on to its acknowledge. A write given up in this
way still takes effect. A later access to the same domain waits for that
acknowledge, and the late answer arrives while no access to the domain is
open and is dropped, so it is never taken for another request's answer.

The SDRAM domain's handshake needs the SDRAM clock. While that clock is not
running, an access to 0x108 to 0x113 waits, and so does every request
behind it in the bridge's list. The host sees no answers until the clock
runs again or the link is lost. After a link loss the block answers its
host-domain and oscillator-domain registers again, while an access to the
SDRAM side still waits for the clock.

12.3 Link state and lock-loss counts
------------------------------------

LINK_STATE is formed in host_clock from levels that are synchronized there.
Bit 0 is host_lock_held, which the bridge holds in host_pin_clock, and bits 2
and 3 are sdram_initialized and test_running from the SDRAM side. Bit 1 is
the bridge's host_core_up, already in host_clock. Bits 31:16 count the falls
of host_link_up after its first rise since configuration, and stop at
0xFFFF. host_link_up falls at every reset of the host domain, so a link loss
and a press of the reset pin each count one.

The lock-loss counts run in the oscillator domain. Each counts the falls of
its PLL's lock as synchronized there and stops at 0xFFFF. The core and SDRAM
locks are those that the reset sequencer synchronizes for its lock hold
(section 9.3), and the host PLL's lock is synchronized into the oscillator
domain for the count alone. A lock that chatters is therefore counted at
every fall that lasts long enough for the oscillator to see it, and a
glitch shorter than an oscillator cycle may be missed.

12.4 SDRAM clock phase trim
---------------------------

The forwarded SDRAM clock is CLKOS of the SDRAM PLL, and its phase can be
moved at run time through the PLL's dynamic phase ports (DPHASE_SOURCE
ENABLED). The VCO runs at 666.67 MHz, so its period is 1.5 ns. A step is an
eighth of a VCO period, 187.5 ps, and CLKOS, divided by five, has a period
of 5 x 8 = 40 steps (7.5 ns). The configured phase is CLKOS_CPHASE 6 and
FPHASE 2 against CLKOP_CPHASE 4, which is 2 VCO cycles and 2 fine steps,
that is 18 steps (3.375 ns, 162 degrees) after the SDRAM clock. SDRAM_PHASE
names the lag in steps, so its configuration value is 18 and the budget of
section 8.9 holds at that value.

A write of a value v from 0 to 39 other than the present phase p runs the
following sequence in the oscillator domain:

1. sdram_trim_hold is asserted. The reset sequencer holds the SDRAM domain in
   reset and restarts its lock hold, so the pins go inactive (CKE low,
   commands inactive, DQ released) before the clock moves.
2. After four oscillator cycles (160 ns), (v - p) mod 40 pulses are issued
   on PHASESTEP, one every four oscillator cycles, with PHASESEL 0 (CLKOS)
   and PHASEDIR 0 (delay). Each pulse delays CLKOS by one step.
3. SDRAM_PHASE takes v, SDRAM_PHASE_STEPS has counted every pulse, the hold
   is released and the write is answered.
4. The SDRAM side leaves reset once the SDRAM lock has then been held for
   1,024 oscillator cycles (41 us), and initializes the SDRAM again with its
   power-up wait.

The write is answered about 0.4 us plus 160 ns a step after the shell block
took it, at most about 6.7 us for 39 steps. A write of the present value, or
of a value above 39 (the whole written word is compared), is answered at
once and changes nothing. Because the trim resets the SDRAM side, a capture
in progress is lost and a running memory test ends with status aborted, as
in any SDRAM reset (section 9.3). Moving the forwarded clock moves the
command and write-data timing at the SDRAM as well as the read capture.

PHASESTEP idles high, and each pulse is low for one oscillator cycle (40 ns)
and then high for at least three (120 ns), with PHASESEL and PHASEDIR
constant. The figures are those of the dynamic phase notes of the Project
Trellis PLL calculator (ecppll, its port comments for --dynamic): PHASESEL
and PHASEDIR set at least 5 ns before the step, PHASESTEP high for at least
5 ns and a step taken at its falling edge, PHASEDIR 0 for a delay, and
PHASESEL 0 for CLKOS. Lattice's sysCLOCK guide (ECP5 and ECP5-5G sysCLOCK
PLL/DLL Design and Usage Guide, FPGA-TN-02200) was not read for this
design, so the polarity and the step are to be confirmed on the board. A
sweep of SDRAM_PHASE over one cycle shows it, because the passing steps must
form one run of the width that section 8.9 predicts. The idle level is high
so that no level that the port may hold before wake-up gives a falling
edge.

The dynamic ports step only from the present phase, and the PLL's reset
input is tied off, so SDRAM_PHASE and SDRAM_PHASE_STEPS are cleared by
configuration alone and always name the PLL's phase. Whether the offset
survives a relock of the SDRAM PLL after a lost lock is not known for the
device. If a relock returned CLKOS to its configured phase, SDRAM_PHASE
would no longer name it, and the host would see the memory test fail at the
reported phase after a rise of SDRAM_LOCK_LOSSES.

With SIMULATION defined, dunbar_clocks counts the falls of PHASESTEP that
select CLKOS into a phase from 0 to 39 that starts at 18, and dunbar_top
exports it as sim_sdram_phase. The testbench makes the forwarded clock at
that phase and gives it to dunbar_top as sim_sdram_clk_forward, which drives
the sdram_clk pin in place of the ODDRX1F. In the netlist testbench the PLL
stand-in takes the same input as CLKOS and stops the run on any phase step,
so the netlist cases run at the configured phase.
