# Fourth full-size place and route: smaller and placed in minutes, still not routed

The third run left the design at 88 % of the logic cells, with every synchronous clear built in logic and router2 stalled near 20,000 overused wires. This round cut the design by about 7,500 LUT4 equivalents, won back part of the cost of the clears, and found a placer setting under which the legaliser finishes reliably. Router2 still stalls, at 77 to 80 % of the logic cells, at about the overuse it reached at 88 %. No run routed, so there is still no routed Fmax, hold or crossing figure and no bitstream.

Every run used `--placer static`, no allow-fail or allow-unconstrained option and router2 unless stated. Times come from a log with a time stamp on every line. LUT4 equivalents count a LUT4 as one, a CCU2C as two and a 16x4 distributed RAM as six, which is the "Total LUT4s" figure that nextpnr prints while packing. Runs were stopped by hand once their outcome was clear.

## Netlists

| Netlist | RTL | Clears kept in the flip-flops | LUT4 eq. | Logic cells | DP16KD |
|---|---|---|---|---|---|
| C (third run) | 31bc157 | none | 70,631 | 74,321 (88 %) | 149 |
| D | e8c20c2 | every net of 64 or more (53 groups, 4,049 flip-flops) | 63,855 | 67,549 (80 %) | 201 |
| E | e8c20c2 | none | 67,779 | 71,473 (85 %) | 201 |
| F | E with two FIFO kinds back in distributed RAM | none | 68,690 | 72,384 (86 %) | 173 |
| B | fb0ec00 with the reworked NCOs | NCO channels (64 groups, 4,608 flip-flops) | 62,756 | 66,378 (79 %) | 201 |
| H | 2cef106 | NCO channels, link framers, PCS counters (104 groups, 7,578 flip-flops) | 61,708 | 64,770 (77 %) | 173 |
| I | 2cef106 | NCO channels | 64,631 | 67,693 (80 %) | 173 |
| K | e60c18f | NCO channels | 63,135 | 66,197 (79 %) | 173 |

Commit e8c20c2 gave the link queue and spray counters the asynchronous core reset and wrote their snapshot clear as a mask, so that no clear net spans two units (the third run had shown that two such nets stall the legaliser), and put five kinds of crossing FIFO into block RAM. The units were then cut again (commits c5ce087 to b1783f5). The largest gain is the NCOs: each channel's accumulator, credits, cell phase and mark distance now share one clear of 64 flip-flops, which is free where the flow keeps it in the flip-flops. In K, by unit: egress 18,358, each link 2,997 to 3,223 (PCS, queue, framer and time stamper), ingress 3,808, time unit 3,768, DPLL 2,404 and its crossing 992, host 1,715, spray 820 LUT4 equivalents.

## Legalisation

| Run | Seed | Timing-driven | Strict legalisation of the logic |
|---|---|---|---|
| D | 1 | yes | 64 min, not finished |
| E | 1 | yes | 7.2 min |
| F | 1 | yes | 2.7 min |
| B | 1 | yes | 3.2 min |
| H | 1 and 2 | yes | over 35 and over 23 min, not finished |
| I | 1 | yes | 4.3 min |
| K | 1 and 2 | yes | over 28 min on both, not finished |
| K, widelut synthesis | 1 | yes | over 28 min, not finished |
| K | 1 and 2 | no (`--no-tmdriv`) | 1.2 and 1.9 min |
| H | 1 | no | over 20 min, not finished |

The clears decide part of it: with every clear of 64 or more kept (D) the legaliser ran for over an hour. But timing-driven placement decides more than we thought. I and K differ only in two clears of the link framer, which I has (built in logic) and K does not, and I legalised in 4.3 min while K did not finish in 28 on two seeds. Without timing weights K legalised in under two minutes on both seeds, but H, which also keeps the link framers' and PCS counters' clears, still ran for over 20 minutes. So those clears do stall the legaliser, although each stays inside one link, and we have no checked explanation of why the NCO channels' do not. `flow/synth.ys` keeps the NCO channels' clears only, and `flow/pnr.sh` now places without timing weights.

The stamper crossings and host request FIFOs went back to distributed RAM because, with 201 of 208 block RAMs in use (E), the wirelength after annealing was 666k against 620k for F, and router2's overuse at its seventh iteration was 28,450 against 26,692.

## Routing

| Run | Logic cells | Overuse, first iteration | Lowest overuse seen |
|---|---|---|---|
| C, third run | 88 % | 104,646 | 20,139 at the 11th iteration |
| E | 85 % | 108,560 | 27,561 at the 9th |
| F | 86 % | 105,024 | 26,692 at the 7th |
| B | 79 % | 103,958 | 23,166 at the 8th |
| K, no timing weights, seed 1 | 79 % | 103,946 | 29,830 at the 7th, then rising to 38,643 at the 12th |
| K, no timing weights, seed 2 | 79 % | 103,409 | 26,330 at the 8th, then rising to 30,478 at the 11th |

Router1 on run E's placement (the same placement as router2's, since both had the same seed and netlist) started with 309,004 arcs and still had 232,540 to route after 873 s and 229,448 after 1,711 s. The heap placer with `--placer-heap-beta 0.75` and no cell placement time-out, on H's netlist, did not finish one iteration of its main analytical placer in 19 min.

Router2's congestion maps (`--router2-heatmap`) show no single hot spot. In B at the eighth iteration about 7,000 tiles had an overused wire, in two bands across the middle of the die at rows 16 to 31 and 64 to 87. By net the overuse is mostly on the egress unit (NCOs 8,623 of 47,744 counts, playout 3,849, merge 2,638, buffer 2,480, registers 1,795), the link stampers (3,625), the link queues and framers (3,839) and the servo (1,522). By wire type it is in the short interconnect (H02, V02, H06) and the tile-local wires. Going from 88 % to 79 % did not lower the stall point, so the design has to shrink much further, toward the requirement's estimate of about 49,000 LUTs, before the router has room.

![placement](placement.png)

The picture is K's placement without timing weights, seed 1.

## What did not run

No routed timing, hold, crossing report (`scripts/cdc_report.py`) or bitstream exists, and the four-seed release was not run. nextpnr's estimates after placement were far from every clock (E: core_clk 51.6 MHz, link_clk 49 and 59 MHz, arith_clk 52.6 MHz). Timing-driven placement is off in the committed flow, which timing closure will need back.
