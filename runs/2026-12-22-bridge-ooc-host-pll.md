# Host bridge out of context with the host PLL

The host bridge was placed and routed alone again with `make fpga-bridge-ooc`
at cf682ec, the design of release 1.0, which added the PLL on host_clk and the
host_pin_clk domain of the I/O flops since the last out-of-context run. The
settings are those of the earlier run (seeds 1 and 2, `--placer static`, host
clocks at 133.33 MHz and the core clock at 66.67 MHz).

## Summary check

Both routes met every clock, but the target failed. Its summary looked for
`clock 'host_clk'`, and nextpnr now pads the shorter clock names to line up
with host_pin_clk, so no line matched and every seed printed an empty result.

    Info: Max frequency for clock 'host_pin_clk': 594.88 MHz (PASS at 133.33 MHz)
    Info: Max frequency for clock     'host_clk': 164.37 MHz (PASS at 133.33 MHz)

The summary now matches any padding and reports host_pin_clk as well. With a
FAIL line written into the seed 2 log by hand it failed, and it passes on the
logs of the run.

## Results

The routed frequencies are given in the following table, in MHz, beside the
run at bb1f072 before the host PLL.

| Clock | Target | Seed 1 | Seed 2 | Seed 1 at bb1f072 | Seed 2 at bb1f072 |
|---|---|---|---|---|---|
| host_pin_clk | 133.33 | 594.88 | 635.73 | none | none |
| host_clk | 133.33 | 164.37 | 166.61 | 167.28 | 169.69 |
| core_clk | 66.67 | 181.46 | 181.49 | | |

The bridge uses 1,402 TRELLIS_COMB, 755 TRELLIS_FF, 44 TRELLIS_RAMW and 4
DP16KD on seed 1.
