# Phase detector, playout run cap and Clearing, egress timing

Three faults were reported against the egress unit and the reference model, and a review of the changes found a fourth. Each test below was written from the specification by an engineer who did not write the change, run on the design before it to see it fail for the reported reason, and then on the change.

## Causes and fixes

**Detector arming.** The NCOs armed every channel's detector on every apply tick, so a channel that started between its update and apply ticks replaced its stale first sample with a second one and was updated from it, where the model leaves the channel alone until an update takes a sample. The DPLL port already raised a re-arm only for an update that took or discarded a sample, but nothing used it. It now drives the NCOs' arm, on the cycle the old arm came.

**Sample completion.** The RTL completes a sample about ten cycles after the header read and the model at its own grant, which is not the RTL's, so a sample completing just before an update tick could be taken by different updates. An update tick now takes only a sample recorded at least 128 ticks before it, so the choice depends on the record tick alone. The specification derives a 64-tick bound on the path from the credit to the completion, and the RTL simulation stops on a sample 128 ticks old at completion.

**Detector after a missing cell** (review finding D1). The discard of a pending sample by a missing cell comes with the slot check, eight cycles after the grant, so the next record followed the grant as well. The detector now waits after a discard until its tick is 128 past the discarded record, in the RTL (an 8-bit age a channel, about 13 LUT4 equivalents) and in the model, and the simulation stops on a discard 128 ticks or more after its record.

**Model cell path.** The model still counted a clearing channel's cells late, armed at the sequence less R with no band, re-armed an empty window at its timer, took a staged ring size at the first wrap and left a filler slot valid. It now follows P1 to P11.

**Run cap.** A missing cell reaches the run when its slot check returns, eight cycles after the grant, so the playout withheld a first word whenever the first words of the nine cycles before could still prove missing. With REARM_RUN 1 a seven-word channel was held to one cell in ten cycles. A valid bit is cleared only by the playout after its cell plays and by the sweep, so the playout now reads the next cell's slot ahead and withholds only first words not known valid.

**Clearing.** The sweep waited eight cycles, then took about ten cycles a page (a page-table look-up, two waits and eight slots). The wait did nothing the merge needs. The sweep now looks pages up ahead into a queue of four and clears a slot a cycle from cycle n + 6, giving way to the playout's own accesses.

## Tests before and after

| Behaviour | Test | Before | After |
|---|---|---|---|
| Detector records again only after an update that took a sample | top `ci_dpll_rearm` | card completes a sample recorded at tick 190505 while the model's detector is idle, on channels 14 to 18; DPLL_STATE 0xffffff00 against 0 | passes, every sample, update and load equal to the model's |
| Update takes a sample 128 ticks old, not 127 | model `dpll_schedule_sample_age`, DPLL unit `sample_age` | (new rule) | pass; fail with the age set to 127 |
| Detector after a missing cell | top `ci_dpll_missing` | the card recorded cell 1570 and the model cell 1569 | passes |
| Model cell path, P8 to P11 | ten model tests `cell_path_*` | six failed on the old model | 10 of 10 |
| Every word on its credit at REARM_RUN 1 | egress unit `full_rate_run_one` | 3,079 of 3,094 words off credit at 4.9 Gb/s and 2,020 of 2,030 at 5 Gb/s, by up to 379 cycles, two re-arms | every word on its credit, no re-arm |
| Clearing at one slot a cycle | egress unit `clearing_one_slot_a_cycle` | sweep over 452 cycles after entry, so the next cell was dropped and cell 24 became the start | 320 slots back to back from n + 6, cell 23 the start |
| Rate target after both model changes | `make -C model release FILTER=stages_of_64` | worst 0.00159 ppm, peak 427.3 ns | the same (`runs/model_rate/README.md`) |

## Egress unit out of context

`make -C tb/unit/egress timing` synthesizes the unit with the project's script and places and routes it alone with nextpnr-ecp5 (`--out-of-context --placer static --freq 100`) on seeds 1 and 2. The target is the figure the README stated before the repairs of the last round, 98.3 and 98.8 MHz.

| Commit or run | Seed 1 | Seed 2 | Total LUT4s | Worst endpoints |
|---|---|---|---|---|
| before (1243b83, same RTL as c52c0a1) | 86.51 MHz | 96.14 MHz | 20,224 | playout early read of the grant tables on both seeds |
| read ahead and sweep alone (51325c5) | 96.73 MHz | 93.34 MHz | 20,762 | merge input to the view and the re-arm |
| timing repairs alone, on the RTL before the read ahead | 100.28 MHz | 100.10 MHz | 20,302 | merge arm decision, playout page look-up |
| both merged, with per-channel REARM_RUN | 94.37 MHz | 101.20 MHz | | playout page look-up (`picked_next`) |
| page wait registered | 101.32 MHz | 94.51 MHz | | playout withhold (10.58 ns) |
| withhold compares beside the count, REARM_RUN copies kept | 96.34 MHz | 100.87 MHz | | merge arm decision (10.38 ns) |
| arm decision with the channel decoded a stage early | 96.95 MHz | 95.22 MHz | | playout limit select, withhold |
| limit choice per channel (c62577a) | 101.01 MHz | 102.36 MHz | 21,602 | Clearing engine, withhold, merge view (9.90 ns) |
| detector wait after a missing cell (7424d46) | 93.35 MHz | 98.95 MHz | 21,979 | Clearing engine counts (10.71 ns) |
| Clearing counts run down from a copy of the ring size (this commit) | 101.82 MHz | 99.42 MHz | 22,187 | merge kept read point gather (10.06 ns), merge stage 1 |

The first attempt at copying REARM_RUN per channel stored each copy XORed with its channel number, which synthesis merged back bit by bit into two copies; a `keep` on the process holds the 32 copies apart. Routing makes up 75 to 80 % of every worst path, and a change that adds logic anywhere in the unit moves the placement enough to move either seed by 3 to 6 MHz, as the detector's small change in the NCOs did. Both seeds now meet the target, seed 2 by 0.6 MHz. The unit is still far from the 133 MHz that a third of margin would need, and its worst paths are long routes between the merge and the playout, which a floorplan would have to address.

```
seed 1: Info: Max frequency for clock 'core_clk': 101.82 MHz (PASS at 100.00 MHz)
seed 2: ERROR: Max frequency for clock 'core_clk': 99.42 MHz (FAIL at 100.00 MHz)
Info:     Total LUT4s:     22187/83640    26%
```

## What failed or went unchecked

- The egress unit does not meet 100 MHz on seed 2 (99.42 MHz), so `make -C tb/unit/egress timing` fails, and the whole design still does not route.
- The pipeline model (Murphi) was not run again. It counts a missing cell at the grant, where the RTL counts it eight cycles later and withholds the next first word near the run; the protocol models document says so.
- Near a run, the cycle of Clearing and the end of the sweep follow the grants, which the model's cell path does not reproduce (review D2), so the RTL and the model can start a channel from different cells there. The top-level DPLL check takes every start from the card.
- A cell counted missing that arrives later counts again as late (review D4). Not changed.
- The merge RTL drops a cell classified before a wrap that changes the ring size and decided after it, where P2 would store it (found while bringing the model to P2). Not changed and not tested.
- No top-level case runs a host write of INCREMENT_HIGH between the model's completion of a sample and the card's.
