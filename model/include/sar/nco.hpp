#pragma once

#include <cstdint>

namespace sar {

constexpr uint64_t nco_modulus = uint64_t{1} << 48;
constexpr uint64_t nco_mask = nco_modulus - 1;
constexpr uint32_t dpll_sample_age = 128;   // D, least ticks from a sample's record to its update tick

// Increment for a word rate in words per second, on the 100 MHz core tick.
uint64_t nco_increment(double words_per_second);
uint64_t nco_increment_for_bits(double bits_per_second, double ppm = 0.0);

int16_t phase_error(uint32_t tick, uint32_t stamp, uint32_t latency);

struct PhaseSample {
    uint32_t tick = 0;       // t
    uint64_t residue = 0;    // a, accumulator after the carry
    uint16_t sequence = 0;
    int16_t error = 0;       // e, valid once complete
    bool complete = false;
};

struct NcoStep {
    bool credit = false;
    bool cell_start = false;   // the credit starts a cell
    bool recorded = false;     // the phase detector took a sample on it
};

// One tributary NCO with its phase detector. start() is called on the tick at
// which the first cell is due and loads the accumulator with 2^48 - I; step()
// is then called once for that tick and every later one, so the first credit
// falls on the due tick with a residue of 0.
class ChannelNco {
public:
    ChannelNco() = default;
    ChannelNco(uint64_t increment, unsigned words, uint32_t latency);

    void set_increment(uint64_t increment) { increment_ = increment & nco_mask; }
    void set_words(unsigned words) { words_ = words; }
    void set_latency(uint32_t latency) { latency_ = latency; }

    void start(uint32_t tick, uint16_t sequence);
    void stop();
    NcoStep step();

    // The header of a cell was read for play, or its slot was empty.
    bool complete(uint16_t sequence, uint32_t stamp);
    void miss(uint16_t sequence);   // records again from D ticks after the lost record

    // Read by the DPLL engine: returns the completed sample, if any, and lets
    // the detector record again on the next credit that starts a cell.
    bool read_sample(PhaseSample& sample);

    bool running() const { return running_; }
    uint64_t increment() const { return increment_; }
    uint64_t accumulator() const { return accumulator_; }
    uint32_t tick() const { return tick_; }
    uint64_t credits() const { return credits_; }
    uint16_t next_sequence() const { return next_sequence_; }
    const PhaseSample& sample() const { return sample_; }
    bool waiting() const { return waiting_; }

private:
    uint64_t increment_ = 0;
    unsigned words_ = 7;
    uint32_t latency_ = 5200;

    bool running_ = false;
    uint64_t accumulator_ = 0;
    uint32_t tick_ = 0;
    uint64_t credits_ = 0;
    unsigned word_ = 0;          // credits since the last cell start
    uint16_t next_sequence_ = 0;

    bool armed_ = true;          // record on the next cell start
    bool waiting_ = false;       // recorded, waiting for the header
    bool aging_ = false;         // armed, but only from D ticks after the missing cell's record
    PhaseSample sample_;
};

}  // namespace sar
