#include "fabric.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {

struct DecodeEntry {
    Symbol symbol;
    bool disparity;
};

// The reference codec is looked up once per code and disparity, because every lane decodes 50 M symbols a second.
const DecodeEntry& decode(uint16_t code, bool disparity) {
    static std::vector<DecodeEntry> table = [] {
        std::vector<DecodeEntry> built(2048);
        for (int running = 0; running < 2; ++running) {
            for (int value = 0; value < 1024; ++value) {
                bool state = running != 0;
                sar::Decoded decoded = sar::decode_8b10b(static_cast<uint16_t>(value), state);
                DecodeEntry& entry = built[running * 1024 + value];
                entry.symbol.value = decoded.value;
                entry.symbol.control = decoded.control;
                entry.symbol.error = decoded.code_error || decoded.disparity_error;
                entry.disparity = state;
            }
        }
        return built;
    }();
    return table[(disparity ? 1024 : 0) + (code & 0x3FF)];
}

bool is_control(const Symbol& symbol, uint8_t value) { return symbol.control && !symbol.error && symbol.value == value; }

bool pair_error(const sar::Pair& pair) { return pair.error; }

bool both_control(const sar::Pair& pair, uint8_t value) {
    return !pair.error && pair.k[0] && pair.k[1] && pair.lane[0] == value && pair.lane[1] == value;
}

bool complements(const sar::Pair& pair) {
    return !pair.error && !pair.k[0] && !pair.k[1] && pair.lane[1] == static_cast<uint8_t>(~pair.lane[0]);
}

constexpr uint16_t comma_minus = 0x0FA;
constexpr uint16_t comma_plus = 0x305;

}  // namespace

// LANE RECEIVER

void LaneReceiver::reset() {
    count_ = 0;
    aligned_ = false;
    misaligned_commas_ = 0;
}

bool LaneReceiver::push(int bit, Symbol& symbol) {
    window_ = ((window_ << 1) | static_cast<uint32_t>(bit & 1)) & 0x3FF;
    if (filled_ < 10) ++filled_;
    uint16_t code = static_cast<uint16_t>(window_);
    bool comma = filled_ >= 10 && (code == comma_minus || code == comma_plus);

    bool emit = false;
    if (!aligned_) {
        if (comma) {
            aligned_ = true;
            disparity_ = code == comma_plus;
            emit = true;
        }
    } else {
        ++count_;
        if (count_ == 10) {
            emit = true;
            if (comma) misaligned_commas_ = 0;
        } else if (comma && ++misaligned_commas_ >= 2) {
            ++realignments;
            disparity_ = code == comma_plus;
            emit = true;
        }
    }
    if (!emit) return false;

    count_ = 0;
    const DecodeEntry& entry = decode(code, disparity_);
    symbol = entry.symbol;
    disparity_ = entry.disparity;
    return true;
}

// LINK

FabricLink::FabricLink(Fabric& fabric, int index) : fabric_(fabric), index_(index) {}

void FabricLink::lose_deskew() {
    deskewed_ = false;
}

void FabricLink::receive_bit(int lane, int bit, Time when) {
    Symbol symbol;
    if (!lane_[lane].push(bit, symbol)) return;
    lane_fifo_[lane].push_back(symbol);

    if (!deskewed_) {
        for (int l = 0; l < 2; ++l) {
            auto& fifo = lane_fifo_[l];
            if (fifo.size() > 16) fifo.pop_front();
            while (!fifo.empty() && !is_control(fifo.front(), sar::K28_3)) fifo.pop_front();
        }
        if (lane_fifo_[0].empty() || lane_fifo_[1].empty()) return;
        deskewed_ = true;
    }

    while (!lane_fifo_[0].empty() && !lane_fifo_[1].empty()) {
        sar::Pair pair;
        for (int l = 0; l < 2; ++l) {
            const Symbol& symbol_of_lane = lane_fifo_[l].front();
            pair.lane[l] = symbol_of_lane.value;
            pair.k[l] = symbol_of_lane.control;
            pair.error = pair.error || symbol_of_lane.error;
            lane_fifo_[l].pop_front();
        }
        bool marker0 = pair.k[0] && pair.lane[0] == sar::K28_3;
        bool marker1 = pair.k[1] && pair.lane[1] == sar::K28_3;
        if (marker0 != marker1) {
            lose_deskew();
            return;
        }
        receive_pair(pair, when);
    }
}

void FabricLink::receive_pair(const sar::Pair& pair, Time when) {
    ++window_pairs_;
    if (pair_error(pair)) {
        ++window_errors_;
        ++counters.code_errors;
        if (state_ != LinkState::up) clean_training_sets_ = 0;
    }
    if (window_errors_ >= 8) {
        window_pairs_ = window_errors_ = 0;
        lane_[0].reset();
        lane_[1].reset();
        lose_deskew();
        if (state_ != LinkState::down) force_down(when, "code errors");
        mode_ = Mode::between;
        return;
    }
    if (window_pairs_ >= 256) window_pairs_ = window_errors_ = 0;

    if (++since_start_ > 128 && state_ == LinkState::up) {
        force_down(when, "silence");
        return;
    }

    switch (mode_) {
    case Mode::between:
        start_frame(pair, when);
        break;
    case Mode::set_second:
        if (both_control(pair, sar::K28_3)) {
            frame_.push_back(pair);
            mode_ = Mode::training;
        } else if (complements(pair)) {
            mode_ = Mode::between;
            ++counters.idle_sets_received;
            card_frames_since_idle_ = 0;
            if (state_ == LinkState::ready) {
                ++counters.early_ups;
                set_state(LinkState::up, when);
            }
            take_ack((pair.lane[0] & 0x80) != 0, pair.lane[0] & 0x7F, when);
        } else {
            ++counters.aborted;
            mode_ = Mode::between;
            start_frame(pair, when);
        }
        break;
    case Mode::training:
    case Mode::cell:
    case Mode::time:
        if (pair.error || pair.k[0] || pair.k[1]) {
            ++counters.aborted;
            mode_ = Mode::between;
            start_frame(pair, when);
            break;
        }
        frame_.push_back(pair);
        if (mode_ == Mode::training && frame_.size() == sar::training_set_pairs) {
            mode_ = Mode::between;
            finish_training();
        } else if (mode_ == Mode::cell && frame_.size() == sar::cell_frame_pairs) {
            mode_ = Mode::between;
            finish_cell(when);
        } else if (mode_ == Mode::time && frame_.size() == sar::time_message_pairs) {
            mode_ = Mode::between;
            finish_time(when);
        }
        break;
    }
}

void FabricLink::start_frame(const sar::Pair& pair, Time when) {
    frame_.clear();
    frame_start_ = when;
    if (both_control(pair, sar::K28_5)) {
        since_start_ = 0;
        frame_.push_back(pair);
        mode_ = Mode::set_second;
    } else if (both_control(pair, sar::K27_7)) {
        since_start_ = 0;
        frame_.push_back(pair);
        mode_ = Mode::cell;
        if (state_ == LinkState::up) {
            if (faults.xoff && xoff_sent_since_ >= 0 && when - xoff_sent_since_ > fabric_.settings().xoff_margin)
                ++counters.xoff_violations;
            if (++card_frames_since_idle_ == 9) ++counters.idle_gap_violations;
        }
    } else if (both_control(pair, sar::K23_7)) {
        since_start_ = 0;
        frame_.push_back(pair);
        mode_ = Mode::time;
    } else if (state_ == LinkState::up) {
        ++counters.unexpected;
    }
}

void FabricLink::finish_training() {
    ++counters.training_sets_received;
    const sar::Pair& state_pair = frame_[2];
    const sar::Pair& link_pair = frame_[3];
    if (!complements(state_pair) || !complements(link_pair)) {
        clean_training_sets_ = 0;
        return;
    }
    uint8_t peer_state = state_pair.lane[0];
    if (link_pair.lane[0] != index_) ++counters.link_number_errors;
    Time when = frame_start_;

    switch (state_) {
    case LinkState::down:
        if (faults.hold_training) break;
        if (++clean_training_sets_ >= fabric_.settings().set_count) set_state(LinkState::aligned, when);
        break;
    case LinkState::aligned:
        peer_ready_sets_ = peer_state >= 1 ? peer_ready_sets_ + 1 : 0;
        if (peer_ready_sets_ >= fabric_.settings().set_count) set_state(LinkState::ready, when);
        break;
    case LinkState::ready:
        if (peer_state == 0) {
            set_state(LinkState::aligned, when);
        } else if (peer_state == 2 && ++peer_up_sets_ >= fabric_.settings().set_count &&
                   sent_ready_sets_ >= fabric_.settings().set_count) {
            set_state(LinkState::up, when);
        }
        break;
    case LinkState::up:
        // Sets still in flight when the card went up carry state 0x02 and are not a retrain.
        if (peer_state == 2) {
            ++counters.trailing_training_sets;
        } else {
            force_down(when, "training set while up");
        }
        break;
    }
}

void FabricLink::finish_cell(Time when) {
    uint8_t bytes[66];
    for (int i = 0; i < 33; ++i) {
        bytes[2 * i] = frame_[1 + i].lane[0];
        bytes[2 * i + 1] = frame_[1 + i].lane[1];
    }
    uint16_t crc = static_cast<uint16_t>((frame_[34].lane[0] << 8) | frame_[34].lane[1]);
    if (sar::crc16(bytes, 66) != crc) {
        ++counters.crc_errors;
        return;
    }
    if (state_ == LinkState::ready) {
        ++counters.early_ups;
        set_state(LinkState::up, when);
    }
    if (state_ != LinkState::up) return;
    take_ack((bytes[1] & 0x80) != 0, bytes[1] & 0x7F, when);

    uint8_t sequence = bytes[0] & 0x7F;
    if (sequence != expected_) {
        ++counters.sequence_drops;
        return;
    }
    expected_ = (expected_ + 1) & 0x7F;
    ++counters.frames_received;

    FabricCell cell;
    for (int word = 0; word < 8; ++word) {
        uint64_t value = 0;
        for (int b = 0; b < 8; ++b) value = (value << 8) | bytes[2 + 8 * word + b];
        cell.cell[word] = value;
    }
    cell.from_link = index_;
    cell.accepted = frame_start_;
    fabric_.accept(cell, index_, when);
}

void FabricLink::finish_time(Time when) {
    std::array<uint8_t, 16> body{};
    for (int i = 0; i < 8; ++i) {
        body[2 * i] = frame_[1 + i].lane[0];
        body[2 * i + 1] = frame_[1 + i].lane[1];
    }
    uint16_t crc = static_cast<uint16_t>((frame_[9].lane[0] << 8) | frame_[9].lane[1]);
    ++counters.time_messages;
    if (sar::crc16(body.data(), 16) != crc) {
        ++counters.time_message_crc_errors;
        return;
    }
    if (state_ != LinkState::up) return;
    if (!fabric_.settings().time_master && body[0] == 0x01) {
        responses_.push_back(time_body(0x02, body[1], when));
        return;
    }
    if (body[0] != 0x02) {
        ++counters.unexpected_time_messages;
        return;
    }

    // The request's first bit arrived nine bits before the last bit of its start pair was sampled.
    ++counters.delay_requests;
    (void)when;
    responses_.push_back(time_body(0x03, body[1], frame_start_ - 9 * bit_time));
}

std::array<uint8_t, 16> FabricLink::time_body(uint8_t type, uint8_t number, Time when) const {
    std::array<uint8_t, 16> body{};
    body[0] = type;
    body[1] = number;
    uint64_t nanoseconds = static_cast<uint64_t>(when / ns);
    uint64_t fraction = static_cast<uint64_t>(when % ns) * 65536 / ns;
    for (int i = 0; i < 8; ++i) body[2 + i] = static_cast<uint8_t>(nanoseconds >> (56 - 8 * i));
    body[10] = static_cast<uint8_t>(fraction >> 8);
    body[11] = static_cast<uint8_t>(fraction);
    return body;
}

void FabricLink::take_ack(bool xoff, uint8_t ack, Time when) {
    if (xoff) ++counters.card_xoff_headers;
    card_xoff_ = xoff;
    if (state_ != LinkState::up) return;
    size_t delta = static_cast<size_t>((ack - base_sequence_) & 0x7F);
    if (delta > sent_high_) {
        ++counters.ack_errors;
        return;
    }
    if (delta == 0) return;
    for (size_t i = 0; i < delta; ++i) {
        if (!ring_.front().filler) ++fabric_.cells_to_card;
        ring_.pop_front();
    }
    base_sequence_ = static_cast<uint8_t>((base_sequence_ + delta) & 0x7F);
    send_index_ = send_index_ >= delta ? send_index_ - delta : 0;
    sent_high_ -= delta;
    last_ack_move_ = when;
}

void FabricLink::set_state(LinkState state, Time when) {
    state_ = state;
    switch (state) {
    case LinkState::down:
        clean_training_sets_ = 0;
        break;
    case LinkState::aligned:
        peer_ready_sets_ = 0;
        break;
    case LinkState::ready:
        peer_up_sets_ = 0;
        sent_ready_sets_ = 0;
        break;
    case LinkState::up:
        ++counters.ups;
        up_since = when;
        base_sequence_ = 0;
        expected_ = 0;
        ack_out_ = 0;
        send_index_ = 0;
        sent_high_ = 0;
        card_xoff_ = false;
        frames_since_idle_ = 0;
        card_frames_since_idle_ = 0;
        last_ack_move_ = when;
        since_start_ = 0;
        xoff_sent_since_ = -1;
        next_sync_ = when + 20 * us + index_ * 5 * us;
        responses_.clear();
        break;
    }
}

void FabricLink::force_down(Time now, const char* reason) {
    (void)reason;
    bool was_up = state_ == LinkState::up;
    up_since = -1;
    send_index_ = 0;
    sent_high_ = 0;
    program_.clear();
    program_index_ = 0;
    set_state(LinkState::down, now);
    if (!was_up) return;

    // The link is down before its cells go back, so that none is switched onto it again.
    ++counters.downs;
    last_down = now;
    std::deque<FabricCell> back(ring_.begin(), ring_.end());
    back.insert(back.end(), pending.begin(), pending.end());
    ring_.clear();
    pending.clear();
    fabric_.give_back(back);
}

void FabricLink::check_timers(Time now) {
    if (state_ != LinkState::up) return;
    if (sent_high_ == 0 || card_xoff_) {
        last_ack_move_ = now;
        return;
    }
    if (now - last_ack_move_ >= 500 * link_cycle) {
        send_index_ = 0;
        ++counters.replays;
        last_ack_move_ = now;
    }
}

void FabricLink::choose_program(Time start) {
    program_index_ = 0;
    if (sending_ready_set_ && state_ == LinkState::ready) ++sent_ready_sets_;
    sending_ready_set_ = false;
    int sets = fabric_.settings().set_count;
    if (state_ == LinkState::ready && peer_up_sets_ >= sets && sent_ready_sets_ >= sets) set_state(LinkState::up, start);
    if (state_ != LinkState::up) {
        uint8_t code = state_ == LinkState::down ? 0 : state_ == LinkState::aligned ? 1 : 2;
        program_ = sar::training_set(code, static_cast<uint8_t>(index_));
        sending_ready_set_ = code == 2;
        ++counters.training_sets_sent;
        return;
    }

    // A sync leaves every 1.048576 ms and a delay response as soon as it can, ahead of cells.
    if (!responses_.empty()) {
        program_ = sar::time_message(responses_.front());
        responses_.pop_front();
        ++counters.delay_responses;
        return;
    }
    if (fabric_.settings().time_master && start >= next_sync_) {
        program_ = sar::time_message(time_body(0x01, sync_number_++, start + fabric_.settings().lane_delay[2 * index_]));
        next_sync_ += 1048576 * ns;
        ++counters.syncs_sent;
        return;
    }

    if (!faults.ack_stall) ack_out_ = expected_;
    bool xoff = faults.xoff;
    if (!xoff) {
        xoff_sent_since_ = -1;
    } else if (xoff_sent_since_ < 0) {
        xoff_sent_since_ = start;
    }

    while (ring_.size() < 64 && !pending.empty()) {
        ring_.push_back(pending.front());
        pending.pop_front();
    }

    if (frames_since_idle_ < 8 && (!card_xoff_ || faults.ignore_card_xoff)) {
        if (send_index_ == ring_.size() && ring_.size() < 64 && fabric_.load()) ring_.push_back(fabric_.make_filler());
        if (send_index_ < ring_.size()) {
            uint8_t sequence = static_cast<uint8_t>((base_sequence_ + send_index_) & 0x7F);
            const FabricCell& cell = ring_[send_index_];
            program_ = sar::cell_frame(sequence, xoff, ack_out_, cell.cell);
            ++send_index_;
            sent_high_ = std::max(sent_high_, send_index_);
            ++frames_since_idle_;
            ++counters.frames_sent;
            if (cell.filler) ++counters.filler_sent;
            return;
        }
    }
    program_ = sar::idle_set(xoff, ack_out_);
    frames_since_idle_ = 0;
    ++counters.idle_sets_sent;
}

sar::Pair FabricLink::next_pair(Time start) {
    if (program_index_ >= program_.size()) choose_program(start);
    return program_[program_index_++];
}

// FABRIC

Fabric::Fabric() {
    links_.reserve(link_count);
    for (int l = 0; l < link_count; ++l) links_.emplace_back(*this, l);
}

void Fabric::configure(const FabricSettings& settings) {
    settings_ = settings;
    random_ = Random(settings.seed);
}

void Fabric::set_error_rate(int link, bool towards_card, double rate) {
    if (towards_card) {
        links_[link].faults.tx_error_rate = rate;
    } else {
        links_[link].faults.rx_error_rate = rate;
    }
}

void Fabric::set_loss(int link, bool on, Time now) {
    links_[link].faults.loss = on;
    if (on) links_[link].force_down(now, "loss");
}

void Fabric::retrain(int link, Time now) { links_[link].force_down(now, "retrain"); }

void Fabric::set_reorder(int channel, int cells, Time extra) { reorder_[channel] = {cells, extra}; }

int Fabric::links_up() const {
    int count = 0;
    for (const auto& link : links_) count += link.up() ? 1 : 0;
    return count;
}

Time FabricLink::oldest_cell() const {
    Time oldest = -1;
    for (const auto* queue : {&ring_, &pending})
        for (const FabricCell& cell : *queue)
            if (!cell.filler && (oldest < 0 || cell.accepted < oldest)) oldest = cell.accepted;
    return oldest;
}

Time Fabric::oldest_cell() const {
    Time oldest = -1;
    auto consider = [&](const FabricCell& cell) {
        if (!cell.filler && (oldest < 0 || cell.accepted < oldest)) oldest = cell.accepted;
    };
    for (const auto& [release, cell] : in_flight_) consider(cell);
    for (const auto& cell : parked_) consider(cell);
    for (const auto& link : links_) {
        Time link_oldest = link.oldest_cell();
        if (link_oldest >= 0 && (oldest < 0 || link_oldest < oldest)) oldest = link_oldest;
    }
    return oldest;
}

void Fabric::sample_until(int lane, Time now) {
    Sampler& sampler = samplers_[lane];
    FabricLink& owner = links_[lane / 2];
    while (sampler.next_sample < now) {
        int bit = sampler.level;
        if (owner.faults.rx_error_rate > 0 && random_.uniform() < owner.faults.rx_error_rate) bit ^= 1;
        if (!owner.faults.loss) owner.receive_bit(lane % 2, bit, sampler.next_sample);
        sampler.next_sample += bit_time;
    }
}

void Fabric::card_edges(Time now, uint32_t bits) {
    uint32_t changed = bits ^ card_bits_;
    for (int lane = 0; lane < lane_count; ++lane) {
        if (!((changed >> lane) & 1)) continue;
        sample_until(lane, now);
        Sampler& sampler = samplers_[lane];
        // The card changes its lanes at edge clock edges, half a bit away from our sample points.
        Time offset = ((now - sampler.next_sample) % bit_time + bit_time) % bit_time;
        if (offset < 600 || offset > 1400) {
            sampler.next_sample = now + bit_time / 2;
            ++links_[lane / 2].counters.phase_steps;
        }
        sampler.level = (bits >> lane) & 1;
    }
    card_bits_ = bits;
    advance(now);
}

void Fabric::advance(Time now) {
    for (int lane = 0; lane < lane_count; ++lane) sample_until(lane, now);

    while (!hold_ && !in_flight_.empty() && in_flight_.begin()->first <= now) {
        FabricCell cell = in_flight_.begin()->second;
        in_flight_.erase(in_flight_.begin());
        route(cell);
    }
    if (!hold_ && !parked_.empty() && links_up() > 0) {
        std::deque<FabricCell> waiting;
        waiting.swap(parked_);
        for (auto& cell : waiting) route(cell);
    }

    while (next_pair_ - pair_time <= now) {
        for (int l = 0; l < link_count; ++l) {
            links_[l].check_timers(next_pair_);
            sar::Pair pair = links_[l].next_pair(next_pair_);
            emit_pair(l, pair, next_pair_);
        }
        next_pair_ += pair_time;
    }
}

void Fabric::emit_pair(int link, const sar::Pair& pair, Time start) {
    const FabricLink& owner = links_[link];
    for (int lane = 0; lane < 2; ++lane) {
        int g = 2 * link + lane;
        bool disparity = disparity_[g];
        uint8_t value = pair.lane[lane];
        if (!pair.k[lane] && owner.faults.byte_error_rate > 0 && random_.uniform() < owner.faults.byte_error_rate)
            value ^= static_cast<uint8_t>(1u << random_.range(0, 7));
        uint16_t code = sar::encode_8b10b(value, pair.k[lane], disparity);
        disparity_[g] = disparity;
        for (int i = 0; i < 10; ++i) {
            int bit = (code >> (9 - i)) & 1;
            if (owner.faults.loss) bit = 0;
            if (owner.faults.tx_error_rate > 0 && random_.uniform() < owner.faults.tx_error_rate) bit ^= 1;
            if (bit == scheduled_level_[g]) continue;
            Time when = start + settings_.lane_delay[g] + i * bit_time;
            if (settings_.lane_jitter > 0) when += random_.range(-settings_.lane_jitter, settings_.lane_jitter);
            transitions_[g].push_back({when, bit});
            scheduled_level_[g] = bit;
        }
    }
}

uint32_t Fabric::drive(Time now, Time& next_event) {
    advance(now);
    Time next = next_pair_ - pair_time;
    for (int lane = 0; lane < lane_count; ++lane) {
        auto& queue = transitions_[lane];
        while (!queue.empty() && queue.front().when <= now) {
            if (queue.front().level) {
                drive_bits_ |= 1u << lane;
            } else {
                drive_bits_ &= ~(1u << lane);
            }
            queue.pop_front();
        }
        if (!queue.empty()) next = std::min(next, queue.front().when);
    }
    next_event = std::max<Time>(next - now, 1);
    return drive_bits_;
}

void Fabric::accept(FabricCell cell, int link, Time now) {
    cell.id = next_id_++;
    ++cells_from_card;
    if (on_card_cell) on_card_cell(cell, now);
    if (settings_.sink) return;
    Time release = now + settings_.delay[link];
    int channel = static_cast<int>(cell.cell[0] >> 59);
    auto found = reorder_.find(channel);
    if (found != reorder_.end() && found->second.cells > 0) {
        release += found->second.extra;
        --found->second.cells;
    }
    if (dropped_[channel]) return;

    // Only the first time, because the sequence comes round again after 65,536 cells.
    LostCell& lost = lost_[channel];
    if (lost.on && lost.at < 0 && sar::unpack_header(cell.cell[0]).sequence == lost.sequence) {
        lost.at = now;
        return;
    }

    // The card's own header was checked above, so a moved stamp is packed with a new check.
    const StampShift& moved = stamp_shift_[channel];
    if (moved.on) {
        sar::CellHeader header = sar::unpack_header(cell.cell[0]);
        if (static_cast<int32_t>(header.stamp + moved.latency - moved.from_due) >= 0) {
            header.stamp += static_cast<uint32_t>(moved.shift);
            cell.cell[0] = sar::pack_header(header);
            ++stamps_shifted;
        }
    }
    in_flight_.emplace(release, cell);
}

void Fabric::set_stamp_shift(int channel, uint32_t from_due, int shift, uint32_t latency) {
    stamp_shift_[channel] = {true, from_due, shift, latency};
}

void Fabric::give_back(std::deque<FabricCell>& cells) {
    for (auto& cell : cells) {
        if (cell.filler) continue;
        ++cells_reswitched;
        route(cell);
    }
}

void Fabric::route(FabricCell cell) {
    int chosen = -1;
    if (settings_.route == Route::same && cell.from_link >= 0 && links_[cell.from_link].up()) {
        chosen = cell.from_link;
    } else {
        size_t best = 0;
        for (int i = 0; i < link_count; ++i) {
            int l = (round_robin_ + i) % link_count;
            if (!links_[l].up()) continue;
            if (chosen < 0 || links_[l].backlog() < best) {
                chosen = l;
                best = links_[l].backlog();
            }
        }
        round_robin_ = (round_robin_ + 1) % link_count;
    }
    if (chosen < 0) {
        parked_.push_back(cell);
        return;
    }
    links_[chosen].pending.push_back(cell);
}

void Fabric::inject(FabricCell cell) {
    cell.id = next_id_++;
    route(cell);
}

// COPIES

size_t FabricLink::unsent_copies() const {
    size_t count = 0;
    for (const FabricCell& cell : pending) count += cell.copy ? 1 : 0;
    for (size_t i = send_index_; i < ring_.size(); ++i) count += ring_[i].copy ? 1 : 0;
    return count;
}

size_t Fabric::unsent_copies() const {
    size_t count = 0;
    for (const auto& [release, cell] : in_flight_) count += cell.copy ? 1 : 0;
    for (const FabricCell& cell : parked_) count += cell.copy ? 1 : 0;
    for (const FabricLink& link : links_) count += link.unsent_copies();
    return count;
}

FabricCell Fabric::make_filler() {
    FabricCell cell;
    sar::CellHeader header;
    header.channel = static_cast<uint8_t>(settings_.load_channel);
    header.sequence = filler_sequence_++;
    header.words = 7;
    header.stamp = 0;
    cell.cell[0] = sar::pack_header(header);
    cell.filler = true;
    cell.id = next_id_++;
    return cell;
}

}  // namespace tb
