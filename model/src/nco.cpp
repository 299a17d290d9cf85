#include "sar/nco.hpp"

#include <cmath>

namespace sar {

uint64_t nco_increment(double words_per_second) {
    const double increment = std::nearbyint(words_per_second / 1e8 * static_cast<double>(nco_modulus));
    if (increment <= 0)
        return 0;
    if (increment >= static_cast<double>(nco_modulus))
        return nco_mask;
    return static_cast<uint64_t>(increment);
}

uint64_t nco_increment_for_bits(double bits_per_second, double ppm) {
    return nco_increment(bits_per_second * (1.0 + ppm * 1e-6) / 64.0);
}

int16_t phase_error(uint32_t tick, uint32_t stamp, uint32_t latency) {
    const int32_t error = static_cast<int32_t>(tick - (stamp + latency));
    if (error > INT16_MAX)
        return INT16_MAX;
    if (error < INT16_MIN)
        return INT16_MIN;
    return static_cast<int16_t>(error);
}

ChannelNco::ChannelNco(uint64_t increment, unsigned words, uint32_t latency)
    : increment_(increment & nco_mask), words_(words), latency_(latency) {}

void ChannelNco::start(uint32_t tick, uint16_t sequence) {
    running_ = true;
    // The add of the due tick itself carries, so the first word is earned on
    // the tick the cell is due with nothing left over.
    accumulator_ = (nco_modulus - increment_) & nco_mask;
    tick_ = tick - 1;
    credits_ = 0;
    word_ = 0;
    next_sequence_ = sequence;
    armed_ = true;
    waiting_ = false;
    aging_ = false;
    sample_ = PhaseSample{};
}

void ChannelNco::stop() {
    running_ = false;
    waiting_ = false;
}

NcoStep ChannelNco::step() {
    NcoStep result;
    if (!running_)
        return result;
    ++tick_;
    const uint64_t sum = accumulator_ + increment_;
    accumulator_ = sum & nco_mask;
    if (sum < nco_modulus)
        return result;

    result.credit = true;
    ++credits_;
    result.cell_start = word_ == 0;
    if (++word_ >= words_)
        word_ = 0;
    if (!result.cell_start)
        return result;

    const uint16_t sequence = next_sequence_++;
    const bool aged = !aging_ || static_cast<int32_t>(tick_ - sample_.tick) >= static_cast<int32_t>(dpll_sample_age);
    if (armed_ && aged) {
        sample_ = PhaseSample{tick_, accumulator_, sequence, 0, false};
        armed_ = false;
        aging_ = false;
        waiting_ = true;
        result.recorded = true;
    }
    return result;
}

bool ChannelNco::complete(uint16_t sequence, uint32_t stamp) {
    if (!waiting_ || sample_.sequence != sequence)
        return false;
    sample_.error = phase_error(sample_.tick, stamp, latency_);
    sample_.complete = true;
    waiting_ = false;
    return true;
}

// The card learns of a missing cell only when the slot check after its grant
// returns, and the model does not reproduce the grant's wait. Both record
// again from D ticks after the lost record instead, which is later than any
// check can return.
void ChannelNco::miss(uint16_t sequence) {
    if (!waiting_ || sample_.sequence != sequence)
        return;
    waiting_ = false;
    armed_ = true;
    aging_ = true;
}

bool ChannelNco::read_sample(PhaseSample& sample) {
    if (!sample_.complete)
        return false;
    sample = sample_;
    sample_.complete = false;
    armed_ = true;
    return true;
}

}  // namespace sar
