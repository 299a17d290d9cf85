#pragma once

#include "common.hpp"
#include "framer.hpp"

#include <sar/dpll.hpp>
#include <sar/timing.hpp>

#include <array>
#include <deque>
#include <string>

namespace tb {

// One core cycle as the DPLL side of the top sees it, taken on the rising edge
struct DpllCycle {
    uint32_t tick = 0;
    uint32_t tick_before = 0;    // card tick of the cycle before
    bool start = false;          // the merge starts a channel
    int start_channel = 0;
    uint32_t start_due = 0;      // low 17 bits of the first cell's due tick
    uint16_t start_sequence = 0;
    uint32_t stop = 0;           // channels whose NCO stops
    bool header = false;         // a cell's first word leaves the decoders with its header
    int header_channel = 0;
    bool header_missing = false;
    uint64_t header_word = 0;
    bool sample = false;         // a phase sample completed, as PHASE_SAMPLE takes it
    int sample_channel = 0;
    int16_t sample_error = 0;
    uint32_t sample_tick = 0;    // its record tick
    uint64_t sample_residue = 0;
    bool base = false;           // a host write of INCREMENT_HIGH
    int base_channel = 0;
    uint64_t base_value = 0;
    bool load = false;           // the NCO takes a DPLL increment
    int load_channel = 0;
    uint64_t load_value = 0;
};

// A request taken by an engine in the arith domain
struct DpllRequest {
    bool clear = false;
    int channel = 0;
    int16_t error = 0;
    uint64_t residue = 0;
    uint64_t increment = 0;
    uint64_t base = 0;
};

// Every DPLL update of the card against the model's own channel. The model's recorder runs beside the
// card's NCO, so the model decides when the detector records, and every sample that the card completes
// must be the one that the model completes. The update's request, its load and DPLL_STATE after it must
// match bit for bit.
class DpllMonitor {
public:
    void configure(uint32_t gains, uint16_t recentre_limit, uint32_t latency, const ChannelPlans& channels);
    void arm() { armed_ = true; }
    bool armed() const { return armed_; }

    void cycle(const DpllCycle& seen);
    void request(const DpllRequest& seen);
    void finish();

    struct StateRead {
        int channel = 0;
        uint32_t tick = 0;       // apply tick
        uint32_t expected = 0;
        uint64_t version = 0;
    };
    std::deque<StateRead> state_reads;
    uint64_t version(int channel) const { return version_[channel]; }

    // The cell whose credit the model's detector records first at or after the channel's next apply tick
    struct Forecast {
        bool ready = false;      // the model runs the channel
        uint32_t apply = 0;
        uint16_t sequence = 0;
        bool firm = false;       // the same cell with two adds more or fewer before the apply tick
    };
    Forecast forecast(int channel) const;
    uint32_t tick() const { return tick_; }

    // A cell that the fabric discards, which the model gives up on the credit that starts it
    void expect_loss(int channel, uint16_t sequence);

    uint64_t samples = 0;        // samples completed by the card
    uint64_t recorded = 0;       // samples recorded by the model
    uint64_t matched = 0;        // samples of the card equal to the model's
    uint64_t updates = 0;        // requests compared with an update of the model
    uint64_t loads = 0;
    uint64_t holdovers = 0;      // update ticks of a channel in use that took no sample
    uint64_t near_update = 0;    // samples that completed within 16 ticks of their update tick

private:
    struct Update {
        int channel = 0;
        uint32_t tick = 0;
        int16_t error = 0;
        uint64_t residue = 0;
        uint64_t increment = 0;
        uint64_t base = 0;
        bool taken = false;
    };

    // A sample completed by the model or by the card, waiting for its pair
    struct Completion {
        uint64_t cycle = 0;
        uint32_t tick = 0;
        sar::PhaseSample sample;
        std::string detector;        // the model's detector when the card completed it
    };

    // The model's NCO and phase detector of one channel, stepped on the card's ticks
    struct Recorder {
        sar::ChannelNco nco;
        bool started = false;
        bool start_pending = false;
        uint32_t start_due = 0;
        uint16_t start_sequence = 0;
        bool armed = false;          // records on the next credit that starts a cell
        uint32_t armed_since = 0;
        uint32_t record_tick = 0;
        uint16_t next_header = 0;    // sequence of the next cell read for play
        uint32_t completed_at = 0;
        unsigned words = 7;
        std::deque<Completion> model_done;
        std::deque<Completion> card_done;
    };

    struct Loss {
        bool on = false;
        uint16_t sequence = 0;
        bool started = false;    // the model's NCO made the credit that starts the cell
        bool recorded = false;   // and the detector recorded on it
        uint32_t record_tick = 0;
        bool read = false;       // the card read the cell for play
    };

    bool armed_ = false;
    uint32_t tick_ = 0;          // card tick of the latest cycle
    uint32_t watched_ = 0;
    uint32_t latency_ = 0;
    uint64_t cycle_ = 0;
    sar::DpllGains gains_;
    std::array<sar::DpllChannel, channel_count> model_;
    std::array<sar::PhaseSample, channel_count> held_{};
    std::array<uint64_t, channel_count> version_{};
    std::array<Recorder, channel_count> recorders_{};
    std::array<Loss, channel_count> losses_{};
    std::deque<Update> pending_;
    int failures_ = 0;

    void fail(const std::string& reason);
    uint32_t state_word(int channel) const;
    void step_recorder(int channel, const DpllCycle& seen);
    void give_up_lost(int channel, const sar::NcoStep& step, const DpllCycle& seen);
    void read_header(const DpllCycle& seen);
    void take_card_sample(const DpllCycle& seen);
    void pair_samples(int channel);
    std::string detector_state(int channel) const;
};

}  // namespace tb
