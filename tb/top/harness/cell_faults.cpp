#include "testbench.hpp"

#include <algorithm>
#include <iostream>

namespace tb {

namespace {

constexpr uint32_t rearm_alarm = 1u << 5;
constexpr uint32_t all_alarms = 0x7F;
constexpr Time poll = 20 * ns;
constexpr Time frame_time = 35 * pair_time;

// From the last bit of a frame to a stop of the egress bus the card is allowed 1.5 us, for its receive
// path, the RX FIFO crossing, up to ten cells ahead in the merge, the merge stages and the output registers.
constexpr Time stop_margin = 1500 * ns;

}  // namespace

// Time a re-armed channel may take to play again, as for a pause of its source
Time Testbench::recovery(int channel) const {
    Time latency = static_cast<Time>(latency_ticks_) * tick;
    Time window = static_cast<Time>(plan_.reorder_window) * tick;
    Time cell = static_cast<Time>(plan_.channels[channel].word_period() * plan_.channels[channel].words);
    return latency + 2 * window + cell * (plan_.rearm_run + 4) + 100 * us;
}

bool Testbench::follows(int channel, const std::string& kind) const {
    for (const Fault& fault : plan_.faults)
        if (fault.kind == kind && fault.channel == channel) return true;
    return false;
}

// Pages that a later ring line adds are set aside at the start, so that no other ring holds them.
int Testbench::spare_pages(int channel) const {
    int most = 0;
    for (const Fault& fault : plan_.faults)
        if (fault.kind == "ring" && fault.channel == channel) most = std::max(most, plan_.cell_faults.at(fault.line).pages);
    return std::max(0, most - pages_[channel]);
}

void Testbench::note_card_cell(const FabricCell& cell, const sar::CellHeader& header, uint64_t first) {
    int c = header.channel;
    if (!follows(c, "copy") && !follows(c, "watch")) return;
    cell_of_index_[c][first] = header.sequence;
    if (follows(c, "copy")) card_cells_[c][header.sequence] = cell;
}

void Testbench::note_egress(Time when, int channel, uint64_t word) {
    if (!follows(channel, "copy") && !follows(channel, "watch")) return;

    for (Silence& silence : silences_) {
        if (silence.channel != channel || when < silence.from || when >= silence.to || silence.failed) continue;
        silence.failed = true;
        report().fail("channel " + std::to_string(channel) + " played a word at " + format_time(when) + ", " +
                      format_time(when - silence.reached) + " after the last copy reached the card");
    }

    if (word == 0) return;
    int word_channel = 0;
    uint64_t index = 0;
    if (!decode_payload(word, word_channel, index) || word_channel != channel) return;
    const auto& cells = cell_of_index_[channel];
    auto found = cells.upper_bound(index);
    if (found == cells.begin()) return;
    --found;
    uint16_t sequence = found->second;
    bool starts = found->first == index;
    if (starts) {
        ++cells_started_[channel];
        newest_started_[channel] = sequence;
    }

    for (Restart& restart : restarts_) {
        if (restart.channel != channel || restart.seen || when <= restart.armed) continue;
        restart.seen = true;
        report().note("channel " + std::to_string(channel) + " plays again from cell " + std::to_string(sequence) +
                      " at " + format_time(when));
        if (sequence != restart.read_point || !starts)
            report().fail("channel " + std::to_string(channel) + " played word " + std::to_string(index - found->first) +
                          " of cell " + std::to_string(sequence) + " first after it re-armed, at " + format_time(when) +
                          ", where its kept read point is " + std::to_string(restart.read_point));
    }
}

Task Testbench::cell_fault(Fault fault) {
    int c = fault.channel;
    std::string name = "channel " + std::to_string(c);
    if (fault.kind == "ring") {
        // Entries at or past the ring's size do not touch traffic, so the new ones are written first.
        int pages = plan_.cell_faults.at(fault.line).pages;
        for (int i = pages_[c]; i < pages; ++i)
            expect_done(co_await write(reg::page(c, i), static_cast<uint32_t>(first_page_[c] + i)), name + " page table");
        expect_done(co_await write(reg::channel(c, reg::ring_pages), static_cast<uint32_t>(pages)), name + " RING_PAGES");
    } else if (fault.kind == "drop" && plan_.cell_faults.at(fault.line).recorded) {
        co_await drop_recorded(fault);
    } else if (fault.kind == "drop") {
        // Once the cells missing at play reach the run, the channel re-arms, as after a pause of the source.
        Time latency = static_cast<Time>(latency_ticks_) * tick;
        Time cell = static_cast<Time>(plan_.channels[c].word_period() * plan_.channels[c].words);
        Time end = scheduler_.now + fault.duration;
        disturb(c, scheduler_.now - cell - 1 * us, end + recovery(c), end + recovery(c) + latency);
        fabric_.set_drop(c, true);
        co_await scheduler_.delay(fault.duration);
        fabric_.set_drop(c, false);
    } else if (fault.kind == "copy") {
        co_await copy_cells(fault);
    } else if (fault.kind == "watch") {
        co_await watch_channel(fault);
    }
}

Task Testbench::copy_cells(Fault fault) {
    const CellFault& options = plan_.cell_faults.at(fault.line);
    int c = fault.channel;
    std::string name = "channel " + std::to_string(c);
    Time latency = static_cast<Time>(latency_ticks_) * tick;
    Time window = static_cast<Time>(plan_.reorder_window) * tick;
    Time cell = static_cast<Time>(plan_.channels[c].word_period() * plan_.channels[c].words);
    Time deadline = traffic_start_ + plan_.traffic;

    // trigger
    if (options.trigger == "rearm") {
        expect_done(co_await write(reg::alarm_status, rearm_alarm), "ALARM_STATUS clear re-arm");
        alarm_unmasked_ = true;
        expect_done(co_await write(reg::alarm_mask, all_alarms & ~rearm_alarm), "ALARM_MASK unmask re-arm");
        while (alarm_n_ && scheduler_.now < deadline) co_await scheduler_.delay(poll);
        if (alarm_n_) {
            report().fail(name + ": no re-arm alarm by " + format_time(deadline) + ", so no copy was sent");
            co_return;
        }
    } else if (options.trigger == "first_word") {
        uint64_t seen = cells_started_[c];
        while (cells_started_[c] == seen && scheduler_.now < deadline) co_await scheduler_.delay(poll);
        if (cells_started_[c] == seen) {
            report().fail(name + ": no cell started on the egress bus by " + format_time(deadline));
            co_return;
        }
    }

    // copies
    if (cells_started_[c] == 0) {
        report().fail(name + ": no cell played yet, so none to copy");
        co_return;
    }
    uint16_t first = static_cast<uint16_t>(newest_started_[c] - options.behind);
    for (int i = 0; i < fault.cells; ++i) {
        uint16_t sequence = static_cast<uint16_t>(first + i);
        auto found = card_cells_[c].find(sequence);
        if (found == card_cells_[c].end()) {
            report().fail(name + ": cell " + std::to_string(sequence) + " never came from the card, so it cannot be copied");
            continue;
        }
        FabricCell copy = found->second;
        copy.copy = true;
        fabric_.inject(copy);
    }
    Time injected = scheduler_.now;
    report().note(name + ": " + std::to_string(fault.cells) + " copies of cells from " + std::to_string(first) +
                  " sent at " + format_time(injected) + ", cell " + std::to_string(newest_started_[c]) +
                  " last started on the egress bus");
    disturb(c, injected - latency - cell - 1 * us, injected + recovery(c), injected + recovery(c) + latency);

    // A read is issued after the second address byte, 2.4 us into its frame and after the copies have
    // reached the card, so a channel still clearing then was clearing when they came. It is queued at once.
    if (options.trigger == "rearm") {
        SpiMaster::Request request{1, reg::channel(c, reg::channel_state), 0, -1, nullptr};
        request.done = [this, name](const SpiResult& state) {
            report().note(name + " CHANNEL_STATE " + hex(state.data, 8) + " in the frame from " + format_time(state.start));
            if (expect_done(state, name + " CHANNEL_STATE") && (state.data & 7) != 4)
                report().fail(name + " no longer clearing at " + format_time(state.start) + ", CHANNEL_STATE " +
                              hex(state.data, 8) + ", so the copies may have come after the clearing");
        };
        spi_.submit(request);
    }

    if (options.expect_stop) {
        while (fabric_.unsent_copies() > 0 && scheduler_.now < deadline) co_await scheduler_.delay(poll);
        Time reached = scheduler_.now + frame_time;
        silences_.push_back({c, reached + stop_margin, reached + window, reached, false});
        report().note(name + ": the last copy reached the card by " + format_time(reached));
    }

    if (options.trigger == "rearm") {
        expect_done(co_await write(reg::alarm_status, rearm_alarm), "ALARM_STATUS clear re-arm");
        expect_done(co_await write(reg::alarm_mask, all_alarms), "ALARM_MASK mask all");
        co_await scheduler_.delay(1 * us);
        alarm_unmasked_ = false;
    }
}

// The fabric discards the one cell whose credit the detector records first after an apply tick of the
// channel, so that the cell proves missing while its sample is pending.
Task Testbench::drop_recorded(Fault fault) {
    int c = fault.channel;
    std::string name = "channel " + std::to_string(c);
    if (!plan_.timing.dpll_check) {
        report().fail(name + ": the recorded cell is found by the DPLL check, which the case does not ask for (case line " +
                      std::to_string(fault.line) + ")");
        co_return;
    }

    // choose the apply tick
    // A cell reaches the fabric about L before it falls due. The cell is chosen a little before that and no
    // earlier, to leave card time few ticks to repeat or skip before the apply tick.
    uint32_t lead = static_cast<uint32_t>(latency_ticks_) + 5000;
    Time deadline = scheduler_.now + 4 * static_cast<Time>(sar::dpll_period) * tick;
    DpllMonitor::Forecast forecast;
    uint32_t chosen_at = 0;
    while (true) {
        forecast = dpll_.forecast(c);
        chosen_at = dpll_.tick();
        uint32_t ahead = forecast.apply - chosen_at;
        if (forecast.ready && ahead > lead && ahead <= lead + 2000) {
            if (forecast.firm) break;
            report().note(name + ": apply tick " + std::to_string(forecast.apply) +
                          " passed over, because a cell starts within two adds of it");
            while (static_cast<int32_t>(dpll_.tick() - forecast.apply) <= 0) co_await scheduler_.delay(10 * us);
            continue;
        }
        if (scheduler_.now > deadline) {
            report().fail(name + ": no apply tick found with its recorded cell clear of it by " + format_time(deadline));
            co_return;
        }
        co_await scheduler_.delay(10 * us);
    }

    // loss
    Time latency = static_cast<Time>(latency_ticks_) * tick;
    Time due = scheduler_.now + static_cast<Time>(forecast.apply - chosen_at) * tick;
    Time stamp = due - latency;
    fabric_.drop_cell(c, forecast.sequence);
    dpll_.expect_loss(c, forecast.sequence);
    disturb(c, stamp - 10 * us, stamp + 10 * us, stamp + 10 * us + latency);
    report().note(name + ": at tick " + std::to_string(chosen_at) + " cell " + std::to_string(forecast.sequence) +
                  " is chosen to be lost in the fabric, the first recorded at or after the apply tick " +
                  std::to_string(forecast.apply));

    // next update and apply tick
    uint32_t end = forecast.apply + sar::dpll_period + sar::dpll_apply_delay;
    deadline = due + 2 * static_cast<Time>(sar::dpll_period) * tick;
    while (static_cast<int32_t>(dpll_.tick() - end) < 0 && scheduler_.now < deadline) co_await scheduler_.delay(10 * us);
    if (static_cast<int32_t>(dpll_.tick() - end) < 0)
        report().fail(name + ": the card tick did not reach " + std::to_string(end) + " by " + format_time(deadline));
    if (fabric_.cell_dropped(c) < 0)
        report().fail(name + ": cell " + std::to_string(forecast.sequence) + " never reached the fabric, so it was not lost");
}

Task Testbench::watch_channel(Fault fault) {
    int c = fault.channel;
    std::string name = "channel " + std::to_string(c);
    Time deadline = traffic_start_ + plan_.traffic;

    SpiResult state;
    while (true) {
        state = co_await read(reg::channel(c, reg::channel_state));
        if (expect_done(state, name + " CHANNEL_STATE") && (state.data & 7) == 1) break;
        if (scheduler_.now > deadline) {
            report().fail(name + " not seen armed by " + format_time(deadline) + ", CHANNEL_STATE " + hex(state.data, 8));
            co_return;
        }
    }
    uint16_t read_point = static_cast<uint16_t>(state.data >> 16);
    restarts_.push_back({c, state.end, read_point, false});
    report().note(name + " armed at " + format_time(state.end) + " with its read point at " + std::to_string(read_point));

    // A source that restarts behind the read point may take up to REARM_RUN cells to pass it.
    Time limit = scheduler_.now + recovery(c);
    size_t mine = restarts_.size() - 1;
    while (!restarts_[mine].seen && scheduler_.now < limit) co_await scheduler_.delay(1 * us);
    if (!restarts_[mine].seen) report().fail(name + " did not play again by " + format_time(limit) + " after it re-armed");
}

}  // namespace tb
