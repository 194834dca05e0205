# dunbar-proto

FPGA prototype of a motion-planning chip's voxel collision checker on a
Lattice LFE5U-85F-8BG554C. A host sends poses of eight posed link boxes over a
32-bit synchronous USB FIFO bridge. Four lanes transform each box in fixed
point, rasterize it conservatively into voxel spans, walk an octree of 8x8x8
bricks and gather SECDED-protected occupancy words from eight banks through a
shared crossbar. Per-box hit flags go back to the host in pose order. The
target is 50,000 collision-free eight-box poses per second on a 50 MHz core
clock, with the bridge at 100 MHz and a trace SDRAM at 133 MHz.

The checker core (`rtl/core/`) is ASIC-style SystemVerilog that builds
unchanged for silicon. SRAMs, clock gates and the core-clock divider are
reached only through wrappers, which have an ASIC-side simulation model
(`rtl/wrap/asic/`) and an FPGA side (`rtl/wrap/fpga/`). The FPGA shell
(`rtl/fpga/`) holds the pins, PLLs, resets, the host bridge and the SDRAM
side of the trace unit.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Voxel Collision Checker Prototype: Specification (formats, exact rasterization arithmetic and its error bound, lane, gather, control, host link, trace, clocks and resets, wrappers, rates, protocol models) |
| `doc/interface.rst` | every port of the top level and the core, the registers, and the outcome wherever requests meet on one resource |
| `doc/design_review.rst` | the review table: failing case, severity, fix and covering test of every finding |
| `runs/` | a record of each run that decided something, with report excerpts |
| `tests/cases/` | testbench inputs written by the model (`make model-cases`), and the timing probes of `make timing-probes` |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the core with both wrapper sets and the FPGA top, runs the model's
unit tests, the lane, gather, control-path, trace unit and bridge unit
testbenches, the SDRAM chip model's own test, the top-level Verilator
testbench against the bit-exact model with that SDRAM model on the memory
pins, the lockstep
comparison of the two wrapper sets, the Icarus four-state run, synthesis and
pack for the device, the timing probes, and the planted faults of
`tests/mutations.tsv`. The timing probes are small designs in
`tests/cases/timing/`, routed on the device in seconds each, on which the
hold and crossing checks of the routed design must fail or pass as
expected. The run ends with one line `N passed, N failed`. Logs are kept
under `build/ci/`.

The tools are those of the machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12,
and the Trellis database. `.ci/run` installs the Debian packages it needs and
stops with a clear message if a tool is missing. The protocol models need
Debian's `rumur`, which is not part of the machine image and is installed
with apt.

Full-size runs are make targets outside CI.

| Target | Run |
|---|---|
| `make fpga-pnr` | place and route of the whole device on the committed seed (`constraints/nextpnr.seed`) with the floorplan of `constraints/floorplan.py`, about 40 minutes, and the crossing check of the routed seed |
| `make fpga-seeds` | the committed seed and three others, side by side, each with its clocks, hold result and crossing check |
| `make fpga-bit` | bitstream with ecppack |
| `make gather-ooc` | the gather read path out of context at 75 MHz |
| `make lane-ooc` | one lane out of context at 75 MHz |
| `make -j2 sdram-ooc` | the trace SDRAM side (crossings and controller) out of context at 177.78 MHz, seeds 1 and 2 side by side (`SDRAM_SEEDS` for others) |
| `make rate-run` | full-length Verilator rate runs on both workloads |
| `make model-rates` | false-hit rate and words per box from the model |
| `make model` | the Murphi protocol models (rumur) |
| `make tb-long` | the long top-level testbench suite, with a capture that wraps the whole trace buffer |
| `make core-trace-wrap` | the core-level trace bench on a capture past 2^24 records |
| `make lane-fault` | the lane bench on four planted lane faults, each of which must fail |
| `make tb-coverage` | line coverage of the RTL by the CI cases, 90% bar |
| `make tb-netlist` | the smoke case on the synthesized netlist (about 20 minutes from scratch) |

`build/` may be a link to a cache folder. Stages rebuild when the content of
their inputs changes, not their dates.

## Status

`make test` on a clean clone of commit 07ed1b8, run as CI runs it with an
empty HOME, ended with `3951 passed, 0 failed` in 14 minutes 39 seconds. The figures below name the run record and
the commit that produced them.

| Requirement | State | Figure | Run and commit |
|---|---|---|---|
| Whole function at full size: 4 lanes, 8 banks of 2048x72, 8192x36 node store, scheduler, loader, register bus, host bridge, trace capture and SDRAM controller | built, placed and routed | 102 DP16KD, 68 MULT18X18D, 55,086 logic cells (65%), 32,505 flops | runs/2026-12-21-full-pnr-trace.md at a04f1f0 |
| Trace capture and SDRAM controller | built, tested at the core and the top level, placed and routed | trace unit in the core, SDRAM side with 6 DP16KD in the shell | specification sections 8 and 9, runs/2026-12-21-full-pnr-trace.md at a04f1f0 |
| 50,000 collision-free poses/s at 50 MHz, axis-aligned | met in simulation | 101,210 poses/s | make rate-run at c77b8a9, runs/2026-12-21-rate-runs.md |
| 50,000 collision-free poses/s at 50 MHz, random orientation | met in simulation | 59,658 poses/s | make rate-run at c77b8a9, runs/2026-12-21-rate-runs.md |
| No missed collision (conservative rasterization) | met in the model and by the lane against the model | 0 misses in 98,000 random boxes and 8,721 grazing placements | make model-test at 5ad257c |
| Mean words per box (24-voxel cubes) | measured | 402.2 axis-aligned, 505.1 random orientation, 672 at the worst orientation found | specification section 10.2, make model-rates at 5ad257c |
| False-hit rate against exact overlap | measured | 0.25% axis-aligned, 1.65% random (extra voxels 0.39% and 3.29% of touched) | specification section 10.5, make model-rates at 5ad257c |
| Every clock met on the device, full design | met on seeds 1 to 4 | core 63.88 to 66.01 MHz (50), host 111.22 to 121.91 (100), SDRAM 134.28 to 161.26 (133.33), osc 314.37 to 335.35 (25) | make fpga-seeds (seeds 1 and 2) and the same nextpnr command by hand (seeds 3 and 4), runs/2026-12-21-full-pnr-trace.md at a04f1f0 |
| Hold timing | met on seeds 1 to 4 as nextpnr analyses it | no hold violation reported; margin not printed | runs/2026-12-21-full-pnr-trace.md at a04f1f0; make timing-probes shows a violation caught |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on seeds 1 to 4 | 174 arcs in 26 groups, all into synchronizers, longest 7.43 ns from the reset pin and 1.91 ns between clock domains (bounds 7.5 to 10 ns) | runs/2026-12-21-full-pnr-trace.md at a04f1f0; make timing-probes shows a plain-flop crossing and two bound violations caught |
| Gather read path out of context at 75 MHz | not met | 70.96 MHz best of ten runs, 69.15 MHz for the committed RTL (14.46 ns against the 20 ns core period) | runs/2026-12-21-gather-slice-ooc.md at 4770cb7 |
| Lane out of context at 75 MHz | met | 89.25 and 92.00 MHz | runs/2026-12-21-lane-ooc.md at 45c62af |
| Host bridge out of context at 133 MHz | met | 167.28 and 169.69 MHz | runs/2026-12-21-bridge-ooc.md at bb1f072 |
| Trace SDRAM side out of context at 177.78 MHz | met on seeds 1 to 4 | 186.25, 189.54, 185.32 and 186.25 MHz | runs/2026-12-21-sdram-ooc.md at 277d505 |
| Pins: host FIFO left (banks 6, 7), SDRAM right (2, 3), LVCMOS33, I/O register on every interface signal | met | 116 pins, 112 I/O-cell flops | make fpga-pack (pin check) |
| Protocol models (link, gather pipeline, trace capture and readback) | pass | 628,912, 111,228 and 23,574,686 states, planted faults caught | make model, runs/2026-12-21-protocol-models.md |
| ASIC and FPGA wrapper sets cycle for cycle | met in simulation | core ports identical for 17,125 cycles with the model's scoreboard and an SDRAM-side stand-in (5 trace reads); gather 30,000 cycles | make tb-lockstep, make gather-test, both in make test at c77b8a9 |
| Top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks) | pass | 39 cases on seeds 1 to 10, 390 runs passed, an SDRAM chip model on the memory pins | make tb in make test at c77b8a9, runs/2026-12-21-trace-testbench.md |
| Trace capture and readback against specification section 8 | pass | 11 top-level trace cases on seeds 1 to 20 and a full wrap of the buffer (336 ms simulated); 35 core-level cases on seeds 1 to 5 with both wrapper sets, eight of them the trace model's counterexamples | make tb at a707bf8 with seeds 11 to 20 and trace_wrap_full by hand; make core-test at c77b8a9 |
| Four-state run after reset (Icarus) | pass | no unknown control output, trace outputs included | make tb-fourstate in make test at c77b8a9 |
| Line coverage of 90% | met | 96.51% (2,215 of 2,295 lines), the trace files 98.1% to 100% | make tb-coverage at 588f235 |
| Smoke test on the synthesized netlist | pass | smoke case, 37 responses checked; a planted inverted LUT is caught | make tb-netlist and tb-netlist-planted at 588f235, on the netlist with the kept hierarchy (runs/2026-12-21-coverage-netlist.md for the method) |
| Planted faults caught by CI | met | 8 of 8 rows caught, two of them in the constraints | make mutants in make test at c77b8a9; runs/2026-12-21-mutants.md |
| Bitstream packs | met | 1.43 MB, full design, seed 1 | ecppack --compress on seed 1 of runs/2026-12-21-full-pnr-trace.md at a04f1f0 |

## Known issues

Each item is a missed target, a failing or missing check, or a weakness,
with its reason.

1. The core clock meets 50 MHz on the full device with 4.35 to 4.85 ns of
   margin on the four seeds of a04f1f0 (63.88 to 66.01 MHz), less than the
   third kept in the unit runs (runs/2026-12-21-full-pnr-trace.md). The
   worst path now runs from the request slice to a lane's box hand-off,
   with about 12.5 ns of its 15 ns in routing, and the gather read path
   stays below it. The design routes only with the floorplan and router1,
   and router2 stalled near 200 to 500 overused wires on an earlier
   netlist.
2. The gather read path misses its out-of-context target of 75 MHz after ten
   runs with five different fixes (decoder structure, floorplan,
   accumulator form, an error class from the syndrome half weights, the
   accumulator bits beside their banks). The best is 70.96 MHz, and the
   committed RTL gives 69.15 MHz on the default seed. What limits it is the
   depth of a 72-bit correction in four-input LUTs, eight levels at best
   and nine as synthesis builds them, and about 58% of routing delay
   (runs/2026-12-21-gather-slice-ooc.md). On the full device it meets the
   20 ns period (item 1).
3. The lanes use about 9,100 LUT equivalents each, about 14% above the
   estimate of the requirements, mostly in the span evaluator's 84 row
   adders for two words a cycle (runs/2026-12-21-lane-ooc.md). The
   scheduler uses 3,600 LUTs against 2,500. The estimates are not limits.
4. nextpnr-ecp5 0.11.1 analyses hold after routing, with clock skew and the
   delay between related clocks, and fails the run with an error for each
   violation. It checks only the paths it times, which are those between
   flops on one clock or on clocks derived from one source. Crossings
   between unrelated clocks and the paths to and from the pins are outside
   it, and no derating is applied to its delays. It prints nothing about
   hold when there is no violation, so `tools/pnr_summary.py` reads the
   absence as zero only in a log that finished normally. None of the four
   seeds of a04f1f0 reported a hold violation. Because passing paths are
   not printed, the hold margin itself is not known.
5. The reference model still answers TRACE_READ with status UNBUILT and has
   no trace registers, because the buffer's contents depend on the SDRAM
   side. The top-level and core-level testbenches build their expectations
   for trace reads and registers from the capture entries that they probe
   at the core, and the lockstep run leaves trace register data to the
   comparison of the two wrapper sets. The SDRAM interface budget rests on
   assumed FPGA, board and SDRAM figures, with 0.35 ns of read setup margin
   (specification, section 8.9), and has not been checked on a board.
6. CI runs each of the 39 top-level cases on seeds 1 to 10 (390 runs).
   Seeds 11 to 20 were run once by hand at 33bf85b and all passed, after two
   start-up artifacts of the two-state simulation were removed (seeds 3, 4
   and 10 failed before), and again for every case then present at a707bf8.
   On the netlist the core port probe is not bound, so r1_clock_stop fails
   there and the check that the core accepts no request word in reset is
   not made. The netlist simulation has no delays, and its flops start at
   their reset values. The netlist smoke case ends at 135 us, before the
   SDRAM has been initialized (about 243 us), so it does not exercise the
   netlist's SDRAM controller or trace path.
7. The worst orientation found needs 672 words a box, above the plan's 600.
   A pose of eight such boxes runs at 51,760 poses/s in simulation; the rate
   target covers the two workloads of specification section 10.2, not that
   case.
8. With the ASIC-side divider the half-rate enable is tied high, so a map
   loader write is presented for two core cycles and written twice with the
   same data. No lane reads during a load, so no result changes.
9. The bridge relies on assumed bridge-chip timing (TXE_N high for at least
   two cycles once it rises, specification section 7.4). It has not been
   measured on a board, and the chip's I/O timing has not been checked
   against the routed pin delays.
10. Each response waits two idle host cycles before its header, because
    core responses are now gathered whole before they leave. This costs
    far less than the rate needs.
11. The gather protocol model covers one full lane and a contender with two
    banks, because two full lanes did not finish in 600 s. The trace model
    runs three buffer addresses, FIFOs of one entry and two arms, so capture
    numbers never wrap in it, and it lets an arm act while trace_up is low,
    which the trace unit ignores (specification, section 11).
12. In the top-level case for a link loss in mid-packet, the rest of the
    packet was still in the host's queue rather than in the bridge chip.
    The case core_reset_mid_map_brick covers a brick completed while the
    core is in reset, not one completed after the reset ends.
13. After start-up, a lost PLL lock resets only that PLL's clock domain, so
    that a core reset alone can be exercised. The plan reset everything on
    PLL lock.
14. A host that restarts while the link stays up has its partial packet
    completed by the sync run. The host must force a link loss first
    (specification section 11, rule 10).
15. read_slang takes primitive parameters only from source it parses, so
    the flow extracts the DP16KD declaration, and the timing probes the LUT4
    declaration, from the installed Yosys cell library at build time.
16. The crossing check (`tools/crossing_check.py`, run on every routed
    seed) sees only what nextpnr times. The PLL lock outputs are not timed,
    so their synchronizers are not in its report, and the arcs to output
    pins are counted but left to the interface budgets. On the four seeds
    of a04f1f0 it found 174 arcs in 26 groups, every one into a
    synchronizer and within its bound.
17. The SDRAM clock meets 133.33 MHz on the four seeds of a04f1f0 with as
    little as 0.05 ns (seed 4, 134.28 MHz) and 0.13 ns (seed 1). The worst
    path is the pop from the capture FIFO into the controller's request
    queue, which waits on the same cycle's command decision, seven LUTs
    with 5.6 ns of routing (runs/2026-12-21-full-pnr-trace.md). Out of
    context the same logic reaches 185 to 190 MHz. A change that took the
    pop off that decision moved the worst path to the row compare of the
    next request and raised the least margin only to 0.21 ns on three
    seeds, so it was not merged (runs/2026-12-21-sdram-ooc.md, step 10). The host clock also fell
    from 122 to 133 MHz before the trace unit to 111 to 122 MHz, in the
    bridge's packet parser, as the larger netlist moved its placement.
18. Keeping a wire in the gather decoder holds that net but not the logic
    depth around it, because ABC maps the pieces between kept wires for
    area. Kept levels of the 64-bit OR made the read path one level deeper
    out of context (runs/2026-12-21-gather-slice-ooc.md, run 8).
19. The SDRAM chip model of the top-level testbench checks the usual
    figures of a -7 grade part, because no part is named: tRCD and tRP
    15 ns, tRAS 42 ns, tRC and tRFC 63 ns, tRRD and tWR 14 ns. The
    controller keeps larger figures of its own, so a controller figure cut
    below its own but above the model's is not caught. The testbench allows
    at most eight refreshes owed at any time, far tighter than the 8,192 of
    the datasheet, because the capture FIFO covers only 10 us of held-up
    writing. The model cannot see whether the FPGA releases DQ, so bus
    contention shows only where it corrupts data. A full wrap of the trace
    buffer runs only in make tb-long (about 9 minutes), and the capture past
    2^24 records of the core-level bench only in make core-trace-wrap.
20. The trace cases do not test the saturation of TRACE_DROPPED, a trigger_in
    pulse shorter than two cycles, or records refused because the capture
    FIFO is full, which the SDRAM side never lets happen outside a reset.
    Record contents are checked against the crossbar's grants only at the
    core level, where the lanes and gather are stubs with random offers.
    Two checks are windows rather than exact values, because the cycle in
    which a register write takes effect is not visible at the ports:
    TRACE_DROPPED in trace_stop_while_start_waits, and up to two extra drops
    around an SDRAM reset in trace_sdram_reset_capture.
21. Records that the capture FIFO took in the two or three core cycles
    before an SDRAM reset reached its core side are lost with the FIFO and
    are not counted in TRACE_DROPPED (specification, section 8.6).
22. make lane-fault, the lane bench's own planted faults, runs outside CI.
    It stopped with an error after the evaluator's pair loop was rewritten,
    until its slice-step fault was moved to the new line at c77b8a9.
