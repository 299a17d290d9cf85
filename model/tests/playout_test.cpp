#include <cmath>

#include "scenario.hpp"
#include "sar/pages.hpp"

using namespace scenario;

namespace {

// Scheduler wait, ingress bus wait and the 10 ns quantization of stamps and
// credits, for four channels, and a word period of at most 85 ns.
constexpr int64_t latency_spread = 100 * ps_per_ns;

void expect_equal_latency(Model& model, const ModelConfig& config) {
    double low = 1e30, high = -1e30;
    for (const SourceConfig& source : config.sources) {
        const LatencyStats& latency = model.scoreboard().channel(source.channel).latency;
        CHECK(latency.count > 0);
        CHECK(latency.span() <= latency_spread);
        low = std::min(low, latency.mean());
        high = std::max(high, latency.mean());
    }
    check::note(text("mean latency from %.1f to %.1f ns", low / ps_per_ns, high / ps_per_ns));
    CHECK(high - low <= static_cast<double>(latency_spread));
}

}  // namespace

TEST(playout_latency_through_loss_and_retrain) {
    ModelConfig config = five_gigabit();
    config.train_time = 300 * us;
    config.keep_samples = true;
    Model model(config);
    model.run_until(600 * us);
    model.cut_link(2, 100 * us);
    model.run_until(1200 * us);
    model.retrain_link(7);
    model.run_until(2000 * us);

    CHECK(model.link_up(2));
    CHECK(model.link_up(7));
    CHECK_EQ(model.card_link(2).retrains, 1u);
    CHECK_EQ(model.card_link(7).retrains, 1u);
    CHECK(model.core().respray_cells > 0);
    note_latency(model, config);
    expect_clean(model, config);
    expect_equal_latency(model, config);

    // The phase samples stay within the same few ticks throughout
    for (const SourceConfig& source : config.sources) {
        const std::vector<PhaseSample>& samples = model.samples(source.channel);
        CHECK(samples.size() > 100);
        int low = 1 << 20, high = -(1 << 20);
        for (const PhaseSample& sample : samples) {
            low = std::min(low, static_cast<int>(sample.error));
            high = std::max(high, static_cast<int>(sample.error));
        }
        CHECK(high - low <= 10);
    }
    expect_drained(model);
}

// A 2.048 Mb/s channel at four words beside a 2.5 Gb/s channel, at the least
// latency that the four-word fill time allows.
TEST(playout_slow_channel_at_least_latency) {
    ModelConfig config;
    const double fill = fill_time(2.048e6, 4);
    const double least = fill + 49.5e-6;
    config.latency = static_cast<uint32_t>(std::ceil(least * 1e8));
    SourceConfig fast;
    fast.channel = 0;
    fast.rate = 2.5e9;
    fast.ppm = 30;
    config.sources.push_back(fast);
    SourceConfig slow;
    slow.channel = 9;
    slow.rate = 2.048e6;
    slow.ppm = -45;
    slow.words = 4;
    config.sources.push_back(slow);
    for (int l = 0; l < link_count; ++l)
        config.links[static_cast<size_t>(l)].switch_delay = 1000 + 700 * l;

    Model model(config);
    model.run_until(3000 * us);
    check::note(text("L = %u ticks, slow channel played %llu cells", config.latency,
                     static_cast<unsigned long long>(model.channel(9).cells_played)));
    CHECK(model.channel(9).cells_played >= 15);
    note_latency(model, config);
    expect_clean(model, config);
    expect_equal_latency(model, config);
}

// A pause of 100 us against a ring of 61 us: the channel plays filler, re-arms
// after 16 missing cells and comes back at the same latency. After the pause
// the source sends the sequence numbers that were played as filler. The cell
// left open across the pause carries a stale stamp, and it and the 14 after it
// lie behind the read point kept through the re-arm, so all 15 are dropped as
// late and the channel starts again at the cell where the run was reached.
TEST(playout_source_pause_rearms) {
    ModelConfig config;
    config.latency = 6000;
    SourceConfig paused;
    paused.channel = 3;
    paused.rate = 1e9;
    config.sources.push_back(paused);
    SourceConfig steady;
    steady.channel = 4;
    steady.rate = 0.5e9;
    steady.ppm = 10;
    config.sources.push_back(steady);

    Model model(config);
    const unsigned ring = model.ring_pages(3) * 8;
    check::note(text("ring of %u slots spans %.1f us", ring, ring * 448.0 / 1e9 * 1e6));
    model.run_until(500 * us);
    model.pause_source(3, 100 * us);
    model.run_until(1500 * us);

    const ScoreboardChannel& report = model.scoreboard().channel(3);
    CHECK_EQ(model.channel(3).rearms, 1u);
    CHECK_EQ(model.channel(3).missing, 16u);
    CHECK_EQ(report.filler_cells, 16u);
    CHECK_EQ(model.channel(3).late, 15u);
    CHECK_EQ(report.cells_lost, model.channel(3).late);
    CHECK_EQ(report.mismatches, 0u);
    CHECK(model.channel_state(3) == ChannelState::playing);
    CHECK(report.cell_latency.span() <= latency_spread);
    check::note(text("cell latency %lld to %lld ns", static_cast<long long>(report.cell_latency.min / ps_per_ns),
                     static_cast<long long>(report.cell_latency.max / ps_per_ns)));

    const ScoreboardChannel& other = model.scoreboard().channel(4);
    CHECK_EQ(other.filler_cells, 0u);
    CHECK_EQ(other.cells_lost, 0u);
    CHECK_EQ(model.channel(4).rearms, 0u);
    CHECK(other.latency.span() <= latency_spread);
}

namespace {

ModelConfig out_of_order_start(unsigned depth) {
    ModelConfig config;
    config.latency = 6000;
    config.reorder_depth = depth;
    SourceConfig source;
    source.channel = 0;
    source.rate = 1e9;
    config.sources.push_back(source);
    for (int l = 0; l < link_count; ++l)
        config.links[static_cast<size_t>(l)].switch_delay = l == 0 ? 12000 : 1000;
    return config;
}

}  // namespace

// Cell 0 goes out on link 0, which is 11 us slower than the others, so cell 1
// reaches the merge first.
TEST(playout_out_of_order_start) {
    const ModelConfig config = out_of_order_start(4);
    Model model(config);
    model.run_until(500 * us);
    expect_clean(model, config);
    CHECK_EQ(model.scoreboard().channel(0).cells_skipped_at_start, 0u);
}

// Without a reorder depth the same start drops cell 0 as late
TEST(playout_out_of_order_start_without_depth) {
    Model model(out_of_order_start(0));
    model.run_until(500 * us);
    CHECK_EQ(model.channel(0).late, 1u);
    CHECK_EQ(model.scoreboard().channel(0).cells_skipped_at_start, 1u);
    CHECK_EQ(model.scoreboard().channel(0).cells_lost, 0u);
}

TEST(playout_buffer_secded) {
    ModelConfig config;
    config.latency = 6000;
    SourceConfig source;
    source.channel = 5;
    source.rate = 1e9;
    config.sources.push_back(source);
    Model model(config);
    model.run_until(200 * us);

    const uint16_t head = model.read_point(5);
    CHECK(model.inject_buffer_error(5, static_cast<uint16_t>(head + 20), 3, uint64_t{1} << 17));
    CHECK(model.inject_buffer_error(5, static_cast<uint16_t>(head + 30), 6, 0x81));
    model.run_until(400 * us);

    CHECK_EQ(model.core().ecc_corrected, 1u);
    CHECK_EQ(model.core().ecc_uncorrected, 1u);
    // The word with two bad bits is played as read, and the scoreboard sees it
    CHECK_EQ(model.scoreboard().channel(5).mismatches, 1u);
    CHECK_EQ(model.scoreboard().channel(5).cells_lost, 0u);
}

TEST(playout_ring_resize_in_traffic) {
    ModelConfig config = five_gigabit();
    Model model(config);
    const unsigned before = model.ring_pages(1);
    model.run_until(500 * us);
    model.stage_pages(1, before + 8);
    model.run_until(1500 * us);
    CHECK_EQ(model.ring_pages(1), before + 8);
    expect_clean(model, config);
    expect_equal_latency(model, config);
}

// Thirty-two equal channels, whose words and credits collide on the ingress
// bus and in the scheduler. Each can wait up to 31 cycles in both.
TEST(playout_thirty_two_channels) {
    ModelConfig config;
    for (int c = 0; c < channel_count; ++c) {
        SourceConfig source;
        source.channel = c;
        source.rate = 156.25e6;
        source.ppm = -50 + 100.0 * c / 31;
        config.sources.push_back(source);
    }
    Model model(config);
    model.run_until(1000 * us);
    expect_clean(model, config);
    int64_t widest = 0;
    for (int c = 0; c < channel_count; ++c)
        widest = std::max(widest, model.scoreboard().channel(c).latency.span());
    check::note(text("widest latency spread %lld ns", static_cast<long long>(widest / ps_per_ns)));
    CHECK(widest <= 650 * ps_per_ns);
}

// A ring of 16 slots at 12 us of latency: cells that come more than 16 ahead
// of the read point are early and dropped, and no cell is played in the
// place of another.
TEST(playout_small_ring_drops_early) {
    ModelConfig config;
    config.latency = 1200;
    config.reorder_window = 500;
    SourceConfig source;
    source.channel = 1;
    source.rate = 1e9;
    source.pages = 2;
    config.sources.push_back(source);
    for (int l = 0; l < link_count; ++l)
        config.links[static_cast<size_t>(l)].switch_delay = 1000 + 700 * l;
    Model model(config);
    model.run_until(1000 * us);
    const ScoreboardChannel& report = model.scoreboard().channel(1);
    check::note(text("early %llu, missing %llu, re-armed %llu times", static_cast<unsigned long long>(model.channel(1).early),
                     static_cast<unsigned long long>(model.channel(1).missing),
                     static_cast<unsigned long long>(model.channel(1).rearms)));
    CHECK(model.channel(1).early > 0);
    CHECK(report.cells_played > 0);
    CHECK_EQ(report.mismatches, 0u);
    CHECK_EQ(model.scoreboard().errors(), 0u);
}

TEST(ingress_pool_full_drops_words) {
    ModelConfig config;
    config.link_enable = 0;
    SourceConfig source;
    source.channel = 2;
    source.rate = 1e9;
    config.sources.push_back(source);
    SourceConfig disabled;
    disabled.channel = 7;
    disabled.rate = 0.1e9;
    disabled.ingress_enable = false;
    config.sources.push_back(disabled);
    Model model(config);
    model.run_until(100 * us);
    CHECK_EQ(model.cells_made(), 128u);
    CHECK(model.core().pool_drops > 0);
    CHECK_EQ(model.core().cells_sprayed, 0u);
    CHECK(model.channel(7).word_drops > 0);
}
