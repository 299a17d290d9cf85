#include "case_file.hpp"

#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

[[noreturn]] void bad(int line, const std::string& text) {
    throw std::runtime_error("case line " + std::to_string(line) + ": " + text);
}

double number_prefix(const std::string& text, std::string& unit) {
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (...) {
        throw std::runtime_error("not a number: " + text);
    }
    unit = text.substr(used);
    return value;
}

int parse_int(const std::string& text) {
    size_t used = 0;
    int value = 0;
    try {
        value = std::stoi(text, &used, 0);
    } catch (...) {
        throw std::runtime_error("not an integer: " + text);
    }
    if (used != text.size()) throw std::runtime_error("not an integer: " + text);
    return value;
}

uint32_t parse_links(const std::string& text) {
    uint32_t mask = 0;
    std::stringstream parts(text);
    std::string part;
    while (std::getline(parts, part, ',')) {
        size_t dash = part.find('-');
        int first = parse_int(part.substr(0, dash));
        int last = dash == std::string::npos ? first : parse_int(part.substr(dash + 1));
        if (first < 0 || last >= link_count || first > last) throw std::runtime_error("bad link list: " + text);
        for (int l = first; l <= last; ++l) mask |= 1u << l;
    }
    return mask;
}

// key value pairs after the leading words of a line
class Words {
public:
    Words(std::vector<std::string> words, int line) : words_(std::move(words)), line_(line) {}
    size_t size() const { return words_.size(); }
    const std::string& at(size_t i) const {
        if (i >= words_.size()) bad(line_, "missing value");
        return words_[i];
    }
    bool has(const std::string& key) const { return find(key) >= 0; }
    const std::string& value(const std::string& key) const {
        int i = find(key);
        if (i < 0 || i + 1 >= static_cast<int>(words_.size())) bad(line_, "missing " + key);
        return words_[i + 1];
    }
    std::string value_or(const std::string& key, const std::string& otherwise) const {
        return has(key) ? value(key) : otherwise;
    }

private:
    int find(const std::string& key) const {
        for (size_t i = 0; i < words_.size(); ++i)
            if (words_[i] == key) return static_cast<int>(i);
        return -1;
    }
    std::vector<std::string> words_;
    int line_;
};

}  // namespace

Time parse_time(const std::string& text) {
    std::string unit;
    double value = number_prefix(text, unit);
    double scale;
    if (unit == "ps") {
        scale = 1;
    } else if (unit == "ns") {
        scale = ns;
    } else if (unit == "us") {
        scale = us;
    } else if (unit == "ms") {
        scale = ms;
    } else if (unit == "s") {
        scale = 1e12;
    } else {
        throw std::runtime_error("time needs a unit (ps, ns, us, ms, s): " + text);
    }
    return static_cast<Time>(std::llround(value * scale));
}

double parse_rate(const std::string& text) {
    std::string unit;
    double value = number_prefix(text, unit);
    if (unit == "" || unit == "b/s") return value;
    if (unit == "k" || unit == "kb/s") return value * 1e3;
    if (unit == "M" || unit == "Mb/s" || unit == "MHz") return value * 1e6;
    if (unit == "G" || unit == "Gb/s") return value * 1e9;
    throw std::runtime_error("rate needs k, M or G: " + text);
}

bool CaseFile::any_channel() const {
    for (const auto& plan : channels)
        if (plan.used) return true;
    return false;
}

double CaseFile::total_rate() const {
    double total = 0;
    for (const auto& plan : channels)
        if (plan.used) total += plan.rate;
    return total;
}

namespace {

bool is_cell_fault(const std::string& kind) {
    return kind == "drop" || kind == "copy" || kind == "ring" || kind == "watch";
}

int read_channel(const Words& words, int line) {
    int channel = parse_int(words.value("channel"));
    if (channel < 0 || channel >= channel_count) bad(line, "channel 0 to 31");
    return channel;
}

int read_pages(const Words& words, int line) {
    int pages = parse_int(words.value("pages"));
    if (pages < 1 || pages > 256) bad(line, "pages 1 to 256");
    return pages;
}

void read_cell_fault(const Words& words, int line, CaseFile& result) {
    Fault fault;
    fault.line = line;
    fault.at = parse_time(words.at(1));
    fault.kind = words.at(2);
    fault.channel = read_channel(words, line);
    CellFault options;
    if (fault.kind == "drop") {
        options.recorded = words.has("recorded");
        if (options.recorded == words.has("for")) bad(line, "drop for a time or drop the recorded cell");
        if (!options.recorded) fault.duration = parse_time(words.value("for"));
    }
    if (fault.kind == "copy") {
        fault.cells = parse_int(words.value("cells"));
        if (fault.cells < 1) bad(line, "cells 1 or more");
        options.behind = parse_int(words.value("behind"));
        options.trigger = words.value_or("on", "");
        if (options.trigger != "" && options.trigger != "first_word" && options.trigger != "rearm")
            bad(line, "copy on first_word or on rearm");
        if (words.has("expect")) {
            if (words.value("expect") != "stop") bad(line, "copy expects only stop");
            options.expect_stop = true;
        }
    }
    if (fault.kind == "ring") options.pages = read_pages(words, line);
    result.faults.push_back(fault);
    result.cell_faults[line] = options;
}

}  // namespace

CaseFile read_case(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot read case file " + path);
    CaseFile result;
    size_t slash = path.find_last_of('/');
    result.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    size_t dot = result.name.rfind(".case");
    if (dot != std::string::npos) result.name.erase(dot);

    std::string text;
    int number = 0;
    bool strict_every = false;
    while (std::getline(file, text)) {
        ++number;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.erase(hash);
        std::istringstream stream(text);
        std::vector<std::string> list;
        for (std::string word; stream >> word;) list.push_back(word);
        if (list.empty()) continue;
        Words words(list, number);
        const std::string& key = list[0];
        try {
            if (read_timing_line(list, number, result)) continue;
            if (key == "suite") {
                result.suite = words.at(1);
                if (result.suite != "ci" && result.suite != "release") bad(number, "suite is ci or release");
            } else if (key == "describe") {
                result.description = text.substr(text.find("describe") + 9);
            } else if (key == "seed") {
                result.seed = static_cast<uint64_t>(parse_int(words.at(1)));
            } else if (key == "latency") {
                result.latency = words.at(1) == "least" ? -1 : parse_int(words.at(1));
            } else if (key == "reorder_window") {
                result.reorder_window = parse_int(words.at(1));
            } else if (key == "reorder_depth") {
                result.reorder_depth = parse_int(words.at(1));
            } else if (key == "rearm_run") {
                result.rearm_run = parse_int(words.at(1));
            } else if (key == "links") {
                result.link_enable = parse_links(words.at(1));
                result.links_connected = words.has("connected") ? parse_links(words.value("connected")) : result.link_enable;
            } else if (key == "channel") {
                int channel = parse_int(words.at(1));
                if (channel < 0 || channel >= channel_count) bad(number, "channel 0 to 31");
                ChannelPlan& plan = result.channels[channel];
                plan.used = true;
                plan.rate = parse_rate(words.value("rate"));
                plan.words = parse_int(words.value_or("words", "7"));
                if (plan.words < 1 || plan.words > 7) bad(number, "words 1 to 7");
            } else if (key == "load_channel") {
                result.load_channel = parse_int(words.at(1));
            } else if (key == "ring") {
                result.ring_pages[read_channel(words, number)] = read_pages(words, number);
            } else if (key == "start") {
                StartLine start;
                start.line = number;
                start.after = parse_int(words.value("after"));
                start.shift = parse_int(words.value_or("shift", "0"));
                if (start.after < 1 || start.after > 2047) bad(number, "after 1 to 2047 ticks, before the apply tick");
                if (start.shift < -32768 || start.shift > 32767) bad(number, "shift within 16 bits");
                result.starts[read_channel(words, number)] = start;
            } else if (key == "strict_restart") {
                if (words.has("channel")) {
                    result.strict_restart.insert(read_channel(words, number));
                } else {
                    strict_every = true;
                }
            } else if (key == "ingress_ppm") {
                result.ingress_ppm = std::stod(words.at(1));
                result.ingress_amplitude = std::stod(words.value_or("amplitude", "0"));
                result.ingress_period = parse_time(words.value_or("period", "1ms"));
                if (std::fabs(result.ingress_ppm) + std::fabs(result.ingress_amplitude) > 50)
                    bad(number, "the framer clock stays within 50 ppm");
            } else if (key == "host_ppm") {
                result.host_ppm = std::stod(words.at(1));
            } else if (key == "reference_skew") {
                result.reference_skew = parse_time(words.at(1));
            } else if (key == "fabric_delay") {
                result.fabric_delay = parse_time(words.at(1));
                result.fabric_step = parse_time(words.value_or("step", "0ns"));
            } else if (key == "route") {
                const std::string& route = words.at(1);
                if (route == "same") {
                    result.route = Route::same;
                } else if (route == "spread") {
                    result.route = Route::spread;
                } else {
                    bad(number, "route is same or spread");
                }
            } else if (key == "lanes") {
                result.phase_left = parse_time(words.value_or("left", "700ps"));
                result.phase_right = parse_time(words.value_or("right", "700ps"));
                result.lane_spread = parse_time(words.value_or("spread", "0ps"));
                result.lane_jitter = parse_time(words.value_or("jitter", "0ps"));
                if (result.lane_jitter >= 900) bad(number, "jitter under 900 ps");
            } else if (key == "lane_skew") {
                result.lane_skew[parse_int(words.at(1))] = parse_int(words.at(2));
            } else if (key == "spi") {
                result.spi_clock = parse_rate(words.value_or("clock", "10MHz"));
                result.spi_gap = parse_time(words.value_or("gap", "0ns"));
            } else if (key == "traffic") {
                result.traffic = parse_time(words.at(1));
            } else if (key == "tolerance") {
                result.tolerance = parse_time(words.at(1));
            } else if (key == "link_timeout") {
                result.link_timeout = parse_time(words.at(1));
            } else if (key == "time_limit") {
                result.time_limit = parse_time(words.at(1));
            } else if (key == "expect") {
                const std::string& what = words.at(1);
                if (what == "xoff") {
                    result.expect_xoff = true;
                } else if (what == "time") {
                    result.expect_time = true;
                } else if (what == "rearm") {
                    result.expect_rearm.insert(parse_int(words.value("channel")));
                } else if (what == "counter") {
                    CounterExpectation expectation;
                    expectation.line = number;
                    expectation.name = words.at(2);
                    expectation.op = words.at(3);
                    expectation.value = static_cast<uint64_t>(std::stoull(words.at(4), nullptr, 0));
                    if (expectation.op != "==" && expectation.op != "<=" && expectation.op != ">=" &&
                        expectation.op != "<" && expectation.op != ">")
                        bad(number, "comparison is one of == <= >= < >");
                    result.counters.push_back(expectation);
                } else {
                    bad(number, "expect xoff, time, rearm or counter");
                }
            } else if (key == "allow") {
                if (words.at(1) != "loss") bad(number, "allow loss");
                Window window;
                window.channel = words.has("channel") ? parse_int(words.value("channel")) : -1;
                window.from = parse_time(words.value("from"));
                window.to = parse_time(words.value("to"));
                result.allowed_loss.push_back(window);
            } else if (key == "at" && is_cell_fault(words.at(2))) {
                read_cell_fault(words, number, result);
            } else if (key == "at") {
                Fault fault;
                fault.line = number;
                fault.at = parse_time(words.at(1));
                fault.kind = words.at(2);
                if (words.has("link")) fault.link = parse_int(words.value("link"));
                if (words.has("channel")) fault.channel = parse_int(words.value("channel"));
                if (words.has("for")) fault.duration = parse_time(words.value("for"));
                if (words.has("rate")) fault.rate = std::stod(words.value("rate"));
                if (words.has("cells")) fault.cells = parse_int(words.value("cells"));
                if (words.has("delay")) fault.extra = parse_time(words.value("delay"));
                static const std::set<std::string> kinds = {"loss", "retrain", "reset", "errors", "byte_errors",
                                                            "xoff", "hold", "load", "pause", "stall", "reorder",
                                                            "ack_stall", "host_reset_sweep", "reference_loss"};
                if (!kinds.count(fault.kind)) bad(number, "unknown fault " + fault.kind);
                if (fault.kind == "reset") {
                    fault.target = words.at(3);
                    static const std::set<std::string> domains = {"core", "ingress", "left", "right", "arith", "link", "chip"};
                    if (!domains.count(fault.target)) bad(number, "reset core, ingress, left, right, arith, link or chip");
                    fault.stall = words.at(words.size() - 1) == "stall";
                    if (fault.stall && fault.target != "ingress") bad(number, "the framer stalls only with a reset of the ingress domain");
                } else if (fault.kind == "retrain") {
                    fault.target = words.value_or("by", "card");
                } else if (fault.kind == "errors") {
                    fault.target = words.value_or("towards", "card");
                } else if (fault.kind == "reference_loss") {
                    fault.target = words.at(3);
                }
                bool needs_link = fault.kind == "loss" || fault.kind == "retrain" || fault.kind == "errors" ||
                                  fault.kind == "byte_errors" || fault.kind == "xoff" || fault.kind == "ack_stall" ||
                                  (fault.kind == "reset" && fault.target == "link");
                if (needs_link && (fault.link < 0 || fault.link >= link_count)) bad(number, "needs link 0 to 9");
                bool needs_channel = fault.kind == "pause" || fault.kind == "reorder";
                if (needs_channel && (fault.channel < 0 || fault.channel >= channel_count)) bad(number, "needs a channel");
                result.faults.push_back(fault);
            } else {
                bad(number, "unknown key " + key);
            }
        } catch (const std::runtime_error& error) {
            std::string message = error.what();
            if (message.rfind("case line", 0) == 0) throw;
            bad(number, message);
        }
    }
    if (!result.any_channel()) throw std::runtime_error("case has no channel");
    if (result.total_rate() > 5e9 * 1.0000001) throw std::runtime_error("case carries more than 5 Gb/s");
    if (result.channels[result.load_channel].used) throw std::runtime_error("the load channel carries traffic");
    for (const Fault& fault : result.faults)
        if (is_cell_fault(fault.kind) && !result.channels[fault.channel].used)
            bad(fault.line, "channel " + std::to_string(fault.channel) + " carries no traffic");
    for (const auto& [channel, start] : result.starts)
        if (!result.channels[channel].used) bad(start.line, "channel " + std::to_string(channel) + " carries no traffic");
    for (const auto& [channel, pages] : result.ring_pages)
        if (!result.channels[channel].used) throw std::runtime_error("ring of a channel that carries no traffic");
    for (int channel : result.strict_restart)
        if (!result.channels[channel].used)
            throw std::runtime_error("strict restart of channel " + std::to_string(channel) + ", which carries no traffic");
    for (int c = 0; c < channel_count && strict_every; ++c)
        if (result.channels[c].used) result.strict_restart.insert(c);
    return result;
}

}  // namespace tb
