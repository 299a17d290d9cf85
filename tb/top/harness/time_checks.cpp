#include "testbench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <stdexcept>

namespace tb {

namespace {

constexpr uint16_t recentre_limit_address = 0x0801;
constexpr uint16_t dpll_state_address = 0x0810;
constexpr uint16_t event_time_high = 0x0A21;
constexpr uint16_t event_time_low = 0x0A22;
constexpr uint16_t event_code_address = 0x0A23;

const char* const event_names[] = {"", "training", "up", "down", "servo", "switch", "rearm"};

int event_kind(const std::string& name) {
    for (int kind = 1; kind <= 6; ++kind)
        if (name == event_names[kind]) return kind;
    throw std::runtime_error("event is training, up, down, servo, switch or rearm: " + name);
}

std::string describe_event(uint32_t code) {
    unsigned kind = (code >> 24) & 0xFF;
    std::string name = kind >= 1 && kind <= 6 ? event_names[kind] : "kind " + std::to_string(kind);
    return name + ", subject " + std::to_string((code >> 16) & 0xFF) + ", value " + hex(code & 0xFFFF, 3);
}

int whole(const std::string& text) {
    size_t used = 0;
    int value = 0;
    try {
        value = std::stoi(text, &used, 0);
    } catch (...) {
        used = 0;
    }
    if (used == 0 || used != text.size()) throw std::runtime_error("not an integer: " + text);
    return value;
}

// value after a key, or the fallback when the key is absent
std::string after(const std::vector<std::string>& words, const std::string& key, const std::string& fallback = "") {
    auto found = std::find(words.begin(), words.end(), key);
    if (found == words.end()) {
        if (fallback.empty()) throw std::runtime_error("missing " + key);
        return fallback;
    }
    if (found + 1 == words.end()) throw std::runtime_error("missing value of " + key);
    return *(found + 1);
}

bool has(const std::vector<std::string>& words, const std::string& key) {
    return std::find(words.begin(), words.end(), key) != words.end();
}

}  // namespace

// CASE FILE

bool read_timing_line(const std::vector<std::string>& words, int line, CaseFile& plan) {
    TimingPlan& timing = plan.timing;
    if (words[0] == "dpll_gains") {
        int kp = whole(after(words, "kp", "20"));
        int ki = whole(after(words, "ki", "25"));
        int stage = whole(after(words, "stage", "4"));
        int limit = whole(after(words, "recentre", "100"));
        if (kp < 0 || kp > 63 || ki < 0 || ki > 63) throw std::runtime_error("kp and ki are 0 to 63");
        if (stage < 0 || stage > 7) throw std::runtime_error("stage is 0 to 7");
        if (limit < 0 || limit > 65535) throw std::runtime_error("recentre is 0 to 65535");
        timing.gains_written = true;
        timing.dpll_gains = static_cast<uint32_t>(kp | ki << 8 | stage << 16);
        timing.recentre_limit = static_cast<uint16_t>(limit);
        return true;
    }
    if (words[0] != "expect" || words.size() < 2) return false;

    const std::string& what = words[1];
    if (what == "dpll") {
        timing.dpll_check = true;
        return true;
    }
    if (what != "servo" && what != "card_time" && what != "event") return false;
    TimeCheck check;
    check.line = line;
    check.what = what;
    check.from = parse_time(after(words, "from"));
    check.to = parse_time(after(words, "to"));
    if (check.to <= check.from) throw std::runtime_error("the window ends before it starts");
    if (what == "servo") {
        check.link = whole(after(words, "link"));
        if (check.link < 0 || check.link >= link_count) throw std::runtime_error("link 0 to 9");
    } else if (what == "card_time") {
        check.within = parse_time(after(words, "within"));
    } else {
        check.kind = event_kind(words.size() > 2 ? words[2] : "");
        if (has(words, "link")) check.link = whole(after(words, "link"));
    }
    timing.checks.push_back(check);
    return true;
}

// DPLL MONITOR

void DpllMonitor::configure(uint32_t gains, uint16_t recentre_limit, uint32_t latency, const ChannelPlans& channels) {
    gains_ = sar::dpll_gains_from_register(gains, recentre_limit);
    latency_ = latency;
    watched_ = 0;
    for (int c = 0; c < channel_count; ++c) {
        model_[c] = sar::DpllChannel(c, 0);
        recorders_[c] = Recorder{};
        recorders_[c].nco = sar::ChannelNco(0, static_cast<unsigned>(channels[c].words), latency);
        recorders_[c].words = static_cast<unsigned>(channels[c].words);
        losses_[c] = Loss{};
        if (channels[c].used) watched_ |= 1u << c;
    }
}

void DpllMonitor::fail(const std::string& reason) {
    if (++failures_ <= 12) report().fail("DPLL " + reason);
}

uint32_t DpllMonitor::state_word(int channel) const {
    const sar::DpllChannel& model = model_[channel];
    return static_cast<uint32_t>((static_cast<uint64_t>(model.integral()) >> 24) & 0xFFFFFF) << 8 | model.stage();
}

std::string DpllMonitor::detector_state(int channel) const {
    const Recorder& recorder = recorders_[channel];
    if (!recorder.started) return "the model has not started the channel";
    if (recorder.nco.waiting())
        return "the model's detector waits for cell " + std::to_string(recorder.nco.sample().sequence) +
               ", recorded at tick " + std::to_string(recorder.record_tick);
    if (recorder.armed)
        return "the model's detector is armed since tick " + std::to_string(recorder.armed_since) +
               " and has recorded nothing since";
    return "the model's detector is idle since its sample recorded at tick " + std::to_string(recorder.record_tick) +
           " completed at tick " + std::to_string(recorder.completed_at);
}

// Starts, stops and the add of one core cycle. The card's NCO runs three cycles behind the tick, so the
// model steps under the tick of the cycle whose add it copies, which is the tick the card records.
void DpllMonitor::step_recorder(int channel, const DpllCycle& seen) {
    Recorder& recorder = recorders_[channel];
    if ((seen.stop >> channel) & 1) {
        recorder.nco.stop();
        recorder.start_pending = false;
        recorder.armed = false;
    }
    if (seen.start && seen.start_channel == channel) {
        int32_t ahead = static_cast<int32_t>((seen.start_due - seen.tick) & 0x1FFFF);
        if (ahead >= 0x10000) ahead -= 0x20000;
        recorder.nco.stop();
        recorder.start_pending = true;
        recorder.start_due = seen.tick + static_cast<uint32_t>(ahead);
        recorder.start_sequence = seen.start_sequence;
        recorder.armed = false;
    }
    if (recorder.start_pending && static_cast<int32_t>(seen.tick - recorder.start_due) >= 0) {
        recorder.start_pending = false;
        recorder.started = true;
        recorder.nco.set_increment(model_[channel].increment());
        recorder.nco.start(recorder.start_due, recorder.start_sequence);
        recorder.armed = true;
        recorder.armed_since = seen.tick;
        recorder.next_header = recorder.start_sequence;
    }
    if (!recorder.nco.running()) return;
    sar::NcoStep step = recorder.nco.step();
    if (step.recorded) {
        recorder.record_tick = seen.tick;
        recorder.armed = false;
        ++recorded;
    }
    if (losses_[channel].on && step.cell_start) give_up_lost(channel, step, seen);
}

// The model finds the lost cell's slot empty at its own grant, which comes on the credit that starts the
// cell when no other channel has credit. The card learns it only from the slot read after its grant.
void DpllMonitor::give_up_lost(int channel, const sar::NcoStep& step, const DpllCycle& seen) {
    Recorder& recorder = recorders_[channel];
    Loss& loss = losses_[channel];
    uint16_t sequence = static_cast<uint16_t>(recorder.nco.next_sequence() - 1);
    if (sequence != loss.sequence || loss.started) return;
    loss.started = true;
    std::string name = "channel " + std::to_string(channel);
    if (!step.recorded) {
        fail(name + ": cell " + std::to_string(sequence) + ", lost in the fabric, starts at tick " +
             std::to_string(seen.tick) + " while " + detector_state(channel) + ", so no pending sample is lost");
        return;
    }
    recorder.nco.miss(sequence);
    recorder.armed = true;
    recorder.armed_since = seen.tick;
    loss.recorded = true;
    loss.record_tick = seen.tick;
    report().note("DPLL " + name + ": the model records on cell " + std::to_string(sequence) + " at tick " +
                  std::to_string(seen.tick) + " and gives it up as lost");
}

// A header read for play completes the model's sample, or gives it up when the slot is empty.
void DpllMonitor::read_header(const DpllCycle& seen) {
    int c = seen.header_channel;
    Recorder& recorder = recorders_[c];
    if (!((watched_ >> c) & 1) || !recorder.nco.running()) return;
    sar::CellHeader header = sar::unpack_header(seen.header_word);
    uint16_t sequence = seen.header_missing ? recorder.next_header : header.sequence;
    if (sequence != recorder.next_header)
        fail("channel " + std::to_string(c) + ": at tick " + std::to_string(seen.tick) + " cell " +
             std::to_string(header.sequence) + " is read for play where the model reads cell " +
             std::to_string(recorder.next_header));
    recorder.next_header = static_cast<uint16_t>(sequence + 1);

    Loss& loss = losses_[c];
    if (loss.on && !loss.read && sequence == loss.sequence) {
        loss.read = true;
        if (!seen.header_missing)
            fail("channel " + std::to_string(c) + ": cell " + std::to_string(sequence) +
                 ", lost in the fabric, is read for play at tick " + std::to_string(seen.tick));
        else
            report().note("DPLL channel " + std::to_string(c) + ": the card reads the slot of cell " +
                          std::to_string(sequence) + " empty at tick " + std::to_string(seen.tick) + ", " +
                          std::to_string(seen.tick - loss.record_tick) + " ticks after the model's record");
    }

    if (!recorder.nco.waiting() || recorder.nco.sample().sequence != sequence) return;

    if (seen.header_missing) {
        recorder.nco.miss(sequence);
        recorder.armed = true;
        recorder.armed_since = seen.tick;
        return;
    }
    recorder.nco.complete(sequence, header.stamp);
    sar::PhaseSample sample = recorder.nco.sample();
    sample.tick = recorder.record_tick;
    sample.error = sar::phase_error(recorder.record_tick, header.stamp, latency_);
    recorder.model_done.push_back({cycle_, seen.tick, sample, ""});
    recorder.completed_at = seen.tick;
}

void DpllMonitor::take_card_sample(const DpllCycle& seen) {
    int c = seen.sample_channel;
    if (!((watched_ >> c) & 1)) return;
    ++samples;
    sar::PhaseSample sample;
    sample.tick = seen.sample_tick;
    sample.residue = seen.sample_residue & sar::nco_mask;
    sample.error = seen.sample_error;
    sample.complete = true;
    sample.sequence = static_cast<uint16_t>(recorders_[c].next_header - 1);
    recorders_[c].card_done.push_back({cycle_, seen.tick, sample, detector_state(c)});

    int32_t distance = static_cast<int32_t>((seen.tick - static_cast<uint32_t>(c) * sar::dpll_spacing) &
                                            (sar::dpll_period - 1));
    if (distance <= 16 || distance >= static_cast<int32_t>(sar::dpll_period) - 16) {
        ++near_update;
        report().note("DPLL channel " + std::to_string(c) + ": a sample completes at tick " +
                      std::to_string(seen.tick) + ", within 16 ticks of its update tick");
    }
}

// The card completes a sample two cycles after the header leaves the decoders, and the pairing allows
// either side to lead by up to 16 cycles, so that a move of the card's completion point within the
// output pipeline does not fail every sample. The model's sample feeds its channel once it is paired
// or its wait is over.
void DpllMonitor::pair_samples(int channel) {
    constexpr uint64_t wait = 16;
    Recorder& recorder = recorders_[channel];
    auto describe = [](const sar::PhaseSample& sample) {
        return "sample of cell " + std::to_string(sample.sequence) + " recorded at tick " + std::to_string(sample.tick) +
               " (e " + std::to_string(sample.error) + ", residue " + hex(sample.residue, 12) + ")";
    };
    auto feed = [&](const sar::PhaseSample& sample) {
        model_[channel].sample_completed(sample);
        held_[channel] = sample;
    };
    std::string name = "channel " + std::to_string(channel);

    while (!recorder.model_done.empty() && !recorder.card_done.empty()) {
        const Completion& model = recorder.model_done.front();
        const Completion& card = recorder.card_done.front();
        if (card.sample.tick != model.sample.tick || card.sample.residue != model.sample.residue ||
            card.sample.error != model.sample.error)
            fail(name + ": at tick " + std::to_string(card.tick) + " the card completes a " + describe(card.sample) +
                 ", where the model completes its " + describe(model.sample));
        else
            ++matched;
        feed(model.sample);
        recorder.model_done.pop_front();
        recorder.card_done.pop_front();
    }
    if (!recorder.card_done.empty() && recorder.card_done.front().cycle + wait < cycle_) {
        const Completion& card = recorder.card_done.front();
        fail(name + ": at tick " + std::to_string(card.tick) + " the card completes a " + describe(card.sample) +
             ", while " + card.detector);
        recorder.card_done.pop_front();
    }
    if (!recorder.model_done.empty() && recorder.model_done.front().cycle + wait < cycle_) {
        const Completion& model = recorder.model_done.front();
        fail(name + ": at tick " + std::to_string(model.tick) + " the model completes its " + describe(model.sample) +
             " and the card completes none");
        feed(model.sample);
        recorder.model_done.pop_front();
    }
}

void DpllMonitor::cycle(const DpllCycle& seen) {
    ++cycle_;
    tick_ = seen.tick;

    // The port fires an update or apply tick when the low twelve bits reach or pass it in a step of one or two.
    uint32_t stride = (seen.tick - seen.tick_before) & 0xFFF;
    uint32_t values[2];
    int count = 0;
    if (stride == 2) values[count++] = seen.tick - 1;
    if (stride == 1 || stride == 2) values[count++] = seen.tick;

    // DPLL SCHEDULE
    bool expect_load = false;
    int load_channel = -1;
    uint64_t load_value = 0;
    for (int i = 0; i < count; ++i) {
        uint32_t tick = values[i];
        for (int c = 0; c < channel_count; ++c) {
            sar::DpllChannel& model = model_[c];
            uint64_t increment = model.increment();
            uint64_t base = model.base();
            sar::DpllTick event = model.tick(tick, gains_, seen.base);
            if (event.sent) {
                pending_.push_back({c, tick, held_[c].error, held_[c].residue, increment, base, false});
                ++version_[c];
            } else if (sar::DpllChannel::update_tick(c, tick) && ((watched_ >> c) & 1)) {
                ++holdovers;
            }
            if (event.load) {
                expect_load = true;
                load_channel = c;
                load_value = event.increment;
                recorders_[c].nco.set_increment(event.increment);
            }
            if (event.rearm) {
                sar::PhaseSample taken;
                if (recorders_[c].nco.read_sample(taken)) {
                    recorders_[c].armed = true;
                    recorders_[c].armed_since = tick;
                }
            }
            if (!sar::DpllChannel::apply_tick(c, tick)) continue;

            // an update that the engine never got is found on its apply tick
            for (auto update = pending_.begin(); update != pending_.end();) {
                if (update->channel != c) {
                    ++update;
                    continue;
                }
                if (!update->taken)
                    fail("channel " + std::to_string(c) + ": on the update tick " + std::to_string(update->tick) +
                         " the model takes the sample e " + std::to_string(update->error) + ", residue " +
                         hex(update->residue, 12) + ", and the engine got no request by the apply tick");
                update = pending_.erase(update);
            }
            if ((watched_ >> c) & 1) state_reads.push_back({c, tick, state_word(c), version_[c]});
        }
    }

    // RECORDERS
    for (int c = 0; c < channel_count; ++c)
        if ((watched_ >> c) & 1) step_recorder(c, seen);
    if (seen.header) read_header(seen);

    // SAMPLES AND HOST WRITES
    if (seen.sample) take_card_sample(seen);
    for (int c = 0; c < channel_count; ++c)
        if ((watched_ >> c) & 1) pair_samples(c);
    if (seen.base) {
        model_[seen.base_channel].host_write(seen.base_value);
        recorders_[seen.base_channel].nco.set_increment(model_[seen.base_channel].increment());
        ++version_[seen.base_channel];
    }

    // LOADS
    if (seen.load != expect_load) {
        if (seen.load)
            fail("tick " + std::to_string(seen.tick) + ": channel " + std::to_string(seen.load_channel) + " loads " +
                 hex(seen.load_value, 12) + " where the model loads nothing");
        else
            fail("tick " + std::to_string(seen.tick) + ": the model loads " + hex(load_value, 12) + " into channel " +
                 std::to_string(load_channel) + " and the card loads nothing");
    } else if (seen.load) {
        ++loads;
        if (seen.load_channel != load_channel || (seen.load_value & sar::nco_mask) != load_value)
            fail("tick " + std::to_string(seen.tick) + ": channel " + std::to_string(seen.load_channel) + " loads " +
                 hex(seen.load_value, 12) + " where the model loads " + hex(load_value, 12) + " into channel " +
                 std::to_string(load_channel));
    }
}

void DpllMonitor::finish() {
    for (int c = 0; c < channel_count; ++c)
        if (((watched_ >> c) & 1) && !recorders_[c].started)
            fail("channel " + std::to_string(c) + ": the card never started the channel, so its recorder was not run");
    for (int c = 0; c < channel_count; ++c) {
        const Loss& loss = losses_[c];
        std::string name = "channel " + std::to_string(c) + ": cell " + std::to_string(loss.sequence);
        if (loss.on && !loss.started) fail(name + ", lost in the fabric, never started in the model");
        if (loss.on && !loss.read) fail(name + ", lost in the fabric, was never read for play");
    }
    if (matched == 0) fail("no sample of the card was compared with the model's");
}

// Only the adds before the apply tick decide which cell starts next, so the forecast holds whatever
// increment the apply tick loads. A tick that card time repeats or skips moves the apply tick by an add.
DpllMonitor::Forecast DpllMonitor::forecast(int channel) const {
    Forecast result;
    const Recorder& recorder = recorders_[channel];
    if (!armed_ || !recorder.started || !recorder.nco.running()) return result;
    const sar::ChannelNco& nco = recorder.nco;
    uint32_t phase = static_cast<uint32_t>(channel) * sar::dpll_spacing + sar::dpll_apply_delay;
    result.apply = tick_ + 1 + ((phase - tick_ - 1) & (sar::dpll_period - 1));

    uint64_t words = recorder.words;
    auto cell_starts = [&](int64_t adds) {
        using wide = unsigned __int128;
        wide sum = static_cast<wide>(nco.accumulator()) +
                   static_cast<wide>(nco.increment()) * static_cast<uint64_t>(std::max<int64_t>(adds, 0));
        uint64_t before = nco.credits();
        uint64_t after = before + static_cast<uint64_t>(sum >> 48);
        return (after + words - 1) / words - (before + words - 1) / words;
    };
    int64_t adds = static_cast<int64_t>(result.apply - tick_) - 1;
    result.sequence = static_cast<uint16_t>(nco.next_sequence() + cell_starts(adds));
    result.firm = cell_starts(adds - 2) == cell_starts(adds + 2);
    result.ready = true;
    return result;
}

void DpllMonitor::expect_loss(int channel, uint16_t sequence) {
    losses_[channel] = Loss{};
    losses_[channel].on = true;
    losses_[channel].sequence = sequence;
}

void DpllMonitor::request(const DpllRequest& seen) {
    if (!armed_ || seen.clear) return;
    std::string request = "channel " + std::to_string(seen.channel) + " e " + std::to_string(seen.error) +
                          ", residue " + hex(seen.residue, 12) + ", increment " + hex(seen.increment, 12) +
                          ", base " + hex(seen.base, 12);
    auto update = std::find_if(pending_.begin(), pending_.end(), [](const Update& u) { return !u.taken; });
    if (update == pending_.end()) return fail("the engine takes an update of " + request + " where the model makes none");
    update->taken = true;
    ++updates;
    std::string expected = "channel " + std::to_string(update->channel) + " e " + std::to_string(update->error) +
                           ", residue " + hex(update->residue, 12) + ", increment " + hex(update->increment, 12) +
                           ", base " + hex(update->base, 12);
    if (seen.channel != update->channel || seen.error != update->error || seen.residue != update->residue ||
        seen.increment != update->increment || seen.base != update->base)
        fail("update tick " + std::to_string(update->tick) + ": the engine takes " + request + ", the model " + expected);
}

// TAPS

void Testbench::dpll_cycle(const DpllCycle& seen) {
    tick_ = seen.tick;
    tick_seen_ = true;
    if (!start_plans_.empty()) follow_starts(seen);
    if (!plan_.strict_restart.empty()) follow_strict(seen);
    if (plan_.timing.dpll_check && dpll_.armed()) dpll_.cycle(seen);
}

void Testbench::card_time(Time now, uint64_t nanoseconds, uint32_t fraction) {
    if (!configured_ || plan_.timing.checks.empty()) return;
    double card = static_cast<double>(nanoseconds) + fraction / 65536.0;
    card_offset_.push_back({now, card - static_cast<double>(now) / ns});
}

// FLOW

Task Testbench::configure_dpll() {
    const TimingPlan& timing = plan_.timing;
    if (timing.gains_written) {
        expect_done(co_await write(reg::dpll_gains, timing.dpll_gains), "write DPLL_GAINS");
        expect_done(co_await write(recentre_limit_address, timing.recentre_limit), "write RECENTRE_LIMIT");
    }
    if (!timing.dpll_check || dpll_.armed()) co_return;

    // The model follows the engines only through the traffic of one bring-up.
    for (const Fault& fault : plan_.faults)
        if ((fault.kind == "reset" && (fault.target == "core" || fault.target == "arith" || fault.target == "chip")) ||
            fault.kind == "reference_loss")
            report().fail("expect dpll cannot follow a reset of the core, the arith domain or the card (case line " +
                          std::to_string(fault.line) + ")");
    dpll_.configure(timing.dpll_gains, timing.recentre_limit, static_cast<uint32_t>(latency_ticks_), plan_.channels);
    dpll_.arm();
}

Task Testbench::watch_timing() {
    ++timing_tasks_;
    if (plan_.timing.dpll_check) scheduler_.spawn(read_dpll_states());
    bool events = false;
    for (const TimeCheck& check : plan_.timing.checks) {
        if (check.what == "servo") scheduler_.spawn(watch_servo(check));
        events = events || check.what == "event";
    }
    if (events) co_await drain_events();
    --timing_tasks_;
}

Task Testbench::read_dpll_states() {
    ++timing_tasks_;
    uint64_t compared = 0;
    uint64_t skipped = 0;
    int failures = 0;
    while (!timing_done_) {
        if (dpll_.state_reads.empty()) {
            co_await scheduler_.delay(20 * us);
            continue;
        }
        DpllMonitor::StateRead next = dpll_.state_reads.front();
        dpll_.state_reads.pop_front();
        SpiResult state = co_await read(static_cast<uint16_t>(dpll_state_address + next.channel));
        if (dpll_.version(next.channel) != next.version) {
            ++skipped;
            continue;
        }
        if (!expect_done(state, "read DPLL_STATE")) continue;
        ++compared;
        if (state.data != next.expected && ++failures <= 4)
            report().fail("DPLL_STATE of channel " + std::to_string(next.channel) + " reads " + hex(state.data, 8) +
                          " after the apply tick " + std::to_string(next.tick) + ", the model has " +
                          hex(next.expected, 8));
    }
    report().note("DPLL: " + std::to_string(dpll_.recorded) + " samples recorded by the model, " +
                  std::to_string(dpll_.samples) + " completed by the card, " + std::to_string(dpll_.matched) +
                  " of them equal to the model's, " + std::to_string(dpll_.updates) +
                  " updates and " + std::to_string(dpll_.loads) + " loads compared, " +
                  std::to_string(dpll_.holdovers) + " update ticks without a sample, " + std::to_string(compared) +
                  " DPLL_STATE reads compared and " + std::to_string(skipped) + " passed over");
    if (compared == 0) report().fail("expect dpll: no DPLL_STATE read was compared");
    --timing_tasks_;
}

Task Testbench::watch_servo(TimeCheck check) {
    ++timing_tasks_;
    Time from = traffic_start_ + check.from;
    Time to = traffic_start_ + check.to;
    co_await scheduler_.until(from);
    uint32_t wanted = 1u | static_cast<uint32_t>(check.link) << 8;
    int reads = 0;
    int wrong = 0;
    uint32_t last = 0xFFFFFFFFu;
    while (scheduler_.now <= to) {
        SpiResult state = co_await read(reg::servo_state);
        if (!expect_done(state, "read SERVO_STATE")) continue;
        ++reads;
        uint32_t seen = state.data & 0xF03;
        if (seen != last)
            report().note("SERVO_STATE " + hex(state.data, 8) + " at " + format_time(state.end) + ", " +
                          format_time(state.end - traffic_start_) + " into traffic");
        last = seen;
        if (seen != wanted && ++wrong == 1)
            report().fail("SERVO_STATE reads " + hex(state.data, 8) + " at " + format_time(state.end) +
                          ", where it must read locked on link " + std::to_string(check.link) + " from " +
                          format_time(check.from) + " to " + format_time(check.to) + " into traffic (case line " +
                          std::to_string(check.line) + ")");
        co_await scheduler_.delay(20 * us);
    }
    if (reads == 0) report().fail("SERVO_STATE was never read in the window of case line " + std::to_string(check.line));
    report().note("SERVO_STATE read " + std::to_string(reads) + " times in the window of case line " +
                  std::to_string(check.line) + ", " + std::to_string(wrong) + " wrong");
    --timing_tasks_;
}

// Events held before traffic are removed with a read of EVENT_CODE alone, to save frames.
Task Testbench::drain_events() {
    SpiResult count = co_await read(reg::event_count);
    if (!expect_done(count, "read EVENT_COUNT")) co_return;
    for (uint32_t i = 0; i < count.data; ++i) expect_done(co_await read(event_code_address), "read EVENT_CODE");
    report().note("event log: " + std::to_string(count.data) + " events from before traffic removed");
}

Task Testbench::finish_timing() {
    timing_done_ = true;
    while (timing_tasks_ > 0) co_await scheduler_.delay(10 * us);

    bool events = false;
    for (const TimeCheck& check : plan_.timing.checks) events = events || check.what == "event";
    if (events) {
        SpiResult count = co_await read(reg::event_count);
        if (expect_done(count, "read EVENT_COUNT")) {
            for (uint32_t i = 0; i < count.data; ++i) {
                SpiResult high = co_await read(event_time_high);
                SpiResult low = co_await read(event_time_low);
                SpiResult code = co_await read(event_code_address);
                if (!expect_done(high, "read EVENT_TIME_HIGH") || !expect_done(low, "read EVENT_TIME_LOW") ||
                    !expect_done(code, "read EVENT_CODE"))
                    break;
                sar::LogEvent event;
                event.ns = static_cast<uint64_t>(high.data) << 32 | low.data;
                event.code = code.data;
                events_.push_back(event);
                report().note("event at " + format_time(static_cast<Time>(event.ns) * ns) + ": " +
                              describe_event(event.code));
            }
        }
    }

    for (const TimeCheck& check : plan_.timing.checks) {
        if (check.what == "card_time") check_card_time(check);
        if (check.what == "event") check_events(check);
    }
    if (plan_.timing.dpll_check) {
        dpll_.finish();
        if (dpll_.updates == 0) report().fail("expect dpll: no DPLL update was compared");
    }
}

void Testbench::check_card_time(const TimeCheck& check) {
    Time from = traffic_start_ + check.from;
    Time to = traffic_start_ + check.to;
    const std::pair<Time, double>* reference = nullptr;
    double widest = 0;
    Time widest_at = 0;
    int points = 0;
    for (const auto& point : card_offset_) {
        if (point.first <= from) {
            reference = &point;
            continue;
        }
        if (point.first > to || !reference) break;
        ++points;
        double departure = point.second - reference->second;
        if (std::fabs(departure) > std::fabs(widest)) {
            widest = departure;
            widest_at = point.first;
        }
    }
    std::string line = " (case line " + std::to_string(check.line) + ")";
    if (!reference || points == 0) {
        report().fail("no card time was sampled in the window" + line);
        return;
    }
    char text[200];
    std::snprintf(text, sizeof text, "card time less master time is %.3f ns at %s and departs from it by %+.3f ns at most",
                  reference->second, format_time(reference->first).c_str(), widest);
    std::string where = widest != 0 ? ", at " + format_time(widest_at) : "";
    report().note(text + where + ", over " + std::to_string(points) + " samples to " + format_time(to));
    char limit[40];
    std::snprintf(limit, sizeof limit, ", beyond %.3f ns", static_cast<double>(check.within) / ns);
    if (std::fabs(widest) * ns > static_cast<double>(check.within)) report().fail(text + where + limit + line);
}

void Testbench::check_events(const TimeCheck& check) {
    Time from = traffic_start_ + check.from;
    Time to = traffic_start_ + check.to;
    for (const sar::LogEvent& event : events_) {
        Time at = static_cast<Time>(event.ns) * ns;
        int subject = static_cast<int>((event.code >> 16) & 0xFF);
        if (at >= from && at <= to && static_cast<int>(event.code >> 24) == check.kind &&
            (check.link < 0 || subject == check.link))
            return;
    }
    report().fail("the event log holds no " + std::string(event_names[check.kind]) +
                  (check.link >= 0 ? " event with subject " + std::to_string(check.link) : " event") + " from " +
                  format_time(check.from) + " to " + format_time(check.to) + " into traffic (case line " +
                  std::to_string(check.line) + ")");
}

}  // namespace tb
