#include "sar/start.hpp"

namespace sar {

uint32_t word_period(uint64_t increment) {
    increment &= (uint64_t{1} << 48) - 1;
    if (increment == 0)
        return word_period_limit;
    const uint64_t period = (uint64_t{1} << 56) / increment;
    return period > word_period_limit ? word_period_limit : static_cast<uint32_t>(period);
}

uint32_t cell_period(uint32_t word_period, unsigned words) { return words * word_period; }

uint64_t start_estimate(uint32_t due, uint16_t offset, uint32_t cell_period) {
    return ((uint64_t{due} << 8) - uint64_t{offset} * cell_period) & estimate_mask;
}

bool estimate_below(uint64_t estimate, uint64_t other) { return (((estimate - other) & estimate_mask) >> 39) != 0; }

void ChannelStart::clear() {
    found_ = false;
    least_ = 0;
    least_due_ = 0;
    held_ = false;
    moves_ = 0;
}

void ChannelStart::window_cell(uint32_t due, uint16_t offset) {
    const uint64_t estimate = start_estimate(due, offset, cell_period_);
    if (found_ && !estimate_below(estimate, least_))
        return;
    found_ = true;
    least_ = estimate;
    least_due_ = due;
}

void ChannelStart::start(uint32_t due, uint16_t offset) {
    tick_ = due;
    anchor_ = due;
    held_ = false;
    moves_ = 0;
    if (!found_)
        return;

    // Only a least estimate more than 32 ticks below the lowest cell's own moves the start
    const uint64_t lowest = start_estimate(due, offset, cell_period_);
    if (!estimate_below(least_, (lowest - start_margin) & estimate_mask))
        return;
    const uint64_t lead = (lowest - least_) & estimate_mask;
    tick_ = static_cast<uint32_t>((((uint64_t{due} << 8) - lead) & estimate_mask) >> 8);
    anchor_ = least_due_;
    held_ = true;
}

bool ChannelStart::playing_cell(uint32_t due, uint16_t offset, uint32_t commit) {
    const uint64_t estimate = start_estimate(due, offset, cell_period_);
    const uint64_t bound = ((uint64_t{tick_} << 8) - start_margin) & estimate_mask;
    if (!estimate_below(estimate, bound))
        return false;

    // A start tick too close to the commit is left alone
    const uint32_t moved = static_cast<uint32_t>(estimate >> 8);
    if (static_cast<int32_t>(moved - commit) < start_lead)
        return false;
    tick_ = moved;
    anchor_ = due;
    held_ = true;
    ++moves_;
    return true;
}

}  // namespace sar
