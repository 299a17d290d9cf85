# Third full-size place and route: synchronous clears stop the legaliser

The second run's placements stalled in nextpnr's strict legaliser. This time we placed copies of one netlist, each with one class of flip-flop control taken out by a script, to find what stalls it. These copies are not designs (a flip-flop whose reset is cut no longer does what the RTL says) and none of their figures is a result of the design. They only tell the legaliser's cost apart. The real runs then follow from the fix.

## What stalls the legaliser

The netlist is that of commit b989591 (the second run's), with 54,570 flip-flops in 527 classes of clock, set/reset net and mode: 32 classes with an asynchronous domain reset (16,846 flip-flops) and 495 with a synchronous clear (10,492 flip-flops, 258 classes of eight or fewer). Every copy was placed with `--placer static --no-route`, seed 1, on its own core beside other work. The times come from the checks we made while they ran, so they are bounds.

| Copy | What was taken out | Strict legalisation |
|---|---|---|
| as synthesized | nothing | over two hours, not finished (second run) |
| no set/reset at all | every flip-flop's set/reset net | under a minute; placement finished in 31 min |
| no synchronous clears | the 10,492 synchronous clears | finished, between 3 and 18 min |
| no synchronous clears, one asynchronous reset per clock | the clears, and the ten link resets merged per side | finished, at most 12 min |
| no asynchronous resets | the 16,846 asynchronous resets, clears kept | over 21 min, stopped |
| small clears only | the clears of nets with fewer than 64 flip-flops (5,774) | over 31 min, stopped |
| one reset class a clock, clears of 64 or more kept (netlist of commit e74d1ee, clears of smaller nets folded by yosys) | every flip-flop without a reset given its clock's largest domain reset | finished, at most 20 min |
| no distributed RAM | the 974 LUT RAM cells | over 19 min, stopped |

Taking the LUT RAM out does not help and taking the synchronous clears out does. The clears matter more than the asynchronous resets, and once they are gone the legaliser finishes in minutes, at the same fill.

We read the placer's source to explain this, but did not trace it cell by cell. The legaliser places cells one at a time at random spots near where the global placer left them, and a spot is legal only if every flip-flop already in that tile has the same clock and the same set/reset net and mode. The global placer spreads flip-flops without regard to these classes, so a tile can hold flip-flops of several classes. A flip-flop of a small class must then rip out others or look further and further away, and each cell it rips out must be placed again.

## Clears folded in part

Yosys can fold the clears of small groups into logic (`dfflegalize -minsrst`). We synthesized the RTL of commit e74d1ee with three settings of the flow and placed them, seed 1, the first with `flow/pnr.sh` of the time and the others as above:

| Clears folded | LUT4 | Logic cells after packing | Strict legalisation |
|---|---|---|---|
| none (CI of the same RTL) | 66,951 | 71,045 (84 %) | not placed again |
| nets driving fewer than 16 flip-flops (1,642 flip-flops) | 67,961 | | over 87 min, stopped |
| the same, and by script the two clear nets that reach eleven units (2,968 flip-flops) | | | over 40 min, stopped |
| nets driving fewer than 64 flip-flops (5,774 flip-flops) | 72,061 | | not placed as it is |
| the same, and by script the two clear nets that reach eleven units (7,100 flip-flops; 45 local groups of 64 or more kept) | | | 16.4 min (time-stamped log), then placement went on normally; stopped during annealing |
| all (10,492 flip-flops) | 76,634 (91 %) | 80,732 (96 %) | under 2 min |

The 161 groups of 16 or more that the first setting keeps (9,124 flip-flops) still stall it, so a threshold alone is not enough. Large groups that stay inside one unit are tolerable once the two nets that span eleven units are gone: with 45 such groups (3,392 flip-flops) the legaliser took 16 minutes, against under two with no clear at all. `flow/synth.ys` now builds every synchronous clear in logic, and the flip-flops keep only the asynchronous domain resets.

## Placement and routing with every clear in logic

Three netlists were placed and routed in four runs with the new flow (`--placer static --router router2`, no allow-fail or allow-unconstrained option). Times are from the logs and from our checks of the running jobs.

| Run | RTL | LUT4 | Logic cells | Flip-flops | Placement | Routing |
|---|---|---|---|---|---|---|
| A, seed 1 | e74d1ee | 76,634 (91 %) | 80,732 (96 %) | 54,927 | about 35 min, 1,410 s of it annealing | overuse fell from 114,941 wires to 35,229 at the 7th iteration and rose again to 43,796 at the 13th; stopped |
| B, seed 1 | 1ab202d | 72,185 (86 %) | 76,035 (90 %) | 53,788 | about 30 min, 909 s of it annealing | overuse fell from 107,025 wires to 17,155 at the 11th iteration and rose to 17,935 at the 13th; stopped |
| B, seed 2 | 1ab202d | same netlist | | | about 30 min, 798 s of it annealing | overuse reached 23,793 at the 9th iteration and rose to 25,880 at the 12th; stopped |
| C, seed 1 | 31bc157 | 70,631 (84 %) | 74,321 (88 %) | 57,130 | about 30 min, 1,174 s of it annealing | overuse fell from 104,646 wires to 20,139 at the 11th iteration and rose to 21,426 at the 13th; stopped |

The whole design now places in about half an hour, but router2 does not converge at 88 to 90 % of the logic cells. So there is still no routed Fmax, slack, hold or crossing figure, and no bitstream.

nextpnr's estimates after placement:

| Clock | Target | B, seed 1 | B, seed 2 | C, seed 1 |
|---|---|---|---|---|
| core_clk | 100 MHz | 50.86 MHz | 56.38 MHz | 52.15 MHz |
| link_clk_left | 125 MHz | 64.67 MHz | 67.49 MHz | 83.24 MHz |
| link_clk_right | 125 MHz | 71.94 MHz | 64.97 MHz | 86.87 MHz |
| capture_clk (ingress) | 100 MHz | 126.45 MHz | 87.16 MHz | 125.45 MHz |
| arith_clk | 62.5 MHz | 52.79 MHz | 61.17 MHz | 75.02 MHz |
| host_clk | 50 MHz | 78.41 MHz | 56.54 MHz | 78.93 MHz |

![placement](placement.png)

The picture is run A's placement, drawn by `scripts/placement_picture.py`. Every part of the die is filled.

## Cost of the fix and next steps

The same RTL (commit 1ab202d) comes to 61,670 LUT4 with its synchronous clears in the flip-flops and 72,185 with them in logic, so the fix costs 10,515 LUT4, more than the four unit cuts of this session saved. Most of it is in a few places: the NCOs' read-out copies that register zero when not selected (2,560 flip-flops) and their accumulator clears (1,536), the link counters' shared clears (1,200), the clock-crossing FIFOs' pointer clears (1,787 in 212 groups) and the PCS and framer counter clears (about 1,300).

- Keep the clears of large groups inside one unit in the flip-flops (a `-minsrst` threshold of about 64) and give the two link counter clears, which yosys merges into nets spanning all ten links and the spray, a form that stays local. On the RTL of commit e74d1ee that keeps about 4,600 LUT4 of the fix's cost.
- Build the other clears so that they cost no LUT: a counter clear can go into the spare input of the carry cell's LUT, counters can live in distributed RAM with one adder, and a read-out can select from RAM instead of zeroing registers.
- Take the design below about 80 % of the logic cells, where the router has room. The units that exceed their estimates most are still the egress unit, the link queues and framers and the time unit.
- Then route again, four seeds, and run the timing, crossing and bitstream steps.
