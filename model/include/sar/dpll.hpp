#pragma once

#include <cstdint>

#include "sar/nco.hpp"

namespace sar {

// Products of the loop filter are exact in 66 bits
__extension__ typedef __int128 int128;

constexpr uint32_t dpll_period = uint32_t{1} << 17;   // U, ticks between two updates of a channel
constexpr uint32_t dpll_spacing = 4096;                // update ticks of channels c and c+1
constexpr uint32_t dpll_apply_delay = 2048;            // update tick to apply tick
constexpr int64_t dpll_limit48 = (int64_t{1} << 47) - 1;

struct DpllGains {
    unsigned kp = 20;
    unsigned ki = 25;
    unsigned last_stage = 4;          // S
    uint16_t recentre_limit = 100;    // ticks
    uint32_t stage_zero_updates = 64; // stage s lasts stage_zero_updates x 4^s updates
};

// Register fields of DPLL_GAINS
uint32_t dpll_gains_register(const DpllGains& gains);
DpllGains dpll_gains_from_register(uint32_t value, uint16_t recentre_limit);

uint32_t dpll_stage_length(unsigned stage, uint32_t stage_zero_updates = 64);

int64_t saturate48(int128 value);
int128 shift_right(int128 value, unsigned shift);   // arithmetic, any shift

struct DpllUpdate {
    int128 phi = 0;             // e x I - a, 2^-48 words
    int64_t proportional = 0;     // p
    int64_t integral = 0;         // z after the update
    unsigned stage = 0;           // stage used by the update
    bool recentred = false;
    uint64_t increment = 0;       // new I
};

// What the core does with a channel on one tick
struct DpllTick {
    bool sent = false;            // a sample went to the engine on the update tick
    bool load = false;            // the NCO takes the new increment on this tick
    uint64_t increment = 0;
    bool rearm = false;           // the phase detector may record again from this tick
};

// One channel of a DPLL engine with its schedule in core ticks. The engine
// side keeps the integral, the stage and the updates spent in it; the core
// side keeps the completed sample, the increment and the update in flight.
// Every call describes one core tick in the order tick(), then
// sample_completed(), then host_write(), which is the order in which the RTL
// sees the same events within one cycle.
class DpllChannel {
public:
    explicit DpllChannel(int channel = 0, uint64_t base = 0);

    // ENGINE
    DpllUpdate update(int16_t error, uint64_t residue, uint64_t increment, uint64_t base, const DpllGains& gains);
    void clear();
    void engine_reset();          // arith reset: state cleared, an unanswered update is lost

    // CORE
    static bool update_tick(int channel, uint32_t tick);
    static bool apply_tick(int channel, uint32_t tick);
    DpllTick tick(uint32_t tick, const DpllGains& gains, bool host_write_now = false);
    void sample_completed(const PhaseSample& sample);
    void host_write(uint64_t base);
    void core_reset();            // the held sample and the update in flight are lost

    int channel() const { return channel_; }
    int64_t integral() const { return integral_; }
    unsigned stage() const { return stage_; }
    uint32_t stage_updates() const { return stage_updates_; }
    uint64_t base() const { return base_; }
    uint64_t increment() const { return increment_; }
    uint64_t updates() const { return updates_; }
    const DpllUpdate& last_update() const { return last_; }
    bool holding_sample() const { return held_; }

private:
    int channel_ = 0;

    // engine
    int64_t integral_ = 0;
    unsigned stage_ = 0;
    uint32_t stage_updates_ = 0;
    uint64_t updates_ = 0;
    DpllUpdate last_;

    // core
    uint64_t base_ = 0;
    uint64_t increment_ = 0;
    bool held_ = false;
    bool held_stale_ = false;
    bool stale_next_ = false;
    int16_t held_error_ = 0;
    uint64_t held_residue_ = 0;
    uint32_t held_tick_ = 0;      // t of the held sample

    bool slot_ = false;           // between the update tick and the apply tick
    bool slot_taken_ = false;
    bool slot_answered_ = false;
    bool slot_discard_ = false;
    uint64_t slot_value_ = 0;
};

}  // namespace sar
