# Cell in the merge at a size-changing wrap

A channel at 4.5 Gb/s and W 7 has a cell in the merge in nine of every ten cycles. When the host grew its ring from 27 to 28 pages while it played, the cell in the merge at the wrap that applied the new size was dropped as late, and its slot played seven words of filler. The same happened at the second growth to 29 pages and at a shrink from 28 to 27.

## Cause and fix

The merge reads the channel's view again at stage 7 and took any wrap that changed the ring's size since stage 1 as a change of state, so the decision dropped the cell wherever it lay. Rule P2 drops a cell only if it no longer lands on the position found at classification. A cell cannot move at such a wrap. Its position past the wrap was tested at classification against the size that the wrap applies (rule P6), and a position before the wrap is behind the read point once it has wrapped, which the read point test already catches. The resize term is removed from the decision, together with the toggle bit in the playout's grant table that only fed it. The reference model already followed P2, so its README and the project README no longer list the difference.

The egress unit's mutant `window_end_unchecked` replaced the first line of the old two-line statement and no longer applied; its pattern now follows the one-line statement.

## Tests before and after

Written from the specification by an engineer who did not write the change, and run on the RTL before it.

| Test | Before | After |
|---|---|---|
| egress unit `ring_grow_in_play` (27 to 28 to 29 pages, a cell in the merge at each change) | `2 late, 0 early, 2 missing`, cell 597 played as filler | 0 late, early, missing and duplicate, no re-arm, every cell plays its own words |
| egress unit `ring_shrink_in_play` (28 to 27 pages) | `1 late, 0 early, 1 missing`, cell 613 played as filler | the same as above |
| top `ci_ring_grow` (the reported case on channel 3) | `counter LATE.3 is 2`, `MISSING.3 is 2`, 14 filler words | passes |

The unit tests use a fabric delay of 305 ticks, not 300. With the source and the NCO at the same rate, the grant that makes a wrap keeps its place against the cells in the merge, and at exactly 300 ticks it falls on a decision, so no cell is raced and the old RTL passes. The check that a cell is in the merge at every size change fails there, which was seen.

With the change, the egress unit bench passed 115 of 115 and its four mutants were caught, and the top-level CI suite passed 26 of 26 cases.

## Egress unit out of context

`make -C tb/unit/egress timing SEEDS="1 2 3 4"`, core_clk in MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Total LUT4s |
|---|---|---|---|---|---|
| before (a50afbd) | 101.82 | 99.42 | 103.24 | 97.25 | 22,187 |
| with the change | 97.05 | 96.04 | 96.25 | 96.98 | 22,135 |
| trial A: each channel registers its own copy of the grant, merge decodes ARMED beside the view | 93.70 | 97.97 | 97.97 | 102.39 | 22,023 |
| trial B: the withhold worked out for a grant and for none, the grant selecting last, with the ARMED decode | 100.69 | 98.60 | not run | not run | 23,268 |

Every seed came out lower, by 0.27 to 6.99 MHz. The change removes logic, and the worst endpoints on every seed are the same families as before it: the merge's stage 1 registers behind the view block RAMs (4.85 ns clock to output, then 3.3 to 3.5 ns of routing to the merge), the playout's per-channel withhold behind the scheduler's grant, and the page-table look-up. We read the drop as placement variation, which the previous round found moves either seed by 3 to 6 MHz for any change in the unit, not as a new path.

Trial A moved the withhold's start next to the channel but not its depth. Trial B took the withhold off both seeds' worst lists, at 1,133 LUT4s for 32 channels while the whole design does not route for its size. Neither was taken. The view paths need the block RAMs' output registers, so the merge would have to choose the channel a cycle earlier, which is a change to the merge input.

## Not run

The Murphi models, the release cases and the whole-design pack beyond CI's were not run for this change.
