# Reference model

The reference model is a C++17 library of the card's data path at cell level, with the parts that the RTL must match bit for bit: the link codecs, the cell header, the SECDED code of the playout buffer, and the tributary NCO with its phase detector. The top-level testbench links the same library for its fabric model and its scoreboard. It has no dependency beyond the C++ standard library.

```
make -C model              # $(BUILD)/libsarmodel.a, BUILD defaults to ../build/model
make -C model test         # builds and runs the unit tests
make -C model test FILTER=link_   # tests whose name contains link_
make -C model release              # full-length runs of the rate target, outside CI
```

The test runner prints one line a test and closes with `N passed, N failed`. It exits non-zero when a test fails or when no test matched, and `make test` kills it after 110 s.

## Library

| Header | Contents |
|---|---|
| `sar/codec.hpp` | 8b/10b encode and decode with running disparity, CRC-8 and CRC-16, Hsiao (72,64) SECDED, cell header pack and unpack, builders of cell frames, idle sets, training sets and time messages, a pair encoder and decoder for the two lanes, and a frame parser from pairs to events |
| `sar/nco.hpp` | `ChannelNco`, one 48-bit NCO with its phase detector, stepped once a core tick |
| `sar/scoreboard.hpp` | `Scoreboard`, which checks the egress bus against the ingress bus channel by channel and keeps latency figures |
| `sar/dpll.hpp` | `DpllChannel`, the loop filter of one channel with its stages, recentring and holdover, and its schedule of update and apply ticks in core ticks |
| `sar/pages.hpp` | the ring rule of the specification: fill time, slots and pages a channel, and a plan for a set of channels |
| `sar/datapath.hpp` | `Model`, the cell-level data path with sources, links and a fabric |

An 8b/10b code is held with bit `a` in bit 9, so it is sent from the top bit down and K28.5 from RD- reads 0x0FA. A pair is packed for the PCS boundary with lane `l` in data bits `8l+7:8l` and in bit `l` of `k`.

`ChannelNco` is what the RTL testbench steps beside the NCO. The testbench calls `start(tick, sequence)` on the tick at which the first cell is due and `step()` on that tick and every later one, `complete(sequence, stamp)` when the header of a cell is read for play or `miss(sequence)` when its slot is empty, and `read_sample()` where the DPLL engine reads. `step()` reports each credit, whether it starts a cell and whether the detector recorded on it.

The scoreboard takes every ingress word with its channel and time, and every egress word likewise, in any time unit. It expects each channel to play whole cells of W ingress words in order, each either exact or as W zero words of filler. A cell that the card cuts short is reported with `cut(channel)`, and a data cell so cut counts as lost. Cells skipped before the first one played and after it are counted apart, and the latency of every played word is egress time less ingress time. A testbench must not drive a zero word as the first word of a cell, because it would read as filler.

## Data path model

The model steps the 10 ns core tick. Link events fall on the same grid, because a pair lasts 20 ns, a cell frame 700 ns and an idle set 40 ns, and the replay timeout of 500 link cycles is 4,000 ns. The 8 ns link cycle itself is not modelled.

| Part | What the model does |
|---|---|
| Sources | one a channel, rate and ppm offset, W words a cell, pauses, word data from a hash of channel and index |
| Ingress bus | at most one word an ingress cycle, the earliest due word first, ingress clock offset in ppm, 20 ns to the core |
| Segmentation | one word a tick from the CDC FIFO, stamp at the first payload word, 128-cell pool with drops, disabled channels drop words |
| Spray | one cell in eight ticks, round robin over links that are up and enabled with a ring below 64 and fewer than 8 unsent, re-spray first |
| Links | TX ring, 7-bit go-back-N, replay after 4 us without progress, XOFF at 48 and 40 cells, RX FIFO of 64 cells, acknowledgement after the merge has read the cell, an idle set at least every eight frames |
| Fabric | the far end of all ten links with the same link layer, a switch delay per input link, hold and release for bursts, re-spray of its own rings on link loss |
| Link events | frame errors by count or rate, cut with loss detected after 2.56 us, retrain, reset with RX FIFO flush, error bursts, training time as a setting |
| Merge | round robin over the RX FIFOs, eight ticks a cell, header check, classify, test and commit stages, page table, slot table with SECDED words, late, early and duplicate drops, staged ring sizes |
| Playout | arming with the kept read point, reorder window and start, Clearing after a run of late, early or missing cells, NCO per channel, round-robin scheduler with first words withheld at the run, filler for missing cells |

The merge and the playout follow the specification's Merge, Pages and slots, Channel start and re-arm, and Scheduler and NCO sections, with rules P1 to P11 of its pipeline model. A cell is classified one tick after its header leaves the RX FIFO, tested at three ticks and committed at ten, and the slot check of a first word reaches the run eight ticks after its grant, so a filler block plays on until then. Besides the rules, a cell whose channel is armed again between its classification and its commit is dropped as late. A window ends on the first tick at or after its timer by which a cell has been stored, and a channel whose lowest cell is due by then re-arms. A run length of 0 turns the re-arm off, as in the RTL. The RTL differs in two cases, so the model and the RTL can disagree near them:

- it ends a window up to 39 ticks later,
- it re-arms a channel whose lowest cell is due within 16 ticks of the window's check.

Every counter of the register map that these parts feed is kept, under its register name in lower case. The egress words go to the model's own `Scoreboard`, and can be recorded.

The DPLL is off in `ModelConfig` by default, so that the data-path tests keep host-set increments; the DPLL tests and the release run turn it on. The model does not contain the PCS (DELAYF search, bit slip, deskew, the training handshake), time messages, the time unit and servo, the host port, changes of a channel's enables while it runs, or resets of whole clock domains. Training is a fixed time from link down to link up. Increments are set per channel and never change, and the detector's sample is read as soon as it completes. Pipeline latencies inside the card are approximate (40 ns through each cell FIFO, none in the scheduler), so the model's absolute latency is not the RTL's. `ack_on_accept` acknowledges on accept instead of after the merge read, which the specification rules out; it exists for one test that shows the loss.

The model runs 2 ms of a 5 Gb/s load in about 0.3 s, so one second takes about two and a half minutes.

## Tests

The unit tests are in `tests/` and take about 7 s in all. The 5 Gb/s cases use four channels of 2.0, 1.25, 1.0 and 0.75 Gb/s at offsets from -50 to +50 ppm, L of 52 us, fabric delays that differ by 6.3 us between links, and run 2 ms.

| Test | Checks |
|---|---|
| `codec_*` | 8b/10b symbols from the standard tables, every symbol both ways, comma placement, code and disparity errors, CRC check values, header, SECDED columns and every single and double error, frame layouts, parser events and errors |
| `nco_*` | credit ticks, residues and samples against hand computations, the next record after a missing cell, saturation of `e` |
| `pages_*` | the ring rule, and one 4.6 Gb/s channel with 31 of 10 Mb/s at L = 150 us |
| `scoreboard_*` | exact order, filler and loss, and each kind of bad egress reported |
| `link_go_back_n_with_crc_drops` | frame errors both ways, replays, no cell lost |
| `link_loss_resprays` | a cut link re-sprays both rings and retrains, duplicates dropped, no cell lost |
| `link_any_nine_at_five_gigabit` | each link absent in turn, no cell lost |
| `link_xoff_under_burst_*` | a held fabric released on ten and on nine links: XOFF seen, full drops zero |
| `link_reset_with_full_fifo_loses_nothing` | reset of a link whose RX FIFO holds 48 cells |
| `link_ack_on_accept_loses_cells` | the same reset with `ack_on_accept`, which must lose cells |
| `playout_latency_through_loss_and_retrain` | latency constant and equal across channels through a cut and a retrain |
| `playout_slow_channel_at_least_latency` | 2.048 Mb/s at four words beside 2.5 Gb/s at the least L |
| `playout_source_pause_rearms` | a pause longer than the ring re-arms the channel at the same latency |
| `playout_out_of_order_start*` | the first cell arrives after the second, with and without reorder depth |
| `playout_*` others | SECDED in the buffer, ring resize, 32 colliding channels, early drops from a small ring |
| `cell_path_*` | one channel through the merge and playout rules: cells of a clearing channel dropped uncounted, the block in play cut by the run, a missing cell counted eight ticks after its first word and a late cell at classification, resets of the run, duplicates not counted, the read point kept through a re-arm, an empty window held open and no start on a cell already due |

## Known issues

- The frame that finds a full RX FIFO is never seen in these tests, because XOFF holds every FIFO at 48 cells or fewer.
