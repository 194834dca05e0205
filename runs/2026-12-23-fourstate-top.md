# Four-state run of the FPGA top level

Until 91b5d66 make tb-fourstate built only vcc_core with the ASIC wrappers,
so none of the FPGA's pins was in a four-state run. The top level now runs
in Icarus Verilog 13 with the core, the FPGA wrappers and the shell, on the
SIMULATION clock and lock ports that the Verilator testbench uses, through
tb/top/tb_top.sv. Flops start from their initial values and no option turns
unknowns into zeros. All runs below are on 91b5d66.

| Check | Before | After |
|---|---|---|
| Design in the four-state run | vcc_core, ASIC wrappers | vcc_core as before, and dunbar_top with the FPGA wrappers |
| Top-level pins checked | none | 18 control pins and buses, 3 output enables, 3 data buses while they carry a word |
| Planted runs that must fail | 1 | 3 |
| make tb-fourstate | 3 s | 33 s, the top-level run 16 s for 344.5 us |

## 1. Constructs that Icarus rejects

Three constructs stopped the elaboration. Each was rewritten at fa7a1ce
without a change of function.

| File and line at b09a30a | Icarus message | Rewrite |
|---|---|---|
| rtl/wrap/fpga/vcc_ebr_array.sv:28, `localparam int CANDIDATES [5]` | sorry: unpacked array parameters are not supported yet | widths as `18 >> i` for i from 0 to 4 |
| rtl/wrap/fpga/dp16kd_model.sv:49, `DATA_WIDTH_A inside {...}` | sorry: "inside" expressions not supported yet | a list of equalities |
| rtl/fpga/dunbar_host_stream.sv:661, `answer <= ... ? STREAM : GATHER` | error: This assignment requires an explicit cast | cast to answer_t |

make core-lint and make fpga-lint pass. The design that read_slang
elaborates (proc, opt_clean) has the same lines as at b09a30a, and make
fpga-synth writes the same netlist apart from its src attributes, so the
floorplan listing and the routed results are unaffected. A first rewrite
with a function for the widths elaborated to the same logic with its wires
declared in another order, and synthesis then gave 43 more LUT4 and 15
more CCU2C, so it was dropped. Icarus still prints "sorry: constant selects
in always_* processes are not fully supported" for many processes, which
only widens their sensitivity.

## 2. The run

The host sends the sync run, reads ID and the shell's VERSION, sends an
ECHO, clears LINK_MARGIN0, loads a map of six nodes and one brick, checks a
pose, arms a capture once the SDRAM is up, sends a pose under capture,
fires the register trigger and reads back 140 records around the trigger
and 64 from the start. A third pose is cut by a 2 us loss of the core lock
and answered IN_RESET, and the register bus and ECHO answer once the core
is back. Every record read back equals the SDRAM model's word at its
address.

```
  pin                checked at            samples  X samples  X changes
  host_wr_n          host edge               34439          0          0
  sdram_cs_n         SDRAM edge              45928          0          0
  sdram_a[12:0]      command reads it          850          0          0
  sdram_dq enable    SDRAM edge              45928          0          0
  led[7:0]           core edge               17223          0          0
  host_data          WR_N low                  308          0          0
  commands with unknown address or bank bits that the command ignores: 9
  bridge chip: 482 words read by the FPGA, 293 written, 15 refused, TXE_N rose 16 times, RXF_N 52, 1 resets
  SDRAM: 1 LOAD MODE, 21 AUTO REFRESH, 5 ACTIVATE, 5 PRECHARGE, 635 WRITE, 204 READ
PASS four-state top: no unknown control output in 344.5 us from configuration, 50 responses
```

No pin is left unchecked after configuration. Every pin was known from the
first edge of its clock, through the start-up reset and its release, after
which the link came up at 74.1 us. The nine commands counted apart are the
PRECHARGE ALL and the eight AUTO REFRESH of initialization, whose bank
address is unknown because the command register takes the head request's
bank before any request has arrived. The SDRAM ignores the bank with both
commands.

## 3. Planted faults

| Plant | Failure |
|---|---|
| TXE_N undriven from the first word of the six-word ECHO answer (+plant=txe) | `FAIL four-state top: 10 unknown samples and changes (host_wr_n from 76.384 us), 2 traffic errors, 0 bus faults` |
| SDRAM read data unknown (+plant=read) | `FAIL four-state top: 10 unknown samples and changes (host_data from 272.843 us), 0 traffic errors, 0 bus faults` |

With TXE_N floating from the link's start instead, no pin went unknown.
The sequencer's `if (unsent && !txe_q)` takes the unknown flag as false and
never starts a write, and the run failed only on a response time-out
(`ECHO: no response within 10000 host cycles`). That plant was moved into
an answer, where WR_N depends on the flag directly.

## 4. make test

make test at 91b5d66, one target at a time with three jobs each on a
machine shared with other runs, took 34 min 36 s with the testbench build
and ended `4833 passed, 2 failed`. Both failures come from the committed
floorplan listing, which the netlist of b09a30a, before any change here,
already misses by the same line:

```
< region  sdram 105 40 124 89 4554 cells
---
> region  sdram 105 40 124 89 4566 cells
```

fpga-pack fails on it, and planted fault M014 (a floorplan row) is counted
missed because `make fpga-pack fails without the fault`. The listing was
left as it is. Every other target passed, make tb with 791 runs among them.

## 5. Not checked

The run presses no reset pin after start-up and loses no SDRAM or host
lock. Its bridge chip and SDRAM are models in the testbench with nominal
timing, and sdram_clk in simulation is the testbench's forwarded clock
passed through. An unknown that an if statement masks in the RTL is not
seen, and no four-state run is made on the netlist.
