#include "scenario.hpp"

using namespace scenario;

namespace {

// 1 Gb/s is 0.15625 words a tick, so B = 5 x 2^43 and u = floor(2^13 / 5)
constexpr uint64_t gigabit_increment = 5ull << 43;
constexpr uint32_t gigabit_cell_period = 11466;   // 7 x 1,638

// The lowest cell of the window at offset 2 and due 20,000, so E0 = 5,097,068
ChannelStart window_from_lowest() {
    ChannelStart start(gigabit_cell_period);
    start.window_cell(20000, 2);
    return start;
}

// A window whose least estimate 4,841,044 comes from a live cell at offset 30,
// due 20,254, and gives T = (5,120,000 - 256,024) >> 8 = 18,999
ChannelStart start_after_hold() {
    ChannelStart start = window_from_lowest();
    start.window_cell(20254, 30);
    start.start(20000, 2);
    return start;
}

// One channel at L = 60 us from the first tick
ModelConfig one_channel(double rate, uint32_t window) {
    ModelConfig config;
    config.latency = 6000;
    config.reorder_window = window;
    config.keep_samples = true;
    SourceConfig source;
    source.channel = 0;
    source.rate = rate;
    config.sources.push_back(source);
    return config;
}

struct StallRun {
    ChannelStart start;
    uint32_t first_start = 0;    // T at the end of the window
    uint64_t first_word = 0;
};

// The framer stalls from the first tick, so the first cells are stamped late by
// up to the stall.
StallRun run_with_stall(Model& model, int64_t stall) {
    StallRun run;
    model.stall_framer(stall);
    model.record_egress(true);
    while (model.now() < 400 * us) {
        const bool window = model.channel_state(0) != ChannelState::playing;
        model.run_for(tick_ns);
        if (window && model.channel_state(0) == ChannelState::playing)
            run.first_start = model.start(0).tick();
    }
    run.start = model.start(0);
    if (!model.egress().empty())
        run.first_word = model.egress().front().tick;
    return run;
}

}  // namespace

TEST(start_word_and_cell_period_by_hand) {
    CHECK_EQ(word_period(0), 16777215u);
    CHECK_EQ(word_period(1ull << 32), 16777215u);        // 2^24 saturates
    CHECK_EQ(word_period((1ull << 32) + (1ull << 24)), 16711935u);
    CHECK_EQ(word_period(1ull << 36), 1048576u);
    CHECK_EQ(word_period(gigabit_increment), 1638u);
    CHECK_EQ(word_period((1ull << 48) - 1), 256u);
    CHECK_EQ(cell_period(1638, 7), gigabit_cell_period);
    CHECK_EQ(cell_period(16777215, 7), 117440505u);      // the widest, 27 bits
}

TEST(start_estimate_by_hand) {
    CHECK_EQ(start_estimate(10000, 3, gigabit_cell_period), 2525602u);
    CHECK_EQ(start_estimate(10, 5, gigabit_cell_period), estimate_modulus - 54770);
    CHECK_EQ(start_estimate(0xFFFFFFFFu, 0, gigabit_cell_period), 0xFFFFFFFF00ull);

    // Signed differences modulo 2^40
    CHECK(estimate_below(5, 6));
    CHECK(!estimate_below(6, 5));
    CHECK(!estimate_below(6, 6));
    CHECK(estimate_below(estimate_mask, 0));
    CHECK(!estimate_below(0, estimate_mask));
}

// Estimates within 32 ticks of E0 leave the start at D. The least here is
// 5,096,974 from offset 5 and due 20,134, 94 units below E0.
TEST(start_without_hold) {
    ChannelStart start = window_from_lowest();
    start.window_cell(20045, 3);
    start.window_cell(20134, 5);
    CHECK_EQ(start.least(), 5096974u);
    CHECK_EQ(start.least_due(), 20134u);
    start.start(20000, 2);
    CHECK(!start.held());
    CHECK_EQ(start.tick(), 20000u);
    CHECK_EQ(start.anchor(), 20000u);
}

TEST(start_with_hold) {
    ChannelStart start = start_after_hold();
    CHECK_EQ(start.least(), 4841044u);
    CHECK(start.held());
    CHECK_EQ(start.tick(), 18999u);
    CHECK_EQ(start.anchor(), 20254u);

    // A later cell whose estimate is not below the least one changes nothing,
    // and offset 158 due 25,987 gives exactly 4,841,044
    ChannelStart later = window_from_lowest();
    later.window_cell(20254, 30);
    later.window_cell(20300, 31);
    later.window_cell(25987, 158);
    CHECK_EQ(later.least(), 4841044u);
    CHECK_EQ(later.least_due(), 20254u);
}

// Exactly 32 ticks below E0 (offset 130, due 25,701) is not beyond the margin,
// and 32 ticks and 2 units (offset 111, due 24,850) gives
// T = (5,120,000 - 8,194) >> 8 = 19,967.
TEST(start_hold_at_the_margin) {
    ChannelStart start = window_from_lowest();
    start.window_cell(25701, 130);
    CHECK_EQ(start.least(), 5097068u - 8192);
    start.start(20000, 2);
    CHECK(!start.held());
    CHECK_EQ(start.tick(), 20000u);

    start = window_from_lowest();
    start.window_cell(24850, 111);
    CHECK_EQ(start.least(), 5097068u - 8194);
    start.start(20000, 2);
    CHECK(start.held());
    CHECK_EQ(start.tick(), 19967u);
    CHECK_EQ(start.anchor(), 24850u);
}

// D = 200 at offset 0 and a live cell at offset 10 due 300: Emin = 2^40 - 37,860
// and T = (2^40 - 37,860) >> 8 = 2^32 - 148, a start across the wrap of the tick.
TEST(start_tick_wraps) {
    ChannelStart start(gigabit_cell_period);
    start.window_cell(200, 0);
    start.window_cell(300, 10);
    CHECK_EQ(start.least(), estimate_modulus - 37860);
    start.start(200, 0);
    CHECK(start.held());
    CHECK_EQ(start.tick(), 4294967148u);
    CHECK_EQ(start.anchor(), 300u);
}

// From T = 18,999 the bound is 18,999 x 256 - 8,192 = 4,855,552. A cell at
// offset 40 due 20,700 gives 4,840,560, so T = 18,908 and A = 20,700. From
// there a cell at offset 128 due 24,609 gives exactly the new bound 4,832,256.
TEST(start_moves_before_first_word) {
    ChannelStart start = start_after_hold();
    CHECK(start.playing_cell(20700, 40, 18000));
    CHECK_EQ(start.tick(), 18908u);
    CHECK_EQ(start.anchor(), 20700u);
    CHECK_EQ(start.moves(), 1u);

    CHECK(!start.playing_cell(24609, 128, 18000));
    CHECK_EQ(start.tick(), 18908u);
    CHECK_EQ(start.anchor(), 20700u);

    // The lowest cell itself, now at offset 0, estimates D and leaves T alone
    CHECK(!start.playing_cell(20000, 0, 18000));
    CHECK_EQ(start.moves(), 1u);
}

// The move to 18,908 needs its commit at least 16 ticks before it
TEST(start_move_refused_within_16_ticks) {
    ChannelStart start = start_after_hold();
    CHECK(!start.playing_cell(20700, 40, 18893));
    CHECK_EQ(start.tick(), 18999u);
    CHECK_EQ(start.anchor(), 20254u);
    CHECK_EQ(start.moves(), 0u);

    CHECK(start.playing_cell(20700, 40, 18892));
    CHECK_EQ(start.tick(), 18908u);
}

// I = ceil(2^48 / 3) gives credits at 1000 + 3k with residue 2k, and with
// W = 2 a cell start at every even k.
TEST(start_first_record_at_anchor) {
    struct Case {
        uint32_t anchor;
        uint32_t tick;
        uint16_t sequence;
        uint64_t residue;
    };
    const Case cases[] = {{1000, 1000, 7, 0}, {1010, 1012, 9, 8}, {1012, 1012, 9, 8}, {1013, 1018, 10, 12}};
    for (const Case& expected : cases) {
        ChannelNco nco(93824992236886ull, 2, 100);
        nco.start(1000, 7, expected.anchor);
        unsigned records = 0;
        for (int i = 0; i < 30; ++i) {
            // an apply tick before the anchor leaves the record pending
            PhaseSample taken;
            CHECK(!nco.read_sample(taken));
            records += nco.step().recorded ? 1 : 0;
        }
        CHECK_EQ(records, 1u);
        CHECK_EQ(nco.sample().tick, expected.tick);
        CHECK_EQ(nco.sample().sequence, expected.sequence);
        CHECK_EQ(nco.sample().residue, expected.residue);
    }
}

// A 10 us stall holds the first cells of a 1 Gb/s channel by up to 10 us. The
// start takes the schedule of the live cells in the window, so the channel
// starts on the tick that it takes without the stall, and its first sample is
// of a live cell.
TEST(start_after_framer_stall) {
    const ModelConfig config = one_channel(1e9, 2000);
    Model steady(config);
    const StallRun reference = run_with_stall(steady, 0);
    Model model(config);
    const StallRun run = run_with_stall(model, 10 * us);
    check::note(text("start tick %u without the stall, %u with it, anchor %u, first word on tick %llu",
                     reference.start.tick(), run.start.tick(), run.start.anchor(),
                     static_cast<unsigned long long>(run.first_word)));

    CHECK(!reference.start.held());
    CHECK(run.start.held());
    CHECK_EQ(run.start.moves(), 0u);
    CHECK_EQ(run.start.tick(), reference.start.tick());
    CHECK_EQ(run.first_word, uint64_t{run.start.tick()});
    CHECK(static_cast<int32_t>(run.start.anchor() - run.start.tick()) > 0);
    expect_clean(model, config);

    const std::vector<PhaseSample>& samples = model.samples(0);
    CHECK(!samples.empty());
    if (!samples.empty()) {
        check::note(text("first sample of cell %u on tick %u, e %d", samples.front().sequence, samples.front().tick,
                         samples.front().error));
        CHECK(static_cast<int32_t>(samples.front().tick - run.start.anchor()) >= 0);
        CHECK(samples.front().error >= -1 && samples.front().error <= 1);
    }
}

// A 12 us stall of a 4 Gb/s channel leaves a backlog that drains for longer
// than a window of 10 us. Every cell of the window is held, and the cells that
// follow, held less and less, move the start before the first word. The start
// is never earlier than without the stall.
TEST(start_moves_through_long_backlog) {
    const ModelConfig config = one_channel(4e9, 1000);
    Model steady(config);
    const StallRun reference = run_with_stall(steady, 0);
    Model model(config);
    const StallRun run = run_with_stall(model, 12 * us);
    check::note(text("start tick %u without the stall, %u at the end of the window, %u after %u moves, anchor %u",
                     reference.start.tick(), run.first_start, run.start.tick(), run.start.moves(),
                     run.start.anchor()));

    CHECK(run.start.moves() > 0);
    CHECK(static_cast<int32_t>(run.first_start - run.start.tick()) > 32);
    CHECK(static_cast<int32_t>(run.start.tick() - reference.start.tick()) >= 0);
    CHECK_EQ(run.first_word, uint64_t{run.start.tick()});
    expect_clean(model, config);
}

// A 40 us stall puts the start tick of the first window, taken from its live
// cells, before the window's end, while the lowest cell is due after it. The
// channel re-arms from Window and then starts from live cells alone.
TEST(start_due_at_window_end_rearms) {
    const ModelConfig config = one_channel(1e9, 2000);
    Model model(config);
    model.stall_framer(40 * us);
    ChannelState left = ChannelState::window;
    while (model.now() < 400 * us) {
        const bool window = model.channel_state(0) == ChannelState::window;
        model.run_for(tick_ns);
        if (window && model.channel_state(0) != ChannelState::window)
            left = model.channel_state(0);
        if (left != ChannelState::window)
            break;
    }
    model.run_until(400 * us);
    check::note(text("start tick %u, anchor %u, %llu cells skipped before the first played",
                     model.start(0).tick(), model.start(0).anchor(),
                     static_cast<unsigned long long>(model.scoreboard().channel(0).cells_skipped_at_start)));

    CHECK(left == ChannelState::clearing);
    CHECK_EQ(model.channel(0).rearms, 1u);
    CHECK(model.channel_state(0) == ChannelState::playing);
    CHECK(!model.start(0).held());
    CHECK_EQ(model.channel(0).late, 0u);
    CHECK_EQ(model.channel(0).missing, 0u);
    CHECK_EQ(model.scoreboard().errors(), 0u);
    CHECK_EQ(model.scoreboard().channel(0).cells_lost, 0u);
    CHECK_EQ(model.scoreboard().channel(0).filler_cells, 0u);
}
