#pragma once

#include "common.hpp"

#include <sar/scoreboard.hpp>

#include <array>
#include <deque>
#include <functional>
#include <memory>
#include <set>
#include <vector>

namespace tb {

// Payload words carry their channel and index, so a word alone tells what it should be.
uint64_t payload_word(int channel, uint64_t index);
bool decode_payload(uint64_t word, int& channel, uint64_t& index);

struct ChannelPlan {
    bool used = false;
    double rate = 0;   // bit/s against the framer's own clock
    int words = 7;     // payload words a cell
    double word_period() const { return used && rate > 0 ? 64.0 / rate * 1e12 : 0; }  // ps
};

using ChannelPlans = std::array<ChannelPlan, channel_count>;

// Framer side of the ingress bus: one word a cycle, round robin among channels with a word due
class FramerSource {
public:
    void configure(const ChannelPlans& plans);
    bool next(Time edge, int& channel, uint64_t& word);

    void set_running(bool running) { running_ = running; }
    void set_pause(int channel, bool paused) { paused_[channel] = paused; }
    void set_stall(bool stalled);

    // channel, index, bus time, and whether the word waited behind a stall
    std::function<void(int, uint64_t, Time, bool)> on_word;
    std::array<uint64_t, channel_count> sent{};

private:
    ChannelPlans plans_{};
    std::array<double, channel_count> increment_{};
    std::array<double, channel_count> accumulator_{};
    std::array<uint64_t, channel_count> due_{};
    std::array<uint64_t, channel_count> held_{};  // words due that a stall holds back, the oldest first
    std::array<bool, channel_count> paused_{};
    bool running_ = false;
    bool stalled_ = false;
    int round_robin_ = 0;
};

struct Window {
    int channel = -1;  // -1 for every channel
    Time from = 0;
    Time to = 0;
    bool covers(int c, Time t) const { return (channel < 0 || channel == c) && t >= from && t <= to; }
};

struct ChannelSummary {
    uint64_t words = 0;
    uint64_t fillers = 0;
    uint64_t lost = 0;
    uint64_t samples = 0;
    double latency_min = 0;
    double latency_max = 0;
    double latency_mean = 0;
};

// Egress bus against the words sent: exact, in order, with loss and filler only inside allowed windows
class EgressChecker {
public:
    void configure(const ChannelPlans& plans, Time latency, Time tolerance);
    void ingress(int channel, uint64_t index, Time when, bool held = false);
    void egress(Time when, int channel, uint64_t word);

    void allow_loss(int channel, Time from, Time to) { loss_windows_.push_back({channel, from, to}); }
    void allow_filler(int channel, Time from, Time to) { filler_windows_.push_back({channel, from, to}); }
    void exclude_latency(int channel, Time from, Time to) { latency_windows_.push_back({channel, from, to}); }

    // A strict channel excuses loss and latency word by word: words that the framer held, and words sent
    // inside an excused window of ingress time.
    void set_strict(int channel) { channels_[channel].strict = true; }
    void excuse(int channel, Time from, Time to) { excused_windows_.push_back({channel, from, to}); }
    void cell_boundary(int channel, uint64_t first_index) { channels_[channel].boundaries.insert(first_index); }
    void resync(int channel, Time pause_from, Time ingress_after, Time egress_from);
    void hold(int channel, Time pause_from);  // a resync whose end is given later by resync()

    void finish(Time traffic_end, Time drain_end);
    const ChannelSummary& summary(int channel) const { return summary_[channel]; }
    uint64_t words_checked() const { return checked_; }
    uint64_t model_cells_played(int channel) const { return model_played_[channel]; }
    uint64_t model_cells_lost(int channel) const { return model_lost_[channel]; }

private:
    struct Sample {
        Time when;
        Time latency;
        uint64_t index;
    };
    struct Gap {
        int channel;
        uint64_t first;
        uint64_t count;
        Time ingress_first;
        Time ingress_last;
        Time seen;
    };
    // The reference model's scoreboard groups the ingress words into cells from its first word, so a new
    // one is started on a cell boundary after every fault that makes the card cut cells elsewhere.
    struct Epoch {
        std::unique_ptr<sar::Scoreboard> board;
        uint64_t first = 0;
        Time egress_from = 0;
        bool started = false;  // takes egress words once one starts a cell
    };
    struct Resync {
        Time ingress_after;
        Time egress_from;
        Time pause_from;  // egress words from here on are left to the word check until the restart
    };

    struct Channel {
        std::vector<Time> history;  // ingress time of every word
        std::vector<bool> held;     // and whether the framer held it
        bool strict = false;
        std::set<uint64_t> boundaries;
        std::vector<Epoch> epochs;
        std::deque<Resync> resyncs;
        uint64_t sent = 0;
        uint64_t expected = 0;
        std::vector<Sample> samples;
        std::vector<Time> fillers;
        std::vector<uint64_t> filler_index;  // the word that each filler word stands in for
        uint64_t filler_run = 0;              // filler words since the last payload word
        std::vector<Gap> gaps;
    };

    ChannelPlans plans_{};
    Time latency_ = 0;
    Time tolerance_ = 0;
    std::array<Channel, channel_count> channels_;
    std::array<ChannelSummary, channel_count> summary_{};
    std::vector<Window> loss_windows_;
    std::vector<Window> filler_windows_;
    std::vector<Window> latency_windows_;
    std::vector<Window> excused_windows_;
    uint64_t checked_ = 0;
    std::array<uint64_t, channel_count> model_lost_{};
    std::array<uint64_t, channel_count> model_filler_{};
    std::array<uint64_t, channel_count> model_played_{};
    int word_failures_ = 0;

    Time ingress_time(Channel& channel, uint64_t index) const;
    void record_gap(int channel, uint64_t first, uint64_t count, Time seen);
    bool loss_allowed(const Gap& gap, uint64_t& outside) const;
    bool excused(int channel, uint64_t index) const;
    void feed_model(int channel, uint64_t word, Time when);
    void start_epoch(int channel, uint64_t first, Time egress_from);
};

}  // namespace tb
