#pragma once

#include <cstdint>

namespace sar {

// Estimates are ticks in units of 2^-8 tick, modulo 2^40
constexpr uint64_t estimate_modulus = uint64_t{1} << 40;
constexpr uint64_t estimate_mask = estimate_modulus - 1;
constexpr uint32_t word_period_limit = (uint32_t{1} << 24) - 1;
constexpr uint64_t start_margin = uint64_t{1} << 13;   // 32 ticks
constexpr int32_t start_lead = 16;                     // least ticks from a commit to the start tick it sets

uint32_t word_period(uint64_t increment);                    // u = floor(2^56 / B), saturated
uint32_t cell_period(uint32_t word_period, unsigned words);  // p = W x u
uint64_t start_estimate(uint32_t due, uint16_t offset, uint32_t cell_period);
bool estimate_below(uint64_t estimate, uint64_t other);

// The start tick T and anchor A of one channel, taken from the stored cell
// whose stamp is earliest for its place in the sequence. Dues are stamp plus
// L, and offsets are from the read point against which the cell was stored.
class ChannelStart {
public:
    explicit ChannelStart(uint32_t cell_period = 0) : cell_period_(cell_period) {}

    void set_cell_period(uint32_t period) { cell_period_ = period; }
    void clear();

    // A cell stored in Window
    void window_cell(uint32_t due, uint16_t offset);

    // The end of the window, with the lowest cell stored
    void start(uint32_t due, uint16_t offset);

    // A cell stored while Playing, before tick T. Returns true when it moves T.
    bool playing_cell(uint32_t due, uint16_t offset, uint32_t commit);

    uint32_t cell_period() const { return cell_period_; }
    bool found() const { return found_; }
    uint64_t least() const { return least_; }
    uint32_t least_due() const { return least_due_; }
    uint32_t tick() const { return tick_; }
    uint32_t anchor() const { return anchor_; }
    bool held() const { return held_; }          // T was taken from an estimate, not from the lowest cell
    unsigned moves() const { return moves_; }

private:
    uint32_t cell_period_ = 0;
    bool found_ = false;
    uint64_t least_ = 0;         // Emin
    uint32_t least_due_ = 0;
    uint32_t tick_ = 0;
    uint32_t anchor_ = 0;
    bool held_ = false;
    unsigned moves_ = 0;
};

}  // namespace sar
