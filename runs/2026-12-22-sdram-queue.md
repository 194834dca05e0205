# SDRAM request queue without a shared pop and decision

On the four seeds of runs/2026-12-21-full-pnr-trace.md (a04f1f0) the SDRAM
clock kept 0.05 ns on seed 4, on the path from the command decision through
the queue pop into the clock enables of the two queue places and the head
register, 114 flops. The queue was rebuilt so that a request stays in one of
four places from its push to its READ or WRITE, and the decision only moves
the read pointer. Each place compares its row and bank with the open rows in
every cycle, and the head flags that the decision reads are loaded from the
next place. Specification section 8.9 (request queue) gives the structure and
why the flags stay exact while banks are activated, precharged and refreshed.

The runs were made with Yosys 0.69 (read_slang, `synth_ecp5 -nowidelut`) and
nextpnr-ecp5 0.11.1 on a shared machine whose load stayed near 30 on 15
cores, so each seed took about an hour.

## 1. Changes

| Commit | Change |
|---|---|
| 6325c5d | four places with per-place bank flags, head flags loaded from the next place, room and drained flags free of the decision, a simulation check of the head flags, and a top-level case fails on any RTL assertion |
| 92447b4 | `tools/crossing_check.py` fails when a synchronizer's first flop drives anything but its second flop, probe crossing_meta |
| 0ccb7c9 | `tools/pnr_summary.py` prints each clock's worst path with whole cell names, RTL source and driven signal |
| 420793a | CKE pin register from a constant, open row written a cycle after its ACTIVATE |

The first version of 6325c5d selected places with part selects at a variable
offset (`place_addresses[24*write_place +: 24]`). Yosys built the offset
with a MULT18X18D, and sdram-ooc fell to 108.80 to 110.69 MHz. Constant
part selects in loops removed it.

## 2. Out of context

`make sdram-ooc SDRAM_SEEDS="1 2 3 4"` (`-j2` or `-j4`, each seed on one thread) at 177.78 MHz (SDRAM) and 66.67 MHz
(core), figures in MHz. The core clock passed on every run (171.47 to
185.60 MHz).

| Seed | ee399a5 (before) | 6325c5d | 420793a |
|---|---|---|---|
| 1 | 186.25 | 186.53 | 191.42 |
| 2 | 189.54 | 188.36 | 185.94 |
| 3 | 185.32 | 183.25 | 185.01 |
| 4 | 186.25 | 186.57 | 183.49 |

At 420793a the SDRAM side takes 1,461 TRELLIS_COMB and 1,572 TRELLIS_FF
(1,151 and 1,477 before) and 6 DP16KD. The worst SDRAM paths are now the
capture FIFO's block read into its fabric register and the per-place row
compare, six LUTs into one flop:

    clk-to-q  0.40  0.40 Source controller.place_addresses_TRELLIS_FF_Q_34.Q
       logic  0.18  5.33 Source controller.row_match_TRELLIS_FF_Q_3_DI_LUT4_Z.F
       setup  0.00  5.45 Source controller.row_match_TRELLIS_FF_Q_3.DI

## 3. Full device

`make fpga-seeds` was run on 6325c5d (run A) and on 420793a (run B), each
with its own synthesis and the four seeds side by side.

Run A met every clock on the four seeds, with no hold violation, but the
new crossing check failed on every seed:

    FAIL trace.controller.cke_flop.d_TRELLIS_FF_Q leaves the first flop of synchronizer
    trace controller pins_reset for sdram_cke$tr_io$IOL.TXDATA0 (IOLOGIC), not its second flop

The fabric flop in front of the CKE pin register reset with the SDRAM domain
and rose one edge later, exactly like the first flop of the pins' release
stage (`dunbar_reset_sync pins_reset`), and Yosys merged the two, so the pin
register read the synchronizer's first flop. The structure dates from the
first SDRAM controller, so a04f1f0 carried it too, and the old check, which
only judged arcs between clocks, passed it. In 420793a the CKE pin register
takes a constant and rises at the same edge as before, and the synthesized
netlist of run B has 174 first-flop bits, each driving exactly one
synchronizer flop.

The startpoint that the earlier record shortened to
`trace.request_sync.meta_...` was not a synchronizer. In the out-of-context
netlist of ee399a5 the cell
`request_sync.meta_TRELLIS_FF_DI_Q_LUT4_C_D_LUT4_C_1_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1`
comes from the head flags of `dunbar_sdram.sv` (line 299). Synthesis named
it along a chain of nets that begins at the synchronizer's `meta` net.

The routed frequencies of both runs are given below in MHz, with those of
a04f1f0 for the SDRAM clock. nextpnr reported no hold violation on any seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sdram_clock, a04f1f0 | 133.33 | 135.72 | 151.47 | 161.26 | 134.28 |
| sdram_clock, run A | 133.33 | 165.54 | 164.31 | 162.23 | 142.39 |
| sdram_clock, run B | 133.33 | 169.23 | 152.77 | 155.64 | 148.94 |
| core_clk, run A | 50 | 60.31 | 65.13 | 63.07 | 64.74 |
| core_clk, run B | 50 | 64.42 | 63.41 | 61.26 | 60.98 |
| host_clk, run A | 100 | 117.62 | 107.75 | 107.96 | 103.25 |
| host_clk, run B | 100 | 121.95 | 119.95 | 122.14 | 125.87 |
| osc_clk, run A | 25 | 279.33 | 293.26 | 300.84 | 314.37 |
| osc_clk, run B | 25 | 293.26 | 313.77 | 312.40 | 276.85 |

Run B passed `tools/pnr_summary.py` on all four seeds (`4 passed, 0
failed`), and the crossing check found 174 arcs in 26 groups on each, with
174 first flops driving 174 inputs. Router1 took 1,762 to 1,905 s. After
packing, seed 1 of run B uses 55,352 TRELLIS_COMB (66%), 32,600 TRELLIS_FF
and 102 DP16KD. Its placement is in 2026-12-22-sdram-queue.png.

In run A the worst SDRAM path was the per-place row compare on seeds 1 to 3
(6.04 to 6.16 ns, seven LUTs) and a command timer on seed 4 (7.02 ns, nine
LUTs). In run B it is the command timer on seeds 1, 2 and 4, from a flop of
the timer block (`dunbar_sdram.sv` line 428, the wait, tRAS, tWR and read
counters with their zero flags) through the decision into the clock enable
of a counter, and the command FIFO's block enable on seed 3. On seed 4:

    worst path of sdram_clock: 6.71 ns, 9 logic levels
      from trace.request_sync.meta_TRELLIS_FF_DI_Q_LUT4_C_D_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q.Q
           at rtl/fpga/dunbar_sdram.sv:428.3
      to   trace.request_sync.meta_TRELLIS_FF_DI_Q_LUT4_C_D_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_CE_1.CE
           at rtl/fpga/dunbar_sdram.sv:428.3

The path has 2.02 ns of logic and 4.70 ns of routing in report.json. Both
ends are timer flops, named again along a chain of nets from the
synchronizer. The least SDRAM margin is now 0.79 ns (seed 4, 148.94 MHz)
against 0.05 ns at a04f1f0. The timer's counters load from the decision
through a priority chain, and that is the next path to shorten.

## 4. Tests

At 6325c5d and again at 420793a, `make tb` passed 390 of 390 runs (39 cases on
seeds 1 to 10), and the eleven top-level trace cases passed on seeds 11 to
20 by hand (110 of 110). `make tb-sdram` passed (25 sequences, 16 planted
faults caught), `make core-test` 384 of 384, `make tb-lockstep` 17,125
identical cycles, `make fpga-lint` clean, `make timing-probes` 6 of 6 as
expected. The module still elaborates in Icarus 13.

The hazard of section 8.9 was planted once in a copy of 6325c5d: the head
loaded while empty did not take its bank as closed after a PRECHARGE ALL.
On seeds 1 to 3 the CI suite failed 10 runs, each with the head-flag check
and the SDRAM chip model:

    check failed: at 427.561 us: an RTL assertion failed
    check failed: at 427.561 us: SDRAM at 381.681 us, edge 50889: WRITE to bank 0, which is closed

The probe crossing_meta merges a plain flop into `dunbar_sync`'s first flop.
The crossing check before 92447b4 passed it (`crossings: PASS`). It now
fails as the probe expects.

## 5. Not checked

The hold margins, which nextpnr does not print, and the SDRAM interface
budget, which it does not time, were not checked. The head-flag check runs
in the top-level testbench only. The closed-bank hazard was planted at
6325c5d and not again at 420793a. `make tb-long`, `make tb-netlist` and
`make tb-coverage` were not run. No bitstream was made from run B.
