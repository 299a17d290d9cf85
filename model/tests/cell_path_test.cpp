#include <functional>

#include "scenario.hpp"

using namespace scenario;

namespace {

constexpr unsigned cell_words = 7;

// One channel of 1 Gb/s at seven words a cell, so a cell every 448 ns and a
// word every 6.4 ticks. A block of filler then lasts longer than the eight
// ticks of a slot check.
ModelConfig one_channel(unsigned pages) {
    ModelConfig config;
    config.latency = 6000;
    SourceConfig source;
    source.channel = 0;
    source.rate = 1e9;
    source.words = cell_words;
    source.pages = pages;
    config.sources.push_back(source);
    return config;
}

// Steps one tick at a time until done() holds after a step, for at most
// limit ns. The tick of that step is model.tick() - 1.
bool step_until(Model& model, const std::function<bool()>& done, int64_t limit) {
    const int64_t end = model.now() + limit;
    while (model.now() < end) {
        model.run_for(tick_ns);
        if (done())
            return true;
    }
    return false;
}

uint64_t last_tick(const Model& model) { return model.tick() - 1; }

std::function<bool()> in_state(const Model& model, ChannelState state) {
    return [&model, state] { return model.channel_state(0) == state; };
}

// Words of channel 0 as recorded, which start at a cell boundary as long as
// no block has been cut.
std::vector<EgressWord> channel_words(const Model& model) {
    std::vector<EgressWord> words;
    for (const EgressWord& word : model.egress())
        if (word.channel == 0)
            words.push_back(word);
    return words;
}

// Ticks of the first words of the blocks of filler.
std::vector<uint64_t> filler_starts(const std::vector<EgressWord>& words) {
    std::vector<uint64_t> starts;
    for (size_t i = 0; i < words.size(); i += cell_words)
        if (words[i].filler)
            starts.push_back(words[i].tick);
    return starts;
}

// The source stops while the channel plays, so the channel plays its
// stored cells and then filler until the run of 16 missing cells. Returns
// the tick of the step that entered Clearing, or 0.
uint64_t stop_until_clearing(Model& model) {
    model.record_egress(true);
    model.run_until(300 * us);
    CHECK(model.channel_state(0) == ChannelState::playing);
    model.stop_sources();
    if (!step_until(model, in_state(model, ChannelState::clearing), 150 * us))
        return 0;
    return last_tick(model);
}

// The fabric is held until the run of missing cells sends the channel to
// Clearing, and is released then, so the held cells reach the card while
// its ring of 256 pages is cleared over 2,048 ticks.
struct BurstClearing {
    bool cleared = false;
    ChannelCounters before;
    ChannelCounters after;
    uint64_t merged = 0;
};

BurstClearing clear_under_burst(Model& model) {
    BurstClearing result;
    model.run_until(300 * us);
    CHECK(model.channel_state(0) == ChannelState::playing);
    model.hold_fabric(1000 * us);
    if (!step_until(model, in_state(model, ChannelState::clearing), 200 * us))
        return result;
    model.hold_fabric(0);
    result.before = model.channel(0);
    const uint64_t merged = model.core().cells_merged;
    result.cleared = step_until(model, [&model] { return model.channel_state(0) != ChannelState::clearing; }, 50 * us);
    result.after = model.channel(0);
    result.merged = model.core().cells_merged - merged;
    return result;
}

}  // namespace

// Cells that reach a clearing channel are dropped and not counted.
TEST(cell_path_clearing_drops_uncounted) {
    Model model(one_channel(256));
    const BurstClearing run = clear_under_burst(model);
    check::note(text("%llu cells merged while the channel cleared, late %llu and %llu before and after",
                     static_cast<unsigned long long>(run.merged), static_cast<unsigned long long>(run.before.late),
                     static_cast<unsigned long long>(run.after.late)));
    CHECK(run.cleared);
    CHECK(run.merged >= 50);
    CHECK_EQ(run.after.late, run.before.late);
    CHECK_EQ(run.after.early, run.before.early);
    CHECK_EQ(run.after.duplicate, run.before.duplicate);
    CHECK(model.channel_state(0) == ChannelState::armed);
}

// The run cuts the block in play short, and nothing plays while the
// channel clears. The run is reached by the 16th block of filler.
TEST(cell_path_run_cuts_cell_in_play) {
    Model model(one_channel(0));
    const uint64_t cleared = stop_until_clearing(model);
    CHECK(cleared > 0);
    const std::vector<EgressWord> words = channel_words(model);
    size_t cut = 0;
    size_t after = 0;
    for (size_t i = 0; i < words.size(); ++i) {
        if (words[i].tick > cleared)
            ++after;
        else if (i + 1 == words.size() || words[i + 1].tick > cleared)
            cut = (i + 1) % cell_words;
    }
    check::note(text("Clearing entered on tick %llu with %zu words of the block in play",
                     static_cast<unsigned long long>(cleared), cut));
    CHECK(cut > 0);
    CHECK_EQ(after, 0u);
}

// A missing cell counts in the run when its slot check returns, eight
// ticks after its first word's grant, and the run of 16 clears at once.
TEST(cell_path_run_counts_missing_at_slot_check) {
    Model model(one_channel(0));
    const uint64_t cleared = stop_until_clearing(model);
    CHECK(cleared > 0);
    const std::vector<uint64_t> starts = filler_starts(channel_words(model));
    CHECK(starts.size() >= 16);
    if (starts.size() < 16)
        return;
    check::note(text("16th block of filler granted on tick %llu, Clearing entered on tick %llu",
                     static_cast<unsigned long long>(starts[15]), static_cast<unsigned long long>(cleared)));
    CHECK_EQ(cleared, starts[15] + 8);
    CHECK_EQ(model.channel(0).missing, 16u);
}

// Late cells count in the run at classification. The fabric is held
// until eight blocks of filler have been granted and then released, so the
// run is made of the missing cells whose checks have returned and the held
// cells that arrive behind the read point, until the first cell is stored.
TEST(cell_path_run_counts_late_at_classification) {
    ModelConfig config = one_channel(64);
    Model model(config);
    model.record_egress(true);
    model.run_until(300 * us);
    CHECK(model.channel_state(0) == ChannelState::playing);
    model.hold_fabric(1000 * us);
    CHECK(step_until(model, [&model] { return filler_starts(channel_words(model)).size() >= 8; }, 200 * us));
    model.hold_fabric(0);

    const uint64_t late_before = model.channel(0).late;
    std::vector<std::pair<uint64_t, uint64_t>> late_by_tick;
    const int64_t end = model.now() + 50 * us;
    bool cleared = false;
    while (!cleared && model.now() < end) {
        model.run_for(tick_ns);
        late_by_tick.push_back({last_tick(model), model.channel(0).late - late_before});
        cleared = model.channel_state(0) == ChannelState::clearing;
    }
    CHECK(cleared);

    const std::vector<uint64_t> starts = filler_starts(channel_words(model));
    uint64_t expected = 0;
    uint64_t missing_then = 0;
    uint64_t late_then = 0;
    for (const auto& [at, late] : late_by_tick) {
        uint64_t missing = 0;
        for (uint64_t start : starts)
            missing += start + 8 <= at;
        if (missing + late >= config.rearm_run) {
            expected = at;
            missing_then = missing;
            late_then = late;
            break;
        }
    }
    check::note(text("run expected on tick %llu from %llu missing and %llu late cells, Clearing entered on tick %llu",
                     static_cast<unsigned long long>(expected), static_cast<unsigned long long>(missing_then),
                     static_cast<unsigned long long>(late_then), static_cast<unsigned long long>(last_tick(model))));
    CHECK(late_then > 0);
    CHECK_EQ(last_tick(model), expected);
    CHECK(late_by_tick.size() >= 2 && late_by_tick.back().second > late_by_tick[late_by_tick.size() - 2].second);
}

// With REARM_RUN at 3, a played or stored cell resets the run. Every
// tenth cell crosses a fabric link 100 us slow, so it plays as filler and
// arrives late. While the fabric is held no cell arrives, and only the
// played cells between the missing ones reset the run.
TEST(cell_path_run_reset_by_played_and_stored_cells) {
    ModelConfig config = one_channel(64);
    config.rearm_run = 3;
    config.links[0].switch_delay = 100 * us;
    Model model(config);
    model.run_until(600 * us);
    const ChannelCounters steady = model.channel(0);
    CHECK(steady.missing >= 20);
    CHECK(steady.late >= 20);
    CHECK_EQ(steady.rearms, 0u);

    // Cells already past the fabric land in the first microseconds.
    model.hold_fabric(45 * us);
    model.run_for(5 * us);
    const ChannelCounters holding = model.channel(0);
    model.run_for(40 * us);
    const ChannelCounters held = model.channel(0);
    check::note(text("%llu missing and %llu late before the hold, %llu missing during it",
                     static_cast<unsigned long long>(steady.missing), static_cast<unsigned long long>(steady.late),
                     static_cast<unsigned long long>(held.missing - holding.missing)));
    CHECK(held.missing - holding.missing >= 5);
    CHECK_EQ(held.late, holding.late);
    CHECK_EQ(held.rearms, 0u);

    model.run_for(200 * us);
    CHECK_EQ(model.channel(0).rearms, 0u);
    CHECK(model.channel_state(0) == ChannelState::playing);
}

// Duplicates do not count in the run. A cut link re-sprays both of its
// rings, and the copies reach the card while their originals are stored.
// With REARM_RUN at 1 a single counted copy would re-arm its channel.
TEST(cell_path_duplicates_do_not_count) {
    ModelConfig config = five_gigabit();
    config.rearm_run = 1;
    config.train_time = 300 * us;
    Model model(config);
    model.run_until(500 * us);
    model.cut_link(4, 200 * us);
    model.run_until(1500 * us);
    uint64_t duplicates = 0;
    for (const SourceConfig& source : config.sources)
        duplicates += model.channel(source.channel).duplicate;
    check::note(text("%llu duplicates", static_cast<unsigned long long>(duplicates)));
    CHECK(duplicates > 0);
    expect_clean(model, config);
}

// The read point is kept through the re-arm. A pause longer than the
// ring re-arms the channel, and the sequence numbers go on after it, so
// the first cells after the pause lie behind the kept read point. They are
// dropped as late while the channel stays armed, and the cell at the kept
// read point arms it there.
TEST(cell_path_rearm_keeps_read_point) {
    ModelConfig config = one_channel(0);
    Model model(config);
    model.run_until(300 * us);
    CHECK(model.channel_state(0) == ChannelState::playing);
    model.pause_source(0, 100 * us);
    CHECK(step_until(model, in_state(model, ChannelState::clearing), 100 * us));
    CHECK(step_until(model, in_state(model, ChannelState::armed), 50 * us));
    const uint16_t kept = model.read_point(0);
    const uint64_t late_before = model.channel(0).late;

    CHECK(step_until(model, [&model] { return model.channel_state(0) != ChannelState::armed; }, 100 * us));
    const uint64_t late_armed = model.channel(0).late - late_before;
    const uint16_t window = model.read_point(0);
    const ChannelState state = model.channel_state(0);
    CHECK(step_until(model, in_state(model, ChannelState::playing), 50 * us));
    check::note(text("kept h %u, %llu cells dropped late while armed, h %u in the window and %u at the start", kept,
                     static_cast<unsigned long long>(late_armed), window, model.read_point(0)));
    CHECK(state == ChannelState::window);
    CHECK(late_armed >= 2);
    CHECK_EQ(window, kept);
    CHECK_EQ(model.read_point(0), kept);
}

// A first cell more than R ahead of the kept read point arms the
// channel at its sequence less R. The cells that reach the card while the
// channel clears are dropped, so the first cell after it is far ahead.
TEST(cell_path_rearm_far_ahead_of_kept_read_point) {
    ModelConfig config = one_channel(256);
    Model model(config);
    const BurstClearing run = clear_under_burst(model);
    CHECK(run.cleared);
    const uint16_t kept = model.read_point(0);
    CHECK(step_until(model, in_state(model, ChannelState::window), 50 * us));
    const uint16_t window = model.read_point(0);
    CHECK(step_until(model, in_state(model, ChannelState::playing), 50 * us));
    const uint16_t lowest = model.read_point(0);
    check::note(text("kept h %u, h %u in the window, lowest cell %u", kept, window, lowest));
    CHECK(static_cast<uint16_t>(lowest - kept) > config.reorder_depth);
    CHECK(static_cast<uint16_t>(window - kept) < 32768 && window != kept);
    CHECK(static_cast<uint16_t>(lowest - window) <= config.reorder_depth);
}

// An empty window does not re-arm at its timer. With R at 15 and a ring
// shrunk to one page, a re-arm by a run of early and missing cells is
// followed by an arming cell more than R ahead of the kept read point, so
// it lands R past the new read point, beyond the ring, and every later
// cell is early too. No cell is stored, and the channel waits in its window.
TEST(cell_path_empty_window_waits) {
    ModelConfig config = one_channel(20);
    config.reorder_depth = 15;
    Model model(config);
    model.run_until(300 * us);
    CHECK(model.channel_state(0) == ChannelState::playing);
    model.stage_pages(0, 1);
    CHECK(step_until(model, in_state(model, ChannelState::clearing), 300 * us));
    CHECK(step_until(model, in_state(model, ChannelState::window), 50 * us));

    const ChannelCounters armed = model.channel(0);
    const uint64_t merged = model.core().cells_merged;
    const uint64_t armed_at = last_tick(model);
    const bool left = step_until(model, [&model] { return model.channel_state(0) != ChannelState::window; },
                                   3 * static_cast<int64_t>(config.reorder_window) * tick_ns);
    const ChannelCounters after = model.channel(0);
    check::note(text("window opened on tick %llu, %s; %llu cells merged, %llu early",
                     static_cast<unsigned long long>(armed_at),
                     left ? text("left on tick %llu", static_cast<unsigned long long>(last_tick(model))).c_str()
                            : "still open three timers later",
                     static_cast<unsigned long long>(model.core().cells_merged - merged),
                     static_cast<unsigned long long>(after.early - armed.early)));
    CHECK(!left);
    CHECK(after.early - armed.early >= 100);
    CHECK_EQ(after.early - armed.early, model.core().cells_merged - merged);
    CHECK_EQ(after.cells_played, armed.cells_played);
}

// A start never uses a cell that is already due. First, with a window
// longer than L less the fabric delay, the lowest cell is due before the
// window ends, so the channel re-arms every time and plays nothing.
// Then, behind a fabric held for 100 us, the first cells reach an armed
// channel after they are due, are dropped as late and do not arm it. The
// first cells of the burst that are not yet due fall due within their
// window, so that window re-arms too, and the channel starts later on a
// cell that is not yet due.
TEST(cell_path_start_never_due) {
    ModelConfig slow_window = one_channel(0);
    slow_window.latency = 3000;
    slow_window.reorder_window = 3000;
    Model rearming(slow_window);
    rearming.record_egress(true);
    rearming.run_until(300 * us);
    check::note(text("window longer than the lead: %llu re-arms",
                     static_cast<unsigned long long>(rearming.channel(0).rearms)));
    CHECK(rearming.channel(0).rearms >= 3);
    CHECK_EQ(rearming.channel(0).cells_played, 0u);
    CHECK(channel_words(rearming).empty());

    Model held(one_channel(64));
    held.record_egress(true);
    held.hold_fabric(100 * us);
    held.run_until(100 * us);
    CHECK(held.channel_state(0) == ChannelState::armed);
    CHECK(step_until(held, in_state(held, ChannelState::window), 50 * us));
    const uint64_t late_armed = held.channel(0).late;
    CHECK(step_until(held, in_state(held, ChannelState::playing), 100 * us));
    const uint64_t started = last_tick(held);
    held.run_for(100 * us);
    const std::vector<EgressWord> words = channel_words(held);
    check::note(text("%llu cells late before the arm, %llu re-arms, start on tick %llu, first word on tick %llu",
                     static_cast<unsigned long long>(late_armed), static_cast<unsigned long long>(held.channel(0).rearms),
                     static_cast<unsigned long long>(started),
                     static_cast<unsigned long long>(words.empty() ? 0 : words.front().tick)));
    CHECK(late_armed >= 10);
    CHECK(!words.empty() && !words.front().filler && words.front().tick > started);
    CHECK(held.channel_state(0) == ChannelState::playing);
}
