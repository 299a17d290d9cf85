#pragma once

#include "common.hpp"

#include <sar/codec.hpp>

#include <array>
#include <deque>
#include <functional>
#include <map>
#include <vector>

namespace tb {

struct FabricCell {
    sar::Cell cell{};
    uint64_t id = 0;
    int from_link = -1;
    Time accepted = 0;  // taken from the card
    bool filler = false;
    bool copy = false;  // sent again by a case's copy line
};

struct Symbol {
    uint8_t value = 0;
    bool control = false;
    bool error = false;
};

// Bits of one lane to symbols: comma alignment and 8b/10b decoding
class LaneReceiver {
public:
    void reset();
    bool push(int bit, Symbol& symbol);
    bool aligned() const { return aligned_; }
    uint64_t realignments = 0;

private:
    uint32_t window_ = 0;
    int count_ = 0;
    int filled_ = 0;
    bool aligned_ = false;
    bool disparity_ = false;
    int misaligned_commas_ = 0;
};

enum class LinkState { down, aligned, ready, up };

struct LinkCounters {
    uint64_t frames_sent = 0;
    uint64_t filler_sent = 0;
    uint64_t idle_sets_sent = 0;
    uint64_t training_sets_sent = 0;
    uint64_t frames_received = 0;
    uint64_t crc_errors = 0;
    uint64_t sequence_drops = 0;
    uint64_t code_errors = 0;
    uint64_t aborted = 0;
    uint64_t unexpected = 0;
    uint64_t idle_sets_received = 0;
    uint64_t training_sets_received = 0;
    uint64_t trailing_training_sets = 0;
    uint64_t time_messages = 0;
    uint64_t time_message_crc_errors = 0;
    uint64_t syncs_sent = 0;
    uint64_t delay_requests = 0;
    uint64_t delay_responses = 0;
    uint64_t unexpected_time_messages = 0;
    uint64_t replays = 0;
    uint64_t downs = 0;
    uint64_t ups = 0;
    uint64_t card_xoff_headers = 0;   // headers from the card with XOFF set
    uint64_t xoff_violations = 0;     // frames the card started long after our XOFF
    uint64_t idle_gap_violations = 0; // more than eight cell frames without an idle set
    uint64_t ack_errors = 0;          // acknowledgement outside the sent window
    uint64_t link_number_errors = 0;
    uint64_t early_ups = 0;           // card sent frames while we still counted its ready sets
    uint64_t phase_steps = 0;
};

struct LinkFaults {
    bool loss = false;
    bool xoff = false;
    bool ack_stall = false;
    double tx_error_rate = 0;  // towards the card
    double rx_error_rate = 0;  // from the card
    double byte_error_rate = 0; // data bytes towards the card replaced before coding, seen only by the CRC
    bool ignore_card_xoff = false;  // planted fault for the model's own self-test
    bool hold_training = false;     // stay in training whatever the card sends
};

class Fabric;

class FabricLink {
public:
    FabricLink(Fabric& fabric, int index);

    void receive_bit(int lane, int bit, Time when);
    sar::Pair next_pair(Time start);
    void check_timers(Time now);
    void force_down(Time now, const char* reason);

    LinkState state() const { return state_; }
    bool up() const { return state_ == LinkState::up; }
    size_t backlog() const { return pending.size() + (ring_.size() - send_index_); }
    Time oldest_cell() const;
    size_t unsent_copies() const;

    std::deque<FabricCell> pending;  // switched here, not yet in the ring
    LinkCounters counters;
    LinkFaults faults;
    Time up_since = -1;
    Time last_down = -1;

private:
    Fabric& fabric_;
    int index_;

    // receive chain
    LaneReceiver lane_[2];
    std::deque<Symbol> lane_fifo_[2];
    bool deskewed_ = false;
    int window_pairs_ = 0;
    int window_errors_ = 0;
    int since_start_ = 0;

    enum class Mode { between, set_second, training, cell, time } mode_ = Mode::between;
    std::vector<sar::Pair> frame_;
    Time frame_start_ = 0;

    // training
    LinkState state_ = LinkState::down;
    int clean_training_sets_ = 0;
    int peer_ready_sets_ = 0;
    int peer_up_sets_ = 0;
    int sent_ready_sets_ = 0;     // complete training sets sent with state 0x02
    bool sending_ready_set_ = false;

    // time messages of the fabric master
    Time next_sync_ = 0;
    uint8_t sync_number_ = 0;
    std::deque<std::array<uint8_t, 16>> responses_;
    std::array<uint8_t, 16> time_body(uint8_t type, uint8_t number, Time when) const;

    // go-back-N sender
    std::deque<FabricCell> ring_;
    size_t send_index_ = 0;
    size_t sent_high_ = 0;
    uint8_t base_sequence_ = 0;
    Time last_ack_move_ = 0;
    bool card_xoff_ = false;
    int frames_since_idle_ = 0;

    // receiver
    uint8_t expected_ = 0;
    uint8_t ack_out_ = 0;
    Time xoff_sent_since_ = -1;
    int card_frames_since_idle_ = 0;

    std::vector<sar::Pair> program_;
    size_t program_index_ = 0;

    void receive_pair(const sar::Pair& pair, Time when);
    void start_frame(const sar::Pair& pair, Time when);
    void finish_cell(Time when);
    void finish_training();
    void finish_time(Time when);
    void take_ack(bool xoff, uint8_t ack, Time when);
    void set_state(LinkState state, Time when);
    void choose_program(Time start);
    void lose_deskew();
};

enum class Route { same, spread };

struct FabricSettings {
    std::array<Time, link_count> delay{};       // card to switch output, per receiving link
    std::array<Time, lane_count> lane_delay{};  // towards the card, phase and skew per lane
    Time lane_jitter = 0;
    Route route = Route::spread;
    int load_channel = 31;
    uint64_t seed = 1;
    Time xoff_margin = 3 * us;
    bool sink = false;  // keep cells from the card instead of switching them back
    bool time_master = true;  // send syncs and answer delay requests, or else request after each sync
    int set_count = 16;       // training sets of word alignment and of each handshake step
};

class Fabric {
public:
    Fabric();
    void configure(const FabricSettings& settings);

    void card_edges(Time now, uint32_t bits);
    uint32_t drive(Time now, Time& next_event);
    void advance(Time now);

    // faults
    void set_loss(int link, bool on, Time now);
    void retrain(int link, Time now);
    void set_xoff(int link, bool on) { links_[link].faults.xoff = on; }
    void set_ack_stall(int link, bool on) { links_[link].faults.ack_stall = on; }
    void set_ignore_card_xoff(int link, bool on) { links_[link].faults.ignore_card_xoff = on; }
    void set_error_rate(int link, bool towards_card, double rate);
    void set_byte_error_rate(int link, double rate) { links_[link].faults.byte_error_rate = rate; }
    void set_training_sets(int count) { settings_.set_count = count; }
    void set_training_hold(int link, bool on) { links_[link].faults.hold_training = on; }
    void set_hold(bool on) { hold_ = on; }
    void set_load(bool on) { load_ = on; }
    void set_reorder(int channel, int cells, Time extra);
    void inject(FabricCell cell);
    void set_drop(int channel, bool on) { dropped_[channel] = on; }
    void drop_cell(int channel, uint16_t sequence) { lost_[channel] = {true, sequence, -1}; }
    Time cell_dropped(int channel) const { return lost_[channel].at; }  // -1 until the cell is discarded
    void set_stamp_shift(int channel, uint32_t from_due, int shift, uint32_t latency);
    size_t unsent_copies() const;

    bool link_up(int link) const { return links_[link].up(); }
    int links_up() const;
    const FabricLink& link(int index) const { return links_[index]; }
    Time oldest_cell() const;  // acceptance time of the oldest cell not yet delivered, -1 for none
    uint64_t cells_from_card = 0;
    uint64_t cells_to_card = 0;
    uint64_t cells_reswitched = 0;
    uint64_t stamps_shifted = 0;

    std::function<void(const FabricCell&, Time)> on_card_cell;

    // used by the links
    void accept(FabricCell cell, int link, Time now);
    void give_back(std::deque<FabricCell>& cells);
    FabricCell make_filler();
    bool load() const { return load_; }
    Random& random() { return random_; }
    const FabricSettings& settings() const { return settings_; }

private:
    FabricSettings settings_;
    std::vector<FabricLink> links_;
    Random random_;

    // card side sampling
    struct Sampler {
        int level = 0;
        Time next_sample = bit_time / 2;
    };
    std::array<Sampler, lane_count> samplers_;
    uint32_t card_bits_ = 0;
    void sample_until(int lane, Time now);

    // fabric side driving
    struct Transition {
        Time when;
        int level;
    };
    std::array<std::deque<Transition>, lane_count> transitions_;
    std::array<int, lane_count> scheduled_level_{};
    uint32_t drive_bits_ = 0;
    Time next_pair_ = 0;
    void emit_pair(int link, const sar::Pair& pair, Time start);
    std::array<bool, lane_count> disparity_{};

    // switch
    std::multimap<Time, FabricCell> in_flight_;
    std::deque<FabricCell> parked_;
    bool hold_ = false;
    bool load_ = false;
    int round_robin_ = 0;
    uint64_t next_id_ = 1;
    uint16_t filler_sequence_ = 0;
    struct Reorder {
        int cells = 0;
        Time extra = 0;
    };
    std::map<int, Reorder> reorder_;
    std::array<bool, channel_count> dropped_{};  // cells of the channel are discarded
    struct LostCell {
        bool on = false;
        uint16_t sequence = 0;
        Time at = -1;
    };
    std::array<LostCell, channel_count> lost_{};  // one cell of the channel to discard
    struct StampShift {
        bool on = false;
        uint32_t from_due = 0;  // first due tick, stamp plus L, whose stamp moves
        int shift = 0;
        uint32_t latency = 0;
    };
    std::array<StampShift, channel_count> stamp_shift_{};
    void route(FabricCell cell);
};

}  // namespace tb
