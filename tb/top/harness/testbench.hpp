#pragma once

#include "case_file.hpp"
#include "common.hpp"
#include "fabric.hpp"
#include "framer.hpp"
#include "host.hpp"
#include "time_checks.hpp"

#include <array>
#include <string>
#include <utility>
#include <vector>

namespace tb {

struct Pins {
    int reset_n = 0;
    int reference_left = 1;   // reference clock running
    int reference_right = 1;
    int sck = 0;
    int cs_n = 1;
    int mosi = 0;
};

class Testbench {
public:
    explicit Testbench(const CaseFile& plan);

    // pin agents, called from the SystemVerilog processes
    Time control(Time now, int miso, int alarm_n, Pins& pins, int& finish);
    Time ingress_step(Time now, int& clock, int& valid, int& channel, uint32_t& data);
    Time host_clock_step(Time now, int& clock);
    void egress_edge(Time now, int rising, int valid, int channel, uint32_t data);
    void link_tx(Time now, uint32_t bits) { fabric_.card_edges(now, bits); }
    uint32_t link_rx(Time now, Time& delay) { return fabric_.drive(now, delay); }

    bool finished() const { return finished_; }
    void time_limit_reached(Time now);
    int conclude(double wall_seconds);
    Time time_limit() const { return time_limit_; }
    Time reference_skew() const { return plan_.reference_skew; }
    void training(int eye_symbols, int align_symbols, int settle_symbols, int set_count);

    // taps inside the top
    void dpll_cycle(const DpllCycle& seen);
    void dpll_request(const DpllRequest& request) { dpll_.request(request); }
    void card_time(Time now, uint64_t nanoseconds, uint32_t fraction);

private:
    CaseFile plan_;
    Fabric fabric_;
    FramerSource source_;
    EgressChecker checker_;
    SpiMaster spi_;
    Scheduler scheduler_;
    Pins pins_;
    bool finished_ = false;
    bool flow_started_ = false;
    Time time_limit_ = 0;

    // settings derived from the plan
    int latency_ticks_ = 0;
    std::array<int, channel_count> pages_{};
    std::array<int, channel_count> first_page_{};
    std::array<uint64_t, channel_count> increment_{};
    Time drain_ = 0;

    // ingress clock
    int ingress_phase_ = 0;
    double ingress_edge_ = 0;  // ps of the next quarter edge
    uint32_t ingress_low_ = 0;
    int ingress_clock_ = 0;
    int ingress_valid_ = 0;
    int ingress_channel_ = 0;
    uint32_t ingress_data_ = 0;

    // host clock
    double host_edge_ = 0;
    int host_level_ = 0;

    // egress bus
    bool egress_pending_ = false;
    int egress_channel_ = 0;
    uint32_t egress_high_ = 0;
    Time egress_time_ = 0;
    bool released_ = false;
    bool checked_ = false;           // the egress checker has finished
    int reset_words_ = 0;
    Time reset_fall_ = -1;           // first egress edge seen with reset_n low

    // flow state
    Time traffic_start_ = -1;
    Time traffic_end_ = -1;
    uint32_t reset_control_ = 0;
    std::array<uint64_t, link_count> expected_downs_{};
    std::array<uint64_t, link_count> baseline_downs_{};
    std::array<bool, link_count> rx_errors_injected_{};
    std::array<bool, link_count> tx_errors_injected_{};
    std::array<bool, channel_count> disturbed_{};  // a fault allows loss or filler on the channel
    bool alarm_seen_ = false;
    bool alarm_unmasked_ = false;
    int alarm_n_ = 1;
    Time alarm_first_ = 0;
    bool configured_ = false;
    int card_cell_failures_ = 0;
    int active_faults_ = 0;
    Time last_fault_end_ = -1;

    Task flow();
    Task bring_up(bool first);
    Task configure();
    Task enable_channels();
    Task wait_links(Time limit);
    Task run_fault(Fault fault);
    Task reset_domain(Fault fault);
    Task host_reset_sweep();
    Task check_controls();
    Task final_checks();

    // DPLL and time unit
    DpllMonitor dpll_;
    std::vector<std::pair<Time, double>> card_offset_;  // card time less master time, ns
    std::vector<sar::LogEvent> events_;
    int timing_tasks_ = 0;
    bool timing_done_ = false;
    Task configure_dpll();
    Task watch_timing();
    Task read_dpll_states();
    Task watch_servo(TimeCheck check);
    Task drain_events();
    Task finish_timing();
    void check_card_time(const TimeCheck& check);
    void check_events(const TimeCheck& check);

    SpiAwait read(uint16_t address) { return SpiAwait{spi_, {1, address, 0, -1, nullptr}, {}}; }
    SpiAwait write(uint16_t address, uint32_t data) { return SpiAwait{spi_, {2, address, data, -1, nullptr}, {}}; }
    bool expect_done(const SpiResult& result, const std::string& what);

    void disturb_all(Time ingress_from, Time ingress_to, Time egress_to);
    void disturb(int channel, Time ingress_from, Time ingress_to, Time egress_to);
    Time slowest_cell() const;
    std::vector<std::pair<std::string, uint16_t>> counter_addresses(const std::string& name);
    void check_card_cell(const FabricCell& cell, Time now);

    // START LINES
    struct StartPlan {
        bool planned = false;
        bool released = false;
        bool seen = false;
        uint32_t release = 0;  // tick at which the source starts
        uint32_t update = 0;   // update tick ahead of the first cell's due tick
        uint32_t end = 0;      // traffic runs until this tick at least
    };
    std::map<int, StartPlan> start_plans_;
    uint32_t tick_ = 0;        // card tick of the latest core cycle
    bool tick_seen_ = false;
    void follow_starts(const DpllCycle& seen);
    bool starts_covered();

    // STRICT RESTARTS
    struct StrictRestart {
        Time reset_at = -1;     // an ingress reset began
        Time excused_from = 0;  // ingress time from which the reset may lose words, its open cell included
        Time rearmed = -1;      // the channel's NCO stopped after the reset
        Time started = -1;      // and the channel started again
        uint16_t read_point = 0;
        bool counted = false;   // EARLY and MISSING read from a snapshot after the re-arm
        uint64_t early = 0;
        uint64_t missing = 0;
    };
    std::array<StrictRestart, channel_count> strict_{};
    Time edge_now_ = 0;  // latest edge of the egress clock
    bool strict(int channel) const { return plan_.strict_restart.count(channel) > 0; }
    Time cell_time(int channel) const;
    void follow_strict(const DpllCycle& seen);
    Task count_rearms();
    void expect_strict(std::vector<CounterExpectation>& expectations);

    // CELL FAULTS
    struct Silence {
        int channel;
        Time from;
        Time to;
        Time reached;  // the last copy reached the card
        bool failed;
    };
    struct Restart {
        int channel;
        Time armed;
        uint16_t read_point;
        bool seen;
    };
    std::array<std::map<uint64_t, uint16_t>, channel_count> cell_of_index_{};  // first payload index to sequence
    std::array<std::map<uint16_t, FabricCell>, channel_count> card_cells_{};
    std::array<uint64_t, channel_count> cells_started_{};  // cells begun on the egress bus
    std::array<int, channel_count> newest_started_{};      // sequence of the newest of them
    std::vector<Silence> silences_;
    std::vector<Restart> restarts_;

    Task cell_fault(Fault fault);
    Task copy_cells(Fault fault);
    Task drop_recorded(Fault fault);
    Task watch_channel(Fault fault);
    Time recovery(int channel) const;
    bool follows(int channel, const std::string& kind) const;
    int spare_pages(int channel) const;
    void note_card_cell(const FabricCell& cell, const sar::CellHeader& header, uint64_t first);
    void note_egress(Time when, int channel, uint64_t word);
};

}  // namespace tb
