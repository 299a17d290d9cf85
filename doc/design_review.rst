Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. Each finding below is a case that fails, worked through the plan step by step, with the fix that the specification now carries. A second set of cases (S1 to S4) came from a later reading of the plan against the requirements, in which nothing was run. A third set (T1 to T4) are faults of the plan that the top-level testbench found, each shown by a case that failed before the fix. A fourth set (E1 to E5) came from a review of the raw-time epoch hand-over, which changed the clock plan by timing two crossings between ``core_clk`` and ``link_clk_left``; the reviewer had no part in that change and worked its cases in scratch simulations and small routed designs. A fifth set (E6 to E11) came from a review of the core clock's phase, set 0.75 ns late to centre the window of E1, by a reviewer who had no part in that change and worked its cases the same way. A sixth set (D1 to D7) came from a review of the phase detector's age rule and re-arming and of the playout's read-ahead, withhold and one-slot sweep, by a reviewer who had no part in those changes and worked its cases on the requirements and the specification alone, with no simulation. A seventh set (D8 to D11) came from a review of a start tick rule for channels that start on cells the framer held, by a reviewer who had no part in it and worked its cases in a small model of the rule and against the RTL's arithmetic; the rule was withdrawn.

The last column names the test or run that shows the fix. Where that test does not exist yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 32 channels at 156.25 Mb/s whose credits collide. A phase sample taken at the grant moves by up to 31 cycles, and neighbours drifting 0.01 ppm apart move it by 10 ns in about a second, the whole budget. The model cannot reproduce grant order.
     - serious
     - The phase detector samples on the NCO credit that starts a cell, refined by the accumulator residue (specification, Phase detector).
     - Egress unit test of the NCO credits and phase samples; DPLL unit test, bit for bit against the model over 3,290 random updates and a 300-update closed loop; model release run of 32 colliding channels. RTL against model on DPLL updates through the whole top: top-level cases ``ci_dpll_update`` and ``ci_dpll_rearm``, bit for bit, the second with the model's own recorder deciding when the detector may record.
   * - R2
     - The host resets link 6 at 5 Gb/s while its ring holds a round trip of cells. Ring, pointers and read port were on the link side and were cleared.
     - serious
     - Ring, pointers and re-spray read port are in the core domain (specification, Re-spray).
     - Link queue unit tests ``respray`` and ``near_link_reset`` (no loss); top-level case ``ci_reset_link_outstanding``.
   * - R3
     - L = 60 us, fabric delay 10 us, a source pauses 55 us. Every later cell is late and the channel never plays again. Seq 1 arriving before seq 0 at start set the head at 1.
     - serious
     - Start waits a reorder window and begins at the lowest sequence stored. A run of late, early or missing cells re-arms the channel (specification, Channel start and re-arm).
     - Reference model tests of a pause and of out-of-order first cells; egress unit tests of the start and re-arm rules; top-level case ``ci_pause_rearm``.
   * - R4
     - After an odd number of host writes a core reset clears the receive side of the handshake, so the next write is lost or the last one repeats. A core reset alone moves an RX FIFO read pointer to 0 under a live write pointer.
     - serious
     - Every crossing of data is a FIFO with the two-sided flush of the specification (Crossings and resets), and register requests cross in such FIFOs.
     - FIFO testbench (132 cases, resets of either side in mid-traffic) and its SymbiYosys proof; host unit test of an access to a domain in reset and in the first cycle after; top-level cases ``ci_reset_core``, ``ci_reset_left``, ``ci_reset_right``, ``ci_reset_ingress_arith``.
   * - R5
     - 32 rings of 60 slots. Two channels are deleted and one grows to 180 slots. 308 slots are free but the largest run is 128.
     - serious
     - Rings are lists of pages in a host-written page table, and a resize takes effect at the wrap point (specification, Pages and slots).
     - Egress unit test of a page-table change of one channel while others keep their data.
   * - R6
     - A 2.048 Mb/s channel among 5 Gb/s. A full cell takes 187.5 us to fill, and at the first-word stamp the fast channels would need 2,093 of 2,048 slots.
     - serious
     - Stamp at the first payload word. The host sets fewer payload words a cell for a slow channel. The lower bound of L includes the fill time, and the slowest rate for a full cell is derived (specification, Latency bounds).
     - Reference model test of a four-word 2.048 Mb/s channel beside a 2.5 Gb/s channel at the least L; top-level case ``ci_slow_beside_fast``.
   * - R7
     - Nine links deliver 12.86 M frames/s in a burst against the merge's 12.5 M cells/s, and a two-cell FIFO overflows with nothing to push back.
     - serious
     - RX FIFO of 64 cells and XOFF at 48 cells, cleared at 40. A frame that still finds the FIFO full is dropped unacknowledged and replayed.
     - Reference model test of a burst with the drop counter at zero; link queue unit tests ``xoff`` and ``two_way_xoff``; top-level case ``ci_burst_xoff``.
   * - R8
     - A planted fault sets the core clock's FREQUENCY to 50 MHz or a TX pin's IO_TYPE to LVCMOS25. Lint, simulation, synthesis and packing accept both.
     - serious
     - The constraints check compares the LPF with the pin table, the device database and the clock table of the specification, and rejects allow-fail options. It runs in CI.
     - Constraints check test cases, and the constraints row of the planted-fault table.
   * - R9
     - Banks 6 and 3 must be at 2.5 V for LVDS, so an egress bus there is LVCMOS25 and may overdrive a 1.8 V framer. Spreading it over three sides puts a 100 MHz bus across the die.
     - serious
     - The egress bus is kept in one corner as LVCMOS25, with the framer's 2.5 V input an assumption in the I/O budget and the known issues. The device database puts bank 4 at the right end of the bottom edge, beside the low end of bank 3, so the bus is in bank 4 and the lowest pins of bank 3, the lower-right corner, rather than bank 6 as the plan had it.
     - Constraints check against the device database; I/O timing budget (Egress framer bus), which cannot be closed without the device's clock skew figures.
   * - R10
     - True dual-port DP16KD is at most 18 bits wide, and the wide primitive has no simulation model here.
     - minor
     - 64 DP16KD at 2,048 x 9, eight deep and eight wide, with output registers and a pipelined 8:1 read mux.
     - Synthesis report of the egress unit; its out-of-context timing.
   * - R11
     - The plan took the reorder window off the holding time, which is too tight.
     - minor
     - A ring spans ``L`` less the fill time and the least fabric delay.
     - Specification arithmetic (Latency bounds).
   * - R12
     - Stamps and play times are quantized to 10 ns, and 0.01 ppm over one second allows 10 ns.
     - minor
     - The last DPLL stage has a natural frequency of 0.03 Hz (specification, DPLL engines).
     - Model release run, 32 channels at 5 Gb/s from -50 to +50 ppm, worst 0.0016 ppm over the second after the last stage (see the run record of the rate target).
   * - S1
     - A burst leaves 20 acknowledged cells in link 3's RX FIFO and the link is reset. The flush loses them, and the sender has freed them.
     - serious
     - A cell is acknowledged only after the merge has read it in full, so a flushed cell stays in the sender's ring and is replayed (specification, Go-back-N).
     - Reference model test with the acknowledgement moved to accept, which loses 47 of 48 cells, and the specified rule, which loses none; link queue unit tests ``far_link_reset`` and ``far_core_reset_phases``; the Murphi mutant ``ack_before_merge_read``; top-level case ``ci_reset_link_full_fifo``.
   * - S2
     - A source 50 ppm off with a 0.1 Hz loop peaks near 29 us of phase error and takes over 13 s to settle. A one-second run cannot judge 0.01 ppm.
     - serious
     - The DPLL starts wide and narrows in four steps of a factor of four, with a 386 ns peak at 50 ppm. The rate target is judged over one second after the last stage is reached, with the source up to 50 ppm off (specification, DPLL engines).
     - Model tests ``dpll_rate_target_loop`` (+50, -50 and +3 ppm pass), ``dpll_rate_target_misses_with_stages_of_50`` and ``dpll_rate_target_fails_without_stages`` (each shows the judgement failing on the weaker design), and the 32-channel release run.
   * - S3
     - The ingress PLL loses lock while the core runs. The asynchronous clear of the FIFO's core-side pointer lands between core edges, and the write pointer, cleared from 37 to 0, can cross before the reset does.
     - serious
     - No FIFO pointer is cleared by a domain reset. Both sides block, clear with their own clocks and resume only when both are clear, through a Gray-coded flush state (specification, Crossings and resets).
     - FIFO testbench with resets in mid-traffic, a reset held through ``read_hold`` and a write clock stopped in reset, and the SymbiYosys proof; both found two faults in the first FIFO (pointers cleared on entry to FLUSH, and DONE reopening during the own reset), now fixed.
   * - S4
     - One 4.6 Gb/s channel and 31 of 10 Mb/s at L = 150 us need 76 pages of 32 slots of the 64, because each slow channel takes a whole page.
     - serious
     - 256 pages of eight slots. With the reorder depth of four cells that the ring rule adds, the case takes 212 pages of eight slots against 77 of 32. The upper bound of L is derived from whole pages per channel.
     - Reference model test of the page arithmetic for both page sizes.
   * - T1
     - After a 3 us stall the framer catches up with about 290 back-to-back words. Segmentation takes ``W + 1`` cycles for a cell of ``W`` words, so the FIFO gains a word in eight, and the 32-word ingress FIFO (about 21 usable) drops 11 or 12 words.
     - serious
     - The ingress FIFO holds 512 words in two EBR, and the specification bounds the framer's backlog at 800 words as an assumption (Sizes and rates, Ingress).
     - ``ci_stalls_errors``; ingress unit tests of 4,000 back-to-back words (no loss) and 4,500 (loss, the limit)
   * - T2
     - A reset of the ingress domain alone. Sequence numbers go on across it while the stamps jump by its length, so every channel plays 7.7 us early to the end of the run.
     - serious
     - After an ingress flush every channel moves its sequence on by 16,384, which the egress sees as early cells, so the channel re-arms at its new stamps plus ``L`` (specification, Ingress SAR).
     - ``ci_reset_ingress_arith``, which fails with the jump removed (44.7 us against 52.3 us)
   * - T3
     - The servo's first lock steps card time by 2.02 us while channels already play, so they play 2.02 us early to the end of the run.
     - serious
     - The host enables channels only once ``SERVO_STATE`` reads locked, at start and after every core reset (interface, time registers).
     - ``ci_reset_left``, ``ci_reset_right``, ``ci_reset_core``
   * - T4
     - Both references stop for 200 us. The monitor judges the window that held the gap, finds too few edges and declares the reference lost a second time, after the host has configured the card.
     - serious
     - A window in which the silence detector fired is dropped, and the next starts at the first returning edge (interface, ``REFERENCE_COUNT``).
     - release case ``release_reference_loss``
   * - E1
     - The left base's phase sampler needs its input within 0.5 to 1.5 ns of a core edge, a window taken as 2 ns less twice an assumed 0.5 ns skew, with no setup, hold or jitter. nextpnr's routed clock paths already put the link clock 0.40 ns behind the core clock before the ECLKSYNCB and CLKDIVF delays, which it does not model, and small routed designs gave arrivals of 1.05 to 1.28 ns. With the link clock 0.6 ns late and an arrival of 1.45 ns, which the crossing check passed, left raw time was 1.4 ns off; with +/-150 ps of jitter at the limits it flipped between -0.5 and +1.5 ns at reloads. Nothing on the chip detects a miss.
     - serious
     - The windows are derived from the routed clock-path skew, the cell delays and jitter (assumed), setup and hold, and the crossing check applies them (*Clock and reset plan*, Timed crossings). The phase is taken after four agreeing samples and held until a core reset. ``core_clk`` is set 0.75 ns behind the grid with PLL LL's fine phase, which moves the left phase sampler's window to 0.70 to 1.60 ns, around the routed arrivals.
     - ``scripts/test_release_report.py`` (window cases); ``tb_time_base`` over the skew range and the window's ends, which fails with the core clock on the grid; ``tb_pll_phase``; ``make crossings`` on four seeds; jitter sweep in scratch only
   * - E2
     - A core reset asserted between an epoch value's FIFO write and its load left the link side armed with the old value, so raw time was 160 ns wrong for 41 us with ``raw_valid`` high.
     - minor
     - The link side clears its armed value and ``raw_valid`` while the value FIFO flushes.
     - Scratch sweep of 65 reset times (7 wrong loads before, none after); no project test
   * - E3
     - The right base's crossings had only the ordinary 8 ns bound, so an epoch arrival of 5.5 ns put right raw time 7.25 ns off.
     - minor
     - Timed bounds on the right base's crossings (phase sampler 1.5 ns, epoch 4.0 ns), and the right side's bound of -2.25 to +1.75 ns stated in the specification.
     - ``scripts/test_release_report.py``
   * - E4
     - The specification put the first load 0.45 us after the core reset's release; at power-up and after a PLL LL relock it comes at 41.4 us.
     - minor
     - Both figures stated (Raw time and card time).
     - none
   * - E5
     - The specification still named a 16 ns raw time in the arith domain, which no RTL keeps.
     - minor
     - Removed.
     - none
   * - E6
     - A simulation of the synthesized netlist has no delay on the left toggle, so the core edge 0.75 ns after a link edge takes it and left raw time is -1.25 ns against the core's, 2 ns off the +0.75 ns of RTL simulation, in all eight release and divider cases.
     - minor
     - The clock plan states that a netlist simulation must apply the same delay, and that left raw time runs 0.75 ns ahead of the core's in simulation, where the clock models have no skew.
     - none; the netlist smoke test is not built
   * - E7
     - No project test ran the core clock at its new phase. ``tb_time_base`` clocked the core on the grid and passed with and without the simulation delay, so it could not catch the 2 ns error.
     - minor
     - ``tb_time_base`` runs the core 0.75 ns late, the link clock's skew at 0.30 to 0.90 ns and the arrival at both ends of the window, and ``tb_pll_phase`` checks the phases that ``clock_reset`` gives.
     - ``tb_time_base`` (24 cases, 16 fail with the core on the grid); ``tb_pll_phase`` (fails on the clock settings before the change)
   * - E8
     - The simulation delay took the time unit of whatever file came first. Compiled first in Icarus, ``time_link_base`` rounded it to zero.
     - minor
     - ``time_link_base`` declares its own time unit and precision.
     - none; ``make icarus`` compiles it this way but does not check the delay
   * - E9
     - The right base took the left's simulation delay of 1.75 ns, above its own bound of 1.5 ns, though its raw time stayed within the specification's range (-0.25 to +1.50 ns over a sweep of its phase).
     - minor
     - The right base is delayed by 1.15 ns in simulation, a routed arrival alone.
     - none; the top-level testbench runs with it but does not check right raw time
   * - E10
     - With the PLL term at the specification's new 0.45 ns, the model run without the bit slip term stays within the bound (3.755 ns), so the model test that needs it to break fails.
     - minor
     - The model keeps the PLL term at 0.9 ns, twice its bound, and the time run's record says so.
     - ``make model-test``
   * - E11
     - The core clock's phase was held in the RTL, in ``scripts/cdc_report.py`` and in the simulation delay with nothing tying them together. With FPHASE 1 (0.25 ns) an arrival of 1.5 ns passes the check and, at 0.9 ns of skew, is taken one edge late. Several documents still gave the old window.
     - minor
     - ``tb_pll_phase`` fails unless ``clock_reset`` puts ``core_clk`` 0.75 ns after the grid, the phase that the check assumes, and the crossing list shows both ends of each window. The documents were brought up to date.
     - ``tb_pll_phase``
   * - D1
     - After a missing cell the detector recorded again on the next cell-start credit after the discard, which comes with the slot check, eight cycles after a grant that the model does not reproduce. A 5 Gb/s channel at W 7 recorded cell k+3 behind an idle bus and cell k+6 behind 31 colliding credits, so the RTL and the model took different samples.
     - serious
     - After a discard the detector records again from the record tick plus 128 (specification, Phase detector), the bound that the age rule already relies on.
     - Top-level ``ci_dpll_missing``, which failed before the change (the card recorded cell 1570 where the model recorded 1569, and the next load differed); model ``nco_miss_waits_for_sample_age``; egress unit ``missing_sample``
   * - D2
     - Near a run, the cycle in which a missing cell counts, the cycle of Clearing and the end of the sweep all follow the grants and the other channels' slot accesses, so the RTL and the model can re-arm at different cycles and start from different cells.
     - minor
     - No change. The reference model's cell path does not reproduce the grant (R1) and the model's own description says where the two part. The top-level DPLL check takes every start from the card, so the DPLL stays bit for bit after a re-arm. P1 and the Clearing row now say that the sweep gives way to the playout's accesses and ends one cycle later for each.
     - ``ci_dpll_rearm`` (starts taken from the card)
   * - D3
     - The specification said a host write of ``INCREMENT_HIGH`` makes the held sample and the next one to complete stale, which read literally depends on whether the sample has completed at the write, an instant that follows the grant.
     - minor
     - The sentence now states the rule that the RTL and the model implement, under which the same sample is stale whether the write finds it held or pending.
     - DPLL unit tests and ``ci_dpll_rearm`` run the rule; no test writes at the instant between the model's completion and the card's
   * - D4
     - A cell counted missing at play that arrives afterwards counts again as late, so a step in fabric delay that makes every cell late re-arms a channel after half its run length of cells.
     - minor
     - No change; P9 now states it.
     - none
   * - D5
     - P11 keeps ``h`` through Armed but did not say what a core reset or a disable leaves, and an ``h`` of 0 kept after a reset would hold a source near sequence 65,535 for up to 2,048 cells.
     - minor
     - P11 states that a core reset and a disable clear the kept ``h``, which the merge already did.
     - none
   * - D6
     - ``REARM_RUN`` 0 was not defined, and the claim that a stream is never held back at any run length fails at 1 when a read ahead is skipped or dropped.
     - minor
     - The interface states that 0 turns the re-arm and the withhold off, and the claim is limited to streams whose reads ahead are all made.
     - ``full_rate_run_one`` (run length 1, every word on its credit)
   * - D7
     - The bound behind the age rule was stated loosely: two credits of the channel's own waiting reach exactly 128 ticks, which the rule does not allow, the grant's wait includes the withhold, and the update tick against which the age is taken was not given when the card tick skips it.
     - minor
     - The specification states the bound with one waiting credit (96 ticks), the withhold in the grant's wait, and the nominal update tick as the reference.
     - DPLL unit test ``sample_age``; the simulation stop on a sample 128 ticks or older
   * - D8
     - A channel that starts or re-arms on cells whose words the framer held takes its start from the lowest of them, at its stamp plus L, and plays every later cell late by their hold. A 24.4 us stop of the framer's clock at 1.5 Gb/s, L 3,000 ticks: channel 9 at 375 Mb/s played late, dropped live cells as early and re-armed a second time.
     - serious
     - None yet. A start tick taken from the stored cells' stamps measured with the cell period (commit c30f190) was withdrawn after D9 to D11. The mend has to move the schedule after the first word too.
     - Top-level ``ci_ingress_catch_up`` and egress unit ``catch_up_start``, both known failures
   * - D9
     - The start tick rule's estimates stop at the first word. At full load the framer's catch-up after a 10.24 us stall lasts about 9.3 times the stall, so catch-up plus hold is about 96 us, and at L 5,200 ticks a 1.25 Gb/s channel still started 5 to 7 us late, or came out early against its ring and re-armed. The limit stated with the rule counted only the fabric delay of the live cell's path.
     - serious
     - Rule withdrawn (commit e8924ad).
     - review arithmetic only
   * - D10
     - Under the start tick rule, a hold on the first cell makes the window's start tick due before the window ends (155.52 Mb/s, L 5,200 ticks, every link at 20 us, a 10.24 us stall), so the channel re-arms and loses the live cells it has stored, where the old rule would have started.
     - serious
     - Rule withdrawn (commit e8924ad).
     - review arithmetic only
   * - D11
     - Under the start tick rule, the word period rounded down puts a refined start at 5 Gb/s 43 ticks late, so the first record falls on a held cell.
     - minor
     - Rule withdrawn (commit e8924ad).
     - review arithmetic only
