# Release 1.2

Release 1.2 is commit 4d8ab83. It qualifies every PLL lock (a domain leaves
reset only after its lock has held for 1,024 oscillator cycles, and a lost
host PLL lock stops the host strobes at once and starts the link loss),
brings the bit-exact model into agreement with the RTL on the trace
registers, TRACE_READ and a load cut by a link loss, adds the host library
with its model and RTL transports, `dunbar-host` and `dunbar-trace`, and
gives every clock 10% above its frequency on the four seeds. The checker
core is unchanged and VERSION stays 0x00010001.

`make release-runs` ran from a fresh clone of f9a3d13 with build/ empty.
The three commits from f9a3d13 to 4d8ab83 change no design source,
constraint, flow script or makefile. They change a run record, the
expected floorplan listing that `make fpga-pack` compares, and the netlist
simulation's PLL stand-in, which had not learnt the SDRAM PLL's new dividers
and stopped tb-netlist in the release run. `make tb-netlist` was then run
from a fresh clone of 4d8ab83, and `.ci/run` from a fresh clone of 9e698d6,
which adds only README text to 4d8ab83.

## 1. Results

The results of each run are given in the following table, beside release
1.1's (runs/2026-12-22-release-1.1.md).

| Run | Result | Figure | Release 1.1 | Time |
|---|---|---|---|---|
| `make fpga-seeds`, seeds 1 to 4 | pass | every clock 10% above its frequency on the four seeds, no hold violation, crossings and PLL inputs pass | every clock met, host_clock below its 10% on seeds 1 and 2 | 75 min |
| `make fpga-bit` | pass | 1,438,717 bytes from seed 1 | 1,436,765 bytes | 7 s |
| `make host-budget HOST_SEEDS="1 2 3 4"` | pass, 1.0 ns bar | least margins 1.09 ns setup and 1.03 ns hold (inputs), 4.11 and 2.27 (outputs) | 0.88 and 1.24 (inputs), 0.75 ns bar | 116 s |
| `make model` (run alone first) | pass | 954,855, 111,228 and 23,574,686 states, six planted faults caught | 939,981 link states, five planted faults | 189 s |
| `make rate-run` | pass | 101,210 and 59,658 poses/s at zero margins, 101,416 and 59,782 (20 voxels, 0x200), 101,398 and 59,776 (16 voxels, 0xFFF) | the same to the last digit | 1,729 s |
| `make rate-top` | pass | 101,197 and 59,667 poses/s at the ports; 101,407 and 59,813; 101,395 and 59,805 | the same | 499 s |
| `make tb-long` | pass | 3 of 3, 16,799,390 records, TRACE_DROPPED 0, capture FIFO at most 4 of 512 places | the same | 474 s |
| `make tb-trace-load` | pass | 2,000 poses at 101,074 poses/s, 895,204 records compared, TRACE_DROPPED 0 | 895,774 records | 103 s |
| `make tb-coverage` | pass | 96.94% (2,344 of 2,418 lines), 72 cases | 96.73%, 66 cases | 158 s |
| `make tb-netlist` | fail at f9a3d13, pass at 4d8ab83 | smoke case and netlist trace case on seed 1 | pass | 1,707 s, 27 min from scratch |
| `make lane-fault` | pass | six planted lane faults caught | the same | 102 s |
| `make lane-ooc`, seeds 1 to 3 | pass | 89.42, 93.34 and 85.07 MHz against 75 | the same | 337 s |
| `make fpga-bridge-ooc`, seeds 1 and 2 | pass | host_clk 176.37 and 182.15 MHz against 133.33 | 164.37 and 166.61 | 63 s |
| `make sdram-ooc`, seeds 1 to 4 | pass | 191.42, 185.94, 185.01 and 183.49 MHz against 177.78 | the same | 78 s |
| `.ci/run` (make test) at 9e698d6 | pass | 4604 passed, 0 failed | 4366 passed | 17 min 25 s idle, 23 min 27 s beside the routes |

In the release run, tb-netlist stopped at 138 us in both cases on the
stand-in's own check:

    %Fatal: netlist_cells.sv:71: Assertion failed in top.tb_top.u_top.clocks.sdram_pll:
      EHXPLLL stand-in: divider settings 3/16/5 match no PLL

The SDRAM PLL now runs its VCO at 666.67 MHz and divides by five, for the
finer phase step of the read budget. The stand-in was taught the new
dividers (4d8ab83), and tb-netlist passed from a fresh clone, with the
SDRAM initialized and the records read back equal to the SDRAM model.

## 2. Place and route

Synthesis and packing give 55,848 TRELLIS_COMB (66%), 32,874 TRELLIS_FF, 102
DP16KD, 68 MULT18X18D, 3 EHXPLLL and 7 DCCA on seed 1, against 55,876 and
32,838 at release 1.1. The routed clock frequencies are given in the
following table, in MHz, with each bar (the frequency with 10%) and release
1.1's range.

| Clock | Bar | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.1 |
|---|---|---|---|---|---|---|
| core_clk | 55.00 | 63.89 | 62.38 | 63.80 | 63.34 | 62.33 to 65.46 |
| host_clock | 110.00 | 142.88 | 150.42 | 139.02 | 135.32 | 103.44 to 127.06 |
| host_pin_clock | 110.00 | 352.61 | 316.46 | 361.53 | 312.21 | 194.02 to 216.97 |
| sdram_clock | 146.66 | 157.78 | 165.56 | 164.02 | 167.56 | 159.26 to 169.32 |
| osc_clock | 27.50 | 245.28 | 247.34 | 232.56 | 242.01 | 270.78 to 296.91 |

Every seed reports no hold violation. The crossing check lists 181 arcs in
30 groups on every seed, all into synchronizers, with 177 first flops each
driving only its second flop. The longest arc runs from the reset button
pin into its synchronizer, 8.47 to 9.06 ns against a bound of 10 ns (7.17
ns at release 1.1), and the longest between clock domains is 3.42 ns. The
PLL input check finds the host PLL fed from H2 and the SDRAM PLL from A24 on
dedicated routing and the core PLL from the oscillator's global buffer.

The worst host_clock path no longer runs through the parser. On seed 1 it
runs from the phy's accepted flag into the response FIFO's read enable:

    worst path of host_clock: 7.00 ns, 8 logic levels
      from bridge.phy.accepted_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q.Q
      to   bridge.to_host.storage.array.g_row[0].g_column[0].tile.ebr.CEB

The SDRAM clock's worst path is the row compare of the request queue, as at
release 1.1 (6.34 ns, 8 logic levels, seed 1). Two strips of the floorplan
carry this: the bridge's host-clock logic beside banks 6 and 7 and the trace
unit's SDRAM-clock logic beside banks 2 and 3. A route of the whole design
at 289a6fc, with the lock qualification and the parser change but neither
strip nor the PLL constraints, is given for comparison in the following
table, in MHz.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 61.05 | 64.36 | 63.50 | 60.18 |
| host_clock | 137.23 | 144.82 | 106.50 | 135.57 |
| sdram_clock | 139.63 | 158.13 | 151.77 | 134.16 |

That route would have missed the 10% bar on host_clock on seed 3 and on the
SDRAM clock on seeds 1 and 4. The placement of seed 1 is in
runs/2026-12-23-release-1.2.png, and the runs that led to the strips are in
runs/2026-12-23-release-1.2-margin.md.

## 3. Interface budgets

The host FIFO budget of specification section 7.9 keeps 1.09 ns of setup
and 1.03 ns of hold on the inputs and 4.11 ns and 2.27 ns on the outputs, the
same on all four seeds, with the host PLL's CLKOS fine phase moved one step
(0.208 ns) later than at release 1.1. Every margin is above the 1.0 ns bar,
which the script was seen to fail at 0.99 ns. The RXF_N and TXE_N registers
reach the strobe registers in 2.73 to 3.96 ns of the 10 ns cycle.

The SDRAM read budget of section 8.9 gives 0.725 ns of setup and 0.675 ns of
hold at its best phase (162 degrees), below the 0.75 ns bar on each side,
because the assumed 1.5 ns clock-to-pad spread leaves at most 0.7 ns on
both sides. It is listed as not met (README known issue 34).

## 4. Not run or not met

The SDRAM read budget cannot keep 0.75 ns on both sides with the assumed
figures (README known issue 34). The new PLL phases are checked by the
budget arithmetic only, because the simulations use ideal clocks. A board
was not used. The planted-fault rows of the host library are judged by make
host-unit alone.
