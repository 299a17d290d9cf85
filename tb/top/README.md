# Top-level testbench

The testbench drives and watches the pins of `sar_top` in Verilator with `--timing`. The SystemVerilog top (`tb_top.sv`) only makes the clocks and moves pins; everything that decides or checks lives in the C++ harness and is called through DPI:

- The framer model sends each channel's words on the DDR ingress bus at the channel's rate, against a 100 MHz framer clock whose offset drifts slowly within 50 ppm. A word carries its channel, its index and a check, so any word tells what it should be. Traffic lasts the case's time, and at least 2L past the recovery from its last fault. The framer then keeps sending until the case ends, so that no channel runs dry while the card drains, but only the words sent before are owed.
- The fabric model sits behind the 20 lanes. It recovers the card's bits at 500 Mb/s, aligns on commas, decodes 8b/10b, deskews on the ALN markers and answers training as a peer. It takes cell frames with the CRC, sequence and acknowledgement rules of the specification, switches every cell back to this card after a per-link delay, and sends it on a link of its choosing with its own go-back-N ring, replay timer and respect of the card's XOFF. As the fabric master it sends a sync on every link every 1.048576 ms and answers each delay request, with its own send and receive times.
- The host model runs the nine-byte SPI frames of the interface document at 10 MHz, brings the card up, writes the rings and increments, and reads the counters with `SNAPSHOT` at the end. It enables the channels only once `SERVO_STATE` reads locked, at start and again after every core reset, because card time steps at the servo's first lock.
- The egress checker takes every word on the egress bus. It checks each channel's words for order and loss, both on its own and through the reference model's scoreboard, and measures each word's latency from its ingress edge to its egress edge.

The 8b/10b code, the CRCs, the frame layouts and the scoreboard come from the reference model in `model/`.

## Running

| Command | Runs |
|---|---|
| `make -C tb/top test BUILD=<dir>` | the fabric model's self-test and every case of suite `ci` |
| `make -C tb/top release BUILD=<dir>` | every case of suite `release`, on a binary with the full link training |
| `make -C tb/top coverage BUILD=<dir>` | the `ci` cases on a line-coverage build, and the RTL line coverage from it |
| `make -C tb/icarus test BUILD=<dir>` | the four-state run that looks for unknown control outputs |

`TOP=stub` builds against a stand-in `sar_top` found at `STUB` (by default `<dir>/stub/sar_top.sv`, with any C++ file beside it) instead of the RTL, and `RTL_ROOT` points at another copy of `rtl/` and `sim/`. `PARALLEL` sets how many cases run at once and `CI_WALL` the wall-time limit of a case in seconds. A case prints one line starting with `PASS` or `FAIL` and its reasons, the targets end with `N passed, N failed`, and a case that crashes, hangs or prints no verdict counts as failed. A case named in `tests/cases/top/known_failures.txt`, with its reason, still runs and is reported apart, and the summary fails if it passes. The log of each case is in `<dir>/results`, and the log of a failed case also lists the counters and channel states that no check reads. A case can be run alone as `<dir>/real/tb_top +case=<file>` (or `<dir>/real_release/tb_top` for the full training), with `+trace=<file>` for an FST trace on a build made with `TRACE=1`.

## Short link training in CI

Most of the simulated time of a CI case used to be link training, because every link sweeps its DELAYF through 128 taps before it comes up, and a case trains every link at least once and often twice. The CI binary (`<dir>/real/tb_top`) is therefore built with the training shortened through the parameters of `sar_top`, while the release binary (`<dir>/real_release/tb_top`) keeps the defaults.

| Parameter | Release | CI |
|---|---|---|
| `PCS_EYE_SYMBOLS`, symbols counted at each tap | 1,024 | 64 |
| `PCS_ALIGN_SYMBOLS`, symbols allowed to find K28.5 at a tap | 256 | 64 |
| `PCS_SETTLE_SYMBOLS`, wait before a sweep | 256 | 32 |
| `PCS_SET_COUNT`, training sets of word alignment and of each handshake step | 16 | 4 |

A sweep then lasts at most 128 x (64 + 64) symbols of 20 ns (328 us) against 3.3 ms. Traffic in the CI cases now starts 0.72 to 1.66 ms after reset, where the links alone took 2.75 ms before. The earliest starts are set by the servo's first lock, near 0.67 ms, and the latest by the SPI frames that write the page tables of large rings. Together with fewer SPI frames at the end of a passing case, this brought the simulated time of the 17 CI cases from 85.7 ms down to 37.3 ms.

We consider this sound for CI for the following reasons:

- Only the lengths change. The sweep still visits all 128 taps and takes the centre of the widest error-free run, and word alignment, deskew and the handshake run through the same states in the same order.
- The CI cases have no lane jitter, and during a sweep the far end sends training sets, whose symbols repeat every few sets. A tap that samples badly therefore errs within the first few sets, well inside 64 symbols.
- The fabric model takes the card's set count from the build (`tb_training`), so both ends still wait for the same number of sets and neither comes up while the other is short of its count.
- Even the shortest CI sweep (128 taps of at least 64 symbols, 164 us) lasts longer than the largest latency that the specification allows (162.6 us), so its rule L9, that cells still waiting for re-spray on a lone retrained link would be late anyway, holds in CI too.

The short values do not show that the full-length eye search finds the centre under jitter, nor the full 2.62 ms retrain against the re-spray path. The release cases run on the release binary for that, `release_lane_jitter` in particular.

## CI wall time

Once locked, the PLL model counts the VCO half cycles in which no enabled output changes without waiting for them. Both versions were run at the same time on two cases, with logs that were the same line for line apart from these figures:

| Case | Time slots before | After | CPU time before | After |
|---|---|---|---|---|
| `ci_lane_skew` | 5.99 M | 4.51 M | 81 s | 64 s |
| `ci_reset_core` | 8.74 M | 6.07 M | 107 s | 104 s |

Run side by side in Verilator on the exact 25 MHz reference that the testbench drives, both versions gave the same output edges over 0.8 ms, also across a stop of the reference and a pulse on `RST`. On a drifting reference, as the framer clock is, an edge moved by 1 fs now and then, because the longer wait rounds differently. The Makefile starts the seven longest cases first (`CI_FIRST`).

With `PARALLEL` at 6, `make test` on a fresh build folder took 464 s of wall time and 1,940 s of CPU time on a machine shared with other jobs, the Verilator build included (102 s of wall time). The 17 cases took 65 to 132 s each.

## Checks

Every case checks the following, besides what it asks for itself:

- Each channel plays its words exactly and in order. Loss and filler are allowed only in windows that follow a fault which the specification lets lose cells (a reset of the core, of the ingress domain or of the whole card, a source pause, a `drop` or `copy` line, which re-arm the channel, and a `drop ... recorded` line, which loses one cell). The scoreboard restarts on a cell boundary after each such fault.
- The latency of every word stays within the tolerance (600 ns unless the case sets it) outside those windows, is at least `L`, and is equal across channels within the same tolerance.
- The fabric sees no CRC error, acknowledgement outside the sent window, cell frame started long after its XOFF, run of more than eight cell frames without an idle set, or wrong link number. The card sends no time message other than a delay request. Every cell from the card has a good header check, the channel's word count, consecutive payload words and zero padding.
- On a channel named by `strict_restart`, a reset of the ingress domain or a stall excuses far less than the windows above. Loss and latency are excused only for words that the framer held, for words sent from one cell period and 1 us before the reset until 1 us after its release, and for cells whose first word was sent before the channel re-arms. A held word is one that was due as the stall began, fell due during it, or fell due while held words of its channel were still waiting, and an excused word excuses the rest of its cell. Filler is allowed from the reset until the channel starts again, and every other word must play within the tolerance. `EARLY` and `MISSING` of the channel are read from a snapshot taken as soon as it re-arms, and must read the same at the end.
- Every channel's `INGRESS_CONTROL` and `EGRESS_CONTROL` still hold what the host last wrote.
- A link goes down only where a fault explains it, and every enabled link is up at the end. The fabric holds no cell that it took from the card before traffic ended. The link-down alarm is set exactly when a link went down in traffic, and once unmasked it drives `alarm_n` and bit 7 of the status byte.
- The card's counters `HEADER_ERRORS`, `ECC_CORRECTED`, `ECC_UNCORRECTED` and `RESPRAY_DROPS` are zero, and so are `EARLY` and `MISSING` of every channel that no fault disturbs. `POOL_DROPS` and `FULL_DROPS` are zero unless the core or the whole card is reset, since the pool fills while the links train again and the RX FIFOs refuse frames while they are flushed. `LATE` is zero unless a link goes down, since a copy that the fabric sends again reaches the channel after the cell was played and counts as late. `alarm_n` stays high while every alarm is masked.
- A case that expects `LATE`, `EARLY` or `MISSING` of one channel itself (`expect counter LATE.4 == 16`) replaces the default of that counter for that channel only.
- The servo locks within 3 ms of bring-up and of every core reset.
- Bring-up reads `ID`, writes and reads back `SCRATCH`, and expects "no register" from an unused address, "bad command" from command 0x55 and no effect from a write frame cut in its data bytes. Every status byte must show the access done, and MISO must be zero where the interface says so.
- While a domain reset is held, a write to a register of that domain (`LATENCY`, `LINK_CONTROL` or `DPLL_GAINS`) completes with status bit 1. The frame queued right behind the release reads the register's reset value with a normal status. The buses keep carrying traffic through every reset, so a transfer falls in the first cycle after it.

## DPLL and servo checks

These checks look at signals inside `sar_top` through hierarchical references in `tb_top.sv`, because the registers cannot show what they need. `PHASE_SAMPLE` holds only the error of the last sample, not its residue or the cycle in which it completed, and a host read can neither tell which sample an update used nor catch the increment that the NCO loads on the apply tick. `CARD_TIME` holds card time at a snapshot, whose instant the harness knows only to within the cycles that a register access takes to cross, far coarser than a step of a nanosecond. A stand-in top is built without the taps, so `expect dpll`, `expect card_time`, a `start` line and a `strict_restart` line with an ingress reset fail on it.

| Signal of `sar_top` | Clock | Used for |
|---|---|---|
| `tick` | core | update and apply ticks, a tick that repeats or skips included, and the tick of each add of the model's NCOs |
| `egress_unit.start_valid`, `start_channel`, `start_due`, `set_sequence` | core | a channel's start, with the due tick of its first cell and its read point |
| `egress_unit.stop` | core | an NCO that stops because its channel leaves Playing, which is the re-arm of a `strict_restart` channel |
| `egress_unit.output_stage.data_valid`, `out_first`, `out_channel`, `out_missing`, `header_data` | core | the first word of a cell leaving the decoders, with its header, or from an empty slot |
| `egress_unit.sample_valid`, `sample_channel`, `sample_error` | core | a phase sample completing, in the cycle that `PHASE_SAMPLE` takes it |
| `egress_unit.output_stage.sample_tick_held`, `sample_residue_held` | core | the record tick and residue of that sample, one cycle earlier |
| `base_valid`, `base_channel`, `base_value` | core | a write of `INCREMENT_HIGH`, which makes samples stale |
| `dpll_increment_valid`, `dpll_increment_channel`, `dpll_increment_value` | core | the increment loaded on an apply tick |
| `request_valid`, `request_ready`, `request_data` | arith | the sample, increment and base that an engine takes |
| `time_keeper.card_time` | core | card time every 1,024 cycles |

For `expect dpll` the harness runs the reference model's phase detector beside the card, so that the model decides when a sample may be recorded. For each channel in use it keeps a `ChannelNco` and a `DpllChannel` and steps them on every core cycle in the model's order: the DPLL schedule of the tick (a load sets the NCO's increment, and a re-arm lets the detector record again), the NCO's add, the header read, and then the completed sample and the host write. The NCO starts on the due tick of the channel's first cell with the card's read point and the model's increment, and stops when the card's does. It steps under the card tick of each cycle, which is the tick that the card's NCO records for the same add three cycles later.

The first word of a cell read for play completes the model's sample of that cell, or gives it up when the slot was empty. A cell that a `drop ... recorded` line has the fabric discard is given up earlier, on the credit that starts it, because that is where the reference model grants a first word when no other channel has credit. The card takes its sample two cycles later. The two completions are paired in order within 16 cycles of each other, either side first, and the card's must be exactly the model's, with the same record tick, residue and error. A sample that the card completes while the model's detector is idle, armed or waiting for another cell fails, and so does a model sample that the card does not complete. The check also fails if a channel in use never starts or no sample is compared.

The model's own samples feed its `DpllChannel` once they are paired, which is the cycle that `PHASE_SAMPLE` takes the card's, or 16 cycles after the header read if the card completes none. An update tick takes only a sample recorded at least 128 ticks before it (specification, DPLL engines), so the instant of completion does not change which update uses a sample. Each request that an engine takes must be the model's next update with the same channel, error, residue, increment and base, an update of the model that no engine took by its apply tick fails, and each load must match the model's in its cycle, channel and value. After every apply tick of a channel in use, `DPLL_STATE` is read and must match the model's integral and stage. A read that an update or host write of the channel overtakes is passed over and counted in the log. The check needs one bring-up, so a case with `expect dpll` and a reset of the core, the arith domain or the card fails.

The card time samples are compared with the simulation time, which is the fabric master's time. With the reference shared by both ends, card time less master time stays constant while the slew is zero and moves only at the rate of the slew, so a step of card time shows at once. In a case with an event check, the events held in the log when traffic starts are removed with a read of `EVENT_CODE` alone, and the rest are read in full once traffic ends. The subject of an event is bits 23:16 of its code, the new measurement link for a change of link.

## Case files

A case is a plain text file in `tests/cases/top/`, one setting a line, with `#` for comments. Times take a unit (`ps`, `ns`, `us`, `ms`) and rates a suffix (`k`, `M`, `G`).

| Line | Meaning |
|---|---|
| `suite ci` or `suite release` | which target runs the case |
| `channel C rate R [words W]` | a channel and its rate against the framer clock, `W` 7 unless given |
| `ring channel C pages P` | `RING_PAGES` of the channel at the start, in place of the size derived from `L` |
| `reorder_window T`, `reorder_depth R`, `rearm_run N` | the registers of the same names, in ticks and cells, 2,000, 4 and 16 unless given |
| `latency T` or `latency least` | `L` in ticks, or the least that the specification allows for these channels |
| `links 0-8 [connected 0-8]` | links that `LINK_ENABLE` lets the spray use, and those that the fabric connects |
| `ingress_ppm P [amplitude A] [period T]` | framer clock offset, with a sine of amplitude `A` ppm and period `T` |
| `host_ppm P`, `reference_skew T` | host oscillator offset, delay of the right reference copy |
| `fabric_delay T [step S]` | fabric delay of link `l` is `T + l S` |
| `route same` or `route spread` | return a cell on its own link, or on the up link with the least backlog |
| `lanes [left T] [right T] [spread T] [jitter T]`, `lane_skew L N` | phase of the lanes towards the card, and lane 1 of link `L` late by `N` symbols (lane 0 for a negative `N`) |
| `spi [clock F] [gap T]` | SCK rate, and a pause of SCK before the data of a read and the status of a write (none unless given) |
| `traffic T`, `tolerance T`, `link_timeout T`, `time_limit T` | run length and limits |
| `start channel C after D [shift N]` | the channel's source waits from the start of traffic until its first cell will fall due about `D` ticks (1 to 2,047) after an update tick of the channel, and traffic runs until 2,048 ticks past the apply tick of its second update after the start. The start must come between that update tick and its apply tick. With `shift`, the fabric adds `N` ticks to the stamp of every cell of the channel due from that apply tick on |
| `at T FAULT ...` | a fault `T` after traffic starts, listed below |
| `expect xoff`, `expect time`, `expect rearm channel C`, `expect counter NAME OP VALUE` | extra checks: XOFF seen from the card, a delay request for every sync and readable time registers, a re-arm, or a counter of the interface (`.all` or `.N` for those of channels and links) |
| `allow loss [channel C] from T to T` | a further window, after traffic starts, in which loss and filler are allowed |
| `strict_restart [channel C]` | an ingress reset or a stall excuses on the channel, or on every channel without `channel`, only what the specification allows (see Checks) |
| `dpll_gains [kp K] [ki K] [stage S] [recentre N]` | `DPLL_GAINS` and `RECENTRE_LIMIT` written at configuration, the reset values for fields not given |
| `expect dpll` | every DPLL update matches the model bit for bit (see below) |
| `expect servo link L from T to T` | every read of `SERVO_STATE` in the window shows locked on link `L` |
| `expect card_time within T from T to T` | card time less the fabric master's time stays within `T` of its value at the start of the window |
| `expect event KIND [link N] from T to T` | the event log holds an event of `KIND` (`training`, `up`, `down`, `servo`, `switch` or `rearm`) whose subject is `N`, at a card time in the window |

| Fault | Effect |
|---|---|
| `loss link L for T` | the fabric drops both directions of the link, and trains it again afterwards |
| `retrain link L by card` or `by fabric [for T]` | the host sets the retrain bit, or the fabric restarts training and stays in training for `T` |
| `reset D for T [stall]` | `D` is `core`, `ingress`, `left`, `right`, `arith` or `link L` through `RESET_CONTROL`, or `chip` through `reset_n`. With `stall`, which goes with `ingress` only, the framer holds its words from the write that sets the reset until the write that clears it, as when its clock stops, and then sends them one a cycle |
| `errors link L towards card` or `towards fabric rate P for T` | bit errors with probability `P` |
| `byte_errors link L rate P for T` | data bytes towards the card replaced before coding, which only the CRC can see |
| `xoff link L for T`, `ack_stall link L for T` | XOFF towards the card, or acknowledgements held back |
| `hold for T`, `load for T` | the fabric holds every cell and then sends them at line rate, or fills every idle frame with cells of the disabled channel 31 |
| `pause channel C for T`, `stall for T` | a source stops, or the whole framer bus stops |
| `reorder channel C cells N delay T` | the fabric delays the first `N` cells of the channel by `T` |
| `drop channel C for T` | the fabric discards every cell of the channel that it takes from the card |
| `drop channel C recorded` | the fabric discards one cell, the one whose credit the phase detector records first at or after an apply tick of the channel, and traffic runs until 2,048 ticks past the apply tick of the next update. The DPLL check picks the cell from its model NCO a little more than L ahead, and passes over an apply tick with a cell start within two adds of it, since a repeated or skipped tick would move the start. The case must have `expect dpll`, and it fails unless the model records on that cell and the card reads its slot empty |
| `copy channel C cells N behind K [on E] [expect stop]` | the fabric sends the card `N` consecutive cells of the channel again as they first came, starting `K` sequence numbers behind the newest cell that has started on the egress bus. They leave at `T`, or with `on first_word` at the next cell start of the channel there, or with `on rearm` once the channel re-armed alarm (bit 5, unmasked meanwhile) is raised. `CHANNEL_STATE`, read at once, must then still show the channel clearing. With `expect stop`, no word of the channel may leave from 1.5 us after the last copy reached the card until one reorder window later |
| `ring channel C pages P` | the host writes the page-table entries of any new pages, which are set aside at the start, and then `RING_PAGES` |
| `watch channel C` | the host reads `CHANNEL_STATE` until the channel is armed. The first cell that the channel plays after that must be the one at the read point that it kept (bits 31:16), within the recovery time of a pause |
| `host_reset_sweep` | before bring-up, eight `reset_n` pulses, each followed by a frame 0 to 7 host cycles after release |
| `reference_loss left`, `right` or `both` `for T` | the reference clock stops |
