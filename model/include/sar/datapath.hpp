#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <vector>

#include "sar/codec.hpp"
#include "sar/dpll.hpp"
#include "sar/nco.hpp"
#include "sar/scoreboard.hpp"

namespace sar {

constexpr int link_count = 10;
constexpr int channel_count = 32;
constexpr int64_t tick_ns = 10;

enum class Direction { to_fabric, to_card };

struct SourceConfig {
    int channel = 0;
    double rate = 0;            // bits per second at the nominal clock
    double ppm = 0;             // source offset from the chassis reference
    unsigned words = 7;         // W, the same at ingress and egress
    int64_t start = 0;          // ns
    bool ingress_enable = true;
    bool egress_enable = true;
    uint64_t increment = 0;     // 0 takes the exact rate of the source
    unsigned pages = 0;         // 0 takes the page rule of the specification
};

struct LinkConfig {
    bool present = true;
    int64_t line_delay = 1000;    // ns each way, PCS and line
    int64_t switch_delay = 2000;  // ns in the fabric for cells that entered on this link
};

struct ModelConfig {
    uint32_t latency = 5200;          // L in ticks
    uint32_t reorder_window = 2000;   // ticks
    unsigned reorder_depth = 4;       // R
    unsigned rearm_run = 16;
    uint16_t link_enable = 0x3FF;
    double ingress_ppm = 0;           // framer bus clock offset
    double fabric_min = 2e-6;         // D_min in seconds, for the page rule
    int64_t train_time = 2'700'000;   // ns from the start of training to link up
    bool ack_on_accept = false;       // acknowledge on accept, only to show the loss
    bool keep_samples = false;
    bool dpll = false;                // the NCO increments follow the DPLL engines
    DpllGains dpll_gains;
    uint64_t seed = 1;
    std::vector<SourceConfig> sources;
    std::array<LinkConfig, link_count> links{};
};

struct CoreCounters {
    uint64_t ingress_drops = 0;
    uint64_t pool_drops = 0;
    uint64_t header_errors = 0;
    uint64_t ecc_corrected = 0;
    uint64_t ecc_uncorrected = 0;
    uint64_t respray_cells = 0;
    uint64_t cells_sprayed = 0;
    uint64_t cells_merged = 0;
    uint64_t disabled_drops = 0;      // no register of its own
};

struct ChannelCounters {
    uint64_t cells_in = 0;
    uint64_t cells_played = 0;
    uint64_t late = 0;
    uint64_t early = 0;
    uint64_t duplicate = 0;
    uint64_t missing = 0;
    uint64_t rearms = 0;
    uint64_t word_drops = 0;
};

struct LinkCounters {
    uint64_t frames_sent = 0;
    uint64_t frames_received = 0;
    uint64_t crc_errors = 0;
    uint64_t code_errors = 0;
    uint64_t sequence_drops = 0;
    uint64_t full_drops = 0;
    uint64_t replays = 0;
    uint64_t retrains = 0;
    uint64_t resprayed = 0;
    uint64_t xoff_sent = 0;       // rising edges
    uint64_t xoff_received = 0;   // rising edges
    uint64_t ack_errors = 0;
    uint64_t flushed = 0;         // cells flushed from the RX FIFO
    size_t fifo_peak = 0;
    size_t ring_peak = 0;
    size_t unsent_peak = 0;       // unsent cells ahead of a cell put in the ring
    int64_t ring_wait_peak = 0;   // ns from the ring to the first send
};

enum class ChannelState { disabled = 0, armed = 1, window = 2, playing = 3, clearing = 4 };

struct EgressWord {
    uint64_t tick;
    int channel;
    uint64_t data;
    bool filler;
};

uint64_t ingress_word(int channel, uint64_t index);

class Model {
public:
    explicit Model(const ModelConfig& config);
    ~Model();
    Model(const Model&) = delete;
    Model& operator=(const Model&) = delete;

    void run_until(int64_t time);
    void run_for(int64_t duration) { run_until(now() + duration); }
    int64_t now() const;                // ns of the next tick
    uint64_t tick() const;

    // Link and fabric events, from now on
    void cut_link(int link, int64_t duration);
    void retrain_link(int link);
    void reset_link(int link);
    void error_burst(int link, Direction direction);
    void corrupt_frames(int link, Direction direction, unsigned count);
    void set_frame_error_rate(int link, Direction direction, double probability);
    void hold_fabric(int64_t duration);

    // Sources and host
    void pause_source(int channel, int64_t duration);
    void stop_sources();
    void stage_pages(int channel, unsigned pages);
    bool inject_buffer_error(int channel, uint16_t sequence, int word, uint64_t flip);

    // Results
    const CoreCounters& core() const;
    const ChannelCounters& channel(int channel) const;
    ChannelState channel_state(int channel) const;
    uint16_t read_point(int channel) const;
    unsigned ring_pages(int channel) const;
    const ChannelNco& nco(int channel) const;
    const DpllChannel& dpll(int channel) const;
    const std::vector<PhaseSample>& samples(int channel) const;
    const LinkCounters& card_link(int link) const;
    const LinkCounters& fabric_link(int link) const;
    bool link_up(int link) const;
    size_t rx_fifo(int link) const;
    Scoreboard& scoreboard();
    void record_egress(bool on);
    const std::vector<EgressWord>& egress() const;

    uint64_t cells_made() const;        // cells closed by segmentation
    uint64_t cells_unmerged() const;    // sprayed cells that never reached the merge
    uint64_t cells_merged_twice() const;
    uint64_t cells_in_flight() const;   // between segmentation and the merge

private:
    struct Impl;
    std::unique_ptr<Impl> impl_;
};

}  // namespace sar
