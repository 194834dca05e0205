# Planted faults, third draw

The first two draws (runs/2026-12-21-mutants.md) put six faults in the lanes
and the control path and two in the pin constraints. The gather and SECDED
decode, the host bridge, the SDRAM controller, the trace capture and the
floorplan had no row. This draw adds one row in each, and the eight earlier
rows stay as they were.

## 1. Changes to the draw and the checks

The draw script gained three things before the draw, in commit c647042.

| Change | Reason |
|---|---|
| `draw --within PATTERN`, one RTL row from the files of each pattern | a plain draw over the whole RTL pool lands mostly in the lanes, which are already covered |
| A flow pool, constraints/floorplan*.py, judged by fpga-pack, with number, compare and boolean operators that apply to Python lines | no operator of the constraint pool applied to a floorplan line, so the floorplan could never be drawn |
| tb-first (mk/mutants.mk), the top-level CI suite on seed 1, as the check of shell files outside the host bridge | the full `make tb` runs every case on ten seeds, which for the baseline and each fault would add minutes to make test |

The out-of-context scripts (bridge_ooc.py, sdram_ooc.py) left the
constraint pool and the place-and-route rules of mk/fpga.mk were not put in
the flow pool, because only runs outside CI read them and no CI check could
catch a fault there. A baseline whose check makes another check of the run
first now starts from that one's build, so fpga-pack reuses the synthesis
of the fpga-pins baseline.

fpga-pack used to apply the floorplan and pass when every named cell was
found, so a floorplan edit that still found its cells passed unseen. It now
also lists every fixed site and region that the floorplan hands to the
placer and compares the list with tests/cases/floorplan/dunbar_top.txt
(commit 0aa8d61). Because the placer gets nothing else from the floorplan,
a fault that leaves the list equal is shown to be equivalent. After the
run below, the listing was narrowed to the 156 sites and 8 regions that the
floorplan itself adds (commit 31b979e), because it also held the PLL and
I/O sites of the pin constraints, which the pin check covers and which
other work changes. With BANK_X set to (31, 90) in the working tree,
`make fpga-pack` then failed with `FAIL floorplan: sites or regions differ`,
and the copy of M009 still gave a listing equal to the committed one.

## 2. Draw

The rows were drawn at c647042 with

```
python3 tools/mutate.py draw --seed 3 --constraints 0 --flow 1 \
  --within 'rtl/core/gather/*' --within 'rtl/fpga/dunbar_host_*' \
  --within 'rtl/fpga/dunbar_sdram.sv' --within 'rtl/core/trace/vcc_trace_capture.sv'
```

and committed in a2408f3 before any run. M009 was then found equivalent and
marked so, and M014 was drawn from the same file with `python3
tools/mutate.py equivalent M009 --seed 4` and committed in 30552c2 before
it ran. The new rows are listed in the following table.

| Row | File | Fault | Check |
|---|---|---|---|
| M009 | constraints/floorplan.py | even banks centred on column 30 in place of 31 | fpga-pack, equivalent |
| M010 | rtl/core/gather/vcc_secded_decode.sv | a check bit column flipped when either half of its syndrome matches, in place of both | gather-test |
| M011 | rtl/fpga/dunbar_host_stream.sv | receive FIFO tail advanced when no word is taken | fpga-tb |
| M012 | rtl/fpga/dunbar_sdram.sv | mode register 0x02F in place of 0x030 (full-page bursts at CAS latency 2) | tb-first |
| M013 | rtl/core/trace/vcc_trace_capture.sv | capture ends when the post-trigger count reaches 0 in place of 1 | core-test |
| M014 | constraints/floorplan.py | the node store expected in 15 blocks in place of 16 | fpga-pack |

M009 is equivalent because the DP16KD sites of an EBR row lie at fixed
columns, and the eight nearest to column 30 are those nearest to column
31. The floorplan listing of its copy equals the committed one.

## 3. Result

The new rows were first run alone at a2408f3 with `python3 tools/mutate.py
run M009 M010 M011 M012 M013 --parallel 2`. M010 to M013 were caught, and
M009 passed its check, which led to the equivalence above.

```
M009  missed   constraints/floorplan.py  off_by_one  constraints/floorplan.py:16 found, make fpga-pack exit 0, 54 s
M010  caught   rtl/core/gather/vcc_secded_decode.sv  swap_logic  ... make gather-test exit 2, 113 s
M011  caught   rtl/fpga/dunbar_host_stream.sv  negate_if  ... make fpga-tb exit 2, 149 s
M012  caught   rtl/fpga/dunbar_sdram.sv  off_by_one  ... make tb-first exit 2, 163 s
M013  caught   rtl/core/trace/vcc_trace_capture.sv  off_by_one  ... make core-test exit 2, 351 s
```

The faults were found as follows.

| Row | First failure |
|---|---|
| M010 | gather_grant_to_hit_latency, gather_random_traffic and gather_double_bit_errors fail with both wrapper sets |
| M011 | the bridge bench's stream, headers and core_reset tests fail |
| M012 | `LOAD MODE with a reserved burst length code 7` from the SDRAM chip model in every case that waits for the trace unit |
| M013 | core-level trace bench, first `FAIL zero mask fires on the first record` with the ASIC wrappers |

All fourteen rows were then run with `make mutants`, as CI runs them, at
30552c2. Every row that is not equivalent was caught.

```
tree 30552c256b430d9da1a93b990b6d9505e715410c
M001  caught      constraints/dunbar_top.lpf  io_type  ... make fpga-pins exit 2, 6 s
M007  caught      rtl/core/ctrl/vcc_dispatch.sv  swap_compare  ... make core-test exit 2, 926 s
M009  equivalent  constraints/floorplan.py  off_by_one
M010  caught      rtl/core/gather/vcc_secded_decode.sv  swap_logic  ... make gather-test exit 2, 190 s
M011  caught      rtl/fpga/dunbar_host_stream.sv  negate_if  ... make fpga-tb exit 2, 232 s
M012  caught      rtl/fpga/dunbar_sdram.sv  off_by_one  ... make tb-first exit 2, 260 s
M013  caught      rtl/core/trace/vcc_trace_capture.sv  off_by_one  ... make core-test exit 2, 558 s
M014  caught      constraints/floorplan.py  off_by_one  ... make fpga-pack exit 2, 48 s
13 passed, 0 failed
```

M014 fails in the floorplan itself (`floorplan: 16 node store blocks`),
before the listing is compared. The counts before and after the draw are
compared in the following table.

| Figure | Before | After |
|---|---|---|
| Rows | 8 | 14 |
| Caught | 8 | 13 |
| Equivalent | 0 | 1 |
| Files with a row | 6 | 11 |
| Checks run by make mutants | 3 (fpga-pins, lane-test, core-test) | 7 (and gather-test, fpga-tb, tb-first, fpga-pack) |

### 3.1 Time

`make mutants` took 1,833 s for all fourteen rows, on a machine shared with
other runs at a load average of 26 to 33 on 15 cores. The same target took
478 to 545 s for the eight earlier rows in the make test runs recorded for
the README, on a machine with no other load, so the two figures cannot be
compared directly. In this run the five new judged rows took 1,288 s of
check time and the eight earlier rows 1,828 s, and the three new baselines
(gather-test, fpga-tb, tb-first) run beside the four-minute synthesis of
the fpga-pins baseline, which sets the length of the baseline phase. At four
checks at a time, 70% more check time makes about 3 to 4 minutes more for
make mutants on an idle machine. That estimate was not confirmed, because a
full make test was not run on an idle machine.

## 4. Not covered

The floorplan row is judged by a comparison with a committed listing, which
catches every change to what the placer is given but says nothing of
whether the change would cost timing. An intended change to the floorplan,
or to the names of the blocks it fixes, needs `make floorplan-listing` and
a commit of the new listing. The SDRAM controller and the SECDED decoder are
being rewritten, so rows M010 and M012 will have to follow their lines. A
fault in the SDRAM controller that only some seeds of the top-level suite
would find is missed by tb-first. The place-and-route settings of
mk/fpga.mk still have no row, because no CI target runs them.
