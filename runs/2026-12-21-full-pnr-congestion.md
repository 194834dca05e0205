# Full place and route with the gather

This was the first full-device run with the gather crossbar, the eight banks
and the node store in place of their stubs. The tree at commit 3ca33c9 was
exported and taken through `make fpga-synth fpga-pack fpga-pnr` with
Yosys 0.69 (read_slang, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 on
the committed seed 1. Two more place-and-route runs were started by hand from
the same netlist to separate the placer from the router. None of them
routed, so this record has no routed timing and no placement picture.

## Utilization

The packed design is compared below with the last routed run
(runs/2026-12-21-first-full-pnr.md at cdb7586, gather as stubs).

| Resource      | cdb7586 (stub gather) | 3ca33c9 (full) | Available |
|---------------|-----------------------|----------------|-----------|
| LUT cells     | 53,674 (64%)          | 62,896 (75%)   | 83,640    |
| Flip-flops    | 27,545                | 33,565         | 83,640    |
| DP16KD        | 16                    | 96             | 208       |
| MULT18X18D    | 72                    | 72             | 156       |
| I/O pins      | 116                   | 116            | 365       |

## Runs

The runs are given in the following table. The estimates are nextpnr's
timing after placement, before routing.

| Run | Placer, router | Core estimate (50 MHz) | Host estimate (100 MHz) | Routing |
|-----|----------------|------------------------|-------------------------|---------|
| 1 | static, router1 | 45.00 MHz | 111.77 MHz | 97,632 overused wires after 3,300 s, stopped |
| 2 | static, router2 | 45.00 MHz | 111.77 MHz | 82,476 overused at pass 1, 13,607 at pass 9, 14,418 at pass 14, stopped |
| 3 | heap (beta 0.7), router2 | 37.29 MHz | 68.96 MHz | 93,306 overused at pass 1, 45,491 at pass 4, still routing when this record was written |

```
Info:     iter=9 wires=1150062 overused=13607 overuse=13912 archfail=NA
Info:     iter=14 wires=1172128 overused=14418 overuse=14859 archfail=NA
```

Router2 stopped converging after pass 9, so the congestion is in the
placement rather than in the router's search. The routed run at cdb7586 had
the same lanes, control path and shell, and finished in 21 minutes. What the
gather adds is 9,200 LUT cells and 80 DP16KD on the EBR rows, and the 2,400
window signals (four lanes, eight slots, 11-bit brick index and 64-bit
mask) that run from every lane to every bank.

## Not checked

No routed timing exists for this design, so hold, the gather read path on
the device and the crossing delays are unchecked. The placement estimate for
the core clock (45 MHz) already misses 50 MHz. The next attempts are to
shrink the lanes, whose span evaluator is the largest block, to place the
lanes and banks by region so that each lane's window is short to its banks,
and to register the window outputs next to the banks.
