#include <algorithm>
#include <cstdio>
#include <vector>

#include "check.hpp"
#include "dpll_loop.hpp"
#include "sar/datapath.hpp"
#include "sar/dpll.hpp"

using namespace sar;
using namespace dpll_loop;

namespace {

constexpr uint64_t two40 = uint64_t{1} << 40;
constexpr int64_t max48 = (int64_t{1} << 47) - 1;
constexpr int64_t min48 = -(int64_t{1} << 47);

PhaseSample sample_of(int16_t error, uint64_t residue) {
    PhaseSample sample;
    sample.error = error;
    sample.residue = residue;
    sample.complete = true;
    return sample;
}

PhaseSample sample_at(uint32_t tick, int16_t error, uint64_t residue) {
    PhaseSample sample = sample_of(error, residue);
    sample.tick = tick;
    return sample;
}

std::string text(const char* format, double a, double b = 0, double c = 0, double d = 0) {
    char buffer[200];
    std::snprintf(buffer, sizeof buffer, format, a, b, c, d);
    return buffer;
}

}  // namespace

// ARITHMETIC BY HAND

// e = 3, I = 2^40, a = 2^39: phi = 5 x 2^39, p = 5 x 2^19, z = 5 x 2^14
TEST(dpll_update_positive_error) {
    DpllChannel dpll;
    const DpllUpdate update = dpll.update(3, two40 / 2, two40, two40, DpllGains{});
    CHECK(update.phi == static_cast<int128>(5) << 39);
    CHECK_EQ(update.proportional, 5 << 19);
    CHECK_EQ(update.integral, 5 << 14);
    CHECK_EQ(update.increment, two40 + (5 << 19) + (5 << 14));
    CHECK_EQ(dpll.integral(), 5 << 14);
    CHECK_EQ(dpll.stage(), 0u);
    CHECK(!update.recentred);
}

// e = -1, I = 2^40 + 1, a = 5: phi = -2^40 - 6, and both shifts round down
TEST(dpll_update_negative_error_rounds_down) {
    DpllChannel dpll;
    const DpllUpdate update = dpll.update(-1, 5, two40 + 1, two40, DpllGains{});
    CHECK(update.phi == -static_cast<int128>(two40) - 6);
    CHECK_EQ(update.proportional, -(int64_t{1} << 20) - 1);
    CHECK_EQ(update.integral, -(int64_t{1} << 15) - 1);
    CHECK_EQ(update.increment, two40 - (uint64_t{1} << 20) - 1 - (uint64_t{1} << 15) - 1);

    // a alone, e = 0: phi = -a
    DpllChannel other;
    const DpllUpdate residue_only = other.update(0, (uint64_t{3} << 25) + 1, two40, two40, DpllGains{});
    CHECK_EQ(residue_only.proportional, -(3 << 5) - 1);
    CHECK_EQ(residue_only.integral, -4);
}

// KP = KI = 0 and the largest |e x I| saturate p and z at 48 bits, and the
// increment at B + B >> 13; the integral then holds at its limit.
TEST(dpll_update_saturates) {
    DpllGains gains;
    gains.kp = 0;
    gains.ki = 0;
    const uint64_t base = uint64_t{1} << 44;

    DpllChannel up;
    const DpllUpdate high = up.update(32767, 0, nco_mask, base, gains);
    CHECK(high.phi == static_cast<int128>(32767) * nco_mask);
    CHECK_EQ(high.proportional, max48);
    CHECK_EQ(high.integral, max48);
    CHECK_EQ(high.increment, base + (base >> 13));
    CHECK_EQ(up.update(1, 0, nco_mask, base, gains).integral, max48);

    DpllChannel down;
    const DpllUpdate low = down.update(-32768, nco_mask, nco_mask, base, gains);
    CHECK(low.phi == static_cast<int128>(-32768) * nco_mask - nco_mask);
    CHECK_EQ(low.proportional, min48);
    CHECK_EQ(low.integral, min48);
    CHECK_EQ(low.increment, base - (base >> 13));

    // One below the limit is not saturated
    DpllChannel edge;
    gains.kp = 17;
    gains.ki = 63;
    const DpllUpdate below = edge.update(-32768, 0, uint64_t{1} << 48 >> 1, base, gains);
    CHECK_EQ(below.proportional, -(int64_t{1} << 45));
    CHECK_EQ(below.integral, -1);
}

// B + z + p is held within B +- B >> 13, and the top bound stops at 2^48 - 1
TEST(dpll_update_clamps) {
    DpllGains gains;
    const uint64_t base = 123456789012345ull;
    DpllChannel inside;
    const DpllUpdate small = inside.update(2, 0, base, base, gains);
    const uint64_t step = (2 * base >> 20) + (2 * base >> 25);
    CHECK_EQ(small.increment, base + step);

    DpllChannel above;
    gains.kp = 6;
    CHECK_EQ(above.update(1000, 0, base, base, gains).increment, base + (base >> 13));
    DpllChannel below;
    CHECK_EQ(below.update(-1000, 0, base, base, gains).increment, base - (base >> 13));

    DpllChannel top;
    CHECK_EQ(top.update(1000, 0, nco_mask, nco_mask, gains).increment, nco_mask);
    CHECK_EQ(top.update(-1000, 0, nco_mask, nco_mask, gains).increment, nco_mask - (nco_mask >> 13));

    DpllChannel zero;
    CHECK_EQ(zero.update(1000, 0, 0, 0, gains).increment, 0u);
}

// With stage 0 set to 50 updates, stage s lasts 50 x 4^s updates and moves
// both shifts: at stage 1 the same phi gives p >> 2 and z >> 4.
TEST(dpll_stages_advance) {
    DpllGains gains;
    gains.stage_zero_updates = 50;
    DpllChannel dpll(3, two40);
    const uint32_t ends[] = {50, 250, 1050, 4250};
    uint32_t done = 0;
    for (unsigned stage = 0; stage < 4; ++stage) {
        for (; done < ends[stage]; ++done) {
            CHECK_EQ(dpll.stage(), stage);
            dpll.update(0, 0, two40, two40, gains);
        }
        CHECK_EQ(dpll.stage(), stage + 1);
        CHECK_EQ(dpll.stage_updates(), 0u);
    }
    for (int i = 0; i < 20000; ++i)
        dpll.update(0, 0, two40, two40, gains);
    CHECK_EQ(dpll.stage(), 4u);

    DpllChannel staged;
    for (int i = 0; i < 50; ++i)
        staged.update(0, 0, two40, two40, gains);
    CHECK_EQ(staged.stage(), 1u);
    const DpllUpdate update = staged.update(4, 0, two40, two40, gains);
    CHECK_EQ(update.stage, 1u);
    CHECK_EQ(update.proportional, int64_t{1} << (42 - 22));
    CHECK_EQ(update.integral, int64_t{1} << (42 - 29));

    // S = 0 keeps stage 0, S = 2 stops at 2
    gains.last_stage = 0;
    DpllChannel fixed;
    for (int i = 0; i < 300; ++i)
        fixed.update(0, 0, two40, two40, gains);
    CHECK_EQ(fixed.stage(), 0u);
    gains.last_stage = 2;
    DpllChannel two;
    for (int i = 0; i < 2000; ++i)
        two.update(0, 0, two40, two40, gains);
    CHECK_EQ(two.stage(), 2u);
}

// |e| above the limit sends the channel to stage 0 for the same update and
// keeps the integral; |e| at the limit does not.
TEST(dpll_recentre) {
    DpllGains gains;
    gains.stage_zero_updates = 50;
    DpllChannel dpll;
    for (int i = 0; i < 300; ++i)
        dpll.update(0, 0, two40, two40, gains);
    CHECK_EQ(dpll.stage(), 2u);
    dpll.update(100, 0, two40, two40, gains);
    CHECK_EQ(dpll.stage(), 2u);
    const int64_t kept = dpll.integral();
    CHECK_EQ(kept, int64_t{100} << (40 - 33));

    const DpllUpdate update = dpll.update(-101, 0, two40, two40, gains);
    CHECK(update.recentred);
    CHECK_EQ(update.stage, 0u);
    CHECK_EQ(update.integral, kept - (int64_t{101} << 15));
    CHECK_EQ(dpll.stage(), 0u);
    CHECK_EQ(dpll.stage_updates(), 1u);
    for (int i = 0; i < 49; ++i)
        dpll.update(0, 0, two40, two40, gains);
    CHECK_EQ(dpll.stage(), 1u);

    gains.recentre_limit = 0;
    DpllChannel strict;
    for (int i = 0; i < 60; ++i)
        strict.update(0, 0, two40, two40, gains);
    CHECK_EQ(strict.stage(), 1u);
    CHECK(strict.update(-1, 0, two40, two40, gains).recentred);
    CHECK_EQ(strict.stage(), 0u);
}

TEST(dpll_gains_register) {
    const DpllGains defaults;
    CHECK_EQ(dpll_gains_register(defaults), 0x00041914u);
    const DpllGains read = dpll_gains_from_register(0x00071D3Fu, 7);
    CHECK_EQ(read.kp, 63u);
    CHECK_EQ(read.ki, 29u);
    CHECK_EQ(read.last_stage, 7u);
    CHECK_EQ(read.recentre_limit, 7);
}

// SCHEDULE

// Channel 5 is updated where tick mod 2^17 = 20,480 and loads 2,048 ticks later
TEST(dpll_schedule_update_and_apply) {
    const DpllGains gains;
    DpllChannel dpll(5, two40);
    const uint32_t update = 7 * dpll_period + 5 * dpll_spacing;
    CHECK(DpllChannel::update_tick(5, update));
    CHECK(!DpllChannel::update_tick(4, update));
    CHECK(DpllChannel::apply_tick(5, update + 2048));

    for (uint32_t t = update - 100; t < update; ++t)
        CHECK(!dpll.tick(t, gains).sent);
    dpll.sample_completed(sample_of(2, 0));
    const DpllTick first = dpll.tick(update, gains);
    CHECK(first.sent);
    CHECK(!first.load);
    const uint64_t expected = two40 + (2 * two40 >> 20) + (2 * two40 >> 25);
    for (uint32_t t = update + 1; t < update + 2048; ++t) {
        const DpllTick event = dpll.tick(t, gains);
        CHECK(!event.load && !event.rearm);
    }
    const DpllTick apply = dpll.tick(update + 2048, gains);
    CHECK(apply.load);
    CHECK(apply.rearm);
    CHECK_EQ(apply.increment, expected);
    CHECK_EQ(dpll.increment(), expected);

    // The next update uses the loaded increment
    dpll.sample_completed(sample_of(1, 0));
    for (uint32_t t = update + 2049; t <= update + dpll_period; ++t)
        dpll.tick(t, gains);
    CHECK(dpll.last_update().phi == static_cast<int128>(expected));
}

// No sample on the update tick is the holdover: nothing is sent, loaded or
// re-armed, and the update count does not move. A sample completed on the
// update tick itself waits for the next one.
TEST(dpll_schedule_holdover) {
    const DpllGains gains;
    DpllChannel dpll(0, two40);
    for (uint32_t t = 0; t < 3 * dpll_period; ++t) {
        const DpllTick event = dpll.tick(t, gains);
        CHECK(!event.sent && !event.load && !event.rearm);
    }
    CHECK_EQ(dpll.updates(), 0u);
    CHECK_EQ(dpll.increment(), two40);

    const uint32_t update = 3 * dpll_period;
    CHECK(!dpll.tick(update, gains).sent);
    dpll.sample_completed(sample_of(1, 0));
    for (uint32_t t = update + 1; t <= update + 2048; ++t)
        CHECK(!dpll.tick(t, gains).load);
    CHECK(dpll.holding_sample());
    CHECK(dpll.tick(update + dpll_period, gains).sent);
}

// A sample recorded 127 ticks before the update tick is held for the next
// update, and the detector is not re-armed. One recorded 128 ticks before is
// taken. The age is taken modulo 2^32, here across the wrap of the tick.
TEST(dpll_schedule_sample_age) {
    const DpllGains gains;
    const uint32_t update = 3 * dpll_period + 6 * dpll_spacing;

    DpllChannel late(6, two40);
    late.sample_completed(sample_at(update - 127, 2, 0));
    for (uint32_t t = update - 100; t <= update + 2048; ++t) {
        const DpllTick event = late.tick(t, gains);
        CHECK(!event.sent && !event.load && !event.rearm);
    }
    CHECK(late.holding_sample());
    CHECK_EQ(late.updates(), 0u);
    CHECK(late.tick(update + dpll_period, gains).sent);
    const DpllTick late_apply = late.tick(update + dpll_period + 2048, gains);
    CHECK(late_apply.load && late_apply.rearm);

    DpllChannel early(6, two40);
    early.sample_completed(sample_at(update - 128, 2, 0));
    CHECK(early.tick(update, gains).sent);
    CHECK(!early.holding_sample());
    const DpllTick early_apply = early.tick(update + 2048, gains);
    CHECK(early_apply.load && early_apply.rearm);
    CHECK_EQ(early_apply.increment, late_apply.increment);

    DpllChannel wrapped(0, two40);
    wrapped.sample_completed(sample_at(0u - 127u, 2, 0));
    CHECK(!wrapped.tick(0, gains).sent);
    CHECK(wrapped.holding_sample());
    wrapped.sample_completed(sample_at(0u - 128u, 2, 0));
    CHECK(wrapped.tick(dpll_period, gains).sent);
    DpllChannel wrapped_early(0, two40);
    wrapped_early.sample_completed(sample_at(0u - 128u, 2, 0));
    CHECK(wrapped_early.tick(0, gains).sent);
}

// A host write between the update and the apply tick discards the update,
// clears the integral and stage and loads B; the detector is still re-armed.
TEST(dpll_schedule_host_write_discards) {
    DpllGains gains;
    gains.stage_zero_updates = 50;
    DpllChannel dpll(1, two40);
    for (int i = 0; i < 60; ++i)
        dpll.update(1, 0, two40, two40, gains);
    CHECK_EQ(dpll.stage(), 1u);

    const uint32_t update = dpll_spacing;
    dpll.sample_completed(sample_of(3, 0));
    CHECK(dpll.tick(update, gains).sent);
    dpll.tick(update + 1, gains);
    dpll.host_write(two40 + 1000);
    CHECK_EQ(dpll.stage(), 0u);
    CHECK_EQ(dpll.integral(), 0);
    CHECK_EQ(dpll.increment(), two40 + 1000);
    const DpllTick apply = dpll.tick(update + 2048, gains);
    CHECK(!apply.load);
    CHECK(apply.rearm);

    // The next sample is recorded after the write and is used with the new B
    dpll.sample_completed(sample_of(1, 0));
    CHECK(dpll.tick(update + dpll_period, gains).sent);
    CHECK(dpll.last_update().phi == static_cast<int128>(two40 + 1000));
}

// A sample held at the write, or one that may have been recorded before it,
// is never used, and the channel holds over for that update.
TEST(dpll_schedule_host_write_stale_samples) {
    const DpllGains gains;
    DpllChannel held(2, two40);
    const uint32_t update = 2 * dpll_spacing;
    held.sample_completed(sample_of(5, 0));
    held.host_write(two40);
    const DpllTick skipped = held.tick(update, gains);
    CHECK(!skipped.sent);
    const DpllTick rearm = held.tick(update + 2048, gains);
    CHECK(rearm.rearm && !rearm.load);
    CHECK_EQ(held.updates(), 0u);

    // No sample held: the next one to complete may predate the write
    DpllChannel pending(2, two40);
    pending.host_write(two40 + 7);
    pending.sample_completed(sample_of(5, 0));
    CHECK(!pending.tick(update, gains).sent);
    pending.sample_completed(sample_of(5, 0));
    CHECK(pending.tick(update + dpll_period, gains).sent);

    // A write on the update tick after the sample was taken: the update is
    // discarded, and the detector, idle until the apply tick, records the
    // next sample with the new increment.
    DpllChannel same(2, two40);
    same.sample_completed(sample_of(5, 0));
    CHECK(same.tick(update, gains).sent);
    same.host_write(two40 + 9);
    CHECK(!same.tick(update + 2048, gains).load);
    same.sample_completed(sample_of(5, 0));
    CHECK(same.tick(update + dpll_period, gains).sent);
}

// The NCO takes one increment a cycle, so an apply that meets a host write of
// another channel is lost and the channel keeps its increment.
TEST(dpll_schedule_apply_meets_host_write) {
    const DpllGains gains;
    DpllChannel dpll(4, two40);
    const uint32_t update = 4 * dpll_spacing;
    dpll.sample_completed(sample_of(2, 0));
    CHECK(dpll.tick(update, gains).sent);
    const DpllTick apply = dpll.tick(update + 2048, gains, true);
    CHECK(!apply.load);
    CHECK(apply.rearm);
    CHECK_EQ(dpll.increment(), two40);
}

// RATE TARGET

namespace {

// Runs one channel from its start to one second after its last stage and
// reports the judgement
void judge(const LoopChannel& setting, double settle_low, double settle_high) {
    LoopBench bench(setting);
    bench.run_window(bench.start() + 10 * ticks_per_second);
    const RateWindow& window = bench.window();
    const double settle = (window.start - bench.start()) / 1e8;
    check::note(text("%+.0f ppm: peak phase error %.1f ns against a margin of %.0f ns, rate error %+.5f ppm",
                     setting.ppm, bench.peak_ns(), bench.margin_ns(), window.error_ppm) +
                text(" over the second from %.2f s", settle));
    CHECK(window.closed);
    CHECK(window.met());
    CHECK(bench.peak_ns() < bench.margin_ns());
    CHECK_EQ(bench.dpll().stage(), setting.gains.last_stage);
    CHECK(settle > settle_low && settle < settle_high);
    if (std::fabs(setting.ppm) == 50)
        CHECK(bench.peak_ns() > 300 && bench.peak_ns() < 500);
}

}  // namespace

// 155.52 Mb/s sources 50 ppm either side of B and 3 ppm off, through the
// NCO, detector and DPLL with the data path's stamps of a lone channel. The
// last stage is reached after 5,440 updates (7.13 s).
TEST(dpll_rate_target_loop) {
    for (double ppm : {50.0, -50.0, 3.0}) {
        LoopChannel setting;
        setting.channel = 9;
        setting.ppm = ppm;
        judge(setting, 7.0, 7.2);
    }
}

// Stages of 50 x 4^s updates run only 3.1 radians of their natural frequency
// each, so a fifth of the acquisition error carries into the next stage and
// a 50 ppm source misses the rate target (about 0.017 ppm). This is why the
// stages last 64 x 4^s updates, four radians each.
TEST(dpll_rate_target_misses_with_stages_of_50) {
    LoopChannel setting;
    setting.channel = 9;
    setting.ppm = 50;
    setting.gains.stage_zero_updates = 50;
    LoopBench bench(setting);
    bench.run_window(bench.start() + 10 * ticks_per_second);
    const RateWindow& window = bench.window();
    check::note(text("+50 ppm with stages of 50 x 4^s: rate error %+.5f ppm", window.error_ppm));
    CHECK(window.closed);
    CHECK(!window.met());
}

// The same judgement with the stages off and the last stage's gains from the
// start (KP = 28, KI = 41) must fail at 50 ppm, on the ring margin and on the
// rate over the second from 5.6 s.
TEST(dpll_rate_target_fails_without_stages) {
    LoopChannel setting;
    setting.channel = 9;
    setting.ppm = 50;
    setting.gains.kp = 28;
    setting.gains.ki = 41;
    setting.gains.last_stage = 0;
    LoopBench bench(setting);
    bench.run_until(bench.start() + 56 * (ticks_per_second / 10));
    const long double first = nco_phase(bench.nco());
    bench.run_until(bench.start() + 66 * (ticks_per_second / 10));
    const long double words = nco_phase(bench.nco()) - first;
    const double error = static_cast<double>((words / (155.52e6 * (1 + 50e-6) / 64) - 1) * 1e6L);

    check::note(text("without stages: peak phase error %.0f ns at %.2f s against a margin of %.0f ns, ",
                     bench.peak_ns(), (bench.peak_tick() - bench.start()) / 1e8, bench.margin_ns()) +
                text("rate error %+.3f ppm over the second from 5.6 s", error));
    CHECK(bench.peak_ns() > bench.margin_ns());
    CHECK(std::fabs(error) > rate_target_ppm);
}

// DATA PATH

// A lone 155.52 Mb/s channel at +50 ppm through the data path model with the
// DPLL on loads exactly the increments of the loop bench, so the bench stands
// for the data path in the rate test. The run covers stage 0 and the start of
// stage 1 with no late, early or missing cell.
TEST(dpll_data_path_matches_loop) {
    ModelConfig config;
    config.dpll = true;
    config.keep_samples = true;
    SourceConfig source;
    source.channel = 9;
    source.rate = 155.52e6;
    source.ppm = 50;
    source.increment = nco_increment_for_bits(source.rate);
    config.sources.push_back(source);
    Model model(config);
    const int64_t duration = 90'000'000;     // ns, past the first 64 updates
    model.run_for(duration);

    LoopChannel setting;
    setting.channel = 9;
    setting.ppm = 50;
    LoopBench bench(setting);
    bench.run_until(static_cast<uint32_t>(duration / 10));

    const DpllChannel& dpll = model.dpll(9);
    CHECK(dpll.updates() > 64);
    CHECK_EQ(dpll.updates(), bench.dpll().updates());
    CHECK_EQ(dpll.stage(), 1u);
    CHECK_EQ(dpll.increment(), bench.dpll().increment());
    CHECK_EQ(dpll.integral(), bench.dpll().integral());
    CHECK_EQ(model.nco(9).accumulator(), bench.nco().accumulator());
    CHECK_EQ(model.nco(9).credits(), bench.nco().credits());
    CHECK_EQ(model.channel(9).late, 0u);
    CHECK_EQ(model.channel(9).early, 0u);
    CHECK_EQ(model.channel(9).missing, 0u);
    CHECK_EQ(model.channel(9).rearms, 0u);
    CHECK_EQ(model.scoreboard().errors(), 0u);

    double peak = 0;
    for (const PhaseSample& sample : model.samples(9))
        peak = std::max(peak, std::fabs(sample_phase(sample, source.increment)) * 10);
    check::note(text("data path: %.0f updates, peak phase error %.1f ns, loop bench peak %.1f ns",
                     static_cast<double>(dpll.updates()), peak, bench.peak_ns()));
    CHECK(peak > 300 && peak < 500);
}

// With the DPLL off the increments never move
TEST(dpll_data_path_off_keeps_increment) {
    ModelConfig config;
    SourceConfig source;
    source.channel = 2;
    source.rate = 155.52e6;
    source.ppm = 20;
    source.increment = nco_increment_for_bits(source.rate);
    config.sources.push_back(source);
    Model model(config);
    model.run_for(5'000'000);
    CHECK_EQ(model.nco(2).increment(), source.increment);
    CHECK_EQ(model.dpll(2).updates(), 0u);
    CHECK(model.samples(2).size() == 1);
}
