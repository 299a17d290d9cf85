# Second full-size place and route: placement did not finish

After the unit cuts and with the time unit now in the top, the whole design of commit b989591 was synthesized from a clean checkout with `make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`, 19 min on a shared machine) and given to nextpnr-ecp5 0.11.1 with the committed LPF, `--85k --package CABGA554 --speed 7`, seed 1 and no allow-fail or allow-unconstrained option. The same netlist had come out of a copy of the working tree at 16:56, on which the runs below were made; the cell counts of the two are identical.

## Resources

| Resource | First run | This run | Device |
|---|---|---|---|
| LUT4 before packing | 77,530 | 66,296 (79 %) | 83,640 |
| of which carry LUTs | | 12,434 | |
| of which distributed RAM and its write ports | | 5,844 | |
| TRELLIS_COMB after packing | 83,028 (99 %) | 70,378 (84 %) | 83,640 |
| TRELLIS_FF | 47,661 | 54,570 (65 %) | 83,640 |
| distributed RAM cells (TRELLIS_RAMW) | 909 | 974 | 10,455 |
| DP16KD | 117 | 137 | 208 |
| MULT18X18D | 13 | 26 | 156 |

## What happened

| Run | Placer | Result |
|---|---|---|
| A | static, router2 | global placement converged in about 10 min (601 iterations, overlap COMB 10.0 %, HPWL 507,939); "Strict legalising 81222 cells" then ran for over two hours without finishing (stopped after 142 min in all) |
| B | heap, default cell placement timeout | `ERROR: Unable to find legal placement for cell 'ingress_pins.bus_data_TRELLIS_FF_Q_34' of type 'TRELLIS_FF' after 10001 attempts`, in the first iteration of the main analytical placer |
| C | heap, `--placer-heap-cell-placement-timeout 0` | no iteration of the main analytical placer finished in 131 min |

The heap placer allows a cell 10,000 attempts on this netlist. On the first run's netlist, placed again now for comparison, it allows 30,186,364 and ran 32 iterations in 40 min (legal wirelength falling from 3.24 M to 1.31 M) before we stopped it, so the heap failure is not the fill alone either. The same three outcomes came from a netlist of the working tree at 15:30 (67,640 LUT4, 86 %), where the heap placer failed on `egress_unit.merge_input.port_data[6]_TRELLIS_FF_Q_61`. No run got to routing, so there are no timing, hold or crossing figures and no placement picture. The runs were stopped by hand.

## Cause

We have not found the cause. The first run placed at 99 % of the logic cells in 21 minutes, so the fill alone does not explain it. The constraint that the legalisers must meet is that on ECP5 every flip-flop of a logic tile (four slices, eight flip-flops) shares one clock net, one set/reset net and one set/reset mode, the two flip-flops of a slice share a clock enable, and a tile with distributed RAM loses the flip-flops of its third slice. The netlists differ from the first run's in these respects:

| | First run | This run |
|---|---|---|
| classes of flip-flops by clock, set/reset net and mode | 328 | 534 |
| classes of eight or fewer flip-flops | 168 | 275 |
| flip-flops with a synchronous set/reset net | 4,021 | 10,492 |
| tiles needed if each class filled its own tiles | 6,132 | 7,082 |
| distributed RAM cells | 909 | 974 |
| DP16KD and MULT18X18D | 117 and 13 | 137 and 26 |

The 32 NCOs load their accumulators through the flip-flops' synchronous reset (64 nets for 4,096 flip-flops), and the link queues (132 nets for 1,736), framers (30 for 670), PCS (60 for 194) and stampers (40 for 170) clear counters and registers the same way, several of them since today's cuts. The flip-flops fill only 65 % of their sites, so the classes alone should leave room, and we have not shown that they are what stops the legalisers. Folding every synchronous reset back into logic (a synthesis variant with `dfflegalize` allowing no synchronous-reset cells, not committed) removes those classes but comes to 76,634 LUT4 (91 %) on commit 32ab70f, whose RTL is about 700 LUT4 larger than b989591, so it costs about 9,600 LUT4 and is no way out either.

## Next

- Take out the LUTs that the estimates allow for: the link queue and framer (1,793 a link against 600), the egress unit (19,490 against 12,160) and the time unit (8,662 against 5,000) need time-shared per-channel and per-link engines.
- Give the counters of each register block one clear net shared across its domain, so that their flip-flops can share tiles, and find which cells the legalisers cannot place by placing the design with one unit at a time left out.
- Move distributed RAM that is deeper than 16 into block RAM where the clock-to-out allows it (71 DP16KD are free).
- Then place again with the static placer and both routers, and record it here.
