#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "testbench.hpp"

#include <verilated.h>
#if VM_COVERAGE
#include <verilated_cov.h>
#endif
#if VM_TRACE_FST
#include <verilated_fst_c.h>
#endif

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <memory>
#include <string>

namespace {
tb::Testbench* bench = nullptr;
}

// DPI

extern "C" long long tb_control(long long now, svBit miso, svBit alarm_n, svBit* reset_n, svBit* reference_left,
                                svBit* reference_right, svBit* sck, svBit* cs_n, svBit* mosi, svBit* finish) {
    tb::Pins pins;
    int done = 0;
    tb::Time delay = bench->control(now, miso, alarm_n, pins, done);
    *reset_n = static_cast<svBit>(pins.reset_n);
    *reference_left = static_cast<svBit>(pins.reference_left);
    *reference_right = static_cast<svBit>(pins.reference_right);
    *sck = static_cast<svBit>(pins.sck);
    *cs_n = static_cast<svBit>(pins.cs_n);
    *mosi = static_cast<svBit>(pins.mosi);
    *finish = static_cast<svBit>(done);
    return delay;
}

extern "C" long long tb_ingress(long long now, svBit* clock, svBit* valid, svBitVecVal* channel, svBitVecVal* data) {
    int clock_level = 0, valid_level = 0, channel_number = 0;
    uint32_t bus = 0;
    tb::Time delay = bench->ingress_step(now, clock_level, valid_level, channel_number, bus);
    *clock = static_cast<svBit>(clock_level);
    *valid = static_cast<svBit>(valid_level);
    *channel = static_cast<svBitVecVal>(channel_number);
    *data = bus;
    return delay;
}

extern "C" long long tb_host_clock(long long now, svBit* clock) {
    int level = 0;
    tb::Time delay = bench->host_clock_step(now, level);
    *clock = static_cast<svBit>(level);
    return delay;
}

extern "C" void tb_egress(long long now, svBit rising, svBit valid, const svBitVecVal* channel, const svBitVecVal* data) {
    bench->egress_edge(now, rising, valid, static_cast<int>(*channel), *data);
}

extern "C" void tb_link_tx(long long now, const svBitVecVal* bits) { bench->link_tx(now, *bits & 0xFFFFF); }

extern "C" long long tb_link_rx(long long now, svBitVecVal* bits) {
    tb::Time delay = 0;
    *bits = bench->link_rx(now, delay);
    return delay;
}

extern "C" long long tb_reference_skew() { return bench->reference_skew(); }

extern "C" void tb_dpll_cycle(int tick, int tick_before, svBit start, int start_channel, int start_due,
                              int start_sequence, int stop, svBit header, int header_channel, svBit header_missing,
                              long long header_word, svBit sample, int sample_channel, short sample_error,
                              int sample_tick, long long sample_residue, svBit base, int base_channel,
                              long long base_value, svBit load, int load_channel, long long load_value) {
    tb::DpllCycle seen;
    seen.tick = static_cast<uint32_t>(tick);
    seen.tick_before = static_cast<uint32_t>(tick_before);
    seen.start = start;
    seen.start_channel = start_channel;
    seen.start_due = static_cast<uint32_t>(start_due) & 0x1FFFF;
    seen.start_sequence = static_cast<uint16_t>(start_sequence);
    seen.stop = static_cast<uint32_t>(stop);
    seen.header = header;
    seen.header_channel = header_channel;
    seen.header_missing = header_missing;
    seen.header_word = static_cast<uint64_t>(header_word);
    seen.sample = sample;
    seen.sample_channel = sample_channel;
    seen.sample_error = sample_error;
    seen.sample_tick = static_cast<uint32_t>(sample_tick);
    seen.sample_residue = static_cast<uint64_t>(sample_residue);
    seen.base = base;
    seen.base_channel = base_channel;
    seen.base_value = static_cast<uint64_t>(base_value);
    seen.load = load;
    seen.load_channel = load_channel;
    seen.load_value = static_cast<uint64_t>(load_value);
    bench->dpll_cycle(seen);
}

// {clear, tag, channel[4:0], error[15:0], residue[47:0], increment[47:0], base[47:0]}
extern "C" void tb_dpll_request(const svBitVecVal* data) {
    auto field = [&](int low, int width) {
        uint64_t value = 0;
        for (int i = 0; i < width; ++i) value |= uint64_t((data[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
        return value;
    };
    tb::DpllRequest request;
    request.base = field(0, 48);
    request.increment = field(48, 48);
    request.residue = field(96, 48);
    request.error = static_cast<int16_t>(field(144, 16));
    request.channel = static_cast<int>(field(160, 5));
    request.clear = field(166, 1) != 0;
    bench->dpll_request(request);
}

extern "C" void tb_card_time(long long now, long long nanoseconds, int fraction) {
    bench->card_time(now, static_cast<uint64_t>(nanoseconds), static_cast<uint32_t>(fraction) & 0xFFFF);
}

extern "C" void tb_training(int eye_symbols, int align_symbols, int settle_symbols, int set_count) {
    bench->training(eye_symbols, align_symbols, settle_symbols, set_count);
}

// MAIN

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);

    std::string case_path;
    double wall_limit = 0;
    std::string trace_path;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+case=", 0) == 0) case_path = arg.substr(6);
        if (arg.rfind("+wall=", 0) == 0) wall_limit = std::atof(arg.c_str() + 6);
        if (arg.rfind("+trace=", 0) == 0) trace_path = arg.substr(7);
    }
    if (case_path.empty()) {
        std::printf("FAIL: no +case=<file> given\n");
        return 2;
    }

    std::unique_ptr<tb::Testbench> owner;
    std::string name = case_path.substr(case_path.find_last_of('/') + 1);
    try {
        owner = std::make_unique<tb::Testbench>(tb::read_case(case_path));
    } catch (const std::exception& error) {
        std::printf("FAIL %s: %s\n", name.c_str(), error.what());
        return 1;
    }
    bench = owner.get();

    auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");
#if VM_TRACE_FST
    std::unique_ptr<VerilatedFstC> trace;
    if (!trace_path.empty()) {
        context->traceEverOn(true);
        trace = std::make_unique<VerilatedFstC>();
        top->trace(trace.get(), 99);
        trace->open(trace_path.c_str());
    }
#endif

    auto started = std::chrono::steady_clock::now();
    auto elapsed = [&] {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    };
    // Context time counts in the finest precision of any module (the PLL model's is 1 fs), the harness in ps.
    uint64_t per_ps = 1;
    for (int precision = context->timeprecision(); precision < -12; ++precision) per_ps *= 10;
    auto now_ps = [&] { return static_cast<tb::Time>(context->time() / per_ps); };
    uint64_t slots = 0;
    bool wall_exceeded = false;
    while (!context->gotFinish()) {
        top->eval();
#if VM_TRACE_FST
        if (trace) trace->dump(context->time());
#endif
        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();
        if (static_cast<tb::Time>(next / per_ps) > bench->time_limit()) {
            bench->time_limit_reached(now_ps());
            break;
        }
        context->time(next);
        if ((++slots & 0xFFFFF) == 0 && wall_limit > 0 && elapsed() > wall_limit) {
            wall_exceeded = true;
            break;
        }
    }
    if (wall_exceeded)
        tb::report().fail("wall time limit of " + std::to_string(static_cast<int>(wall_limit)) + " s reached at " +
                          tb::format_time(now_ps()) + " simulated");
    top->final();
#if VM_TRACE_FST
    if (trace) trace->close();
#endif
#if VM_COVERAGE
    const char* coverage = std::getenv("TB_COVERAGE_FILE");
    context->coveragep()->write(coverage ? coverage : "coverage.dat");
#endif
    std::printf("tb: %llu time slots in %.3f us simulated\n", static_cast<unsigned long long>(slots),
                static_cast<double>(now_ps()) / 1e6);
    return bench->conclude(elapsed());
}
