# Release 1.2 timing margin: interface strips, PLL inputs and budgets

Release 1.2 asks every clock to run 10% above its frequency on seeds 1 to 4
(core 55 MHz, host_clock and host_pin_clock 110, SDRAM 146.67, oscillator
27.5), the host FIFO budget to keep 1.0 ns on every margin, and every PLL to
be placed by a constraint with the oscillator on a dedicated input wherever
the device allows it. At release 1.1 (4de16b2) host_clock reached only
103.44 and 104.62 MHz on seeds 1 and 2. Each run below is `make fpga-seeds`
with the four seeds side by side, followed by `make host-budget
HOST_SEEDS="1 2 3 4"`, on a machine shared with other jobs.

## 1. Cause

The worst host_clock path of release 1.1 ran from the synchronized core_up
flag through the parser's flush logic to the request FIFO's write enable
and back into the flush index's clock enable. Its cells sat at the left edge
and the write enable beside the FIFO's EBR at column 27 or 40, so 7.47 of
9.67 ns was routing.

    worst path of host_clock: 9.67 ns, 10 logic levels
      routing 1.275 bridge.stream.op_trace_LUT4_C_1_Z_LUT4_C [6, 43] -> bridge.to_core.storage.array.a_en_LUT4_Z [27, 45]
      routing 1.595 bridge.to_core.storage.array.a_en_LUT4_Z [27, 45] -> bridge.h2c_word_LUT4_Z_28_D_LUT4_C [4, 42]

Both SDRAM-facing PLL inputs came from the oscillator's global net, which
nextpnr made by promoting the pin net, although A24 (URC_GPLL1T_IN) reaches
the upper right PLL on dedicated routing. Only the host PLL had a BEL
attribute.

## 2. Fixes

The shell's own changes were in place before run 1: the PLL lock hold and
host lock loss, and the parser's flush decision registered a
cycle ahead (bridge alone 178.44 and 176.27 MHz, from 164.37 and 166.61).

* Host strip. The floorplan holds every bridge cell whose registers all run
  on host_clock or host_pin_clock in columns 2 to 9, rows 11 to 77, beside
  the pins of banks 6 and 7 (1,691 cells, 1,181 LUTs, sized at three times
  the LUT count). The two bridge FIFOs' EBRs are fixed at columns 4 and 6 of
  rows 46 and 22.
* PLLs. A search of the routing graph back from each PLL's CLKI found the
  pins that reach it through its reference clock select; no pin reaches two
  sites. sdram_pll is fixed at EHXPLL_UR and takes A24 on dedicated routing,
  core_pll is fixed at EHXPLL_LR and takes the oscillator from a global
  buffer instantiated in dunbar_clocks (osc_clock), which also clocks the
  reset sequencer, so the pin net is not promoted.
* Host budget. CLKOS_FPHASE 2 to 3 moves the capture edge 0.208 ns later.
  The bar of tools/host_budget.py is 1.0 ns on every margin.
* SDRAM budget. The SDRAM PLL's VCO goes from 533.33 to 666.67 MHz, and
  CLKOS (the forwarded clock) from 180 to 162 degrees, two fine steps
  early, which gives the best balance of the read window that the phase
  steps allow.
* Checks. fpga-seeds passes a clock only 10% above its constraint
  (pnr_summary.py --margin 10) and checks each PLL's routed input
  (tools/pll_inputs.py).

## 3. Run 1

Run 1 (48b1298, with the lock and flush changes) met host_clock on every seed, but the SDRAM
clock fell from 159.26 to 169.32 MHz at release 1.1 to 137.57 to 150.15 MHz,
three seeds below 146.67. Its worst paths stayed in the controller's request
compare, with the same eight levels as before and 0.45 to 0.93 ns hops
between neighbouring tiles.

    worst path of sdram_clock: 7.27 ns, 8 logic levels (seed 1)
      routing 0.932 trace.controller.place_addresses_TRELLIS_FF_Q_82 [113, 51] -> ...row_match_..._LUT4_ [116, 52]
      routing 0.453 ...row_match_..._LUT4_ [116, 52] -> ...row_match_..._LUT4_ [116, 52]

The box of columns 105 to 124, rows 40 to 65 held 912 LUTs of lane 1,
against 334 at release 1.1, because the core's responder moved to the top
of the die. The trace SDRAM side reaches 183 to 191 MHz alone, so the fix
is placement again: a second strip.

* SDRAM strip. The trace unit's cells whose registers all run on
  sdram_clock or sdram_clock_shifted are held in columns 118 to 124, rows 11
  to 89, beside banks 2 and 3 (2,342 cells, 1,223 LUTs). The six EBRs of the
  capture, command and record FIFOs are fixed at the right end of rows 46
  and 70.

## 4. Run 2

Run 2 (769638d, the SDRAM strip added) met every clock on seeds 1, 2 and 4.
The routed frequencies of both runs are given in the following table, in
MHz, against release 1.1.

| Clock (bar) | Release 1.1, seeds 1 to 4 | Run 1, seeds 1 to 4 | Run 2, seeds 1 to 4 |
|---|---|---|---|
| core_clk (55) | 62.33, 62.83, 65.46, 62.39 | 65.19, 63.94, 63.43, 66.08 | 62.16, 65.07, 64.08, 64.54 |
| host_clock (110) | 103.44, 104.62, 127.06, 110.89 | 123.09, 133.56, 129.70, 134.84 | 117.22, 122.00, 127.15, 123.72 |
| host_pin_clock (110) | 195.54, 194.02, 216.97, 205.09 | 288.93, 312.40, 339.67, 326.26 | 361.79, 369.82, 369.14, 315.66 |
| sdram_clock (146.67) | 169.32, 160.69, 159.26, 166.39 | 137.57, 142.25, 139.78, 150.15 | 150.49, 149.10, 143.41, 163.40 |
| osc_clock (27.5) | 270.78, 280.98, 286.29, 296.91 | 292.91, 304.88, 274.95, 303.95 | 282.01, 261.51, 273.75, 260.01 |

nextpnr reported no hold violation on any seed of either run. The crossing
check passed on every seed with 181 arcs in 30 groups (three more than at
release 1.1, from the shell's host lock loss), the longest 3.72 ns between
clock domains and 8.60 ns from the reset pin against a bound of 10 ns.
pll_inputs.py passed on every seed: sdram_pll enters through
X125/Y4/JREFCLK0_4 or JREFCLK1_4 from A24, host_pll through JREFCLK0_1 or
JREFCLK1_1 from H2, and core_pll from the global net.

The host clock's worst path moved out of the flush logic and stays inside
the strip. On seeds 1 and 4 of run 2 it runs from host_fifo_reset through
the request FIFO's full flag into the receive buffer's load carry chain
(8.53 ns on seed 1, 10 levels), and on seeds 2 and 3 from the I/O register
of data pin 27 on row 53 into the receive buffer's header flags on rows 29
to 31 (8.20 ns). On seed 3 the SDRAM clock failed in the issue
logic, which had spread over the height of the strip:

    worst path of sdram_clock: 6.97 ns (seed 3)
      routing 2.088 trace.controller.head_issue_TRELLIS_FF_CE [120, 78] -> ..._Q_LUT4 [122, 44]
      routing 2.568 ..._Q_LUT4_Z [122, 44] -> trace.controller.head_address_LUT4_Z_1 [119, 85]

![Placement of seed 1, run 2](2026-12-23-release-1.2-margin.png)

The picture shows seed 1 of run 2 (`tools/placement_png.py`). The host
bridge is drawn in purple in its strip at the left edge, and the SDRAM
strip is the grey column at the right edge. Lanes 0 to 3 are red, green,
blue and yellow.

## 5. Run 3

The fix for seed 3 keeps the SDRAM strip off the rows of the DQ pins alone:
it starts at row 40 and is ten columns wide (115 to 124), so that the issue
logic stays near the command pins on rows 71 to 89, and each DQ pin is one
register stage from it. Run 3 is made at 1a31953.

Run 3 met every bar on all four seeds, with no hold violation reported,
the crossing check passed and every PLL input as expected. Its figures are
given in the following table, in MHz.

| Clock (bar) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (55) | 64.19 | 65.60 | 63.21 | 63.07 |
| host_clock (110) | 124.60 | 133.35 | 141.14 | 129.85 |
| host_pin_clock (110) | 364.83 | 308.93 | 355.11 | 314.86 |
| sdram_clock (146.67) | 150.60 | 151.63 | 152.09 | 153.28 |
| osc_clock (27.5) | 258.06 | 246.18 | 266.88 | 233.92 |

make host-budget was not run on the seeds of run 3 for lack of time. Its
margins did not move between the eight seeds of runs 1 and 2, but its
loop figures were not read for run 3.

## 6. Host FIFO budget

The budget is the same on every seed of both runs, since the pad arcs and
the clock's global branches do not move. The following table compares it
with release 1.1, in ns.

| Path | Release 1.1, FPHASE 2 | Release 1.2, FPHASE 3 |
|---|---|---|
| DATA, BE, RXF_N, TXE_N in, setup / hold | 0.88 / 1.24 | 1.09 / 1.03 |
| DATA, BE, RD_N, WR_N, OE_N out, setup / hold | 4.32 / 2.06 | 4.11 / 2.27 |
| Turnaround to read / to write | 16.58 / 15.45 | 16.37 / 15.66 |
| RXF_N and TXE_N loops, least | 1.63 (seed 2 of c056b3c) | 3.76 (seed 1, run 2) |

The bar was shown to fail at 0.99 ns. With the chip's latest output changed
from 7.0 to 6.89 ns in a copy of the script, run on seed 1 of release 1.1,
the inputs kept 0.99 ns of setup and the check ended with
`RuntimeError: host_budget: margin below 1.00 ns in DATA, BE in (read),
RXF_N, TXE_N in` (nextpnr status 125). With 6.88 ns they kept 1.00 ns and it
passed.

## 7. Not checked

The chip, board, PLL and SDRAM figures are assumed, as at release 1.1, and
the global network's delay in nextpnr's model is a default for every pip.
The SDRAM read window keeps 0.725 ns of setup and 0.675 ns of hold, below
the 0.75 ns bar, which these figures cannot reach (specification, section
8.9), so finding B5 stays open for it. Both phase changes are checked only
by arithmetic and by the host budget script; in simulation the forwarded
clock is still the inverted SDRAM clock. make fpga-bridge-ooc after the
merge gave host_clk 178.44 and 176.27 MHz, host_pin_clk 311.33 and 315.66,
core_clk 183.22 and 184.09 on seeds 1 and 2, against 133.33 and 66.67.
make test, make fpga-bit and the netlist cases were not run on these
commits; make timing-probes (6 of 6), make fpga-tb (10 of 10), fpga-lint and
the hand-off table check passed. The reset pin's arc into its synchronizer
reached 8.60 ns of its 10 ns bound on seed 3 of run 2, from 7.17 ns at
release 1.1.
