#include <array>
#include <cstdarg>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_time_link.h"
#include "sar/timing.hpp"
#include "verilated.h"

using namespace sar;

namespace {

// Planted checker fault, which must make a test fail: 1 the model's t4 is
// one unit late.
int fault = 0;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char buffer[400];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
    va_end(arguments);
    return buffer;
}

void set_body(uint32_t* words, const std::array<uint8_t, 16>& body) {
    for (int i = 0; i < 4; ++i)
        words[i] = 0;
    for (int byte = 0; byte < 16; ++byte)
        words[(15 - byte) / 4] |= static_cast<uint32_t>(body[byte]) << (8 * ((15 - byte) % 4));
}

uint8_t body_byte(const uint32_t* words, int byte) {
    return static_cast<uint8_t>(words[(15 - byte) / 4] >> (8 * ((15 - byte) % 4)));
}

// Link clock of 8 ns and core clock of 10 ns, whose edges never meet. The
// link side is driven a cycle at a time and the core side reads the FIFO
// on its own edges while reading is on.
class Bench {
public:
    Bench() : context_(new VerilatedContext), top_(new Vtb_time_link{context_.get()}) {
        top_->link_reset = 1;
        top_->core_reset = 1;
        top_->eval();
        for (int i = 0; i < 6; ++i)
            link_cycle();
        top_->link_reset = 0;
        top_->core_reset = 0;
        top_->raw_valid = 1;
        top_->link_up = 1;
        reading = true;
        link_cycles(60);
        reading = false;
        received.clear();
    }

    ~Bench() { top_->final(); }

    std::vector<std::string> failures;
    std::vector<uint64_t> received;     // words taken by the core side
    bool reading = false;
    uint32_t raw = 0;
    Vtb_time_link& top() { return *top_; }

    void fail(const std::string& text) {
        if (failures.size() < 20)
            failures.push_back(text);
    }

    // Inputs for the next link edge, then the edge
    void link_cycle() {
        top_->raw_ns = raw;
        bool rose = false;
        while (!rose)
            rose = advance();
        raw += 8;
        top_->rx_stamp = 0;
        top_->tx_stamp = 0;
        top_->time_receive_valid = 0;
    }

    void link_cycles(int count) {
        for (int i = 0; i < count; ++i)
            link_cycle();
    }

    void core_reset(int core_cycles) {
        top_->core_reset = 1;
        const uint64_t until = now_ + 10000ull * core_cycles;
        while (now_ < until)
            advance();
        top_->core_reset = 0;
    }

private:
    // To the next clock edge; true when it was a rising link edge
    bool advance() {
        const bool link_edge = next_link_ < next_core_;
        const uint64_t at = link_edge ? next_link_ : next_core_;
        context_->timeInc(at - now_);
        now_ = at;
        if (link_edge) {
            top_->link_clk = !top_->link_clk;
            next_link_ += 4000;
        } else {
            top_->core_clk = !top_->core_clk;
            next_core_ += 5000;
        }
        top_->eval();
        if (!link_edge && top_->core_clk) {
            if (take_armed_)
                received.push_back(armed_word_);
            take_armed_ = reading && top_->entry_valid && !top_->core_reset;
            armed_word_ = top_->entry_word;
            top_->entry_take = take_armed_;
            top_->entry_hold = 0;
            top_->eval();
        }
        return link_edge && top_->link_clk;
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_time_link> top_;
    uint64_t now_ = 0;
    uint64_t next_link_ = 4000;
    uint64_t next_core_ = 5000;
    bool take_armed_ = false;
    uint64_t armed_word_ = 0;
};

Time80 random_time(std::mt19937_64& random) { return (static_cast<uint128>(random()) << 16 | (random() & 0xFFFF)) & time_mask; }

using Body = void (*)(Bench&, std::vector<std::string>&);

// A core reset alone flushes the crossing FIFO while the stamper is held in
// the middle of a result by a full FIFO. Events fill the FIFO ahead of the
// result, one more each trial, so that the result stops at every word from
// 6 down to 1. After the flush the core must read the whole result and
// nothing else.
void core_reset_mid_result(Bench& bench, std::vector<std::string>& notes) {
    Vtb_time_link& top = bench.top();
    std::mt19937 random(31);
    std::mt19937_64 wide(32);
    LinkStamper model;
    std::vector<int> stopped;
    for (int events = 3; events <= 8; ++events) {
        LinkAlignment alignment;
        for (int lane = 0; lane < 2; ++lane) {
            alignment.tap[lane] = static_cast<uint8_t>(random() % 128);
            alignment.bit_slip[lane] = static_cast<uint8_t>(random() % 10);
        }
        alignment.deskew_delay = static_cast<uint8_t>(random() % 8);
        const int16_t asymmetry = static_cast<int16_t>(random());
        top.lane_tap = alignment.tap[0] | (alignment.tap[1] << 7);
        top.lane_bit_slip = alignment.bit_slip[0] | (alignment.bit_slip[1] << 4);
        top.deskew_delay = alignment.deskew_delay;
        top.asymmetry = static_cast<uint16_t>(asymmetry);

        // events that stay in the FIFO
        for (int i = 0; i < events; ++i) {
            top.training_step = static_cast<uint8_t>((top.training_step + 1) % 8);
            bench.link_cycles(4);
        }
        bench.link_cycles(30);

        // sync, request and response
        TimeEntry entry;
        const uint32_t sync_raw = bench.raw;
        top.rx_stamp = 1;
        top.rx_stamp_phase = 4;
        bench.link_cycles(3);
        TimeMessage sync;
        sync.type = message_sync;
        sync.time = random_time(wide);
        set_body(top.time_receive_body.data(), pack_time_message(sync));
        top.time_receive_valid = 1;
        bench.link_cycle();
        model.receive(pack_time_message(sync), sync_raw, true, alignment, asymmetry, entry);
        bench.link_cycles(20);
        if (!top.time_send_valid || body_byte(top.time_send_body.data(), 1) != model.request_number)
            bench.fail(format("%d events: no request", events));
        top.tx_stamp = 1;
        top.tx_stamp_phase = 2;
        model.sent(bench.raw, true);
        bench.link_cycles(40);
        const uint32_t response_raw = bench.raw;
        top.rx_stamp = 1;
        top.rx_stamp_phase = 1;
        bench.link_cycles(3);
        TimeMessage response;
        response.type = message_delay_response;
        response.request = model.request_number;
        response.time = random_time(wide);
        set_body(top.time_receive_body.data(), pack_time_message(response));
        top.time_receive_valid = 1;
        bench.link_cycle();
        if (!model.receive(pack_time_message(response), response_raw, false, alignment, asymmetry, entry))
            bench.fail(format("%d events: the model has no result", events));
        if (fault == 1)
            entry.t4 = (entry.t4 + 1) & time_mask;
        bench.link_cycles(30);

        // the reset, with the stamper held at a word of the result
        int word = -1;
        for (int w = 0; w < 7; ++w)
            if (top.stamper_select == (1u << w))
                word = w;
        stopped.push_back(word);
        bench.core_reset(6);
        bench.link_cycles(60);
        bench.reading = true;
        bench.link_cycles(60);
        bench.reading = false;
        bench.link_cycles(10);

        const std::vector<uint64_t> expected = entry_words(entry);
        if (bench.received != expected) {
            std::string words;
            for (uint64_t value : bench.received)
                words += format(" %010llx", static_cast<unsigned long long>(value));
            bench.fail(format("%d events, stamper at word %d: read%s where the model has %zu words from %010llx",
                              events, word, words.c_str(), expected.size(),
                              static_cast<unsigned long long>(expected[0])));
        }
        bench.received.clear();
    }
    std::string list;
    for (int word : stopped)
        list += format(" %d", word);
    notes.push_back("stamper stopped at words" + list);
    for (int word = 1; word <= 6; ++word) {
        bool seen = false;
        for (int at : stopped)
            seen = seen || at == word;
        if (!seen)
            bench.fail(format("no reset with the stamper at word %d", word));
    }
}

struct Test {
    const char* name;
    Body body;
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; ++i)
        if (std::sscanf(argv[i], "+fault=%d", &fault) == 1)
            break;

    const Test tests[] = {
        {"link_core_reset_mid_result", core_reset_mid_result},
    };
    int passed = 0;
    int failed = 0;
    for (const Test& test : tests) {
        Bench bench;
        std::vector<std::string> notes;
        test.body(bench, notes);
        const bool ok = bench.failures.empty();
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", test.name);
        for (const std::string& line : notes)
            std::printf("    %s\n", line.c_str());
        for (const std::string& line : bench.failures)
            std::printf("    %s\n", line.c_str());
        (ok ? passed : failed) += 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
