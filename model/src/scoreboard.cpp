#include "sar/scoreboard.hpp"

#include <cstdio>
#include <stdexcept>

namespace sar {

void LatencyStats::add(int64_t value) {
    if (count == 0 || value < min)
        min = value;
    if (count == 0 || value > max)
        max = value;
    sum += static_cast<double>(value);
    ++count;
}

Scoreboard::Scoreboard(unsigned channels) : channels_(channels) {}

void Scoreboard::set_words(int channel, unsigned words) {
    if (words < 1 || words > 7)
        throw std::invalid_argument("words a cell must be 1 to 7");
    channels_.at(static_cast<size_t>(channel)).words = words;
}

void Scoreboard::clear_latency() {
    for (Channel& state : channels_) {
        state.report.latency = LatencyStats{};
        state.report.cell_latency = LatencyStats{};
    }
}

void Scoreboard::ingress(int channel, uint64_t data, int64_t time) {
    Channel& state = channels_.at(static_cast<size_t>(channel));
    state.queue.push_back({data, time});
    ++state.report.words_in;
}

void Scoreboard::fail(int channel, const std::string& what, uint64_t data, int64_t time) {
    ++errors_;
    if (messages_.size() < 32) {
        char text[160];
        std::snprintf(text, sizeof text, "channel %d: %s (word 0x%016llx at %lld)", channel, what.c_str(),
                      static_cast<unsigned long long>(data), static_cast<long long>(time));
        messages_.push_back(text);
    }
}

void Scoreboard::take(Channel& state, size_t index, int64_t time, bool first) {
    const int64_t latency = time - state.queue[index].time;
    state.report.latency.add(latency);
    if (first)
        state.report.cell_latency.add(latency);
    ++state.report.words_out;
}

void Scoreboard::egress(int channel, uint64_t data, int64_t time) {
    Channel& state = channels_.at(static_cast<size_t>(channel));
    ScoreboardChannel& report = state.report;
    const unsigned words = state.words;

    if (state.mode == Channel::Mode::boundary) {
        // Find the cell that starts with this word
        size_t cell = 0;
        bool found = false;
        for (size_t start = 0; start + words <= state.queue.size(); start += words, ++cell)
            if (state.queue[start].data == data) {
                found = true;
                break;
            }

        if (found) {
            if (state.played)
                report.cells_lost += cell;
            else
                report.cells_skipped_at_start += cell;
            state.queue.erase(state.queue.begin(), state.queue.begin() + static_cast<long>(cell * words));
            state.played = true;
            state.mode = Channel::Mode::cell;
            take(state, 0, time, true);
        } else if (data == 0) {
            ++report.filler_cells;
            ++report.filler_words;
            state.mode = Channel::Mode::filler;
        } else {
            ++report.mismatches;
            fail(channel, "starts no cell", data, time);
            return;
        }
        state.position = 1;
    } else if (state.mode == Channel::Mode::cell) {
        if (state.position >= state.queue.size()) {
            ++report.mismatches;
            fail(channel, "played before it was driven", data, time);
        } else if (state.queue[state.position].data != data) {
            ++report.mismatches;
            fail(channel, "differs from the ingress word", data, time);
        } else {
            take(state, state.position, time, false);
        }
        ++state.position;
    } else {
        if (data != 0) {
            ++report.mismatches;
            fail(channel, "inside filler", data, time);
        }
        ++report.filler_words;
        ++state.position;
    }

    if (state.position >= words) {
        if (state.mode == Channel::Mode::cell) {
            ++report.cells_played;
            const size_t drop = std::min<size_t>(words, state.queue.size());
            state.queue.erase(state.queue.begin(), state.queue.begin() + static_cast<long>(drop));
        }
        state.mode = Channel::Mode::boundary;
        state.position = 0;
    }
}

void Scoreboard::cut(int channel) {
    Channel& state = channels_.at(static_cast<size_t>(channel));
    state.mode = Channel::Mode::boundary;
    state.position = 0;
}

std::string Scoreboard::summary() const {
    std::string text;
    char line[256];
    for (size_t c = 0; c < channels_.size(); ++c) {
        const ScoreboardChannel& r = channels_[c].report;
        if (r.words_in == 0 && r.words_out == 0 && r.filler_words == 0)
            continue;
        std::snprintf(line, sizeof line,
                      "channel %2zu: in %llu out %llu cells %llu filler %llu skipped %llu lost %llu mismatches %llu "
                      "latency %lld..%lld mean %.1f\n",
                      c, static_cast<unsigned long long>(r.words_in), static_cast<unsigned long long>(r.words_out),
                      static_cast<unsigned long long>(r.cells_played), static_cast<unsigned long long>(r.filler_cells),
                      static_cast<unsigned long long>(r.cells_skipped_at_start),
                      static_cast<unsigned long long>(r.cells_lost), static_cast<unsigned long long>(r.mismatches),
                      static_cast<long long>(r.latency.min), static_cast<long long>(r.latency.max), r.latency.mean());
        text += line;
    }
    return text;
}

}  // namespace sar
