# collioure-sar

Production image of the SAR line-card FPGA of a chassis OTN switch, on an LFE5U-85F, speed grade 7, CABGA554. The card segments 32 tributaries (5 Gb/s in all) from a 100 MHz DDR framer bus into 64-byte cells, sprays them over ten fabric links of two 500 Mb/s 8b/10b LVDS lanes each, merges the returning cells into a 128 KB SECDED playout buffer and plays each tributary out at its recovered rate and a host-set latency, with card time held to the fabric master.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, sizes and bounds, units, link protocol, playout, NCO, DPLL, time, crossings and resets, and the rules from the protocol models |
| `doc/interface.rst` | SPI frame, register map, address decode, requests that meet |
| `doc/pin_plan.rst` | pins, banks and I/O standards, and the requirement's pin arithmetic |
| `doc/clock_reset_plan.rst` | clocks, resets and the crossing check |
| `doc/io_budget.rst` | timing budgets of the framer buses, the host port and the link lanes, with assumed and missing figures marked |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | the Murphi models of the link protocol and the merge pipeline |
| `model/README.md` | the C++ reference model |
| `runs/` | records of the runs that decided something |

## Test command

```
make ci
```

`make ci` lints the RTL, checks the constraints and the release report scripts (`scripts/test_release_report.py`), runs the reference model's tests, the unit testbenches and the top-level testbench, synthesizes the whole design, packs it for the device, routes the stand-in design of `make crossings` on seed 1 and checks its clock crossings, and checks that every planted fault of `faults/table.csv` is caught. `.ci/run` checks the tools and calls it with a fresh build folder.

Outside CI:

| Target | Does |
|---|---|
| `make pnr SEED=n` | full place and route of one seed (`flow/pnr.sh`), report and placement picture in `build/pnr/seedn/` |
| `make release` | four seeds side by side, each whatever the others give, then `scripts/timing_report.py` over them (committed seed first); a run is met only with every clock and hold met, its bitstream packed and its crossing check passed; `PNR_LIMIT=80m make release` ends each seed's nextpnr after 80 minutes |
| `make model` | both Murphi models (needs the Debian package rumur) |
| `make -C formal/cdc_fifo prove` | the SymbiYosys proof of the FIFO flush |
| `make -C model release` | the full-length rate-target runs of the reference model |
| `make icarus` | the four-state run in Icarus |
| `make -C tb/unit/egress mutants` | four planted faults in copies of the egress slot logic, each caught by a rule test |
| `make coverage` | line coverage of the top-level testbench |
| `make io-budget` | stand-in place and route of the card's clocks and I/O cells at its pins (`flow/io_budget/`), the device figures of the I/O timing budget, and a test that their reader fails on bad input |
| `make crossings` | stand-in place and route of the clocks, the card clock and both raw time bases at the card's pins on seeds 1 to 4 (`flow/crossings/`), with `scripts/cdc_report.py` on each seed and the four timed arrivals printed against their windows; CI runs seed 1 (`make crossings-ci`) |

Stages are redone when the content of their inputs changes, not their dates (`scripts/run_stage.py`). `build/` may be a link to a cache folder. `scripts/cdc_report.py` checks every clock crossing of a routed design, and `scripts/placement_picture.py` draws the placement picture of a run record.

## Status

Figures below name the commit or run record they come from.

| Item | State | Source |
|---|---|---|
| Specification, interface, pin plan, review table | written; the protocol models' rules folded in | this commit |
| Constraints check | 22 cases pass, each planted bad LPF or flow file fails for its own reason | `scripts/test_check_constraints.sh` |
| Murphi models | four runs end with no error inside five minutes each, ten mutants fail as listed | `runs/model/README.md` |
| FIFO flush | 204 randomized cases pass; SymbiYosys proof complete in nine tasks (data with levels, ports, reopen, each also with release on take) | `tb/unit/cdc_fifo`, `formal/cdc_fifo`, commit bd2b6de |
| Reference model | 92 unit tests pass, ten of them on the cell path's merge and playout rules P1 to P11, written from the specification apart from the model | `make model-test`, commit 7424d46 |
| Planted faults | the four live rows of `faults/table.csv` caught (one LPF, three RTL); F4's line was deleted by the PCS rework, and F5, drawn in its place, was missed until the PCS unit test checked the skew measurement's length | `make faults`, CI of commits 846a9c9 and e60c18f |
| Rate target (0.01 ppm over 1 s after settling) | met in the model for 32 channels at 5 Gb/s, sources -50 to +50 ppm, worst 0.0016 ppm, the same again on the model of commits a28abdb and 7424d46 after the detector and cell-path changes | `runs/model_rate/README.md` |
| Time target (+/-4 ns) | met in the bit-exact model, worst 2.661 ns (3.275 ns with the budget read as effects) through retrains, two losses of the measurement link and a loss 60 ms after the lock, with the PLL phase term at 0.9 ns, twice the specification's bound of 0.45 ns | `runs/model_time/README.md`, commit f91ab4f |
| Unit testbenches | cdc_fifo, dpll (11), egress (121, of which `catch_up_start` is a known failure: with `ring_grow_in_play` and `ring_shrink_in_play`, which failed on the RTL before the size-changing wrap repair, and the earlier round's `full_rate_run_one`, `clearing_one_slot_a_cycle` and `missing_sample`, each failing on the RTL before its change), host (125), ingress, link_pcs, link_queue, time (76: the raw-time bench's 24 cases over release edges, divider phases, clock skews and arrivals, and the PLL phase bench's 2) | `make unit-test`, commits 7424d46, a50afbd, a28443a and 9de310f; `runs/2026-12-23-playout-detector/README.md`, `runs/2026-12-24-ring-resize/README.md`, `runs/2026-12-25-held-cell-start/README.md` |
| Top-level testbench | 26 CI cases pass and `ci_ingress_catch_up` fails as a listed known failure on commit 9de310f (`runs/2026-12-25-held-cell-start/README.md`); 26 passed on commit a28443a and in its CI from a clean clone; `ci_ring_grow` failed on the RTL before the size-changing wrap repair (`runs/2026-12-24-ring-resize/README.md`); 25 passed on commits 7424d46 and a50afbd; `ci_dpll_rearm` and `ci_dpll_missing`, whose DPLL monitor runs the model's own recorder, each failed before the change they cover (`runs/2026-12-23-playout-detector/README.md`); earlier (`make -C tb/top test` on commit fb6d0db at ten cases in parallel took 2 min 16 s with the 21 cases it had, and the two later cases took 84 and 68 s of CPU each); the six new cases of this round each failed on the RTL before its repair (`runs/2026-12-23-defects/README.md`); the 23 CI cases passed again on commit 3976696 in its CI; the six release cases passed on commit b6e7487, 5 Gb/s on ten and on nine links with no loss and a latency spread of 145.8 and 140.7 ns, and `release_servo_switch_valid` in 2,055 s (`runs/2026-12-25-pnr-fifth/README.md`; the five earlier ones on commit 679fbb7, `runs/2026-12-21-release-tb/README.md`); line coverage of the RTL over the CI cases 97.2 % (4,818 of 4,959 lines) on commit 6fe3a40, whose RTL is that of 999a016 | `make tb-test`, `make coverage` |
| Unit sizes and out-of-context timing | third round: DPLL 2,959, PCS 1,071 a link, time unit 7,937, ingress 4,033, queue and framer 1,506 a link, egress 17,368 LUT4; fourth round, out of context: egress core_clk 98.3 and 98.8 MHz (seeds 1 and 2, from 82.8 and 88.0), NCOs 142.7 MHz, time unit 142.3 MHz, and, on commit e60c18f with the committed flow, one link's PCS 171.8 to 174.1 MHz on three seeds (879 logic cells, its registers 268 at 205 to 211 MHz) and its framer 165.6, 163.1 and 177.7 MHz on seeds 1 to 3 (1,009 logic cells), against the 167 MHz aim; the fourth round's sizes by unit in the whole design are in the fourth run record; egress out of context on commit 999a016: 102.56, 99.91, 100.78 and 96.18 MHz on seeds 1 to 4 (22,376 LUT4s) | `runs/2026-12-21-unit-cuts/README.md`, commits aee1267 to 31bc157; commits c5ce087 to b1783f5; `runs/2026-12-25-held-cell-start/README.md` |
| Whole design synthesized and packed | commit e60c18f (run K): 63,135 LUT4s before packing (75 %), 66,197 logic cells after (79 %), 56,020 flops, 173 DP16KD, 549 LUT RAM cells, with every synchronous clear in logic except the NCO channels'; by unit, egress 18,358, each link 2,997 to 3,223 (PCS, queue, framer and time stamper), ingress 3,808, time unit 3,768, DPLL 2,404 and its crossing 992, host 1,715, spray 820 LUT4s; commit 846a9c9 came to 70,631 LUT4s (88 % of the logic cells) | `runs/2026-12-22-pnr-fourth/README.md` |
| I/O timing budgets | written for the ingress and egress framer buses, the host port and the link lanes; only the host port closes (least margin 22.3 ns on assumed CPU figures), the others cannot be judged without device figures that are not available here | `doc/io_budget.rst`, `make io-budget`, commit ebdee66 |
| Timed crossings of the raw time bases | on the stand-in of `make crossings`, left phase sampler 0.974 to 1.166 ns against 0.70 to 1.60 ns on seeds 1 to 4; right phase sampler over its 1.50 ns bound on seed 4 (1.553 ns); all clocks met on all four seeds | `runs/2026-12-23-time-base-crossings/README.md`, commit 3976696 (seed 1 again in its CI) |
| Full place and route | first run placed but did not route at 99 %; second run did not finish placing at 84 %; third run found the cause (synchronous clears) and placed the whole design in about 30 min, but router2 did not converge at 88 to 90 % of the logic cells; fourth run cut the design to 79 %, kept the NCOs' clears in the flip-flops and, without timing-driven placement, legalised in under two minutes, but router2 still stalls at 23,000 to 30,000 overused wires; fifth run (commit 999a016, 85 %) did not finish strict legalisation in 77 min on any of four seeds, so no layout has routed | `runs/2026-12-21-pnr-first/README.md` to `runs/2026-12-25-pnr-fifth/README.md` |

### Known issues

- A channel that starts or re-arms on cells whose words the framer held (a stall or a stop of its clock, within the burst bound of the specification's Ingress section) starts from the lowest of them at its stamp plus L, so every later cell plays late by their hold, and live cells that reach the card more than the ring ahead of their turn are dropped as early. After a 24.4 us stop at 1.5 Gb/s with L of 3,000 ticks, channel 9 lost 287 live words in a second re-arm and channels 0 to 4 played up to 7.6 us late (`ci_ingress_catch_up` and the egress unit's `catch_up_start`, both listed known failures). A start tick taken from the stored cells' stamps measured with the cell period (commit c30f190) passed both, but an independent review showed that it leaves a full-load catch-up uncorrected unless L is about 100 us or more, and that a held first cell made the window re-arm and lose live cells; it also cost 1,532 LUT4s and 8 block RAMs and took the egress unit 7 to 11 MHz lower out of context, so it was withdrawn (commit e8924ad, design review D8 to D11). A mend has to move the schedule after the first word as well, dropping the held cells at the read point and stepping the NCO's phase, which changes the playout's pipeline rules.
- The design does not route, and commit 999a016 does not place either: at 85 % of the logic cells nextpnr's strict legaliser did not finish in 77 min on any of four seeds (fifth run, `runs/2026-12-25-pnr-fifth/README.md`). Commit e8ab5ef synthesizes to 51,527 LUT4 cells, 5,199 CCU2C, 56,672 flip-flops and 171 DP16KD (Yosys statistics), against 49,847 LUT4 cells on commit 3d42735 and 52,780 on fb6d0db, the playout repairs taking most of the growth; nextpnr packs it into 68,533 logic cells (81 %), commit 3976696 into 68,520, and commit a50afbd, with this round's playout read ahead, one-slot sweep, timing repairs and detector changes, into 70,606 (84 %, 67,228 LUT4s), commit a28443a into 70,524 (84 %, 67,146 LUT4s), commit 999a016, with this round's egress timing rework, into 71,162 (85 %, 67,664 LUT4s), against 69,772 for da498e2, 66,540 for d1b063c and 66,197 for e60c18f. Commit e60c18f comes to 63,135 LUT4s before packing and 66,197 logic cells after (79 %), against the requirement's estimate of about 49,000 LUTs. It places in about 13 min without timing weights, but router2 stalls at 23,000 to 30,000 overused wires, about where it stalled at 88 % (fourth run), so no clock is met at full size and there is no routed timing, hold, crossing report or bitstream. In run B (79 %) the overuse was spread over some 7,000 tiles in two bands across the die, and most of it is on the egress unit's nets (NCOs, playout, merge, buffer), the link stampers and the link queues and framers. The units furthest over their estimates are the link queue and framer (about 1,800 logic cells a link out of context, the framer 1,009 of them, against 600), the egress unit with its NCOs (18,358 LUT4s in the whole design against 12,160) and the time unit with its stampers (about 8,400 in the whole design, 425 to 479 a link, against 5,000). Reaching the estimates needs time-shared per-channel and per-link engines in those units. Router1 and the heap placer did no better (fourth run).
- Building the synchronous clears in logic, which nextpnr's legaliser needs, costs about one LUT4 a flip-flop. The flow keeps only the NCO channels' clears in the flip-flops (64 groups, 4,608 flip-flops). Keeping every clear of 64 or more flip-flops stalled the legaliser for over an hour. How long it takes also depends on timing-driven placement, which made it run for over 28 min on two seeds of commit e60c18f, against under two minutes without, so `flow/pnr.sh` places without timing weights for now; keeping the link framers' and PCS counters' clears as well still stalled it for over 20 min without timing weights (fourth run record). Timing closure will need timing-driven placement back.
- Out of context the egress unit reaches 102.56, 99.91, 100.78 and 96.18 MHz on core_clk on seeds 1 to 4 (22,376 LUT4s, commit 999a016, `runs/2026-12-25-held-cell-start/README.md`), so seeds 2 and 4 miss the 100 MHz clock and every seed is far from the 133 MHz aim. Seeds 1 and 2 are above the 101.82 and 99.42 MHz of commit a50afbd, but seeds 3 and 4 are below its 103.24 and 97.25 MHz, and seed 4 below the 96.98 MHz of commit a28443a. Reading the view block RAMs a cycle early took the merge's first stage off every worst list, and working the withhold out for both outcomes of the grant took most of it off. The worst paths are now spread over about ten families between 9.7 and 10.4 ns (the withhold's run gap, the page look-up's pick, the granted-word registers), routing is most of each, and placement moves a seed by 3 to 7 MHz for any change in the unit. nextpnr's estimates after a full placement are far lower for every clock (run E of the fourth run: core_clk 51.6 MHz, link clocks 49 and 59 MHz, arith_clk 52.6 MHz).
- The RTL ends a reorder window up to 39 cycles after P8 would. The window sweep reads each channel's record in turn, one a cycle, and gives up its read in the cycle of a header at stage 0 of the merge, which reads the record itself. Headers are at least eight cycles apart, so the sweep reads every channel at least once in any 37 consecutive cycles, and the start or re-arm is issued three cycles after the read. The 39 cycles are counted from the later of two cycles: the first in which the card tick reaches the window's end (the tick two cycles after the arming cell's header enters the merge, plus `REORDER_WINDOW`), and the one in which the window's first stored cell is committed. The channel's state changes on the edge after the issue. A start also needs its lowest cell due at least 16 ticks after the sweep's check, or the channel re-arms instead.
- The time unit's right-side phase measurement is not built; `side_phase` is tied to zero.
- Card time steps once at the servo's first lock after every core reset. The host must enable channels only after that lock (interface, time registers); a channel enabled earlier plays off by the step until it re-arms.
- After a reset of the ingress domain alone, every channel re-arms and the words sent until then are lost, about L plus the re-arm run. With REARM_RUN set to 0 a channel does not recover until the host restarts it.
- The ingress absorbs framer bursts up to about 4,000 back-to-back words; the specification assumes the framer's backlog stays under 800 words (10.24 us at 5 Gb/s), which the requirements do not state.
- Memories in the DPLL port and engines, the egress unit (buffer rows, slot and page tables, counters, playout tables), the link queue ring and the time unit's event log are marked as having no read-write collision check. That a read and a write never meet on one address, or that the result does not matter when they do, is not tested, because the attribute has no effect in simulation; for the DPLL and the event log it is argued from the design.
- The egress framer's 2.5 V input level is an assumption (the requirement gives the framer's level only for the ingress bus), see the pin plan.
- A domain reset asserts asynchronously, so a write into a FIFO at the instant its writer's reset asserts may be torn; the flush that follows two cycles later clears the FIFO, but this has not been checked by the proof, which assumes resets change between clock edges.
- The PCS decoder rework (commit 1ab202d) decodes only valid code words exactly, so the data of a pair flagged with an error differs from before, and the unit testbench's error burst now counts 9 code errors where it counted 15. The specification does not fix which invalid words count, and the bench checks only that at least 8 are counted.
- In a trial, yosys-slang evaluated a `case` statement inside an `initial` block wrongly (it took the last item or the default), so a table filled that way would synthesize with wrong contents. No committed RTL fills a table that way.
- The protocol models leave out timing, overlapping losses one end at a time, and the TX CDC FIFO with two links; the documents say so.
- CI of commit c39a037 took 432 s from a clean clone with the 27 CI cases, one of them a listed known failure, and the stand-in route of seed 1, and 706 s for commit 6fe3a40 beside four place and route runs (a28443a: 505 s; a50afbd: 429 s; 3976696: 340 s; e8ab5ef: 329 s; da498e2: 305 s; e60c18f: 686 s; earlier runs on a loaded machine took up to 1,388 s), so the margin to the aim of twenty minutes depends on the machine's load.
- `scripts/timing_report.py` reads nextpnr's hold check, which on this device has no clock skew, because nextpnr gives the global clock nets no delay.
- The left raw time base relies on a timed crossing from `link_clk_left` into `core_clk`. With `core_clk` set 0.75 ns late at PLL LL, its derived window is 0.70 to 1.60 ns of arrival, with 0.30 to 0.90 ns of clock-tree skew (0.40 ns from nextpnr's clock paths, the rest assumed), +/-0.15 ns of jitter and 0.10 ns of setup and hold (assumed), and the fine phase step taken as exact (assumed). On the stand-in design of `make crossings` the arrivals are 0.974 to 1.166 ns on seeds 1 to 4 (`runs/2026-12-23-time-base-crossings/README.md`). The whole design has not been routed, nextpnr places the toggle and its sampler freely, and an arrival outside the window would put left raw time 2 ns off until the next core reset with nothing on the chip to show it; `scripts/cdc_report.py` fails such a routed design.
- On seed 4 of the stand-in, the right base's phase sampler arrives at 1.553 ns, above its bound of 1.50 ns, which sets the right raw time's error before a left link calibrates it (-2.25 to +1.75 ns), so `make crossings` fails on seed 4. Its toggle and sampler were placed three rows and two columns apart. CI routes seed 1 only (1.166 ns). Placing the pairs, or a wider bound with a larger error before calibration, would clear it; neither was done.
- Simulation delays the toggle into each base's phase sampler (`SAMPLE_DELAY_PS`, 1.75 ns on the left and 1.15 ns on the right), because the clock models have no tree delay. A simulation of the synthesized netlist has no such delay, so its left raw time would come out 2 ns off unless the bench applies it (shown in a scratch bench, design review E6). In RTL simulation left raw time runs 0.75 ns ahead of the core's, against -0.15 to +0.45 ns on the chip.
- On the stand-in, the IDDRX2F and ODDRX2F cells' reset `ddr_reset`, which `ddr_start` drives from the host domain, failed the crossing check on every seed as a crossing that ends on no synchronizer (`...$tr_io$IOL.LSR`). The stand-in now resets its cells from the side's own reset; the card does not, so the whole design's release crossing check will report them too. Not changed.
- The model's time run keeps the PLL term at 0.9 ns, twice the specification's 0.45 ns, because at 0.45 ns the run without the bit slip term stays within the bound (3.755 ns) and the test that needs it to break fails (design review E10).
- The I/O timing budgets of the ingress framer bus, the egress framer bus and the link lanes are not complete (*I/O timing budget*). nextpnr and the Trellis database give neither the capture clock's offset at the I/O cells, PLL phase error and jitter, clock skew between global nets at the pins, pin-level DDR setup and hold, pin-to-pin output skew, LVDS jitter nor the DELAYF step. With a centre-aligned framer (assumed, since the requirements give no alignment) the ingress capture at 0 degrees leaves 1.32 ns of setup and 1.46 ns of hold for those terms, and with an edge-aligned framer it does not close and would need a 90-degree second output of PLL UR. The egress bus leaves 1.39 and 1.89 ns for the unbounded skew of `core_clk` and `egress_fwd_clk` at the pins, and the lanes 0.435 ns of the 2 ns eye for jitter.
- Near the run, the playout withholds a first word whose slot has not been read valid ahead while the checks and merge events in flight could still reach REARM_RUN (specification, Channel start and re-arm). The withheld grant leaves its bus cycle idle, so another channel's word can wait a cycle. No test looks for that.
- Near a run, the cycle in which a missing cell counts, the cycle of Clearing and the end of the sweep follow the grants and the other channels' slot accesses, which the reference model's cell path does not reproduce, so the RTL and the model can re-arm a channel at different cycles and start it from different cells (design review D2). The top-level DPLL check takes every start from the card.
- A cell counted missing at play that arrives later counts again in the run, as late, so a step in fabric delay that makes every cell late re-arms a channel after half its run length of cells (design review D4). Stated in P9, not changed.
- The pipeline model (Murphi) counts a missing cell at its first word's grant, where the RTL counts it when the slot check returns eight cycles later; it was not run again for the read ahead and the one-slot sweep.
- The reference model counts `CELLS_IN` at the merge, where the interface and the RTL count it at segmentation.
- `release_servo_switch_valid` passes on the RTL before the servo repair too, because once the differences are valid the old choice moved within 1 ms. The fabric model gives every link the same offset, so the card-time check across a switch cannot tell the kept difference from the new link's own offset.
- Release items not run: no layout has routed, so there is no routed timing, hold or crossing check and no bitstream of the whole design; the four seeds of the fifth run did not finish placing. The netlist smoke test is not built. The floorplan of the hand-off is not written; every run so far was placed without region constraints. On the RTL of commit 999a016 the six release cases of the top-level testbench passed (latency spans of 145.8 ns with ten links and 140.7 ns with nine, no word lost), the Icarus four-state run passed and line coverage over the CI cases is 97.2 % (fifth run record).
