#include "framer.hpp"

#include <algorithm>
#include <cmath>
#include <iterator>
#include <limits>

namespace tb {

namespace {

uint16_t word_check(int channel, uint64_t index) {
    uint64_t x = (static_cast<uint64_t>(channel) << 48) ^ index ^ 0x5A5A0000C3C3ull;
    x ^= x >> 33;
    x *= 0xFF51AFD7ED558CCDull;
    x ^= x >> 29;
    return static_cast<uint16_t>(x);
}

constexpr uint64_t index_mask = (1ull << 40) - 1;

}  // namespace

uint64_t payload_word(int channel, uint64_t index) {
    return (static_cast<uint64_t>(channel & 31) << 59) | (5ull << 56) | ((index & index_mask) << 16) |
           word_check(channel, index & index_mask);
}

bool decode_payload(uint64_t word, int& channel, uint64_t& index) {
    channel = static_cast<int>(word >> 59);
    index = (word >> 16) & index_mask;
    return ((word >> 56) & 7) == 5 && static_cast<uint16_t>(word) == word_check(channel, index);
}

// SOURCE

void FramerSource::configure(const ChannelPlans& plans) {
    plans_ = plans;
    for (int c = 0; c < channel_count; ++c) {
        increment_[c] = plans[c].used ? plans[c].rate / 64.0 / 100e6 : 0;
        // Channels start out of phase so that their first words do not all collide.
        accumulator_[c] = plans[c].used ? std::fmod(0.37 * c, 1.0) : 0;
    }
}

// A word is held when it was due as the stall began, fell due during it, or fell due while older held
// words of its channel were still waiting.
void FramerSource::set_stall(bool stalled) {
    if (stalled && !stalled_) held_ = due_;
    stalled_ = stalled;
}

bool FramerSource::next(Time edge, int& channel, uint64_t& word) {
    if (running_) {
        for (int c = 0; c < channel_count; ++c) {
            if (!plans_[c].used || paused_[c]) continue;
            accumulator_[c] += increment_[c];
            if (accumulator_[c] >= 1.0) {
                accumulator_[c] -= 1.0;
                ++due_[c];
                if (stalled_ || held_[c] > 0) ++held_[c];
            }
        }
    }
    if (stalled_) return false;
    for (int i = 0; i < channel_count; ++i) {
        int c = (round_robin_ + i) % channel_count;
        if (due_[c] == 0) continue;
        --due_[c];
        bool held = held_[c] > 0;
        if (held) --held_[c];
        round_robin_ = (c + 1) % channel_count;
        channel = c;
        word = payload_word(c, sent[c]);
        if (on_word) on_word(c, sent[c], edge, held);
        ++sent[c];
        return true;
    }
    return false;
}

// CHECKER

void EgressChecker::configure(const ChannelPlans& plans, Time latency, Time tolerance) {
    plans_ = plans;
    latency_ = latency;
    tolerance_ = tolerance;
    for (int c = 0; c < channel_count; ++c)
        if (plans_[c].used) start_epoch(c, 0, 0);
}

void EgressChecker::start_epoch(int channel, uint64_t first, Time egress_from) {
    Channel& state = channels_[channel];
    Epoch epoch;
    epoch.board = std::make_unique<sar::Scoreboard>(channel_count);
    epoch.board->set_words(channel, static_cast<unsigned>(plans_[channel].words));
    epoch.first = first;
    epoch.egress_from = egress_from;
    for (uint64_t i = first; i < state.history.size(); ++i)
        epoch.board->ingress(channel, payload_word(channel, i), state.history[i]);
    state.epochs.push_back(std::move(epoch));
}

void EgressChecker::hold(int channel, Time pause_from) {
    constexpr Time open = std::numeric_limits<Time>::max();
    channels_[channel].resyncs.push_back({open, open, pause_from});
}

void EgressChecker::resync(int channel, Time pause_from, Time ingress_after, Time egress_from) {
    auto& resyncs = channels_[channel].resyncs;
    auto held = std::find_if(resyncs.begin(), resyncs.end(),
                             [](const Resync& r) { return r.egress_from == std::numeric_limits<Time>::max(); });
    if (held != resyncs.end()) {
        held->ingress_after = ingress_after;
        held->egress_from = egress_from;
        held->pause_from = std::min(held->pause_from, pause_from);
    } else {
        resyncs.push_back({ingress_after, egress_from, pause_from});
    }
    std::sort(resyncs.begin(), resyncs.end(),
              [](const Resync& a, const Resync& b) { return a.pause_from < b.pause_from; });
}

void EgressChecker::feed_model(int channel, uint64_t word, Time when) {
    Channel& state = channels_[channel];
    while (!state.resyncs.empty() && when >= state.resyncs.front().egress_from) {
        Resync resync = state.resyncs.front();
        state.resyncs.pop_front();
        if (!state.resyncs.empty() && state.resyncs.front().pause_from <= resync.egress_from) continue;
        auto begin = std::lower_bound(state.history.begin(), state.history.end(), resync.ingress_after);
        uint64_t index = static_cast<uint64_t>(begin - state.history.begin());
        auto boundary = state.boundaries.lower_bound(index);
        if (boundary == state.boundaries.end()) {
            report().fail("channel " + std::to_string(channel) + ": no cell from the card starts after " +
                          format_time(resync.ingress_after) + ", so the scoreboard cannot restart");
            continue;
        }
        start_epoch(channel, *boundary, resync.egress_from);
    }
    if (!state.resyncs.empty() && when >= state.resyncs.front().pause_from) return;

    Epoch& epoch = state.epochs.back();
    if (!epoch.started) {
        int word_channel;
        uint64_t index;
        bool starts = decode_payload(word, word_channel, index) && index >= epoch.first &&
                      state.boundaries.count(index);
        if (epoch.first > 0 && !starts) return;
        epoch.started = true;
    }
    epoch.board->egress(channel, word, when);
}

void EgressChecker::ingress(int channel, uint64_t index, Time when, bool held) {
    Channel& state = channels_[channel];
    if (index != state.history.size()) report().fail("checker: ingress index out of step");
    state.history.push_back(when);
    state.held.push_back(held);
    state.sent = index + 1;
    uint64_t word = payload_word(channel, index);
    for (Epoch& epoch : state.epochs)
        if (index >= epoch.first) epoch.board->ingress(channel, word, when);
}

Time EgressChecker::ingress_time(Channel& channel, uint64_t index) const {
    return index < channel.history.size() ? channel.history[index] : -1;
}

void EgressChecker::record_gap(int channel, uint64_t first, uint64_t count, Time seen) {
    Channel& state = channels_[channel];
    Gap gap{channel, first, count, ingress_time(state, first), ingress_time(state, first + count - 1), seen};
    state.gaps.push_back(gap);
    summary_[channel].lost += count;
}

void EgressChecker::egress(Time when, int channel, uint64_t word) {
    ++checked_;
    Channel& state = channels_[channel];
    if (!plans_[channel].used) {
        if (++word_failures_ <= 10)
            report().fail("egress word on channel " + std::to_string(channel) + ", which carries no traffic, at " +
                          format_time(when));
        return;
    }
    feed_model(channel, word, when);
    if (word == 0) {
        state.fillers.push_back(when);
        state.filler_index.push_back(state.expected + state.filler_run++);
        ++summary_[channel].fillers;
        return;
    }
    state.filler_run = 0;
    int word_channel;
    uint64_t index;
    if (!decode_payload(word, word_channel, index) || word_channel != channel) {
        if (++word_failures_ <= 10)
            report().fail("corrupt word " + hex(word, 16) + " on channel " + std::to_string(channel) + " at " +
                          format_time(when) + ", expected index " + std::to_string(state.expected));
        return;
    }
    if (index >= state.sent) {
        if (++word_failures_ <= 10)
            report().fail("channel " + std::to_string(channel) + " played word " + std::to_string(index) +
                          " before it was sent, at " + format_time(when));
        return;
    }
    if (index < state.expected) {
        if (++word_failures_ <= 10)
            report().fail("channel " + std::to_string(channel) + " played word " + std::to_string(index) +
                          " out of order or twice at " + format_time(when) + ", expected " +
                          std::to_string(state.expected));
        return;
    }
    if (index > state.expected) record_gap(channel, state.expected, index - state.expected, when);

    Time sent_at = ingress_time(state, index);
    state.samples.push_back({when, when - sent_at, index});
    ++summary_[channel].words;
    state.expected = index + 1;
}

// A word is excused with every word of its cell, because a cell that the framer held in part leaves the
// card as late as its last word.
bool EgressChecker::excused(int channel, uint64_t index) const {
    const Channel& state = channels_[channel];
    if (index >= state.history.size()) return false;
    uint64_t first = index;
    uint64_t last = index;
    auto boundary = state.boundaries.upper_bound(index);
    if (boundary != state.boundaries.begin() && *std::prev(boundary) + plans_[channel].words > index) {
        first = *std::prev(boundary);
        last = std::min<uint64_t>(first + plans_[channel].words, state.history.size()) - 1;
    }
    for (uint64_t i = first; i <= last; ++i) {
        if (state.held[i]) return true;
        for (const Window& window : excused_windows_)
            if (window.covers(channel, state.history[i])) return true;
    }
    return false;
}

bool EgressChecker::loss_allowed(const Gap& gap, uint64_t& outside) const {
    // A gap is allowed when every missing word was sent inside one allowed window, or on a strict channel
    // when every missing word is excused.
    for (const Window& window : loss_windows_) {
        if (window.covers(gap.channel, gap.ingress_first) && window.covers(gap.channel, gap.ingress_last)) return true;
    }
    outside = gap.count;
    if (!channels_[gap.channel].strict) return false;
    outside = 0;
    for (uint64_t i = gap.first; i < gap.first + gap.count; ++i)
        if (!excused(gap.channel, i)) ++outside;
    return outside == 0;
}

void EgressChecker::finish(Time traffic_end, Time drain_end) {
    (void)drain_end;
    for (int c = 0; c < channel_count; ++c) {
        if (!plans_[c].used) continue;
        Channel& state = channels_[c];

        // Words owed at the end are those of every cell that left the card with its first word sent
        // before traffic ended, and every word sent so long before the end that its cell must have
        // been played, whether the card sent the cell or not.
        uint64_t owed = 0;
        for (auto b = state.boundaries.rbegin(); b != state.boundaries.rend(); ++b) {
            if (ingress_time(state, *b) < traffic_end) {
                owed = *b + static_cast<uint64_t>(plans_[c].words);
                break;
            }
        }
        Time fill = static_cast<Time>(plans_[c].word_period() * plans_[c].words);
        Time played_before = traffic_end - latency_ - fill - 50 * us;
        uint64_t by_time = 0;
        while (by_time < state.sent && ingress_time(state, by_time) < played_before) ++by_time;
        owed = std::min(std::max(owed, by_time), state.sent);
        if (owed > state.expected) record_gap(c, state.expected, owed - state.expected, drain_end);

        uint64_t unexplained = 0;
        int reported = 0;
        for (const Gap& gap : state.gaps) {
            uint64_t outside = 0;
            if (loss_allowed(gap, outside)) continue;
            unexplained += outside;
            if (++reported <= 3)
                report().fail("channel " + std::to_string(c) + " lost " + std::to_string(gap.count) +
                              " words from index " + std::to_string(gap.first) + " (sent " +
                              format_time(gap.ingress_first) + " to " + format_time(gap.ingress_last) +
                              (outside < gap.count ? ", " + std::to_string(outside) + " of them not excused" : "") +
                              "), noticed at " + format_time(gap.seen));
        }
        if (reported > 3)
            report().fail("channel " + std::to_string(c) + " lost " + std::to_string(unexplained) + " words in " +
                          std::to_string(reported) + " gaps outside any allowed window");

        int filler_outside = 0;
        Time first_outside = 0;
        // On a strict channel a filler word may stand in for a word that the framer held.
        for (size_t i = 0; i < state.fillers.size(); ++i) {
            Time when = state.fillers[i];
            bool allowed = state.strict && excused(c, state.filler_index[i]);
            for (const Window& window : filler_windows_) allowed = allowed || window.covers(c, when);
            if (!allowed && filler_outside++ == 0) first_outside = when;
        }
        if (filler_outside)
            report().fail("channel " + std::to_string(c) + " played " + std::to_string(filler_outside) +
                          " filler words outside any allowed window, the first at " + format_time(first_outside));

        // latency
        ChannelSummary& summary = summary_[c];
        double low = std::numeric_limits<double>::max(), high = -low, total = 0;
        uint64_t count = 0;
        for (const Sample& sample : state.samples) {
            bool excluded = state.strict && excused(c, sample.index);
            for (const Window& window : latency_windows_) excluded = excluded || window.covers(c, sample.when);
            if (excluded) continue;
            double value = static_cast<double>(sample.latency);
            low = std::min(low, value);
            high = std::max(high, value);
            total += value;
            ++count;
        }
        summary.samples = count;
        if (count) {
            summary.latency_min = low;
            summary.latency_max = high;
            summary.latency_mean = total / count;
        }
    }

    // the reference model's scoreboard
    for (int c = 0; c < channel_count; ++c) {
        if (!plans_[c].used) continue;
        for (size_t e = 0; e < channels_[c].epochs.size(); ++e) {
            const sar::Scoreboard& board = *channels_[c].epochs[e].board;
            const sar::ScoreboardChannel& result = board.channel(c);
            model_lost_[c] += result.cells_lost;
            model_filler_[c] += result.filler_words;
            model_played_[c] += result.cells_played;
            if (board.errors()) {
                std::string text = "scoreboard of channel " + std::to_string(c) + " from word " +
                                   std::to_string(channels_[c].epochs[e].first) + ": " + std::to_string(board.errors()) +
                                   " errors";
                for (size_t m = 0; m < board.messages().size() && m < 3; ++m) text += "; " + board.messages()[m];
                report().fail(text);
            }
        }
        if (model_lost_[c] && summary_[c].lost == 0)
            report().fail("scoreboard of channel " + std::to_string(c) + " counts " + std::to_string(model_lost_[c]) +
                          " lost cells where the word check saw none");
        if (model_filler_[c] > summary_[c].fillers)
            report().fail("scoreboard of channel " + std::to_string(c) + " counts " + std::to_string(model_filler_[c]) +
                          " filler words where the word check saw " + std::to_string(summary_[c].fillers));
    }

    // constant in each channel and equal across channels
    double lowest = std::numeric_limits<double>::max(), highest = -lowest;
    int lowest_channel = -1, highest_channel = -1;
    for (int c = 0; c < channel_count; ++c) {
        const ChannelSummary& summary = summary_[c];
        if (!plans_[c].used) continue;
        if (summary.samples == 0) {
            report().fail("channel " + std::to_string(c) + " has no latency sample outside the excluded windows");
            continue;
        }
        double spread = summary.latency_max - summary.latency_min;
        if (spread > static_cast<double>(tolerance_))
            report().fail("channel " + std::to_string(c) + " latency varies by " + format_time(static_cast<Time>(spread)) +
                          " (" + format_time(static_cast<Time>(summary.latency_min)) + " to " +
                          format_time(static_cast<Time>(summary.latency_max)) + "), more than " +
                          format_time(tolerance_));
        double offset = summary.latency_mean;
        if (offset < lowest) {
            lowest = offset;
            lowest_channel = c;
        }
        if (offset > highest) {
            highest = offset;
            highest_channel = c;
        }
        if (summary.latency_min < static_cast<double>(latency_) - static_cast<double>(tolerance_))
            report().fail("channel " + std::to_string(c) + " played a word " +
                          format_time(static_cast<Time>(summary.latency_min)) + " after it was sent, less than L");
    }
    if (lowest_channel >= 0 && highest - lowest > static_cast<double>(tolerance_))
        report().fail("latency differs across channels by " + format_time(static_cast<Time>(highest - lowest)) +
                      " (channel " + std::to_string(lowest_channel) + " against channel " +
                      std::to_string(highest_channel) + ")");
}

}  // namespace tb
