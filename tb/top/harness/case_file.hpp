#pragma once

#include "common.hpp"
#include "fabric.hpp"
#include "framer.hpp"

#include <map>
#include <set>
#include <string>
#include <vector>

namespace tb {

struct Fault {
    int line = 0;
    Time at = 0;
    std::string kind;       // as listed in the testbench's README
    std::string target;     // reset domain, retrain side or error direction
    int link = -1;
    int channel = -1;
    Time duration = 0;
    double rate = 0;
    int cells = 0;
    Time extra = 0;
    bool stall = false;     // an ingress reset during which the framer holds its words
};

// Options of the drop, copy, ring and watch lines, which are kept as faults
struct CellFault {
    int behind = 0;       // first copy this many cells behind the newest cell started on the egress bus
    std::string trigger;  // empty for at once, first_word or rearm
    bool expect_stop = false;
    int pages = 0;
    bool recorded = false;  // drop only the cell whose credit records the first sample after an apply tick
};

// A channel whose source waits for a given phase of its DPLL schedule
struct StartLine {
    int line = 0;
    int after = 0;   // ticks from an update tick of the channel to the due tick of its first cell
    int shift = 0;   // ticks added to the stamps of cells due from that update's apply tick on
};

struct CounterExpectation {
    int line = 0;
    std::string name;  // register name, with .all for every link or channel in use, or .N for one
    std::string op;    // == <= >= > <
    uint64_t value = 0;
};

// DPLL gains and the checks of the DPLL and the time unit
struct TimeCheck {
    int line = 0;
    std::string what;  // servo, card_time or event
    int link = -1;     // measurement link, or the subject of an event (-1 for any)
    int kind = 0;      // event code
    Time within = 0;
    Time from = 0;     // after traffic starts
    Time to = 0;
};

struct TimingPlan {
    bool dpll_check = false;
    bool gains_written = false;
    uint32_t dpll_gains = 0x00041914;
    uint16_t recentre_limit = 100;
    std::vector<TimeCheck> checks;
};

struct CaseFile {
    std::string name;
    std::string suite = "ci";
    std::string description;
    uint64_t seed = 1;
    TimingPlan timing;

    int latency = -1;  // ticks, -1 for the least that the specification allows
    int reorder_window = 2000;
    int reorder_depth = 4;
    int rearm_run = 16;
    uint32_t link_enable = 0x3FF;
    uint32_t links_connected = 0x3FF;
    ChannelPlans channels{};
    int load_channel = 31;
    std::map<int, int> ring_pages;  // channel to RING_PAGES in place of the size derived from L
    std::map<int, StartLine> starts;
    std::set<int> strict_restart;   // channels whose ingress reset or stall excuses only what the specification allows

    double ingress_ppm = 0;
    double ingress_amplitude = 0;
    Time ingress_period = 1 * ms;
    double host_ppm = 0;
    Time reference_skew = 0;

    Time fabric_delay = 3 * us;
    Time fabric_step = 500 * ns;
    Route route = Route::spread;
    Time phase_left = 700;
    Time phase_right = 700;
    Time lane_spread = 0;
    Time lane_jitter = 0;
    std::map<int, int> lane_skew;  // link to skew in symbols, lane 1 late when positive

    double spi_clock = 10e6;
    Time spi_gap = 0;

    Time traffic = 1 * ms;
    Time tolerance = 600 * ns;
    Time link_timeout = 12 * ms;
    Time time_limit = 0;  // simulated time, 0 for automatic

    std::vector<Fault> faults;
    std::map<int, CellFault> cell_faults;  // by the line of the fault
    bool expect_xoff = false;
    bool expect_time = false;
    std::set<int> expect_rearm;
    std::vector<CounterExpectation> counters;
    std::vector<Window> allowed_loss;

    bool any_channel() const;
    double total_rate() const;
};

CaseFile read_case(const std::string& path);
bool read_timing_line(const std::vector<std::string>& words, int line, CaseFile& plan);

Time parse_time(const std::string& text);
double parse_rate(const std::string& text);

}  // namespace tb
