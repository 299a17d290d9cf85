# Unit sizes and out-of-context timing after the cuts

The first full run did not route at 99 % of the logic cells, so every unit that was over its estimate was measured again and cut. Each figure below comes from the unit synthesized alone with `synth_ecp5 -nowidelut` and placed and routed out of context with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`). LUT4 is the "Total LUT4s" line that nextpnr prints while packing, which counts a carry cell as two and a distributed RAM cell as six. Fmax is the figure after routing unless marked. The RTL of each row is the one that landed in the commit named.

| Unit | Estimate, LUTs | Before | After | Clocks after, MHz (aim) | Commit |
|---|---|---|---|---|---|
| DPLL engines, port and registers | 8,000 | 8,164 | 2,959 | arith 126.4 (83), core 145.4 (133) | 8950fe8 |
| Link PCS, one link | 900 | 1,834 | 1,381 | link 177.9 (167) | f93b8b5 |
| Time unit, ten links and two bases | 5,000 | 9,872 | 8,662 | core 140.2 (133), link 206.7 (167) | 10bbf93 |
| Ingress SAR | 5,000 | 4,176 | 4,033 | ingress 157.0 to 169.1, core 135.2 to 144.9, seeds 1 to 3 (133) | d7b8ed4 |
| Link queue and framer, one link | 600 | 1,823 | 1,793 | queue link 161.7 (167), queue core 142.5, framer link 174.6 | d74e56a |
| Spray | in the ingress estimate | 908 | 813 | core 146.5 (133) | d74e56a |
| Egress merge, buffer, playout, NCOs | 12,160 | 24,526 | 19,490 | core 84.99 (133) | 7e5d64b |
| cdc_fifo, 64 bits by 16, levels used | | 200 | 165 | both sides above 133 | f419b20 |

The link queue figures were taken before the cdc_fifo rework, which saves about 100 LUT4 a link (its three FIFOs took 489 of the 1,793).

## What was cut

- DPLL: each engine computes an update bit-serially in five passes, so the 66-bit barrel shifters, saturations and clamp are gone. Channel state moved into block RAM. An update takes at most 470 arith cycles against the 1,024 before the apply tick.
- Link PCS: the receive gearbox slips in two parts instead of a 10-way window multiplexer, the decoder works without a code table, and one encoder serves both lanes.
- Time unit: the stamper picks its crossing words one-hot, the servo's constant products use two multipliers, and only the non-zero bits of the epoch value cross.
- Egress: the playout's wide per-channel fields moved into distributed RAM read through ports, in place of 32-way gathers.
- cdc_fifo: each side keeps its own pointer in binary and Gray, and the levels and flags are registered.

## What is still over

The link queue and framer are three times their estimate. Their three FIFOs alone take about 390 LUT4 a link after the rework, and the per-link counter blocks about 320. The egress unit is 7,300 over, mostly the NCOs' per-channel logic (about 190 LUT4 a channel) and the playout state machines, which run every cycle for all 32 channels. The time unit is 3,660 over, about 430 a link in moving the captured stamps and message fields into the crossing. Reaching the estimates needs time-shared per-channel and per-link engines, which we have not built.

The egress unit misses its clock outright (84.99 MHz against 100 MHz). The worst path runs from the merge's view address through a playout RAM read to the merge's sequence register, 11.77 ns of which 9.64 ns is routing. The link queue's link side misses its aim by 5 MHz on the RX FIFO write pointer. Neither is fixed in the commits above.

## A second pass at the egress clock

A second pass registered the merge's channel-view reads, made the merge input's round-robin mask a register, built the playout's lowest-channel encoder as a tree and kept a playing flag per channel. Every step kept the 52 unit checks and a cycle-by-cycle trace of the unit's outputs equal to the RTL above. Five netlists, one seed each, reached 82.6 to 91.0 MHz: once the view path was gone, the worst path moved to the scheduler's arbiter (credit request, carry chain, choice, granted channel number) reaching per-channel flip-flops spread over about 50 columns, with 8 to 9.4 ns of its 11 to 12 ns in routing. The last netlist was 19,550 LUT4 and 84.31 MHz, no better than the one above, so none of it was kept. The next steps are a registered grant-side table read placed next to the tables, and the newest-copy flags in small RAMs instead of 32 flip-flops.

## A third pass at four units

Each unit was measured part by part again and cut where a change kept its tests and its behaviour at the ports. Figures are from the unit alone, as above, with the yosys flow of the time (synchronous clears still in the flip-flops).

| Unit | Before | After | Clocks after, MHz (aim) | Commit |
|---|---|---|---|---|
| Egress merge, buffer, playout, NCOs | 19,490 | 17,368 | core 80.6 and 82.0 on seeds 1 and 2 (133); 78.5 and 79.5 before on the same seeds | aee1267 |
| Time unit | 8,484 | 7,937 | core 141.4 (133), link 219.5 (167) | 0f05905 |
| Link PCS, one link | 1,381 | 1,071 | link 172.7, 180.8 and 174.8 on seeds 1 to 3 (167) | 1ab202d |
| Link queue and framer, one link | 1,741 | 1,506 | link 172.2, core 157.5 in one synthesis (167, 133) | this landing |

- Egress: each NCO compares its due tick with one subtraction and finds the sampled grant by counting credits since the capture. Tables that are read into a register anyway moved to block RAM (12 more DP16KD), and unread payload rows of the buffer register zero, so the read mux is a plain OR. The unit's output trace is byte-identical to the RTL before. Two further moves to block RAM put the block's 4.85 ns clock-to-output on the grant loop and fell to 69 MHz, so they were dropped. What is left is per-channel logic that runs every cycle (about 175 LUT4 a channel in the NCOs, 140 in the playout).
- Time unit: the servo forms only the sum t2 + t3, which is all the offset needs, and the card clock keeps its ns count as a running sum. The ten links' crossing logic and the core's read mux over it (about 4,400 LUT4) are unchanged, because the head word must carry the whole 32-bit tag to stay bit exact.
- Link PCS: one 8b/10b decoder, built from the sub-block classes, serves both lanes, which hand over their symbols on alternate cycles. The pad-to-pad latencies in the unit testbench are unchanged to the picosecond. The full 1,024-symbol sweep found a race after a slip, fixed by taking a K28.5 only from the ninth symbol after it.
- Link queue and framer: the framer's counters circulate past one adder (350 more flip-flops a link), the ack is formed with one subtractor fewer, and the replay timer is a 9-bit LFSR. The three clock-crossing FIFOs (417 LUT4) are now 28 % of a link. The cause of the listed failure `far_core_reset_phases` was found and fixed: during a flush the FIFO reports no free space from its first cycle while the ack lags it by about seven link cycles, so a cell that the merge had just read was expected again. The first stage of the ack count is now held at its values from before the flush.

None of the four reaches its estimate. The misses are in per-channel and per-link logic that runs every cycle, which needs time-shared engines.
