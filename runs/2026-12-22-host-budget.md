# Host FIFO interface budget and the host PLL

The host FIFO interface budget of specification section 7.9 is read from a
routed design by `tools/host_budget.py`, which `make host-budget` runs inside
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --run`) on a seed's
routed.json. Routing delays come from nextpnr's model of the routed design,
the I/O cell figures from the speed 8 files of the Trellis timing database,
and the chip, board and PLL figures are the assumed ones listed at the head
of the script and in section 7.9.

## Before: host_clk straight onto a global net

The four routed seeds of runs/2026-12-21-full-pnr-trace.md (a04f1f0, the
same RTL as ee399a5 for the host side) were read with the script as
committed in 460c624. All four give the same clock path and pad arcs.

```
host clock: pin through the global network
  Pad to PADDI, LVCMOS33                0.921 to  0.970 ns  Trellis
  Pin to global buffer                  0.250 to  0.250 ns  routed
  Global buffer to I/O registers        0.100 to  0.100 ns  routed
  Insertion delay, pin to I/O register  1.271 to  1.320 ns
Margins at 100 MHz (setup, hold)
  DATA, BE in (read)                     2.63   0.09 ns
  DATA, BE out (write)                   3.17   3.81 ns
```

Every margin was positive, but the input hold margin of 0.09 ns rests on the
global network's delay in the model. The clock passes seven pips from the
pad to the I/O registers, and the Trellis database has no timing class for
any of them, so nextpnr gives each its default of 50 ps. Any real insertion
delay above 1.41 ns, 0.09 ns more than the model's 1.32 ns, would make the
hold margin negative, and the model gives no bound on it.

## Fix

An EHXPLLL on host_clk now clocks the bus (c056b3c). Only the lower-left
PLL takes pin H2 on dedicated routing, through its reference clock select,
which a search of the routing graph from each free PLL's CLKI confirmed
(five pips from the pad's PADDI to CLKI_PLL at X2/Y94, none within ten pips
to the upper-left PLL), so the PLL carries a BEL attribute. CLKOP returns to
CLKFB through a global buffer of its own, CLKOS drives the bus registers
through a second one and leads by 1.25 ns (CLKOS_CPHASE 10, CLKOS_FPHASE 2
against CLKOP_CPHASE 5, VCO 600 MHz). nextpnr moves every user but CLKFB of
a promoted clock net onto the global net, which would take the PLL input off
its dedicated route, and it leaves CLKFB on the net before the buffer. The
global buffers are therefore instantiated in the RTL, so the pin net keeps
the PLL input and the feedback passes the global network. A small test design with the same clocks routed in
seconds and placed the PLL at X2/Y94/EHXPLL_LL.

The clock-present beat of section 7.5 moved to host_pin_clock, the pin
clock on a third global buffer, gated by the PLL lock. A stopped chip clock
stops the beat whatever the PLL does without its input.

## After

The netlist of c056b3c was placed and routed on seeds 1 and 2 with the
command of make fpga-seeds (`make -j2 build/fpga/seed-1/crossings.txt
build/fpga/seed-2/crossings.txt`), and `make host-budget HOST_SEEDS="1 2"`
read both. Every clock met its target, nextpnr reported no hold violation,
and the crossing check passed with 178 arcs in 29 groups on each seed, the
longest 7.05 ns from the reset pin and 2.73 ns between clock domains.

| Clock (target MHz) | Seed 1 | Seed 2 |
|---|---|---|
| host_clock (100) | 109.82 | 108.07 |
| host_pin_clock (100) | 206.27 | 198.77 |
| core_clk (50) | 65.79 | 62.80 |
| sdram_clock (133.33) | 164.50 | 147.49 |
| osc_clk (25) | 293.00 | 354.48 |

The host clock keeps 0.75 ns on seed 2, against 111.22 to 121.91 MHz for
the pin clock on the four seeds of a04f1f0. On both seeds its worst path now
runs from the stream's receive-buffer head (bridge.stream.rx_head) through
the read room and the read decision to the RD_N output register, 9.11 ns on
seed 1 and 9.25 ns on seed 2, where it was in the parser before. It is a
fabric path of one cycle and does not enter the interface budget.

Both seeds give the same clock path and pad arcs.

```
host clock: PLL X2/Y94/EHXPLL_LL, feedback from CLKOP through the global network
  Pad to PADDI, LVCMOS33                0.921 to  0.970 ns  Trellis
  Pin to PLL CLKI                       0.250 to  0.250 ns  routed
  CLKOS to I/O registers                0.250 to  0.250 ns  routed
  CLKOP to CLKFB                        0.350 to  0.350 ns  routed
  CLKOS phase from CLKOP               -1.250 to -1.250 ns  PLL setting
  PLL phase error                      -0.300 to  0.300 ns  assumed
  Insertion delay, pin to I/O register -0.479 to  0.170 ns
```

The margins before and after are compared in the following table, in ns.
The loop rows run from the flag's I/O register to the strobe registers.

| Path | Pin clock, a04f1f0 seeds 1 to 4 | PLL, c056b3c seed 1 | PLL, c056b3c seed 2 |
|---|---|---|---|
| DATA, BE, RXF_N, TXE_N in, setup / hold | 2.63 / 0.09 | 0.88 / 1.24 | 0.88 / 1.24 |
| DATA, BE, RD_N, WR_N, OE_N out, setup / hold | 3.17 / 3.81 | 4.32 / 2.06 | 4.32 / 2.06 |
| Turnaround to read | 15.43 | 16.58 | 16.58 |
| Turnaround to write | 17.20 | 15.45 | 15.45 |
| RXF_N loop | 3.57 to 5.05 | 2.42 | 1.63 |
| TXE_N loop | 2.61 to 3.99 | 3.51 | 2.58 |

trigger_out and the LEDs leave their I/O registers 2.94 to 3.31 ns after
the core clock's edge there.

## Tests

The bridge bench gained lock_loss (2f259e4), in which the lock falls while
the pin clock runs on. The loss is seen 67 core cycles after the lock falls,
as after a clock stop, and the link returns only after 1,024 steady host
cycles. With the beat left ungated by the lock, planted by hand and taken
out again, the case failed with no link loss seen. `make test` at 2f259e4,
run with CI_PARALLEL=3 beside other jobs, ended with `3952 passed, 0 failed`
in 16 minutes 36 seconds, one case more than before. make tb-netlist passed
on the netlist of c056b3c (37 responses checked).

## The check fails on bad designs

The script was run on two planted variants of the small test design, and
both failed as they must.

* CLKOS lagging CLKOP by one VCO cycle (CLKOS_CPHASE 6, CLKOS_FPHASE 0) moved
  the registers' clock to 2.44 to 3.09 ns after the pin's and gave an input hold margin of
  -1.67 ns: `RuntimeError: host_budget: negative margin in DATA, BE in
  (read), RXF_N, TXE_N in`, and nextpnr exited with status 125.
* A data input captured by a fabric flop instead of its I/O register:
  `RuntimeError: host_budget: input pad[0].buffer.buffer has no I/O
  register`.

## Not checked

The chip, board and PLL figures are assumed and have not been measured, and
no part number is named for the chip. The global network's delay in the
model is a default for every pip, so the PLL's cancellation is shown only
in the model's terms. The FPHASE step is taken as an eighth of a VCO cycle.
The PLL's behaviour without an input clock, and how long it takes to lock,
are not known. The design relies on neither, beyond holding the link down
until the lock is seen. In simulation the PLL is a zero-delay buffer
with a modelled lock, and the netlist stand-in is always locked. While the
lock is low and the pin clock runs, the host domain runs on the unlocked
PLL clock until the watchdog takes the link down, at most 1.44 us. Seeds 3
and 4 were not run after the change, and host-budget is not part of CI.
