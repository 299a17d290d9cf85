#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_dpll.h"
#include "dpll_loop.hpp"
#include "sar/dpll.hpp"
#include "sar/nco.hpp"
#include "verilated.h"

using namespace sar;

namespace {

constexpr int channels = 32;
constexpr uint64_t core_half = 5000;     // ps
constexpr uint64_t arith_half = 8000;    // ps
constexpr int answer_wait = 850;         // core cycles from an update tick to the answer, about 780 at most
constexpr int access_limit = 16;         // arith cycles

// Planted checker faults, each of which must make the run fail:
// 1 the model's KP is one more than the RTL's, 2 the detector is expected
// back one cycle after the load, 3 the model's stages last 49 x 4^s updates.
int fault = 0;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char buffer[400];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
    va_end(arguments);
    return buffer;
}

struct Inputs {
    uint32_t tick = 0;
    bool phase = false;
    int phase_channel = 0;
    int16_t error = 0;
    uint64_t residue = 0;
    uint32_t record = 0;         // the sample's record tick
    bool base = false;           // a host write of INCREMENT_HIGH
    int base_channel = 0;
    uint64_t base_value = 0;
};

struct Access {
    bool done = false;
    uint32_t data = 0;
    unsigned status = 0;
};

struct Taken {
    uint64_t cycle;
    int channel;
};

// DUT, clocks and the reference model, checked on every core cycle
class Bench {
public:
    explicit Bench(bool fast_stages = false)
        : context_(new VerilatedContext), top_(new Vtb_dpll{context_.get()}), fast_(fast_stages) {
        for (int c = 0; c < channels; ++c)
            model_[static_cast<size_t>(c)] = DpllChannel(c, 0);
        top_->fast_stages = fast_stages;
        top_->core_reset = 1;
        top_->arith_reset = 1;
        top_->eval();
        hold(8);
        core_reset_ = false;
        arith_release_ = true;
        hold(40);
    }

    ~Bench() { top_->final(); }

    // CLOCKS
    // Runs to the next core rising edge, serving the arith edges before it
    void clock() {
        while (true) {
            const uint64_t next = std::min(core_toggle_, arith_toggle_);
            bool core_rose = false;
            bool arith_rose = false;
            if (core_toggle_ == next) {
                top_->core_clk = !top_->core_clk;
                core_rose = top_->core_clk;
                core_toggle_ += core_half;
            }
            if (arith_toggle_ == next) {
                top_->arith_clk = !top_->arith_clk;
                arith_rose = top_->arith_clk;
                arith_toggle_ += arith_half;
            }
            context_->time(next);
            top_->eval();
            if (arith_rose)
                arith_edge();
            if (core_rose)
                return;
        }
    }

    // One core cycle with the given inputs, against the model
    void step(const Inputs& in) {
        top_->core_reset = core_reset_;
        top_->tick = in.tick;
        top_->phase_valid = in.phase;
        top_->phase_channel = static_cast<uint8_t>(in.phase_channel);
        top_->phase_error = static_cast<uint16_t>(in.error);
        top_->phase_residue = in.residue & nco_mask;
        top_->phase_tick = in.record;
        top_->base_valid = in.base;
        top_->base_channel = static_cast<uint8_t>(in.base_channel);
        top_->base_value = in.base_value & nco_mask;
        top_->eval();

        bool expect_load = false;
        int load_channel = 0;
        uint64_t load_value = 0;
        if (!core_reset_) {
            // the port judges a step on the low twelve bits of the tick
            std::vector<uint32_t> values;
            const uint32_t stride = (in.tick - last_tick_) & 0xFFF;
            if (stride == 1)
                values = {in.tick};
            else if (stride == 2)
                values = {in.tick - 1, in.tick};
            for (uint32_t value : values)
                for (int c = 0; c < channels; ++c) {
                    const DpllTick event = model_[static_cast<size_t>(c)].tick(value, model_gains(), in.base);
                    if (event.load) {
                        if (expect_load)
                            fail("two loads in one cycle in the model");
                        expect_load = true;
                        load_channel = c;
                        load_value = event.increment;
                    }
                    if (event.rearm)
                        taken_.push_back({cycle_ + (fault == 2 ? 1 : 2), c});
                    updates_ += event.sent;
                }
            if (in.phase) {
                PhaseSample sample;
                sample.error = in.error;
                sample.residue = in.residue & nco_mask;
                sample.tick = in.record;
                model_[static_cast<size_t>(in.phase_channel)].sample_completed(sample);
            }
            if (in.base)
                model_[static_cast<size_t>(in.base_channel)].host_write(in.base_value);
        }
        last_tick_ = in.tick;

        // loads
        const bool load = top_->dpll_increment_valid;
        if (load != expect_load)
            fail(format("tick %u: load %d where the model has %d (channel %d)", in.tick, load, expect_load,
                        expect_load ? load_channel : static_cast<int>(top_->dpll_increment_channel)));
        else if (load && (top_->dpll_increment_channel != load_channel || top_->dpll_increment_value != load_value))
            fail(format("tick %u: channel %u loads 0x%012llx where the model has channel %d 0x%012llx", in.tick,
                        top_->dpll_increment_channel, static_cast<unsigned long long>(top_->dpll_increment_value),
                        load_channel, static_cast<unsigned long long>(load_value)));
        loads_ += load;
        if (load)
            last_load_ = top_->dpll_increment_value;

        // detector re-arms
        bool expect_taken = false;
        int taken_channel = -1;
        while (!taken_.empty() && taken_.front().cycle <= cycle_) {
            if (taken_.front().cycle == cycle_) {
                expect_taken = true;
                taken_channel = taken_.front().channel;
            }
            taken_.pop_front();
        }
        const bool taken = top_->phase_taken_valid;
        if (taken != expect_taken || (taken && top_->phase_taken_channel != taken_channel))
            fail(format("tick %u: detector re-arm %d channel %u where the model has %d channel %d", in.tick, taken,
                        top_->phase_taken_channel, expect_taken, taken_channel));
        last_taken_ = taken ? static_cast<int>(top_->phase_taken_channel) : -1;
        rearms_ += taken;

        ++cycle_;
        clock();
    }

    void hold(int cycles) {
        for (int i = 0; i < cycles; ++i) {
            Inputs in;
            in.tick = last_tick_;
            step(in);
        }
    }

    void go(uint32_t tick) {
        Inputs in;
        in.tick = tick;
        step(in);
    }

    void walk(uint32_t from, uint32_t to) {
        for (uint32_t t = from; t != to + 1; ++t)
            go(t);
    }

    // REGISTERS
    Access access(bool write, uint16_t address, uint32_t data) {
        access_write_ = write;
        access_address_ = address;
        access_data_ = data;
        access_result_ = Access{};
        access_state_ = 1;
        for (int i = 0; i < 100 && access_state_ != 0; ++i)
            hold(1);
        if (access_state_ != 0)
            fail("register access never finished");
        return access_result_;
    }

    void write_gains(const DpllGains& gains) {
        const Access gains_write = access(true, 0x0800, dpll_gains_register(gains));
        const Access limit_write = access(true, 0x0801, gains.recentre_limit);
        if (!gains_write.done || !limit_write.done)
            fail("gain write not answered");
        gains_ = gains;
        gains_.stage_zero_updates = fast_ ? 1 : 64;
    }

    // A host write's clear reaches the engine some cycles after the write
    void check_state(int c) {
        hold(24);
        const Access read = access(false, static_cast<uint16_t>(0x0810 + c), 0);
        const DpllChannel& model = model_[static_cast<size_t>(c)];
        const uint32_t expected = (static_cast<uint32_t>(model.integral() >> 24) & 0xFFFFFF) << 8 | model.stage();
        if (!read.done || read.status != 0 || read.data != expected)
            fail(format("DPLL_STATE of channel %d reads 0x%08x where the model has 0x%08x", c, read.data, expected));
        ++state_reads_;
    }

    // RESETS
    void reset_arith(int cycles) {
        top_->arith_reset = 1;
        top_->eval();
        for (DpllChannel& channel : model_)
            channel.engine_reset();
        gains_ = DpllGains{};
        gains_.stage_zero_updates = fast_ ? 1 : 64;
        hold(cycles);
        arith_release_ = true;
        arith_released_ = false;
        while (!arith_released_)
            hold(1);
        hold(40);
    }

    void reset_core(int cycles) {
        core_reset_ = true;
        for (DpllChannel& channel : model_)
            channel.core_reset();
        taken_.clear();
        hold(cycles);
        core_reset_ = false;
    }

    // ACCESSORS
    DpllChannel& model(int c) { return model_[static_cast<size_t>(c)]; }
    const DpllGains& gains() const { return gains_; }
    uint32_t tick() const { return last_tick_; }
    uint64_t loads() const { return loads_; }
    uint64_t updates() const { return updates_; }
    uint64_t state_reads() const { return state_reads_; }
    uint64_t last_load() const { return last_load_; }
    uint64_t rearms() const { return rearms_; }
    int last_taken() const { return last_taken_; }
    int failures() const { return static_cast<int>(failures_.size()); }
    const std::vector<std::string>& messages() const { return failures_; }
    Access first_access_after_reset() const { return first_access_; }

    void fail(const std::string& text) {
        if (failures_.size() < 10)
            failures_.push_back(text);
        else
            failures_.back() = format("and more, the last at cycle %llu", static_cast<unsigned long long>(cycle_));
    }

private:
    DpllGains model_gains() const {
        DpllGains gains = gains_;
        if (fault == 1)
            gains.kp += 1;
        if (fault == 3)
            gains.stage_zero_updates = fast_ ? 2 : 63;
        return gains;
    }

    // After every arith rising edge: the reset release and register accesses
    void arith_edge() {
        if (arith_release_) {
            top_->arith_reset = 0;
            arith_release_ = false;
            arith_released_ = true;
            first_probe_ = true;
            return;
        }
        if (first_probe_) {
            // a read of DPLL_GAINS on the first arith cycle after the reset ends
            first_probe_ = false;
            top_->reg_valid = 1;
            top_->reg_write = 0;
            top_->reg_address = 0x0800;
            probe_wait_ = 1;
            return;
        }
        if (probe_wait_ > 0) {
            top_->reg_valid = 0;
            if (top_->reg_done) {
                first_access_ = {true, top_->reg_read_data, top_->reg_status};
                probe_wait_ = 0;
            } else if (++probe_wait_ > access_limit) {
                first_access_ = Access{};
                probe_wait_ = 0;
            }
            return;
        }
        if (access_state_ == 1) {
            top_->reg_valid = 1;
            top_->reg_write = access_write_;
            top_->reg_address = access_address_;
            top_->reg_write_data = access_data_;
            access_state_ = 2;
            access_wait_ = 0;
        } else if (access_state_ == 2) {
            top_->reg_valid = 0;
            if (top_->reg_done) {
                access_result_ = {true, top_->reg_read_data, top_->reg_status};
                access_state_ = 0;
            } else if (++access_wait_ > access_limit) {
                access_state_ = 0;
            }
        }
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_dpll> top_;
    bool fast_;
    std::array<DpllChannel, channels> model_;
    DpllGains gains_ = [this] {
        DpllGains gains;
        gains.stage_zero_updates = fast_ ? 1 : 64;
        return gains;
    }();

    uint64_t core_toggle_ = core_half;
    uint64_t arith_toggle_ = arith_half + 3000;
    uint64_t cycle_ = 0;
    uint32_t last_tick_ = 0;
    bool core_reset_ = true;
    bool arith_release_ = false;
    bool arith_released_ = false;
    bool first_probe_ = false;
    int probe_wait_ = 0;
    Access first_access_;
    std::deque<Taken> taken_;

    int access_state_ = 0;
    bool access_write_ = false;
    uint16_t access_address_ = 0;
    uint32_t access_data_ = 0;
    int access_wait_ = 0;
    Access access_result_;

    uint64_t loads_ = 0;
    uint64_t updates_ = 0;
    uint64_t state_reads_ = 0;
    uint64_t last_load_ = 0;
    uint64_t rearms_ = 0;
    int last_taken_ = -1;
    std::vector<std::string> failures_;
};

// SCENARIOS

uint32_t update_tick(uint32_t period, int c) { return period * dpll_period + static_cast<uint32_t>(c) * dpll_spacing; }

struct Random {
    std::mt19937_64 engine;
    explicit Random(uint64_t seed) : engine(seed) {}
    uint64_t bits(int count) { return engine() & ((count >= 64 ? 0 : uint64_t{1} << count) - 1); }
    int below(int limit) { return static_cast<int>(engine() % static_cast<uint64_t>(limit)); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(engine) < p; }
};

int16_t random_error(Random& random, uint16_t limit) {
    const int pick = random.below(20);
    if (pick < 13)
        return static_cast<int16_t>(random.below(301) - 150);
    if (pick < 17)
        return static_cast<int16_t>(random.bits(16));
    const int16_t corners[] = {32767, -32768, 0, 1, -1, static_cast<int16_t>(limit), static_cast<int16_t>(-limit),
                               static_cast<int16_t>(limit + 1), static_cast<int16_t>(-limit - 1)};
    return corners[random.below(9)];
}

uint64_t random_residue(Random& random) {
    const int pick = random.below(10);
    return pick == 0 ? 0 : pick == 1 ? nco_mask : random.bits(48);
}

uint64_t random_base(Random& random) {
    const int pick = random.below(10);
    if (pick == 0)
        return nco_mask - random.bits(36);
    if (pick == 1)
        return random.bits(20);
    if (pick < 5)
        return random.bits(48);
    return nco_increment_for_bits(1e6 * static_cast<double>(1 + random.below(5000)));
}

// The record tick lies up to 127 ticks back, unless given
Inputs completion(uint32_t tick, int c, Random& random, uint16_t limit) {
    Inputs in;
    in.tick = tick;
    in.phase = true;
    in.phase_channel = c;
    in.error = random_error(random, limit);
    in.residue = random_residue(random);
    in.record = tick - static_cast<uint32_t>(random.below(dpll_sample_age));
    return in;
}

Inputs completion(uint32_t tick, uint32_t record, int c, Random& random) {
    Inputs in = completion(tick, c, random, 100);
    in.record = record;
    return in;
}

void host_writes(Bench& bench, Random& random) {
    for (int c = 0; c < channels; ++c) {
        Inputs in;
        in.tick = bench.tick();
        in.base = true;
        in.base_channel = c;
        in.base_value = random_base(random);
        bench.step(in);
        bench.hold(2);
    }
}

// One update of channel c in period p with traffic around it. Completions of
// c come before the update tick, sometimes twice, sometimes between update
// and apply; host writes land before, on and after the update tick and on
// the apply tick, for c and for others.
void episode(Bench& bench, Random& random, uint32_t period, int c, double write_rate) {
    const uint32_t update = update_tick(period, c);
    const uint32_t apply = update + dpll_apply_delay;
    const uint16_t limit = bench.gains().recentre_limit;

    // before and on the update tick: cycles update-24 to update+2
    std::vector<Inputs> window(27);
    for (size_t i = 0; i < window.size(); ++i)
        window[i].tick = update - 24 + static_cast<uint32_t>(i);
    // Most samples of c are old enough for this update tick, the rest may be held for the next
    auto complete_at = [&](size_t i, int channel) {
        if (window[i].phase)
            return;
        window[i] = completion(window[i].tick, channel, random, limit);
        if (channel == c && window[i].tick < update && random.chance(0.75))
            window[i].record = window[i].tick - (dpll_sample_age - 1) + static_cast<uint32_t>(random.below(
                                   static_cast<int>(update - window[i].tick)));
    };
    if (random.chance(0.85))
        complete_at(static_cast<size_t>(random.below(25)), c);
    if (random.chance(0.1))
        complete_at(static_cast<size_t>(random.below(25)), c);
    if (random.chance(0.05))
        complete_at(24, c);
    if (random.chance(0.2))
        complete_at(static_cast<size_t>(random.below(27)), random.below(channels));
    if (random.chance(write_rate)) {
        const size_t i = random.chance(0.3) ? 24 : static_cast<size_t>(random.below(27));
        window[i].base = true;
        window[i].base_channel = random.chance(0.7) ? c : random.below(channels);
        window[i].base_value = random_base(random);
    }
    for (const Inputs& in : window)
        bench.step(in);

    // between the update and apply ticks, tick held
    const int write_at = random.chance(write_rate) ? 5 + random.below(answer_wait - 10) : -1;
    const int complete_late = random.chance(0.1) ? random.below(answer_wait) : -1;
    for (int i = 0; i < answer_wait; ++i) {
        Inputs in;
        in.tick = bench.tick();
        if (i == complete_late)
            in = completion(in.tick, c, random, limit);
        if (i == write_at) {
            in.base = true;
            in.base_channel = c;
            in.base_value = random_base(random);
        }
        bench.step(in);
    }

    // the apply tick, and the cycle before it
    const uint32_t write_tick = random.chance(write_rate) ? apply - static_cast<uint32_t>(random.below(2)) : 0;
    for (uint32_t t = apply - 6; t <= apply + 3; ++t) {
        Inputs in;
        in.tick = t;
        if (t == write_tick) {
            in.base = true;
            in.base_channel = random.chance(0.5) ? c : random.below(channels);
            in.base_value = random_base(random);
        }
        bench.step(in);
    }
}

// A plain update: the sample completes before the update tick and nothing meets it
void quiet_update(Bench& bench, uint32_t period, int c, int16_t error, uint64_t residue) {
    const uint32_t update = update_tick(period, c);
    Inputs in;
    in.tick = update - 3;
    in.phase = true;
    in.phase_channel = c;
    in.error = error;
    in.residue = residue;
    in.record = update - dpll_sample_age - 2;
    bench.step(in);
    bench.walk(update - 2, update + 2);
    bench.hold(answer_wait);
    bench.walk(update + dpll_apply_delay - 2, update + dpll_apply_delay + 3);
}

DpllGains random_gains(Random& random) {
    DpllGains gains;
    gains.kp = static_cast<unsigned>(random.chance(0.2) ? random.below(64) : 14 + random.below(16));
    gains.ki = static_cast<unsigned>(random.chance(0.2) ? random.below(64) : 20 + random.below(24));
    gains.last_stage = static_cast<unsigned>(random.below(8));
    const int pick = random.below(6);
    gains.recentre_limit = static_cast<uint16_t>(pick == 0 ? 0 : pick == 1 ? 65535 : random.below(400));
    return gains;
}

// TESTS

void random_updates(Bench& bench) {
    Random random(11);
    host_writes(bench, random);
    for (uint32_t period = 1; period <= 150; ++period) {
        if (random.chance(0.15))
            bench.write_gains(random_gains(random));
        for (int c = 0; c < channels; ++c) {
            episode(bench, random, period, c, 0.04);
            if (random.chance(0.1))
                bench.check_state(c);
        }
    }
    for (int c = 0; c < channels; ++c)
        bench.check_state(c);
}

// Saturation of p and z, both clamp bounds with B at 0, small and at the top,
// and the recentre limit at 0 and 65,535
void corners(Bench& bench) {
    struct Case {
        unsigned kp, ki;
        uint16_t limit;
        uint64_t base;
        int16_t error;
        uint64_t residue;
    };
    const Case cases[] = {
        {0, 0, 65535, uint64_t{1} << 44, 32767, 0},        {0, 0, 65535, uint64_t{1} << 44, -32768, nco_mask},
        {0, 0, 65535, uint64_t{1} << 44, 32767, nco_mask}, {17, 63, 65535, uint64_t{1} << 47, -32768, 0},
        {6, 63, 65535, nco_mask, 1000, 0},                 {6, 63, 65535, nco_mask, -1000, 0},
        {6, 6, 65535, nco_mask - (uint64_t{1} << 35), 1000, 0},
        {6, 6, 65535, 0, 1000, 0},                         {6, 6, 65535, 1, -1000, nco_mask},
        {63, 63, 0, uint64_t{1} << 40, 0, 0},              {63, 63, 0, uint64_t{1} << 40, -1, 0},
        {20, 25, 0, uint64_t{1} << 40, 1, 1},              {0, 63, 100, nco_mask, 0, nco_mask},
        {63, 0, 100, uint64_t{1} << 46, -32768, nco_mask}, {1, 1, 100, 8191, 32767, 0},
        {1, 1, 100, 8192, 32767, 0},                       {1, 1, 100, 8192, -32768, 0},
    };
    uint32_t period = 1;
    for (const Case& item : cases) {
        DpllGains gains;
        gains.kp = item.kp;
        gains.ki = item.ki;
        gains.recentre_limit = item.limit;
        bench.write_gains(gains);
        const int c = static_cast<int>(period % channels);
        Inputs write;
        write.tick = bench.tick();
        write.base = true;
        write.base_channel = c;
        write.base_value = item.base;
        bench.step(write);
        bench.hold(3);
        // the first sample after a write is discarded, so each case runs twice
        for (int i = 0; i < 3; ++i) {
            quiet_update(bench, period, c, item.error, item.residue);
            ++period;
            bench.check_state(c);
        }
    }
}

// One channel through every stage change to the last stage, with small errors
void stages(Bench& bench, unsigned last_stage, uint32_t updates) {
    Random random(5);
    DpllGains gains;
    gains.last_stage = last_stage;
    gains.recentre_limit = 1000;
    bench.write_gains(gains);
    const int c = 6;
    Inputs write;
    write.tick = bench.tick();
    write.base = true;
    write.base_channel = c;
    write.base_value = nco_increment_for_bits(155.52e6);
    bench.step(write);
    bench.hold(3);
    unsigned stage = 0;
    for (uint32_t period = 1; period <= updates + 1; ++period) {
        quiet_update(bench, period, c, static_cast<int16_t>(random.below(41) - 20), random.bits(48));
        if (bench.model(c).stage() != stage) {
            stage = bench.model(c).stage();
            bench.check_state(c);
        }
    }
    bench.check_state(c);
    if (bench.model(c).stage() != last_stage)
        bench.fail(format("the model ends in stage %u", bench.model(c).stage()));
}

// The longest update: stage 7 with both shifts at 63, which must still be
// answered within answer_wait
void slowest(Bench& bench) {
    stages(bench, 7, 5461);
    DpllGains gains;
    gains.kp = 63;
    gains.ki = 63;
    gains.last_stage = 7;
    gains.recentre_limit = 1000;
    bench.write_gains(gains);
    const uint64_t loads = bench.loads();
    for (uint32_t period = 5463; period < 5467; ++period)
        quiet_update(bench, period, 6, static_cast<int16_t>(period % 2 ? 900 : -900), 0);
    bench.check_state(6);
    if (bench.loads() != loads + 4)
        bench.fail(format("%llu loads at the largest shifts", static_cast<unsigned long long>(bench.loads() - loads)));
}

// |e| at the limit keeps the stage, one above it goes back to stage 0 with
// the integral kept, at limits of 100, 0 and 65,535
void recentre(Bench& bench) {
    const int c = 4;
    Inputs write;
    write.tick = bench.tick();
    write.base = true;
    write.base_channel = c;
    write.base_value = nco_increment_for_bits(622.08e6);
    bench.step(write);
    bench.hold(3);
    uint32_t period = 1;
    auto run = [&](uint16_t limit, std::initializer_list<int> errors) {
        DpllGains gains;
        gains.recentre_limit = limit;
        bench.write_gains(gains);
        for (int error : errors) {
            quiet_update(bench, period++, c, static_cast<int16_t>(error), 12345);
            bench.check_state(c);
        }
    };
    // 21 updates reach stage 3 with stages of 4^s updates
    run(100, {0, 3, -3, 5, 1, 0, -2, 2, 4, -4, 1, 1, -1, 0, 0, 2, -2, 3, -3, 1, 0, 100, -100, 99, 101, 1, 2, -101});
    run(0, {0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, -1});
    run(65535, {0, 0, 0, 0, 0, 0, -32768, 32767, 0, 0, 0, 0, 0});
    if (bench.model(c).stage() == 0)
        bench.fail("the last case ends in stage 0");
}

// The stage stops at the last stage, stays where it is when the last stage
// is lowered below it, and moves on when it is raised again
void last_stage(Bench& bench) {
    const int c = 11;
    Inputs write;
    write.tick = bench.tick();
    write.base = true;
    write.base_channel = c;
    write.base_value = nco_increment_for_bits(44.736e6);
    bench.step(write);
    bench.hold(3);
    uint32_t period = 1;
    auto run = [&](unsigned stage, int updates) {
        DpllGains gains;
        gains.last_stage = stage;
        bench.write_gains(gains);
        for (int i = 0; i < updates; ++i) {
            quiet_update(bench, period++, c, static_cast<int16_t>(i % 7 - 3), 999);
            bench.check_state(c);
        }
    };
    run(2, 40);
    run(1, 30);
    run(3, 30);
    if (bench.model(c).stage() != 3)
        bench.fail(format("the channel ends in stage %u", bench.model(c).stage()));
}

// Ticks that skip or repeat the update and apply values still give one event each
void tick_slew(Bench& bench) {
    Random random(3);
    host_writes(bench, random);
    for (int c = 0; c < channels; ++c)
        bench.step(completion(bench.tick(), c, random, 100));
    for (uint32_t period = 1; period <= 24; ++period) {
        const int c = static_cast<int>(period % channels);
        const uint32_t update = update_tick(period, c);
        const uint32_t apply = update + dpll_apply_delay;
        bench.step(completion(update - 5, update - 5 - (dpll_sample_age - 1), c, random));
        const int pattern = static_cast<int>(period % 4);
        if (pattern == 0) {
            bench.walk(update - 3, update - 1);
            bench.walk(update + 1, update + 3);
        } else if (pattern == 1) {
            bench.walk(update - 3, update);
            bench.hold(3);
            bench.walk(update + 1, update + 2);
        } else if (pattern == 2) {
            bench.walk(update - 3, update - 2);
            bench.walk(update, update + 2);
        } else {
            bench.walk(update - 3, update + 2);
        }
        bench.hold(answer_wait);
        if (pattern == 0 || pattern == 3) {
            bench.walk(apply - 3, apply - 1);
            bench.walk(apply + 1, apply + 4);
        } else {
            bench.walk(apply - 3, apply);
            bench.hold(2);
            bench.walk(apply + 1, apply + 4);
        }
    }
    if (bench.loads() < 12)
        bench.fail(format("only %llu loads", static_cast<unsigned long long>(bench.loads())));
}

// Samples recorded 127 and 128 ticks before the update tick, one that
// completes after the update tick, completions around a skip and a repeat of
// the update tick, and a stale sample recorded too late for its update. Each
// sample is taken by the update that the age rule gives, with its load and
// re-arm, or discarded there.
void sample_age(Bench& bench) {
    Random random(17);
    const int c = 7;
    Inputs write;
    write.tick = bench.tick();
    write.base = true;
    write.base_channel = c;
    write.base_value = nco_increment_for_bits(155.52e6);
    bench.step(write);
    bench.hold(3);
    uint32_t period = 1;
    quiet_update(bench, period++, c, 5, 1000);

    // the update of one period, with checks on its load and re-arm
    auto update = [&](bool load, bool rearm, const char* what) {
        const uint32_t at = update_tick(period, c);
        const uint64_t loads = bench.loads();
        const uint64_t rearms = bench.rearms();
        bench.walk(at - 3, at + 2);
        bench.hold(answer_wait);
        bench.walk(at + dpll_apply_delay - 2, at + dpll_apply_delay + 3);
        if ((bench.loads() != loads) != load || (bench.rearms() != rearms) != rearm)
            bench.fail(format("%s: period %u gives %llu loads and %llu re-arms", what, period,
                              static_cast<unsigned long long>(bench.loads() - loads),
                              static_cast<unsigned long long>(bench.rearms() - rearms)));
        ++period;
    };
    auto at = [&]() { return update_tick(period, c); };

    bench.step(completion(at() - 5, at() - 127, c, random));
    update(false, false, "recorded 127 ticks before");
    update(true, true, "held from the period before");

    bench.step(completion(at() - 5, at() - 128, c, random));
    update(true, true, "recorded 128 ticks before");

    bench.walk(at() - 3, at() + 2);
    bench.step(completion(at() + 3, at() - 20, c, random));
    bench.hold(answer_wait);
    bench.walk(at() + dpll_apply_delay - 2, at() + dpll_apply_delay + 3);
    ++period;
    update(true, true, "completed after its update tick");

    // a skip over the update tick, with the completion before it and on it
    bench.walk(at() - 3, at() - 2);
    bench.step(completion(at() - 1, at() - 40, c, random));
    bench.walk(at() + 1, at() + 2);
    bench.hold(answer_wait);
    bench.walk(at() + dpll_apply_delay - 2, at() + dpll_apply_delay + 3);
    ++period;
    update(true, true, "completed before a skip over its update tick");

    bench.walk(at() - 3, at() - 1);
    bench.step(completion(at() + 1, at() - 30, c, random));
    bench.walk(at() + 2, at() + 3);
    bench.hold(answer_wait);
    bench.walk(at() + dpll_apply_delay - 2, at() + dpll_apply_delay + 3);
    ++period;
    update(true, true, "completed on a skip over its update tick");

    // a repeat of the update tick, with the completion on the repeat
    bench.walk(at() - 3, at());
    bench.step(completion(at(), at() - 50, c, random));
    bench.walk(at() + 1, at() + 2);
    bench.hold(answer_wait);
    bench.walk(at() + dpll_apply_delay - 2, at() + dpll_apply_delay + 3);
    ++period;
    update(true, true, "completed on a repeat of its update tick");

    // stale and recorded late: held at the first update, discarded at the next
    Inputs stale_write = write;
    stale_write.tick = bench.tick();
    stale_write.base_value = nco_increment_for_bits(155.52e6, 20);
    bench.step(stale_write);
    bench.hold(3);
    bench.step(completion(at() - 10, at() - 100, c, random));
    update(false, false, "stale, recorded 100 ticks before");
    update(false, true, "stale, held from the period before");
    bench.step(completion(at() - 5, at() - 100, c, random));
    update(false, false, "recorded 100 ticks before");
    update(true, true, "held from the period before, after the stale one");
}

// Each domain reset alone in mid-traffic, with an update in flight and
// without, an access on the first arith cycle after the reset, and a host
// write and a completion on the first core cycle after the core reset
void resets(Bench& bench) {
    Random random(7);
    host_writes(bench, random);
    uint32_t period = 1;
    auto traffic = [&](int periods) {
        for (int p = 0; p < periods; ++p, ++period)
            for (int c = 0; c < channels; ++c)
                episode(bench, random, period, c, 0.0);
    };
    traffic(3);

    bench.reset_arith(20);
    const Access probe = bench.first_access_after_reset();
    if (!probe.done || probe.data != 0x00041914u)
        bench.fail(format("first access after the arith reset: done %d data 0x%08x", probe.done, probe.data));
    for (int c = 0; c < channels; ++c)
        bench.check_state(c);
    traffic(2);

    // arith reset with channel 3's request in flight: no load, re-arm kept
    {
        const uint32_t update = update_tick(period, 3);
        bench.step(completion(update - 4, update - 4 - (dpll_sample_age - 1), 3, random));
        bench.walk(update - 3, update + 1);
        bench.reset_arith(10);
        const uint64_t loads = bench.loads();
        bench.walk(update + dpll_apply_delay - 2, update + dpll_apply_delay + 3);
        if (bench.loads() != loads)
            bench.fail("a load after the arith reset lost its request");
        ++period;
    }
    traffic(2);

    bench.reset_core(12);
    {
        Inputs in = completion(bench.tick(), 8, random, 100);
        in.base = true;
        in.base_channel = 9;
        in.base_value = random_base(random);
        bench.step(in);
    }
    bench.hold(40);
    traffic(2);

    // core reset between channel 5's update and apply: neither load nor re-arm
    {
        const uint32_t update = update_tick(period, 5);
        bench.step(completion(update - 4, update - 4 - (dpll_sample_age - 1), 5, random));
        bench.walk(update - 3, update + 1);
        bench.hold(20);
        bench.reset_core(5);
        bench.hold(answer_wait);
        bench.walk(update + dpll_apply_delay - 2, update + dpll_apply_delay + 3);
        ++period;
    }
    traffic(2);
    for (int c = 0; c < channels; ++c)
        bench.check_state(c);
}

void registers(Bench& bench) {
    const Access gains = bench.access(false, 0x0800, 0);
    const Access limit = bench.access(false, 0x0801, 0);
    if (!gains.done || gains.data != 0x00041914u || gains.status != 0)
        bench.fail(format("DPLL_GAINS reads 0x%08x", gains.data));
    if (!limit.done || limit.data != 100)
        bench.fail(format("RECENTRE_LIMIT reads %u", limit.data));

    bench.access(true, 0x0800, 0xFFFFFFFFu);
    bench.access(true, 0x0801, 0xFFFFFFFFu);
    const Access all = bench.access(false, 0x0800, 0);
    const Access wide = bench.access(false, 0x0801, 0);
    if (all.data != 0x00073F3Fu || wide.data != 0xFFFFu)
        bench.fail(format("written fields read back as 0x%08x and 0x%08x", all.data, wide.data));

    // writes to DPLL_STATE do nothing, other arith addresses are not answered
    const Access state_write = bench.access(true, 0x0815, 0xFFFFFFFFu);
    const Access state = bench.access(false, 0x0815, 0);
    if (!state_write.done || !state.done || state.data != 0)
        bench.fail(format("DPLL_STATE after a write reads 0x%08x", state.data));
    for (uint16_t address : {0x0802, 0x080F, 0x0830, 0x08FF, 0x0900}) {
        const Access none = bench.access(false, address, 0);
        if (none.done)
            bench.fail(format("address 0x%04x answered", address));
    }
}

// A few hundred updates of a 155.52 Mb/s source 50 ppm off B, with the
// model's NCO and detector driven by the RTL's increments and re-arms, and
// the stamps of the data path model. The loads must be those of the model's
// own loop.
void closed_loop(Bench& bench) {
    dpll_loop::LoopChannel setting;
    setting.channel = 9;
    setting.ppm = 50;
    dpll_loop::LoopBench reference(setting);
    Random random_seeded(13);
    const uint32_t end = 300 * dpll_period;
    reference.run_until(end);

    // The host write makes the next sample to complete stale, where the
    // model's loop starts without a write, so a sample is spent on it first.
    const uint64_t base = reference.base();
    Inputs write;
    write.tick = bench.tick();
    write.base = true;
    write.base_channel = setting.channel;
    write.base_value = base;
    bench.step(write);
    bench.hold(2);
    bench.step(completion(bench.tick(), setting.channel, random_seeded, 100));
    bench.hold(2);

    ChannelNco nco(base, setting.words, setting.latency);
    std::vector<uint64_t> loads;
    uint64_t cell = 0;
    double peak = 0;
    double last_phase = 0;
    for (uint32_t t = 0; t < end; ++t) {
        const uint32_t offset = t % dpll_period;
        const uint32_t update = static_cast<uint32_t>(setting.channel) * dpll_spacing;
        if (offset == update) {
            bench.walk(t - 2, t + 2);
            bench.hold(answer_wait);
        } else if (offset == update + dpll_apply_delay) {
            bench.walk(t - 2, t);
            const bool load = bench.loads() > loads.size();
            const uint64_t value = bench.last_load();
            bench.walk(t + 1, t + 2);
            if (load) {
                nco.set_increment(value);
                loads.push_back(value);
            }
            if (bench.last_taken() == setting.channel) {
                PhaseSample discard;
                nco.read_sample(discard);
            }
        }
        if (t == reference.start())
            nco.start(t, 0);
        const NcoStep step = nco.step();
        if (step.cell_start) {
            const uint64_t index = cell++;
            if (nco.complete(static_cast<uint16_t>(index), reference.stamp(index))) {
                const PhaseSample& sample = nco.sample();
                Inputs in;
                in.tick = std::max(t, bench.tick());
                in.phase = true;
                in.phase_channel = setting.channel;
                in.error = sample.error;
                in.residue = sample.residue;
                in.record = sample.tick;
                bench.step(in);
                last_phase = dpll_loop::sample_phase(sample, nco.increment()) * 10;
                peak = std::max(peak, std::fabs(last_phase));
            }
        }
    }
    const std::vector<uint64_t>& expected = reference.increments();
    if (loads != expected)
        bench.fail(format("the RTL loop loaded %zu increments, the model's loop %zu, first difference at %zu",
                          loads.size(), expected.size(),
                          static_cast<size_t>(std::mismatch(loads.begin(), loads.end(), expected.begin(),
                                                            expected.end()).first - loads.begin())));
    if (peak < 300 || peak > 500)
        bench.fail(format("phase error peak %.1f ns", peak));
    std::printf("    closed loop: %zu loads, peak phase error %.1f ns, last %.1f ns, stage %u\n", loads.size(), peak,
                last_phase, bench.model(setting.channel).stage());
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], "+fault=", 7) == 0)
            fault = std::atoi(argv[i] + 7);

    struct Test {
        const char* name;
        bool fast;
        void (*body)(Bench&);
    };
    const Test tests[] = {
        {"registers", false, registers},
        {"random_updates", false, random_updates},
        {"corners", false, corners},
        {"recentre", true, recentre},
        {"last_stage", true, last_stage},
        {"tick_slew", false, tick_slew},
        {"sample_age", false, sample_age},
        {"resets", false, resets},
        {"stages_to_four", false, [](Bench& bench) { stages(bench, 4, 5440); }},
        {"stages_of_four_to_seven", true, slowest},
        {"closed_loop", false, closed_loop},
    };

    int passed = 0;
    int failed = 0;
    for (const Test& test : tests) {
        Bench bench(test.fast);
        test.body(bench);
        const bool ok = bench.failures() == 0;
        std::printf("%s %s: %llu updates, %llu loads, %llu state reads\n", ok ? "PASS" : "FAIL", test.name,
                    static_cast<unsigned long long>(bench.updates()), static_cast<unsigned long long>(bench.loads()),
                    static_cast<unsigned long long>(bench.state_reads()));
        for (const std::string& text : bench.messages())
            std::printf("    %s\n", text.c_str());
        (ok ? passed : failed) += 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
