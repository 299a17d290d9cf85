#include "testbench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <iostream>

namespace tb {

namespace {

constexpr uint32_t core_bit = 1u << 0;
constexpr uint32_t ingress_bit = 1u << 1;
constexpr uint32_t left_bit = 1u << 2;
constexpr uint32_t right_bit = 1u << 3;
constexpr uint32_t arith_bit = 1u << 4;
constexpr uint32_t link_bit(int l) { return 1u << (16 + l); }

// links of the left side (PLL LL) and of the right side (PLL LR)
constexpr uint32_t left_links = 0x01F;
constexpr uint32_t right_links = 0x3E0;

constexpr uint16_t latency_reset_value = 5200;
constexpr Time servo_lock_limit = 3 * ms;  // first lock is due 2^16 ticks after the core reset

}  // namespace

Testbench::Testbench(const CaseFile& plan) : plan_(plan) {
    // least latency of the specification: longest fill time and 49.5 us of other terms
    double fill_max = 0;
    for (const auto& channel : plan_.channels)
        if (channel.used) fill_max = std::max(fill_max, (channel.words - 1) * 64.0 / channel.rate);
    if (plan_.latency < 0) {
        latency_ticks_ = static_cast<int>(std::ceil((fill_max + 49.5e-6) / 10e-9));
    } else {
        latency_ticks_ = plan_.latency;
    }
    if (latency_ticks_ > 65535) throw std::runtime_error("latency beyond the 16-bit register");
    double latency_seconds = latency_ticks_ * 10e-9;

    // rings span L, the reorder depth and a margin, in whole pages of eight slots
    int next_page = 0;
    for (int c = 0; c < channel_count; ++c) {
        const ChannelPlan& channel = plan_.channels[c];
        if (!channel.used) continue;
        double cell_rate = channel.rate / (64.0 * channel.words);
        int slots = static_cast<int>(std::ceil(cell_rate * latency_seconds)) + plan_.reorder_depth + 4;
        pages_[c] = (slots + 7) / 8;
        if (plan_.ring_pages.count(c)) pages_[c] = plan_.ring_pages.at(c);
        first_page_[c] = next_page;
        next_page += pages_[c];
        next_page += spare_pages(c);
        long double words_per_tick = channel.rate / 64.0L * (1.0L + plan_.ingress_ppm * 1e-6L) / 1e8L;
        increment_[c] = static_cast<uint64_t>(std::llround(words_per_tick * 281474976710656.0L));
    }
    if (next_page > 256) throw std::runtime_error("rings need " + std::to_string(next_page) + " pages of 256");

    ChannelPlans plans = plan_.channels;
    source_.configure(plans);
    for (const auto& [c, start] : plan_.starts) {
        source_.set_pause(c, true);
        start_plans_[c] = StartPlan{};
    }
    checker_.configure(plans, static_cast<Time>(latency_ticks_) * tick, plan_.tolerance);
    source_.on_word = [this](int channel, uint64_t index, Time when, bool held) {
        checker_.ingress(channel, index, when, held);
    };
    for (int c : plan_.strict_restart) checker_.set_strict(c);
    spi_.configure(plan_.spi_clock, plan_.spi_gap);

    FabricSettings settings;
    for (int l = 0; l < link_count; ++l) settings.delay[l] = plan_.fabric_delay + l * plan_.fabric_step;
    for (int g = 0; g < lane_count; ++g) {
        int link = g / 2;
        Time phase = ((1u << link) & left_links) ? plan_.phase_left : plan_.phase_right;
        settings.lane_delay[g] = phase + (g * plan_.lane_spread) % bit_time;
        auto skew = plan_.lane_skew.find(link);
        if (skew != plan_.lane_skew.end() && (skew->second > 0) == (g % 2 == 1))
            settings.lane_delay[g] += std::abs(skew->second) * pair_time;
    }
    settings.lane_jitter = plan_.lane_jitter;
    settings.route = plan_.route;
    settings.load_channel = plan_.load_channel;
    settings.seed = plan_.seed;
    fabric_.configure(settings);
    fabric_.on_card_cell = [this](const FabricCell& cell, Time now) { check_card_cell(cell, now); };
    for (int l = 0; l < link_count; ++l)
        if (!((plan_.links_connected >> l) & 1)) fabric_.set_loss(l, true, 0);

    Time fabric_most = plan_.fabric_delay + (link_count - 1) * plan_.fabric_step;
    double slowest_word = 0;
    for (const auto& channel : plan_.channels) slowest_word = std::max(slowest_word, channel.word_period());
    drain_ = static_cast<Time>(latency_ticks_) * tick + static_cast<Time>(slowest_word) + fabric_most + 60 * us;

    if (plan_.time_limit > 0) {
        time_limit_ = plan_.time_limit;
    } else {
        time_limit_ = plan_.link_timeout + servo_lock_limit + 3 * ms + plan_.traffic + drain_ + 3 * ms;
        for (const Fault& fault : plan_.faults) {
            if (fault.kind == "reset" && fault.target == "chip") time_limit_ += plan_.link_timeout + 2 * ms;
            if (fault.kind == "host_reset_sweep") time_limit_ += 2 * ms;
            if (fault.kind == "reset" && fault.target == "core") time_limit_ += 2 * ms;
            if ((fault.kind == "reset" && (fault.target == "chip" || fault.target == "core")) ||
                fault.kind == "reference_loss")
                time_limit_ += servo_lock_limit;
            time_limit_ += fault.duration;
        }
        if (!plan_.starts.empty()) time_limit_ += 5 * ms;
    }
}

void Testbench::training(int eye_symbols, int align_symbols, int settle_symbols, int set_count) {
    fabric_.set_training_sets(set_count);
    std::cout << "tb: link training of " << eye_symbols << " symbols a tap, " << align_symbols << " to align, "
              << settle_symbols << " to settle, " << set_count << " training sets" << std::endl;
}

// PIN AGENTS

Time Testbench::control(Time now, int miso, int alarm_n, Pins& pins, int& finish) {
    if (!flow_started_) {
        flow_started_ = true;
        scheduler_.spawn(flow());
    }
    scheduler_.run(now);
    Time spi_next = spi_.step(now, miso);
    scheduler_.run(now);

    alarm_n_ = alarm_n;
    if (configured_ && pins_.reset_n && !alarm_n && !alarm_seen_ && !alarm_unmasked_) {
        alarm_seen_ = true;
        alarm_first_ = now;
    }

    pins = pins_;
    pins.sck = spi_.sck;
    pins.cs_n = spi_.cs_n;
    pins.mosi = spi_.mosi;
    finish = finished_ ? 1 : 0;
    Time next = now + 1 * us;
    if (scheduler_.next_wake() >= 0) next = std::min(next, scheduler_.next_wake());
    if (spi_next >= 0) next = std::min(next, spi_next);
    return std::max<Time>(next - now, 1);
}

Time Testbench::ingress_step(Time now, int& clock, int& valid, int& channel, uint32_t& data) {
    double seconds = static_cast<double>(now) * 1e-12;
    double ppm = plan_.ingress_ppm;
    if (plan_.ingress_amplitude != 0)
        ppm += plan_.ingress_amplitude * std::sin(2 * M_PI * seconds / (static_cast<double>(plan_.ingress_period) * 1e-12));
    double quarter = 2500.0 / (1.0 + ppm * 1e-6);

    switch (ingress_phase_) {
    case 0:
        ingress_clock_ = 1;
        break;
    case 1:
        ingress_data_ = ingress_low_;
        break;
    case 2:
        ingress_clock_ = 0;
        break;
    case 3: {
        Time rise = static_cast<Time>(std::llround(ingress_edge_ + quarter));
        int word_channel = 0;
        uint64_t word = 0;
        ingress_valid_ = source_.next(rise, word_channel, word) ? 1 : 0;
        if (ingress_valid_) {
            ingress_channel_ = word_channel;
            ingress_data_ = static_cast<uint32_t>(word >> 32);
            ingress_low_ = static_cast<uint32_t>(word);
        } else {
            // idle cycles keep the pins moving so that a stuck data bit cannot hide
            ingress_channel_ = 0;
            ingress_data_ = 0xFFFFFFFFu;
            ingress_low_ = 0;
        }
        break;
    }
    }
    ingress_phase_ = (ingress_phase_ + 1) % 4;
    ingress_edge_ += quarter;
    clock = ingress_clock_;
    valid = ingress_valid_;
    channel = ingress_channel_;
    data = ingress_data_;
    return std::max<Time>(static_cast<Time>(std::llround(ingress_edge_)) - now, 1);
}

Time Testbench::host_clock_step(Time now, int& clock) {
    host_level_ ^= 1;
    clock = host_level_;
    host_edge_ += 10000.0 / (1.0 + plan_.host_ppm * 1e-6);
    return std::max<Time>(static_cast<Time>(std::llround(host_edge_)) - now, 1);
}

void Testbench::egress_edge(Time now, int rising, int valid, int channel, uint32_t data) {
    edge_now_ = now;
    // Flops that are reset asynchronously hold their initial value until reset_n first takes effect.
    if (pins_.reset_n) {
        released_ = true;
        reset_fall_ = -1;
    } else if (reset_fall_ < 0) {
        reset_fall_ = now;
    }
    if (!released_) return;
    // The word launched on the last core edge before reset_n fell stays on
    // the pins until the next edge, so the bus must be idle only from 15 ns
    // after the fall is first seen.
    if (rising && valid && !pins_.reset_n && now - reset_fall_ > 15000 && ++reset_words_ <= 3)
        report().fail("egress word on channel " + std::to_string(channel) + " while reset_n is low, at " + format_time(now));
    if (rising) {
        egress_pending_ = valid != 0;
        egress_channel_ = channel;
        egress_high_ = data;
        egress_time_ = now;
        return;
    }
    if (!egress_pending_ || checked_) return;
    egress_pending_ = false;
    checker_.egress(egress_time_, egress_channel_, (uint64_t(egress_high_) << 32) | data);
    note_egress(egress_time_, egress_channel_, (uint64_t(egress_high_) << 32) | data);
}

// CHECKS ON CELLS FROM THE CARD

void Testbench::check_card_cell(const FabricCell& cell, Time now) {
    auto failed = [&](const std::string& reason) {
        if (++card_cell_failures_ <= 10)
            report().fail("cell from the card on link " + std::to_string(cell.from_link) + " at " + format_time(now) +
                          ": " + reason);
    };
    uint64_t header_word = cell.cell[0];
    if (!sar::header_ok(header_word)) return failed("header check fails, header " + hex(header_word, 16));
    sar::CellHeader header = sar::unpack_header(header_word);
    const ChannelPlan& plan = plan_.channels[header.channel];
    if (!plan.used) return failed("channel " + std::to_string(header.channel) + " carries no traffic");
    if (header.words != plan.words)
        return failed("header gives " + std::to_string(header.words) + " words, channel " +
                      std::to_string(header.channel) + " uses " + std::to_string(plan.words));
    uint64_t first = 0;
    for (int w = 1; w <= 7; ++w) {
        uint64_t word = cell.cell[w];
        if (w > plan.words) {
            if (word != 0) return failed("padding word " + std::to_string(w) + " is " + hex(word, 16));
            continue;
        }
        int channel;
        uint64_t index;
        if (!decode_payload(word, channel, index) || channel != header.channel)
            return failed("payload word " + std::to_string(w) + " is " + hex(word, 16));
        if (w == 1) first = index;
        if (index != first + static_cast<uint64_t>(w - 1))
            return failed("payload words not consecutive in cell " + std::to_string(header.sequence));
    }
    checker_.cell_boundary(header.channel, first);
    note_card_cell(cell, header, first);
}

// FLOW

bool Testbench::expect_done(const SpiResult& result, const std::string& what) {
    bool write_data = result.command == 2 && result.data != 0;
    if (result.done() && (result.status & 0x1E) == 0 && result.header == 0 && !write_data) return true;
    report().fail(what + ": status " + describe_status(result.status) +
                  (result.header ? ", MISO not zero in the command and address bytes" : "") +
                  (write_data ? ", MISO not zero in the data bytes of a write" : "") + " at " + format_time(result.end));
    return false;
}

Task Testbench::flow() {
    pins_.reset_n = 0;
    co_await scheduler_.delay(2 * us);
    for (const Fault& fault : plan_.faults)
        if (fault.kind == "host_reset_sweep") co_await host_reset_sweep();
    pins_.reset_n = 1;
    co_await bring_up(true);
    if (report().failed()) {
        report().note("bring-up failed, no traffic was sent");
        finished_ = true;
        co_return;
    }

    expect_done(co_await write(reg::snapshot, 3), "SNAPSHOT with clear");
    expect_done(co_await write(reg::alarm_status, 0x7F), "ALARM_STATUS clear");
    traffic_start_ = scheduler_.now;
    for (int l = 0; l < link_count; ++l) baseline_downs_[l] = fabric_.link(l).counters.downs;
    for (const Window& window : plan_.allowed_loss) {
        Time from = traffic_start_ + window.from;
        Time to = traffic_start_ + window.to;
        checker_.allow_loss(window.channel, from, to);
        checker_.allow_filler(window.channel, from, to);
        checker_.exclude_latency(window.channel, from, to);
    }
    report().note("traffic starts at " + format_time(traffic_start_) + ", L = " + std::to_string(latency_ticks_) +
                  " ticks");
    source_.set_running(true);
    for (const Fault& fault : plan_.faults)
        if (fault.kind != "host_reset_sweep") scheduler_.spawn(run_fault(fault));
    if (!plan_.strict_restart.empty()) scheduler_.spawn(count_rearms());
    scheduler_.spawn(watch_timing());

    // Traffic runs for its time and at least 2L past the end of the last fault, so that words sent after
    // the recovery are owed too. The framer keeps sending while the card drains, so that no channel runs
    // dry at the end, but only words sent before traffic ends are owed.
    co_await scheduler_.until(traffic_start_ + plan_.traffic);
    while (active_faults_ > 0 || !starts_covered()) co_await scheduler_.delay(10 * us);
    Time latency = static_cast<Time>(latency_ticks_) * tick;
    if (last_fault_end_ >= 0) co_await scheduler_.until(last_fault_end_ + 2 * latency + 200 * us);
    traffic_end_ = scheduler_.now;

    // Link states and channel controls are read while the card drains, to save SPI frames at the end.
    Time drained = scheduler_.now + drain_;
    while (spi_.busy()) co_await scheduler_.delay(10 * us);
    co_await wait_links(scheduler_.now + plan_.link_timeout);
    co_await check_controls();
    co_await finish_timing();
    if (scheduler_.now < drained) co_await scheduler_.until(drained);
    co_await final_checks();
    finished_ = true;
}

Task Testbench::bring_up(bool first) {
    Time deadline = scheduler_.now + 3 * ms;
    while (true) {
        SpiResult status = co_await read(reg::reset_status);
        if (status.done() && (status.data & 0x1F) == 0 && (status.data & 0xF00) == 0xF00) break;
        if (scheduler_.now > deadline) {
            report().fail("domains still in reset or PLLs unlocked 3 ms after reset: RESET_STATUS " +
                          hex(status.data, 8) + ", status " + describe_status(status.status));
            co_return;
        }
        co_await scheduler_.delay(10 * us);
    }

    if (first) {
        SpiResult id = co_await read(reg::id);
        if (expect_done(id, "read ID") && id.data != reg::id_value)
            report().fail("ID reads " + hex(id.data, 8) + ", expected " + hex(reg::id_value, 8));
        expect_done(co_await write(reg::scratch, 0xA5C30F1E), "write SCRATCH");
        SpiResult scratch = co_await read(reg::scratch);
        if (expect_done(scratch, "read SCRATCH") && scratch.data != 0xA5C30F1E)
            report().fail("SCRATCH reads back " + hex(scratch.data, 8));
        SpiResult missing = co_await read(0x7FFF);
        if (!missing.no_register())
            report().fail("read of unused address 0x7fff gave status " + describe_status(missing.status));
        SpiResult bad = co_await SpiAwait{spi_, {0x55, reg::id, 0, -1, nullptr}, {}};
        if (!bad.bad_command()) report().fail("command 0x55 gave status " + describe_status(bad.status));
        SpiMaster::Request cut{2, reg::scratch, 0x01234567, -1, nullptr, 60};
        co_await SpiAwait{spi_, cut, {}};
        SpiResult kept = co_await read(reg::scratch);
        if (expect_done(kept, "read SCRATCH after a cut frame") && kept.data != 0xA5C30F1E)
            report().fail("a write frame cut after 60 bits changed SCRATCH to " + hex(kept.data, 8));
    }
    co_await configure();
    co_await wait_links(scheduler_.now + plan_.link_timeout);
    co_await enable_channels();
}

Task Testbench::configure() {
    expect_done(co_await write(reg::latency, static_cast<uint32_t>(latency_ticks_)), "write LATENCY");
    expect_done(co_await write(reg::reorder_window, static_cast<uint32_t>(plan_.reorder_window)), "write REORDER_WINDOW");
    expect_done(co_await write(reg::reorder_depth, static_cast<uint32_t>(plan_.reorder_depth)), "write REORDER_DEPTH");
    expect_done(co_await write(reg::rearm_run, static_cast<uint32_t>(plan_.rearm_run)), "write REARM_RUN");
    expect_done(co_await write(reg::link_enable, plan_.link_enable), "write LINK_ENABLE");
    co_await configure_dpll();
    for (int c = 0; c < channel_count; ++c) {
        const ChannelPlan& channel = plan_.channels[c];
        if (!channel.used) continue;
        std::string name = "channel " + std::to_string(c);
        expect_done(co_await write(reg::channel(c, reg::ring_pages), static_cast<uint32_t>(pages_[c])), name + " RING_PAGES");
        for (int i = 0; i < pages_[c]; ++i)
            expect_done(co_await write(reg::page(c, i), static_cast<uint32_t>(first_page_[c] + i)), name + " page table");
        expect_done(co_await write(reg::channel(c, reg::increment_low), static_cast<uint32_t>(increment_[c])),
                    name + " INCREMENT_LOW");
        expect_done(co_await write(reg::channel(c, reg::increment_high), static_cast<uint32_t>(increment_[c] >> 32)),
                    name + " INCREMENT_HIGH");
    }
    SpiResult latency = co_await read(reg::latency);
    if (expect_done(latency, "read LATENCY") && latency.data != static_cast<uint32_t>(latency_ticks_))
        report().fail("LATENCY reads back " + std::to_string(latency.data));
    configured_ = true;
}

Task Testbench::enable_channels() {
    // Card time steps once at the servo's first lock after a core reset, which would move the due time
    // of every buffered cell, so channels are enabled only after it. Holdover is reached only from a lock.
    Time deadline = scheduler_.now + servo_lock_limit;
    while (true) {
        SpiResult state = co_await read(reg::servo_state);
        if (state.done() && ((state.data & 3) == 1 || (state.data & 3) == 2)) {
            report().note("servo locked by " + format_time(scheduler_.now) + ", SERVO_STATE " + hex(state.data, 8));
            break;
        }
        if (scheduler_.now > deadline) {
            report().fail("servo not locked by " + format_time(deadline) + ": SERVO_STATE " + hex(state.data, 8) +
                          ", status " + describe_status(state.status));
            break;
        }
        co_await scheduler_.delay(20 * us);
    }

    for (int c = 0; c < channel_count; ++c) {
        const ChannelPlan& channel = plan_.channels[c];
        if (!channel.used) continue;
        std::string name = "channel " + std::to_string(c);
        uint32_t control = 1u | (static_cast<uint32_t>(channel.words) << 4);
        expect_done(co_await write(reg::channel(c, reg::egress_control), control), name + " EGRESS_CONTROL");
        expect_done(co_await write(reg::channel(c, reg::ingress_control), control), name + " INGRESS_CONTROL");
    }
}

Task Testbench::wait_links(Time limit) {
    uint32_t wanted = plan_.link_enable & plan_.links_connected;
    while (true) {
        bool fabric_up = true;
        for (int l = 0; l < link_count; ++l)
            if (((wanted >> l) & 1) && !fabric_.link_up(l)) fabric_up = false;
        if (fabric_up) {
            bool card_up = true;
            for (int l = 0; l < link_count && card_up; ++l) {
                if (!((wanted >> l) & 1)) continue;
                SpiResult status = co_await read(reg::link(l, reg::link_status));
                card_up = status.done() && (status.data & 0x10);
            }
            if (card_up) {
                report().note("links up at " + format_time(scheduler_.now));
                co_return;
            }
        }
        if (scheduler_.now > limit) {
            std::string text = "links not up by " + format_time(limit) + ":";
            for (int l = 0; l < link_count; ++l) {
                if (!((wanted >> l) & 1)) continue;
                SpiResult status = co_await read(reg::link(l, reg::link_status));
                text += " link " + std::to_string(l) + " fabric " + (fabric_.link_up(l) ? "up" : "down") +
                        " LINK_STATUS " + hex(status.data, 2);
            }
            report().fail(text);
            co_return;
        }
        co_await scheduler_.delay(20 * us);
    }
}

Time Testbench::slowest_cell() const {
    double slowest = 0;
    for (const auto& channel : plan_.channels)
        if (channel.used) slowest = std::max(slowest, channel.word_period() * channel.words);
    return static_cast<Time>(slowest);
}

void Testbench::disturb(int channel, Time ingress_from, Time ingress_to, Time egress_to) {
    checker_.allow_loss(channel, ingress_from, ingress_to);
    checker_.allow_filler(channel, ingress_from, egress_to);
    checker_.exclude_latency(channel, ingress_from, egress_to);
    checker_.resync(channel, ingress_from, ingress_to, egress_to);
    disturbed_[channel] = true;
}

void Testbench::disturb_all(Time ingress_from, Time ingress_to, Time egress_to) {
    for (int c = 0; c < channel_count; ++c)
        if (plan_.channels[c].used) disturb(c, ingress_from, ingress_to, egress_to);
}

Task Testbench::run_fault(Fault fault) {
    ++active_faults_;
    co_await scheduler_.until(traffic_start_ + fault.at);
    Time start = scheduler_.now;
    report().note("fault at " + format_time(start) + ": " + fault.kind +
                  (fault.target.empty() ? "" : " " + fault.target) +
                  (fault.link >= 0 ? " link " + std::to_string(fault.link) : "") +
                  (fault.channel >= 0 ? " channel " + std::to_string(fault.channel) : ""));
    Time latency = static_cast<Time>(latency_ticks_) * tick;
    Time window = static_cast<Time>(plan_.reorder_window) * tick;
    Time rearm = slowest_cell() * (plan_.rearm_run + 4);

    if (fault.kind == "loss") {
        ++expected_downs_[fault.link];
        fabric_.set_loss(fault.link, true, start);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_loss(fault.link, false, scheduler_.now);
    } else if (fault.kind == "retrain") {
        ++expected_downs_[fault.link];
        if (fault.target == "fabric") {
            fabric_.retrain(fault.link, start);
            fabric_.set_training_hold(fault.link, true);
            co_await scheduler_.delay(fault.duration);
            fabric_.set_training_hold(fault.link, false);
        } else {
            expect_done(co_await write(reg::link(fault.link, reg::link_control), 3), "LINK_CONTROL retrain");
        }
    } else if (fault.kind == "reset") {
        co_await reset_domain(fault);
    } else if (fault.kind == "errors") {
        bool towards_card = fault.target == "card";
        (towards_card ? tx_errors_injected_ : rx_errors_injected_)[fault.link] = true;
        fabric_.set_error_rate(fault.link, towards_card, fault.rate);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_error_rate(fault.link, towards_card, 0);
    } else if (fault.kind == "byte_errors") {
        tx_errors_injected_[fault.link] = true;
        fabric_.set_byte_error_rate(fault.link, fault.rate);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_byte_error_rate(fault.link, 0);
    } else if (fault.kind == "xoff") {
        fabric_.set_xoff(fault.link, true);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_xoff(fault.link, false);
    } else if (fault.kind == "hold") {
        fabric_.set_hold(true);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_hold(false);
    } else if (fault.kind == "load") {
        fabric_.set_load(true);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_load(false);
    } else if (fault.kind == "pause") {
        // The cell open when the source stops completes only after the pause, so its words may be late.
        Time cell = static_cast<Time>(plan_.channels[fault.channel].word_period() * plan_.channels[fault.channel].words);
        Time end = start + fault.duration;
        Time settle = latency + 2 * window + cell * (plan_.rearm_run + 4) + 100 * us;
        disturb(fault.channel, start - cell - 1 * us, end + settle, end + settle + latency);
        source_.set_pause(fault.channel, true);
        co_await scheduler_.delay(fault.duration);
        source_.set_pause(fault.channel, false);
    } else if (fault.kind == "stall") {
        // Words held back by the framer wait on the bus, so their own latency looks shorter. A strict
        // channel excuses only the cells that hold such words.
        for (int c = 0; c < channel_count; ++c)
            if (plan_.channels[c].used && !strict(c))
                checker_.exclude_latency(c, start + latency - 5 * us, start + fault.duration + latency + 20 * us);
        source_.set_stall(true);
        co_await scheduler_.delay(fault.duration);
        source_.set_stall(false);
    } else if (fault.kind == "reorder") {
        fabric_.set_reorder(fault.channel, fault.cells, fault.extra);
    } else if (plan_.cell_faults.count(fault.line)) {
        co_await cell_fault(fault);
    } else if (fault.kind == "ack_stall") {
        fabric_.set_ack_stall(fault.link, true);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_ack_stall(fault.link, false);
    } else if (fault.kind == "reference_loss") {
        bool left = fault.target == "left" || fault.target == "both";
        bool right = fault.target == "right" || fault.target == "both";
        for (int l = 0; l < link_count; ++l) ++expected_downs_[l];
        for (int c = 0; c < channel_count; ++c)
            if (plan_.channels[c].used) checker_.hold(c, start - latency - 100 * us);
        configured_ = false;
        if (left) pins_.reference_left = 0;
        if (right) pins_.reference_right = 0;

        // The host port runs from its own oscillator, while the core waits for PLL LL.
        co_await scheduler_.delay(std::min<Time>(50 * us, fault.duration / 2));
        SpiResult id = co_await read(reg::id);
        if (expect_done(id, "read ID without the reference") && id.data != reg::id_value)
            report().fail("ID reads " + hex(id.data, 8) + " without the reference");
        if (left) {
            SpiResult core = co_await read(reg::latency);
            if (!core.in_reset())
                report().fail("read of LATENCY without the reference gave status " + describe_status(core.status));
        }
        co_await scheduler_.until(start + fault.duration);
        pins_.reference_left = pins_.reference_right = 1;
        co_await bring_up(false);
        disturb_all(start - latency - 100 * us, scheduler_.now + 10 * us, scheduler_.now + latency + window + rearm + 200 * us);
    }
    (void)rearm;
    last_fault_end_ = std::max(last_fault_end_, scheduler_.now);
    --active_faults_;
}

Task Testbench::reset_domain(Fault fault) {
    Time start = scheduler_.now;
    Time latency = static_cast<Time>(latency_ticks_) * tick;
    Time window = static_cast<Time>(plan_.reorder_window) * tick;
    Time rearm = slowest_cell() * (plan_.rearm_run + 4);
    const std::string& domain = fault.target;

    if (domain == "chip" || domain == "core" || domain == "ingress")
        for (int c = 0; c < channel_count; ++c)
            if (plan_.channels[c].used) checker_.hold(c, start - (domain == "ingress" ? 2 * us : latency + 100 * us));
    if (domain == "ingress")
        for (int c : plan_.strict_restart) strict_[c] = StrictRestart{start, start - cell_time(c) - 1 * us};

    if (domain == "chip") {
        for (int l = 0; l < link_count; ++l) ++expected_downs_[l];
        configured_ = false;
        pins_.reset_n = 0;
        co_await scheduler_.delay(fault.duration);
        pins_.reset_n = 1;
        // The first frame starts as reset_n rises. If the port ignores it, it reads all zero.
        SpiResult id = co_await SpiAwait{spi_, {1, reg::id, 0, scheduler_.now, nullptr}, {}};
        if (!(id.done() && id.data == reg::id_value) && !(id.status == 0 && id.data == 0 && id.header == 0))
            report().fail("read of ID as reset_n rises gave " + hex(id.data, 8) + ", status " + describe_status(id.status));
        co_await bring_up(false);
        disturb_all(start - latency - 100 * us, scheduler_.now + 10 * us,
                    scheduler_.now + latency + window + rearm + 200 * us);
        co_return;
    }

    uint32_t bit = 0;
    uint16_t probe = 0;  // a register behind the domain in reset
    if (domain == "core") {
        bit = core_bit;
        probe = reg::latency;
    } else if (domain == "ingress") {
        bit = ingress_bit;
    } else if (domain == "left") {
        bit = left_bit;
        probe = reg::link(0, reg::link_control);
        for (int l = 0; l < link_count; ++l)
            if ((left_links >> l) & 1) ++expected_downs_[l];
    } else if (domain == "right") {
        bit = right_bit;
        probe = reg::link(5, reg::link_control);
        for (int l = 0; l < link_count; ++l)
            if ((right_links >> l) & 1) ++expected_downs_[l];
    } else if (domain == "arith") {
        bit = arith_bit;
        probe = reg::dpll_gains;
    } else if (domain == "link") {
        bit = link_bit(fault.link);
        probe = reg::link(fault.link, reg::link_control);
        ++expected_downs_[fault.link];
    }

    if (domain == "core") configured_ = false;
    reset_control_ |= bit;
    expect_done(co_await write(reg::reset_control, reset_control_), "RESET_CONTROL set " + domain);
    if (fault.stall) source_.set_stall(true);
    if (probe) {
        uint32_t other = domain == "core" ? latency_ticks_ + 7 : domain == "arith" ? 0x00031510 : 1;
        SpiResult during = co_await write(probe, other);
        if (!during.in_reset())
            report().fail("write to " + hex(probe, 4) + " while the " + domain + " domain is in reset gave status " +
                          describe_status(during.status));
    }
    co_await scheduler_.until(start + fault.duration);
    reset_control_ &= ~bit;
    expect_done(co_await write(reg::reset_control, reset_control_), "RESET_CONTROL clear " + domain);
    if (fault.stall) source_.set_stall(false);
    if (probe) {
        // queued behind the release, so it is the first frame after the reset ends
        SpiResult after = co_await read(probe);
        uint32_t reset_value = domain == "core" ? latency_reset_value : domain == "arith" ? reg::dpll_gains_reset : 1;
        if (expect_done(after, "first access after the " + domain + " reset") && after.data != reset_value)
            report().fail("register " + hex(probe, 4) + " reads " + std::to_string(after.data) + " after the " + domain +
                          " reset, expected its reset value " + std::to_string(reset_value));
    }
    Time end = scheduler_.now;

    if (domain == "core") {
        co_await configure();
        co_await enable_channels();
        end = scheduler_.now;
        disturb_all(start - latency - 100 * us, end + 10 * us, end + latency + window + rearm + 200 * us);
    } else if (domain == "ingress") {
        // Every channel re-arms after the jump of its sequence, so words sent until the re-arm may be lost.
        // A strict channel excuses the words sent during the reset now, and those sent until its re-arm once
        // the re-arm is seen.
        Time settle = latency + 2 * window + rearm + 100 * us;
        for (int c = 0; c < channel_count; ++c) {
            if (!plan_.channels[c].used) continue;
            if (!strict(c)) {
                disturb(c, start - 2 * us, end + settle, end + settle + latency);
                continue;
            }
            checker_.excuse(c, strict_[c].excused_from, end + 1 * us);
            checker_.resync(c, start - 2 * us, end + settle, end + settle + latency);
            disturbed_[c] = true;
        }
    }
}

Task Testbench::host_reset_sweep() {
    // reset_n pulses with the first frame starting 0 to 7 host cycles after each release
    for (int cycles = 0; cycles < 8; ++cycles) {
        pins_.reset_n = 0;
        co_await scheduler_.delay(1 * us);
        pins_.reset_n = 1;
        Time release = scheduler_.now;
        SpiResult id = co_await SpiAwait{spi_, {1, reg::id, 0, release + cycles * 20 * ns, nullptr}, {}};
        bool good = id.done() && id.data == reg::id_value && id.header == 0;
        bool ignored = id.status == 0 && id.data == 0 && id.header == 0;
        if (!good && !ignored)
            report().fail("frame " + std::to_string(cycles) + " host cycles after reset_n rose read " + hex(id.data, 8) +
                          ", status " + describe_status(id.status));
        if (cycles >= 4 && !good)
            report().fail("frame " + std::to_string(cycles) + " host cycles after reset_n rose was not answered");
        report().note("host reset sweep: frame at " + std::to_string(cycles) + " cycles " +
                      (good ? "answered" : ignored ? "ignored" : "corrupt"));
        co_await scheduler_.delay(2 * us);
    }
}

Task Testbench::check_controls() {
    for (int c = 0; c < channel_count; ++c) {
        if (!plan_.channels[c].used) continue;
        uint32_t control = 1u | (static_cast<uint32_t>(plan_.channels[c].words) << 4);
        for (int offset : {int(reg::ingress_control), int(reg::egress_control)}) {
            SpiResult value = co_await read(reg::channel(c, offset));
            if (expect_done(value, "read channel control") && value.data != control)
                report().fail("channel " + std::to_string(c) + " control register " + std::to_string(offset) + " reads " +
                              hex(value.data, 2) + " at the end, " + hex(control, 2) + " was written");
        }
    }
}

Task Testbench::final_checks() {
    expect_done(co_await write(reg::snapshot, 1), "SNAPSHOT");

    std::vector<CounterExpectation> expectations = plan_.counters;
    auto add_default = [&](const std::string& name, const std::string& op, uint64_t value) {
        for (const auto& given : expectations) {
            std::string base = given.name.substr(0, given.name.find('.'));
            if (base == name.substr(0, name.find('.'))) return;
        }
        expectations.push_back({0, name, op, value});
    };
    // A reset of the core or of the whole card loses cells by design: the pool fills while the links
    // train and the RX FIFOs refuse frames while they are flushed. A copy that the fabric sends again after
    // a link went down reaches a channel after the cell was played and counts as late.
    bool card_reset = false;
    bool link_fault = false;
    for (const Fault& fault : plan_.faults) {
        card_reset = card_reset || (fault.kind == "reset" && (fault.target == "core" || fault.target == "chip")) ||
                     fault.kind == "reference_loss";
    }
    for (int l = 0; l < link_count; ++l) link_fault = link_fault || expected_downs_[l] > 0;
    add_default("HEADER_ERRORS", "==", 0);
    add_default("ECC_CORRECTED", "==", 0);
    add_default("ECC_UNCORRECTED", "==", 0);
    add_default("RESPRAY_DROPS.all", "==", 0);
    if (!card_reset) {
        add_default("POOL_DROPS", "==", 0);
        add_default("FULL_DROPS.all", "==", 0);
    }
    for (int c = 0; c < channel_count; ++c) {
        if (!plan_.channels[c].used || disturbed_[c]) continue;
        for (const char* name : {"LATE", "EARLY", "MISSING"}) {
            if (link_fault && std::string(name) == "LATE") continue;
            // a case's own expectation of this counter replaces the default
            std::string label = std::string(name) + "." + std::to_string(c);
            auto own = [&](const CounterExpectation& given) { return given.name == label; };
            if (std::any_of(plan_.counters.begin(), plan_.counters.end(), own)) continue;
            expectations.push_back({0, std::string(name) + "." + std::to_string(c), "==", 0});
        }
    }
    for (int c : plan_.expect_rearm) expectations.push_back({0, "REARMS." + std::to_string(c), ">=", 1});
    expect_strict(expectations);

    for (const auto& expectation : expectations) {
        for (const auto& [label, address] : counter_addresses(expectation.name)) {
            SpiResult result = co_await read(address);
            if (!expect_done(result, "read " + label)) continue;
            uint64_t value = result.data;
            const std::string& op = expectation.op;
            bool good = op == "==" ? value == expectation.value
                      : op == "<=" ? value <= expectation.value
                      : op == ">=" ? value >= expectation.value
                      : op == "<"  ? value < expectation.value
                                   : value > expectation.value;
            std::cout << "tb: counter " << label << " = " << value << std::endl;
            if (!good)
                report().fail("counter " + label + " is " + std::to_string(value) + ", expected " + op + " " +
                              std::to_string(expectation.value));
        }
    }

    // time unit: the state of the servo and of the event log are only shown
    if (plan_.expect_time) {
        for (uint16_t address : {reg::servo_state, reg::event_count, reg::link_offset}) {
            SpiResult time_register = co_await read(address);
            if (expect_done(time_register, "read " + hex(address, 4)))
                std::cout << "tb: register " << hex(address, 4) << " = " << hex(time_register.data, 8) << std::endl;
        }
    }

    // fabric side
    uint32_t wanted = plan_.link_enable & plan_.links_connected;
    uint64_t xoff_headers = 0;
    for (int l = 0; l < link_count; ++l) {
        if (!((plan_.links_connected >> l) & 1)) continue;
        const LinkCounters& c = fabric_.link(l).counters;
        std::string name = "link " + std::to_string(l) + ": ";
        xoff_headers += c.card_xoff_headers;
        if (c.xoff_violations) report().fail(name + std::to_string(c.xoff_violations) + " cell frames started after our XOFF");
        if (c.idle_gap_violations) report().fail(name + "more than eight cell frames without an idle set");
        if (c.ack_errors) report().fail(name + std::to_string(c.ack_errors) + " acknowledgements beyond the cells sent");
        if (c.link_number_errors) report().fail(name + "training sets carry the wrong link number");
        if (c.time_message_crc_errors && !rx_errors_injected_[l]) report().fail(name + "time message with a bad CRC");
        if (c.unexpected_time_messages)
            report().fail(name + std::to_string(c.unexpected_time_messages) + " time messages from the card that are not delay requests");
        if (plan_.expect_time && (c.delay_requests + 1 < c.syncs_sent || c.delay_requests > c.syncs_sent))
            report().fail(name + std::to_string(c.delay_requests) + " delay requests after " + std::to_string(c.syncs_sent) + " syncs");
        if (c.crc_errors && !rx_errors_injected_[l])
            report().fail(name + std::to_string(c.crc_errors) + " cell frames from the card failed the CRC");
        bool errors = rx_errors_injected_[l] || tx_errors_injected_[l];
        uint64_t downs = c.downs - baseline_downs_[l];
        if (downs > expected_downs_[l] && !errors)
            report().fail(name + "went down " + std::to_string(downs) + " times in traffic, the faults explain " +
                          std::to_string(expected_downs_[l]));
        if (expected_downs_[l] > 0 && downs == 0)
            report().fail(name + "never went down, though a fault was aimed at it");
        if (((wanted >> l) & 1) && !fabric_.link_up(l)) report().fail(name + "down at the end");
        std::cout << "tb: " << name << "frames out " << c.frames_sent << " in " << c.frames_received << ", replays "
                  << c.replays << ", crc " << c.crc_errors << ", sequence drops " << c.sequence_drops << ", code errors "
                  << c.code_errors << ", downs " << c.downs << ", card XOFF " << c.card_xoff_headers
                  << ", early ups " << c.early_ups << ", trailing training sets " << c.trailing_training_sets
                  << ", phase steps " << c.phase_steps << ", syncs " << c.syncs_sent << ", delay requests "
                  << c.delay_requests << std::endl;
    }
    if (plan_.expect_xoff && xoff_headers == 0) report().fail("the card never sent XOFF");

    // link-down alarm, then the same alarm unmasked on alarm_n and in the status byte
    uint64_t downs_in_traffic = 0;
    for (int l = 0; l < link_count; ++l) downs_in_traffic += fabric_.link(l).counters.downs - baseline_downs_[l];
    SpiResult alarms = co_await read(reg::alarm_status);
    bool chip_reset = false;
    for (const Fault& fault : plan_.faults) chip_reset = chip_reset || (fault.kind == "reset" && fault.target == "chip");
    if (expect_done(alarms, "read ALARM_STATUS") && !chip_reset) {
        bool link_alarm = alarms.data & 4;
        if (link_alarm != (downs_in_traffic > 0))
            report().fail("ALARM_STATUS " + hex(alarms.data, 2) + " after " + std::to_string(downs_in_traffic) +
                          " link downs in traffic");
        if (link_alarm) {
            alarm_unmasked_ = true;
            expect_done(co_await write(reg::alarm_mask, 0x7B), "ALARM_MASK unmask link down");
            co_await scheduler_.delay(1 * us);
            SpiResult masked = co_await read(reg::alarm_mask);
            if (!(masked.status & 0x80) || alarm_n_ != 0)
                report().fail("link-down alarm unmasked, yet alarm_n is " + std::to_string(alarm_n_) +
                              " and the status byte is " + describe_status(masked.status));
            expect_done(co_await write(reg::alarm_status, 4), "ALARM_STATUS clear link down");
            co_await scheduler_.delay(1 * us);
            if (alarm_n_ != 1) report().fail("alarm_n still asserted after the link-down alarm was cleared");
            expect_done(co_await write(reg::alarm_mask, 0x7F), "ALARM_MASK mask all");
            alarm_unmasked_ = false;
        }
    }
    Time oldest = fabric_.oldest_cell();
    if (oldest >= 0 && oldest < traffic_end_)
        report().fail("the fabric still holds a cell taken from the card at " + format_time(oldest));
    if (alarm_seen_) report().fail("alarm_n asserted at " + format_time(alarm_first_) + " with every alarm masked");
    if (spi_.frames == 0) report().fail("no SPI frame was run");

    checker_.finish(traffic_end_, scheduler_.now);
    checked_ = true;
    for (int c = 0; c < channel_count; ++c) {
        if (!plan_.channels[c].used) continue;
        const ChannelSummary& s = checker_.summary(c);
        std::printf("tb: channel %d: %llu of %llu words, %llu fillers, %llu lost, latency %.1f to %.1f ns, mean %.1f ns\n",
                    c, (unsigned long long)s.words, (unsigned long long)source_.sent[c],
                    (unsigned long long)s.fillers, (unsigned long long)s.lost, s.latency_min / ns, s.latency_max / ns,
                    s.latency_mean / ns);
        if (s.words == 0) report().fail("channel " + std::to_string(c) + " played no word");
    }
    std::printf("tb: fabric took %llu cells from the card, delivered %llu, switched %llu again, moved %llu stamps\n",
                (unsigned long long)fabric_.cells_from_card, (unsigned long long)fabric_.cells_to_card,
                (unsigned long long)fabric_.cells_reswitched, (unsigned long long)fabric_.stamps_shifted);
    for (const auto& [c, start] : start_plans_)
        if (!start.seen)
            report().fail("channel " + std::to_string(c) + " never started after its source was let go (case line " +
                          std::to_string(plan_.starts.at(c).line) + ")");
    std::fflush(stdout);

    // FAILURE DETAIL
    // The remaining counters and the channel states only help to find the cause of a failure, and a
    // passing case skips them to save about 170 us of SPI frames.
    if (!report().failed()) co_return;
    std::vector<std::string> shown = {"INGRESS_DROPS", "CELLS_SPRAYED", "CELLS_MERGED", "RESPRAY_CELLS", "DISABLED_DROPS"};
    for (const char* name : {"CELLS_IN", "WORD_DROPS", "CELLS_PLAYED", "DUPLICATE", "REARMS"})
        shown.push_back(std::string(name) + ".all");
    for (const std::string& name : shown) {
        for (const auto& [label, address] : counter_addresses(name)) {
            SpiResult result = co_await read(address);
            if (result.done()) std::cout << "tb: counter " << label << " = " << result.data << std::endl;
        }
    }
    for (int c = 0; c < channel_count; ++c) {
        if (!plan_.channels[c].used) continue;
        SpiResult state = co_await read(reg::channel(c, reg::channel_state));
        std::cout << "tb: channel " << c << " CHANNEL_STATE " << hex(state.data, 8) << std::endl;
    }
}

std::vector<std::pair<std::string, uint16_t>> Testbench::counter_addresses(const std::string& name) {
    std::string base = name.substr(0, name.find('.'));
    std::string which = name.find('.') == std::string::npos ? "" : name.substr(name.find('.') + 1);
    std::vector<std::pair<std::string, uint16_t>> addresses;
    CounterName counter;
    if (!lookup_counter(base, counter)) {
        report().fail("unknown counter " + name + " in the case");
        return addresses;
    }
    if (counter.scope == CounterName::core) {
        addresses.push_back({base, static_cast<uint16_t>(reg::core_counters + counter.offset)});
        return addresses;
    }
    int count = counter.scope == CounterName::channel ? channel_count : link_count;
    for (int i = 0; i < count; ++i) {
        bool in_use = counter.scope == CounterName::channel ? plan_.channels[i].used
                                                            : ((plan_.link_enable & plan_.links_connected) >> i) & 1;
        if (which == "all" ? !in_use : which != std::to_string(i)) continue;
        uint16_t address = counter.scope == CounterName::channel ? reg::channel(i, counter.offset)
                                                                 : reg::link(i, counter.offset);
        addresses.push_back({base + "." + std::to_string(i), address});
    }
    return addresses;
}

// START LINES

// The source of a channel with a start line stays silent from the start of traffic until its first cell
// will fall due the given ticks after one of the channel's update ticks, judged from the first word's
// stamp plus L. Its first word comes up to a word period later still.
void Testbench::follow_starts(const DpllCycle& seen) {
    if (traffic_start_ < 0) return;
    uint32_t latency = static_cast<uint32_t>(latency_ticks_);
    for (auto& [c, start] : start_plans_) {
        const StartLine& line = plan_.starts.at(c);
        std::string name = "channel " + std::to_string(c);
        if (!start.planned) {
            uint32_t phase = static_cast<uint32_t>(c) * sar::dpll_spacing + static_cast<uint32_t>(line.after) - latency;
            uint32_t wait = (phase - seen.tick - 16) & (sar::dpll_period - 1);
            start.release = seen.tick + 16 + wait;
            start.update = start.release + latency - static_cast<uint32_t>(line.after);
            start.end = start.update + 2 * sar::dpll_period + 2 * sar::dpll_apply_delay;
            if (line.shift != 0)
                fabric_.set_stamp_shift(c, start.update + sar::dpll_apply_delay, line.shift, latency);
            start.planned = true;
            report().note(name + ": source waits until tick " + std::to_string(start.release) +
                          ", for a start after the update tick " + std::to_string(start.update) +
                          (line.shift != 0 ? ", stamps due from tick " +
                                                 std::to_string(start.update + sar::dpll_apply_delay) + " moved by " +
                                                 std::to_string(line.shift)
                                           : ""));
        }
        if (!start.released && static_cast<int32_t>(seen.tick - start.release) >= 0) {
            source_.set_pause(c, false);
            start.released = true;
        }
        if (start.released && !start.seen && seen.start && seen.start_channel == c) {
            start.seen = true;
            int32_t after = static_cast<int32_t>(((seen.start_due - start.update) & 0x1FFFF) << 15) >> 15;
            report().note(name + " starts " + std::to_string(after) + " ticks after its update tick " +
                          std::to_string(start.update));
            if (after <= 0 || after >= static_cast<int32_t>(sar::dpll_apply_delay))
                report().fail(name + " starts " + std::to_string(after) + " ticks after its update tick " +
                              std::to_string(start.update) + ", not between it and its apply tick (case line " +
                              std::to_string(line.line) + ")");
        }
    }
}

// Traffic lasts until 2,048 ticks past the apply tick of the second update after each such start.
bool Testbench::starts_covered() {
    if (start_plans_.empty()) return true;
    if (!tick_seen_) {
        report().fail("a start line needs the card tick, which the top does not show");
        start_plans_.clear();
        return true;
    }
    for (const auto& [c, start] : start_plans_)
        if (!start.planned || static_cast<int32_t>(tick_ - start.end) < 0) return false;
    return true;
}

// STRICT RESTARTS

Time Testbench::cell_time(int channel) const {
    return static_cast<Time>(plan_.channels[channel].word_period() * plan_.channels[channel].words);
}

// After an ingress reset, a strict channel's re-arm is the stop of its NCO, and the start after it ends
// the filler that the lost cells leave. Cells whose first word was sent before the re-arm are excused.
void Testbench::follow_strict(const DpllCycle& seen) {
    for (int c : plan_.strict_restart) {
        StrictRestart& restart = strict_[c];
        if (restart.reset_at < 0) continue;
        if (restart.rearmed < 0 && ((seen.stop >> c) & 1)) {
            restart.rearmed = edge_now_;
            checker_.excuse(c, restart.excused_from, restart.rearmed + cell_time(c));
            report().note("channel " + std::to_string(c) + " re-armed at " + format_time(restart.rearmed));
        } else if (restart.rearmed >= 0 && restart.started < 0 && seen.start && seen.start_channel == c) {
            restart.started = edge_now_;
            restart.read_point = seen.start_sequence;
            checker_.allow_filler(c, restart.reset_at, restart.started);
            report().note("channel " + std::to_string(c) + " started again at " + format_time(restart.started) +
                          " from cell " + std::to_string(restart.read_point));
        }
    }
}

// EARLY and MISSING of the channels that have re-armed are read from one snapshot, taken as soon as the
// host port is free.
Task Testbench::count_rearms() {
    while (true) {
        std::vector<int> rearmed;
        for (int c : plan_.strict_restart)
            if (strict_[c].rearmed >= 0 && !strict_[c].counted) rearmed.push_back(c);
        if (rearmed.empty()) {
            if (traffic_end_ >= 0) co_return;
            co_await scheduler_.delay(1 * us);
            continue;
        }
        expect_done(co_await write(reg::snapshot, 1), "SNAPSHOT after a re-arm");
        for (int c : rearmed) {
            StrictRestart& restart = strict_[c];
            restart.counted = true;
            for (const char* counter : {"EARLY", "MISSING"}) {
                for (const auto& [label, address] : counter_addresses(std::string(counter) + "." + std::to_string(c))) {
                    SpiResult result = co_await read(address);
                    expect_done(result, "read " + label + " after the re-arm");
                    (std::string(counter) == "EARLY" ? restart.early : restart.missing) = result.data;
                }
            }
            report().note("channel " + std::to_string(c) + " after its re-arm: EARLY " + std::to_string(restart.early) +
                          ", MISSING " + std::to_string(restart.missing));
        }
    }
}

void Testbench::expect_strict(std::vector<CounterExpectation>& expectations) {
    for (int c : plan_.strict_restart) {
        const StrictRestart& restart = strict_[c];
        if (restart.reset_at < 0) continue;
        std::string name = "channel " + std::to_string(c);
        if (!tick_seen_) {
            report().fail("strict_restart needs the stop and start of each channel, which the top does not show");
            return;
        }
        if (restart.rearmed < 0) {
            report().fail(name + " never re-armed after the ingress reset at " + format_time(restart.reset_at));
            continue;
        }
        if (restart.started < 0) report().fail(name + " never started after its re-arm at " + format_time(restart.rearmed));
        if (!restart.counted) {
            report().fail(name + ": EARLY and MISSING were not read after its re-arm");
            continue;
        }
        // A held cell may be missing at its turn on the live schedule, so only EARLY is held to its count.
        expectations.push_back({0, "EARLY." + std::to_string(c), "==", restart.early});
    }
}

void Testbench::time_limit_reached(Time now) {
    report().fail("simulated time limit of " + format_time(time_limit_) + " reached at " + format_time(now));
}

int Testbench::conclude(double wall_seconds) {
    if (!finished_ && !report().failed()) report().fail("simulation ended before the case finished");
    std::printf("tb: %llu egress words checked, %.1f s of wall time\n",
                (unsigned long long)checker_.words_checked(), wall_seconds);
    if (report().failed()) {
        std::string reasons;
        for (size_t i = 0; i < report().failures().size() && i < 5; ++i)
            reasons += (i ? "; " : "") + report().failures()[i];
        if (report().failures().size() > 5) reasons += "; and " + std::to_string(report().failures().size() - 5) + " more";
        std::printf("FAIL %s: %s\n", plan_.name.c_str(), reasons.c_str());
        return 1;
    }
    std::printf("PASS %s\n", plan_.name.c_str());
    return 0;
}

}  // namespace tb
