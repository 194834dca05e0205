# Line coverage and the netlist smoke test

The release asks that the top-level testbench cover 90% of the RTL's lines
and that its smoke test pass on the synthesized netlist. Both checks are make
targets outside CI, `make tb-coverage` (mk/coverage.mk) and `make tb-netlist`
(mk/netlist.mk). Both were run with Verilator 5.046 and Yosys 0.69, each
case on seed 1. The coverage run used the tree of commit 311b320. The netlist
run used commit 3c7ce73, whose RTL is the same, with the netlist rules and
testbench edits of this change. That tree was exported from git into
build/netlist, so that edits not yet committed could not reach the netlist.

The result is summed up in the table below.

| Check | Before | After |
|---|---|---|
| Line coverage of the RTL by the CI cases | not run | 95.86% (1,690 of 1,763 lines), bar 90% |
| Smoke test on the synthesized netlist | not run | pass, 37 responses checked, build 11 min 22 s |

## 1. Line coverage

`make tb-coverage TB_JOBS=4` builds the testbench with `--coverage-line` in
build/coverage/top, runs the 28 cases of the CI suite (2 are listed as not
built) and has each case write its own coverage file. The files are merged
with `verilator_coverage --write` and written as lcov with `--write-info`.
tools/coverage_report.py counts the lines of the files under rtl/ only, so
the testbench and the installed cell models are left out. It fails when a
case's file is missing or holds a line it cannot read, or when the total is
below `COV_MIN` (90). The build took 72 s and the cases 10 s. All 28 cases
passed.

```
rtl/core/gather/vcc_secded_decode.sv                 16      0    0.00%
rtl/fpga/dunbar_host_link.sv                         68     60   88.24%
rtl/wrap/fpga/dp16kd_model.sv                        28     17   60.71%
rtl/wrap/fpga/vcc_ebr_array.sv                       20      6   30.00%
total                                              1763   1690   95.86%
PASS line coverage 95.86% (1690 of 1763 lines), minimum 90%, report build/coverage/report.txt
```

The five files with the lowest coverage are listed in the table below.

| File | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/core/gather/vcc_secded_decode.sv | 16 | 0 | 0.00% |
| rtl/wrap/fpga/vcc_ebr_array.sv | 20 | 6 | 30.00% |
| rtl/wrap/fpga/dp16kd_model.sv | 28 | 17 | 60.71% |
| rtl/fpga/dunbar_host_link.sv | 68 | 60 | 88.24% |
| rtl/core/ctrl/vcc_dispatch.sv | 161 | 153 | 95.03% |

Every line that was never reached has one of the causes in the table below.
None of them is excluded from the total.

| File | Lines | Cause |
|---|---|---|
| vcc_secded_decode.sv | 27-33, 35, 90-97 | constant functions that size the syndrome trees and the correctable table, which run only during elaboration (the decoder itself is continuous assignments, which carry no line points) |
| vcc_ebr_array.sv | 24-25, 32-42, 45 | constant functions that choose the tile shape, elaboration only |
| dp16kd_model.sv | 70, 76, 78-79, 84, 91, 93-94, 96-97, 99 | chip-select decode, output reset, port B writes and the same-address read, none of which the wrappers use |
| dunbar_host_link.sv | 91-93, 106-107, 135-137 | host clock lost while the chip reset is being released, not exercised |
| dunbar_host_stream.sv | 209, 230-232, 452-458 | a SYNC header in the stream, an IN_RESET answer with room in the list, and a core loss in the middle of a streamed answer |
| vcc_dispatch.sv | 116, 138, 243-244, 252, 264-265, 268 | SYNC reaching the dispatcher, and three out-of-order packet answers |
| vcc_lane_transform.sv | 201-202, 204 | saturation of a box centre outside the 20-bit map range |
| vcc_lane_walker.sv | 213-214 | the default arm of the state case |

Eight source files carry no line points in this build. vcc_pkg.sv,
dunbar_clocks.sv, vcc_clock_gate.sv, vcc_ebr_tile.sv, vcc_sram_1r1w.sv and
vcc_sram_1rw1r.sv hold only declarations, instances and continuous
assignments under SIMULATION. vcc_gather_slice.sv and vcc_gather_accum.sv
form the out-of-context gather slice, which the top level does not
instantiate. The report lists them by name.

## 2. Netlist smoke test

`make tb-netlist` synthesizes dunbar_top in build/netlist with the commands
of fpga-synth (read_slang, `synth_ecp5 -nowidelut`) and writes the result
with `write_verilog -noattr`. Synthesis took 3 min 16 s on an idle machine
and 9 min while place-and-route runs shared it. Two runs gave netlists of
the same size (942,413 lines) with the cells listed in the table below.

| Cell            |  Count |
|-----------------|-------:|
| LUT4            | 29,715 |
| TRELLIS_FF      | 30,640 |
| CCU2C           |  9,509 |
| DP16KD          |     96 |
| TRELLIS_DPR16X4 |     82 |
| MULT18X18D      |     68 |
| TRELLIS_IO      |     68 |
| EHXPLLL         |      2 |
| ODDRX1F         |      1 |

The same testbench is then built around the netlist with `-DNETLIST` and
the installed cell models, and the smoke suite is run. The netlist is
synthesized without SIMULATION, so it has the PLLs, I/O flops and pads of
the real build and no simulation ports. The changes needed to simulate it
are listed in the table below.

| Problem | Fix |
|---|---|
| The testbench connects the four sim_* ports, which only exist under SIMULATION | tb_top.sv leaves them out under NETLIST |
| The core port probe binds into vcc_core, which a flattened netlist does not have | core_probe.sv leaves the bind out under NETLIST, and tb_top.sv prints that the probe's counts read zero |
| EHXPLLL, MULT18X18D and ODDRX1F are blackboxes in the installed library | stand-ins in tb/top/netlist_cells.sv, where each PLL passes through the testbench's core or SDRAM clock and takes its lock from the testbench's reset request, as the SIMULATION build of dunbar_clocks does |
| Verilator rejects the library's TRELLIS_IO (`Unsupported: tristate in top-level IO: 'T'`) | a bidirectional pad stand-in in the same file |
| Verilator stops on DP16KD parameters that the RTL model does not declare (INITVAL_00 to 3F, INIT_DATA, WID, ASYNC_RESET_RELEASE) | dropped from a copy of the netlist, and the copy fails if any of them differs from its default |
| Verilator stops with `Internal Error: ../V3String.cpp:656: String not in reverse hash map` after 4 min 37 s on a copy whose long names are kept (73,939 distinct names of 65 characters or more) | the copy cuts such names to 40 characters and a serial number after a tilde |

Every MULT18X18D in the netlist is unregistered, with both SIGNED pins
equal (60 signed, 8 unsigned) and SOURCEA and SOURCEB tied low, which is
all that the stand-in models. The logic of the netlist is unchanged by the
copy. The copy and the Verilator build are remade when mk/netlist.mk
changes, through a hash of that file.

### 2.1 Build time

The first build used the options of the RTL testbench and traced every
net. It took 21 min 16 s with four jobs, and tracing made 337 MB of the
555 MB of generated C++. Tracing was then limited to the testbench's own
signals with `--trace-depth 1`, and the unroll limits, which a netlist does
not need, were dropped. The two builds are compared in the table below,
with the phases that Verilator reports.

| Build                    | Elaboration | Conversion | C++ build |   Total | Generated C++         | Verilator memory |
|--------------------------|------------:|-----------:|----------:|--------:|-----------------------|-----------------:|
| Every net traced         |      20.7 s |    458.0 s |   754.8 s | 1,273 s | 555 MB in 372 files   |           6.0 GB |
| Testbench signals traced |      18.8 s |    388.9 s |   254.1 s |   682 s | 185 MB in 163 files   |           4.1 GB |

Conversion runs on one thread and now takes most of the time. A lower
Verilator `-O`, `--x-assign fast` and a lower C++ level were not tried,
because 11 min 22 s is short enough for a release check.

### 2.2 Result

The smoke case passed on the netlist with both builds. The lines below
are from the second.

```
  netlist under test: core port probe not bound, its counts read zero
  24 bricks, 3 boxes hit, 45 clear
  chip: 1073 words read by the FPGA, 52 written, 0 written while full, 1 resets; core took 0 request words and gave 0 response words in 0 offered cycles, link_up 0, LEDs 5
PASS smoke (link up, map load, a few poses) seed 1, 135 us simulated in 4.9 s, 37 responses checked
2 not built
1 passed, 0 failed
```

The host driver compares every answer with the bit-exact model, so the 37
responses include the ID and version reads, the map load and the hit flags
of all 48 boxes. The RTL testbench gives the same case the same figures
(24 bricks, 3 boxes hit, 1,073 words read, 52 written, 37 responses) in
0.3 s, so the netlist runs about 16 times slower. No synthesis-simulation
mismatch was seen. The zero counts of the core port probe and the
`link_up 0` in the chip line come from the unbound probe, not from the
netlist.

The 28 cases of the CI suite were also run once on the same netlist build,
outside the target, and took 8 min 4 s on one job. 27 passed. The one
failure is listed below.

```
FAIL r1_clock_stop (R1) seed 1, 1 checks failed, first: at 95.676 us: link not up at the core before the stop
27 passed, 1 failed
```

That case reads link_up from the core port probe before it stops the host
clock, and the probe is not bound on the netlist, so the failure is a
limit of the testbench and not a mismatch. The same case passes on the RTL.

## 3. Planted faults

Each check was made to fail once on a bad input, as listed in the table
below.

| Check | Bad input | Result |
|---|---|---|
| tb-coverage | `make tb-coverage COV_MIN=99` | FAIL line coverage 95.86%, minimum 99%, exit 2 |
| coverage_report.py | r8_resend.dat deleted from a copy of the case files | FAIL coverage file r8_resend.dat missing |
| coverage_report.py | reset_board.dat replaced by a header and one truncated point | FAIL unparsed line, where verilator_coverage alone had skipped the line and passed |
| tb-netlist | `make tb-netlist-planted`, the LUT4 that drives bit 0 of the scheduler's result word (box 0's hit flag) with INIT 16'h0257 inverted to 16'hfda8 | FAIL smoke, 6 checks failed, so tb-netlist-planted exits 0 |

The planted copy differs from the netlist in that one line. It was built
in build/netlist/planted/tb with three jobs in 12 min 44 s, and the smoke
case failed on the first pose answer.

```
FAIL smoke (link up, map load, a few poses) seed 1, 6 checks failed, first: response 31 to POSE 10000002 00000000 00010000: got POSE 10000002 00000000 00010001, expected POSE 10000002 00000000 00010000
0 passed, 1 failed
FAIL tb-netlist: smoke case did not pass
```

The case counted 9 boxes hit where the model has 3, one false hit in
each of the six poses. The target also fails, without building, when a
tool is missing or NET_DUT names no file.

## 4. Not checked

The lockstep build and the gather and lane unit benches were not merged into
the coverage, because they do not write coverage files today. The report
counts line points only, and the branch figures in build/coverage/merged.info
are not gated.

Only seed 1 was run on the netlist, and the CI cases ran on it once by
hand, not through a target. The netlist is the output of synthesis, not the
packed and routed design, and the simulation has no delays, so no timing,
I/O delay or PLL behaviour (lock time, phase of CLKOS, jitter) is checked.
The stand-ins were written for this test and have not been compared with
the silicon. Every flop of the netlist starts at its reset value, because
the library model of TRELLIS_FF sets it so, where the RTL testbench starts
flops at random values, so start-up from an unknown state is not exercised
on the netlist. The core port probe is not bound, so the check that the
core accepts no request word while in reset is not made on the netlist.
The planted fault covers one LUT on the answer path, and no fault was
planted in a lane or the gather.
