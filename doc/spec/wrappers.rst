.. ----------------------------------------------------------------------------
.. wrappers.rst: SRAM, clock-gate and divider wrappers on both sides
.. ----------------------------------------------------------------------------

9.4 Wrappers
------------

The wrappers are the only modules that differ between the ASIC and the FPGA.
The ASIC side is a set of simulation models for the SRAM macros, the
integrated clock gate and the core-clock divider. The FPGA side maps the same
ports onto DP16KD blocks and onto enables. The core builds unchanged against
either set, and both give the same results cycle for cycle. The wrappers are
listed in the following table.

================  ==========================================  ==========================================
Wrapper           ASIC side                                   FPGA side
================  ==========================================  ==========================================
vcc_sram_1r1w     macro model, one read and one write port    DP16KD tiles, read on port B, write on A
vcc_sram_1rw1r    macro model, read-write and read port       DP16KD tiles, port A read-write, B read
vcc_clock_gate    latch-based gate                            clock passed through unchanged
vcc_clock_div     clock gate on the alternating phase         core clock, phase enable
================  ==========================================  ==========================================

SRAM rules
~~~~~~~~~~

Both SRAM wrappers follow the same rules on both sides.

* Read data appear in the cycle after the address and enable, and they hold
  while the read enable is low.
* A write takes effect at the clock edge, and a read of another word in the
  same cycle returns its old content.
* A read of the word that is written on the same edge returns X. The design
  never relies on the value, and the rule holds only when read and write
  clocks are the same clock.
* Port A of vcc_sram_1rw1r holds its read data during a write.

On the FPGA every block runs with REGMODE NOREG and WRITEMODE NORMAL, so the
read latency is one cycle as on the ASIC. A wrapper is tiled from the DP16KD
shapes 1024x18, 2048x9, 4096x4, 8192x2 and 16384x1. The shape with the fewest
blocks is taken, and among equals the one with the fewest rows of blocks.
Deeper memories take several rows, whose outputs pass a multiplexer selected
by the row of the last read, registered, so the multiplexer adds no stage.
The shapes of the design's memories are given in the following table.

==================  ===========  ========  ======  ================
Memory              Words x      Tile      Blocks  Read multiplexer
                    bits
==================  ===========  ========  ======  ================
Occupancy bank      2048 x 72    2048x9    8       none
Node store          8192 x 36    2048x9    16      four rows
Pose queue          2048 x 32    2048x9    4       none
Lane brick queue    512 x 36     1024x18   2       none
Bridge FIFOs        512 x 34     1024x18   2       none
==================  ===========  ========  ======  ================

A 512x36 block needs the PDPW16KD primitive, which the wrappers do not use,
so a 512-word memory wider than 18 bits takes two blocks. The bridge FIFOs
write and read on different clocks, and their pointers keep a read from ever
meeting the word being written.

Clock gate
~~~~~~~~~~

The ASIC-side gate latches enable OR scan_en while clk is low and drives
gclk as clk AND the latch. The FPGA-side gate passes clk through. Every
register behind a gate also takes the gate's enable as its own enable, so the
two sides give the same results, and the FPGA build has no gated clock net.

Divider
~~~~~~~

The half-rate domain updates on every other core clock edge. A phase flop
toggles on every core edge and is 0 after reset. The ASIC-side divider passes
the core clock through the clock-gate model with the phase as its enable, so
half_clk pulses at the core edges that follow a low phase in which the phase
flop was 1, and half_en is tied high. The FPGA-side divider gives
half_clk = clk and half_en equal to the phase flop. The first half-rate edge
after reset release is the second core edge. Half-rate registers are written
as updating on half_clk when half_en is high.

The ASIC-side divider is not built from a toggling flop. A clock taken from a
flop output rises a simulation step after the core flops have updated, so
half-rate logic would sample core signals one cycle early and the two sides
would differ.

Verification
~~~~~~~~~~~~

The FPGA side runs in Verilator with a behavioural DP16KD model that is
kept beside the FPGA wrappers and compiled only by Verilator, because the
installed cell library declares DP16KD without behaviour. The model supports
the configurations above and stops the simulation on any other. Synthesis
takes DP16KD from the cell library, and the out-of-context flow switches the
model on as its blackbox declaration, so that synth_ecp5 checks its
parameters against the library.

The lockstep test drives the gather, the node store, a gated register and a
half-rate register that takes a core-domain value on every divided edge with
one stimulus, once with each wrapper set, and compares every output in every
cycle. The same test run with a flop-made divider must fail. Both unit
testbenches of the gather also run on both sides.
