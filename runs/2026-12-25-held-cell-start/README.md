# Start on held cells, a start tick rule that was withdrawn, and the egress unit's timing

## Cause

The stamp is the tick at which a cell's first payload word leaves the ingress FIFO. After a stall or a stop of the framer's clock, the framer sends the words that its sources made meanwhile, one a cycle, and their cells are stamped late by the time they were held. A channel starts from the lowest cell stored at the end of the reorder window, at its stamp plus L. After a reset of the ingress domain every channel re-arms, and its first cells are the held ones, so its whole schedule comes out late by their hold. Its live cells then reach the card more than the ring ahead of their turn, and some are dropped as early, scattered so that no run brings the channel back.

## Test

`ci_ingress_catch_up` follows the reported case: the ingress domain held in reset for 24.4 us while the framer holds its words (`reset ingress for 24.4us stall`), 1.5 Gb/s on six channels, L 3,000 ticks, window 500 ticks, channel 9 at 375 Mb/s with a ring of 32 slots. The new case line `strict_restart` narrows what the testbench excuses after the reset: loss, filler and latency only for words that the framer held, words sent around the reset and cells sent until the re-arm, and `EARLY` may not grow after the re-arm. The egress unit test `catch_up_start` sends six held cells and then live cells and checks that each live cell plays on its own due. Both were written from the specification by an engineer who had not seen the RTL. Both fail on the design as it stands and are listed as known failures.

| Test | RTL of 1961f4f | RTL of c30f190 (start tick rule) |
|---|---|---|
| `ci_ingress_catch_up` | FAIL: `EARLY.9` 51 against 10 at the re-arm, 287 live words of channel 9 lost in a second re-arm, 44 filler words, latency spreads of 6.2 to 7.6 us on channels 0 to 4 | PASS, latency 30.263 to 30.293 us on every channel |
| `catch_up_start` | FAIL, live cells 621 ticks late | pass |

## The start tick rule and why it was withdrawn

Commit c30f190 took the start tick from the stored cell whose stamp is earliest for its place in the sequence: each stored cell gave the estimate `due x 2^8 - d x W x floor(2^56 / B)`, the window kept the least, a least more than 32 ticks below the lowest cell's own set the start tick, and until the first word a live cell stored later could still move it. The RTL, the C++ model and the tests were written apart from one specification. The egress bench passed 127 of 127, the model 104 of 104 tests and the top-level CI suite 30 of 30.

An independent review then worked cases through the rule and showed:

- At full load the framer's catch-up after a 10.24 us stall lasts about 9.3 times the stall (78 % load against an 87.5 % drain), so catch-up plus hold is about 96 us. The estimates stop at the first word, so the rule corrects such a stall only from an L of about 100 to 115 us. At L of 5,200 ticks the channel still started 5 to 7 us late, or came out early against its ring and re-armed. The limit stated with the rule (about `L - F - D_max`) was too wide, because the live cell's whole path counts, not the fabric delay alone.
- A hold on the first cell made the window re-arm, losing the live cells it had stored, where the old rule would have started.
- With the word period rounded down, a refined start at 5 Gb/s came out 43 ticks late and the first record fell on a held cell.

Out of context the rule cost 1,532 LUT4s, 8 block RAMs and 4 MULT18 and took the egress unit from 97.05 and 96.04 MHz to 90.14 and 85.11 MHz on seeds 1 and 2, with no path of its own among the worst 20. The rule was withdrawn (e8924ad). A complete mend has to move the schedule after the first word as well, by dropping the held cells at the read point and stepping the NCO's phase, which changes the playout's pipeline rules and needs the pipeline model run again.

## Egress unit out of context

`make -C tb/unit/egress timing SEEDS="1 2 3 4"`, core_clk in MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4s |
|---|---|---|---|---|---|
| a50afbd (figures stated before) | 101.82 | 99.42 | 103.24 | 97.25 | 22,187 |
| 1961f4f | 97.05 | 96.04 | 96.25 | 96.98 | 22,135 |
| 1961f4f with the timing rework (this round) | 102.56 | 99.91 | 100.78 | 96.18 | 22,376 |
| c30f190 (start tick rule) | 90.14 | 85.11 | not run | not run | 23,667 |
| c30f190 with the timing rework | 92.76 | 93.96 | 86.96 | 91.07 | 24,135 |

The rework, in the order of the trials:

- The four view block RAMs are read a cycle early from the merge's next view address and registered again in logic, with the bank writes of the edge before as bypass. The merge's stage 1 behind the view, the worst family on seeds 1 and 3 before, is off every seed's worst 20. The merge input's `header_next` became a register for it.
- The playout's withhold is worked out for both outcomes of the grant and the grant selects last, with the run gap registered beside the run. It was 1,133 LUT4s in an earlier trial; done on the pending count this time, it saved LUT4s.
- The read ahead's new request and its stale checks, and the Clearing engine's wait and pick, became registers; Clearing counts a swept page a cycle late and corrects its full test for it.

Each retimed signal has a simulation assertion that it equals the expression it replaced. The view re-read has none; the egress bench and the top-level suite cover it. Trials:

| Trial | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| view read early, withhold for both outcomes | 96.14 | 86.10 | 100.12 | 93.78 |
| with the bypass taken off the FIFO mux, page count a cycle late | 95.23 | 93.29 | 83.18 | 104.84 |
| with `header_next`, the read-ahead request and the run gap registered | 96.78 | 95.65 | 97.46 | 97.25 |
| with the Clearing pick registered | 98.76 | 100.24 | 98.15 | 101.74 |
| with a page-left rewrite (22,505 LUT4s, reverted) | 95.73 | 99.42 | 97.11 | 97.77 |
| with stale checks registered (taken) | 102.56 | 99.91 | 100.78 | 96.18 |

Seeds 1 and 2 are back above the figures stated before. Seeds 3 and 4 are not (103.24 and 97.25 before), and seed 4 is below 1961f4f's 96.98. The worst paths are now spread over about ten families between 9.7 and 10.4 ns (the withhold's run gap, the page look-up's picked channel, the granted-word registers), and no unit is a third faster than its clock.

## Not run

The Murphi models were not run again: the rework keeps every pipeline rule cycle for cycle, and the withdrawn rule changed none. The release cases of the top-level testbench were not run for this round.
