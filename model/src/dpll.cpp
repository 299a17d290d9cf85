#include "sar/dpll.hpp"

namespace sar {

uint32_t dpll_gains_register(const DpllGains& gains) {
    return (gains.kp & 0x3F) | (gains.ki & 0x3F) << 8 | (gains.last_stage & 0x7) << 16;
}

DpllGains dpll_gains_from_register(uint32_t value, uint16_t recentre_limit) {
    DpllGains gains;
    gains.kp = value & 0x3F;
    gains.ki = (value >> 8) & 0x3F;
    gains.last_stage = (value >> 16) & 0x7;
    gains.recentre_limit = recentre_limit;
    return gains;
}

uint32_t dpll_stage_length(unsigned stage, uint32_t stage_zero_updates) { return stage_zero_updates << (2 * stage); }

int64_t saturate48(int128 value) {
    if (value > dpll_limit48)
        return dpll_limit48;
    if (value < -dpll_limit48 - 1)
        return -dpll_limit48 - 1;
    return static_cast<int64_t>(value);
}

int128 shift_right(int128 value, unsigned shift) {
    if (shift >= 127)
        return value < 0 ? -1 : 0;
    return value >> shift;
}

DpllChannel::DpllChannel(int channel, uint64_t base)
    : channel_(channel), base_(base & nco_mask), increment_(base & nco_mask) {}

// ENGINE

DpllUpdate DpllChannel::update(int16_t error, uint64_t residue, uint64_t increment, uint64_t base,
                               const DpllGains& gains) {
    DpllUpdate result;
    const int magnitude = error < 0 ? -static_cast<int>(error) : error;
    if (magnitude > gains.recentre_limit) {
        result.recentred = true;
        stage_ = 0;
        stage_updates_ = 0;
    }
    result.stage = stage_;

    base &= nco_mask;
    result.phi = static_cast<int128>(error) * static_cast<int128>(increment & nco_mask) -
                 static_cast<int128>(residue & nco_mask);
    result.proportional = saturate48(shift_right(result.phi, gains.kp + 2 * stage_));
    integral_ = saturate48(static_cast<int128>(integral_) + shift_right(result.phi, gains.ki + 4 * stage_));
    result.integral = integral_;

    // The upper bound stops at the largest increment, which only matters
    // for B above 2^48 - 2^35.
    const int128 sum = static_cast<int128>(base) + integral_ + result.proportional;
    const int128 low = base - (base >> 13);
    int128 high = base + (base >> 13);
    if (high > static_cast<int128>(nco_mask))
        high = nco_mask;
    result.increment = static_cast<uint64_t>(sum < low ? low : sum > high ? high : sum);

    ++updates_;
    if (stage_ < gains.last_stage && ++stage_updates_ >= dpll_stage_length(stage_, gains.stage_zero_updates)) {
        ++stage_;
        stage_updates_ = 0;
    }
    last_ = result;
    return result;
}

void DpllChannel::clear() {
    integral_ = 0;
    stage_ = 0;
    stage_updates_ = 0;
}

void DpllChannel::engine_reset() {
    clear();
    slot_answered_ = false;
}

// CORE

bool DpllChannel::update_tick(int channel, uint32_t tick) {
    return tick % dpll_period == static_cast<uint32_t>(channel) * dpll_spacing;
}

bool DpllChannel::apply_tick(int channel, uint32_t tick) {
    return tick % dpll_period == static_cast<uint32_t>(channel) * dpll_spacing + dpll_apply_delay;
}

DpllTick DpllChannel::tick(uint32_t tick, const DpllGains& gains, bool host_write_now) {
    DpllTick result;

    // The NCO loads one increment a cycle and a host write takes it, so an
    // apply that meets a host write of any channel is lost.
    if (slot_ && apply_tick(channel_, tick)) {
        result.rearm = slot_taken_;
        if (slot_answered_ && !slot_discard_ && !host_write_now) {
            result.load = true;
            result.increment = slot_value_;
            increment_ = slot_value_;
        }
        slot_ = false;
    }

    // A sample recorded less than D ticks before the update tick stays held
    // for the next one, so that the update it joins does not depend on when
    // its header was read.
    if (update_tick(channel_, tick)) {
        const bool taken = held_ && static_cast<int32_t>(tick - held_tick_) >= static_cast<int32_t>(dpll_sample_age);
        slot_ = true;
        slot_taken_ = taken;
        slot_answered_ = false;
        slot_discard_ = false;
        if (taken && !held_stale_) {
            slot_value_ = update(held_error_, held_residue_, increment_, base_, gains).increment;
            slot_answered_ = true;
            result.sent = true;
        }
        if (taken)
            held_ = false;
    }
    return result;
}

void DpllChannel::sample_completed(const PhaseSample& sample) {
    held_ = true;
    held_stale_ = stale_next_;
    stale_next_ = false;
    held_error_ = sample.error;
    held_residue_ = sample.residue & nco_mask;
    held_tick_ = sample.tick;
}

// A sample recorded before the write was taken with the old increment, so it
// is never used. The detector cannot have recorded while a sample is held or
// while a taken one waits for its apply tick; otherwise the next sample to
// complete may have been recorded before the write.
void DpllChannel::host_write(uint64_t base) {
    const bool disarmed = held_ || (slot_ && slot_taken_);
    if (held_)
        held_stale_ = true;
    if (!disarmed)
        stale_next_ = true;
    if (slot_)
        slot_discard_ = true;
    base_ = base & nco_mask;
    increment_ = base_;
    clear();
}

void DpllChannel::core_reset() {
    held_ = false;
    held_stale_ = false;
    stale_next_ = false;
    slot_ = false;
}

}  // namespace sar
