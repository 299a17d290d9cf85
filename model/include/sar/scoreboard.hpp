#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace sar {

struct LatencyStats {
    uint64_t count = 0;
    int64_t min = 0;
    int64_t max = 0;
    double sum = 0;

    void add(int64_t value);
    double mean() const { return count ? sum / static_cast<double>(count) : 0.0; }
    int64_t span() const { return count ? max - min : 0; }
};

struct ScoreboardChannel {
    uint64_t words_in = 0;
    uint64_t words_out = 0;              // data words played
    uint64_t cells_played = 0;
    uint64_t filler_cells = 0;
    uint64_t filler_words = 0;
    uint64_t cells_skipped_at_start = 0; // ingress cells before the first one played
    uint64_t cells_lost = 0;             // ingress cells skipped after that
    uint64_t mismatches = 0;
    LatencyStats latency;                // every data word, egress less ingress time
    LatencyStats cell_latency;           // first word of every cell
};

// Checks the egress bus against the ingress bus, channel by channel. A channel
// plays whole cells of W ingress words in order, each cell either exactly or
// as W zero words of filler, unless cut() reports that the card cut it short.
// Ingress data of zero cannot be told from filler at a cell start, so a
// testbench must never drive it there.
class Scoreboard {
public:
    explicit Scoreboard(unsigned channels = 32);

    void set_words(int channel, unsigned words);
    void ingress(int channel, uint64_t data, int64_t time);
    void egress(int channel, uint64_t data, int64_t time);
    void cut(int channel);      // a data cell cut short counts as lost
    void clear_latency();

    const ScoreboardChannel& channel(int channel) const { return channels_.at(static_cast<size_t>(channel)).report; }
    size_t pending(int channel) const { return channels_.at(static_cast<size_t>(channel)).queue.size(); }
    unsigned channels() const { return static_cast<unsigned>(channels_.size()); }
    uint64_t errors() const { return errors_; }
    const std::vector<std::string>& messages() const { return messages_; }
    std::string summary() const;

private:
    struct Word {
        uint64_t data;
        int64_t time;
    };

    struct Channel {
        unsigned words = 7;
        std::deque<Word> queue;      // starts at a cell boundary of the ingress stream
        enum class Mode { boundary, cell, filler } mode = Mode::boundary;
        unsigned position = 0;
        bool played = false;
        ScoreboardChannel report;
    };

    std::vector<Channel> channels_;
    uint64_t errors_ = 0;
    std::vector<std::string> messages_;

    void fail(int channel, const std::string& what, uint64_t data, int64_t time);
    void take(Channel& state, size_t index, int64_t time, bool first);
};

}  // namespace sar
