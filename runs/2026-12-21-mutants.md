# Planted faults, first two draws

Four faults were drawn with `python3 tools/mutate.py draw --seed 1 --count 4
--constraints 1`, committed in tests/mutations.tsv (commit 3bccb98), and
then run with `make mutants`. Each fault is applied to a copy of the
committed tree, and the check named in its row runs there after the same
check has passed on the unchanged copy.

## Result

All four faults were caught.

```
baseline  make fpga-pins: exit 0
baseline  make lane-test: exit 0
M001  caught  constraints/dunbar_top.lpf  io_type  ... make fpga-pins exit 2, 234 s
M002  caught  rtl/core/lane/vcc_lane_walker.sv  off_by_one  ... make lane-test exit 2, 30 s
M003  caught  rtl/core/lane/vcc_lane_span.sv  negate_if  ... make lane-test exit 2, 151 s
M004  caught  rtl/core/lane/vcc_lane_transform.sv  off_by_one  ... make lane-test exit 2, 28 s
4 passed, 0 failed
```

| Row | Fault | Check | Result |
|---|---|---|---|
| M001 | host_gpio[0] set to LVCMOS25 | fpga-pins | caught, IO_TYPE check |
| M002 | walker compares the child mask with 1 instead of 0 | lane-test | caught |
| M003 | row-bound stage loads only when it is not free | lane-test | caught |
| M004 | centre sum in the transform one unit low | lane-test | caught |

The run took 8 min 19 s with four rows in parallel, half of it the baseline
synthesis for the pin check. M001 was synthesized a second time because a
commit that changed mk/fpga.mk (f6400d6) landed during the run and the
fault's copy was taken from the new HEAD. The
tool now archives the commit that was HEAD when the run started, so a
constraint fault reuses the baseline netlist.

## Second draw

Once the gather had landed, four more faults were drawn with `--seed 2
--count 4 --constraints 1` and committed (55949ff), and all eight rows were
run at that commit. The core lint (`make core-lint`, `make lint`) still failed
on wrapper warnings, so the control path was judged built by `make
fpga-lint`, which lints the same files under the shell.

```
tree 55949ff2a7ad90b6b2f5f723d9ecfcbc67f11c9b
M005  missed  constraints/dunbar_top.lpf  drop_constraint  ... make fpga-pins exit 0, 4 s
M007  caught  rtl/core/ctrl/vcc_dispatch.sv  swap_compare  ... make core-test exit 2, 84 s
7 passed, 1 failed
```

| Row | Fault | Check | Result |
|---|---|---|---|
| M005 | LOCATE of trigger_out commented out | fpga-pins | missed |
| M006 | lane reports the oversize reason for every retired box | lane-test | caught |
| M007 | dispatcher takes the sequence number and register address from the wrong words | core-test | caught |
| M008 | upper column limit of a row taken in the wrong case | lane-test | caught |

M005 is a real miss, not an equivalent fault. nextpnr ignores the commented
line and may put trigger_out on any pin, but the pin check finds its LOCATE
regular expression inside the comment and reports 116 port bits with no
error. The check must strip comments before it matches. M001 to M004 were
caught again, M001 in 4 s from the baseline netlist. The run took 8 min
54 s.

## Not covered

In the first draw only lane files were drawn from the RTL. At commit 3bccb98
`make lint` and `make fpga-lint` failed on the unchanged tree (the gather was
still a port stub), so the control path, the gather and the shell had no
build check that a fault could be judged against, and the draw left them out.
The gather and the shell files have had no row drawn yet.

The pin check (`tools/pinplan.py --check`) tests that every clock has a
FREQUENCY line but not its value. A `slow_clock` fault, which halves a
frequency, would therefore be missed. No such row was drawn.

`make mutants` is not yet one of the CI targets in mk/ci.mk.
