#include "sar/datapath.hpp"

#include <algorithm>
#include <cmath>
#include <deque>
#include <queue>
#include <stdexcept>

#include "sar/pages.hpp"

namespace sar {

namespace {

// LINK AND CORE FIGURES

constexpr int64_t pair_ns = 20;
constexpr int64_t cell_frame_ns = cell_frame_pairs * pair_ns;
constexpr int64_t idle_set_ns = idle_set_pairs * pair_ns;
constexpr int64_t replay_timeout_ns = 500 * 8;
constexpr int64_t silence_ns = 128 * pair_ns;
constexpr int64_t ingress_sync_ns = 20;
constexpr int64_t cdc_ns = 40;          // TX and RX cell FIFOs, write to first read
constexpr size_t ring_cells = 64;
constexpr size_t unsent_limit = 8;
constexpr size_t rx_fifo_cells = 64;
constexpr size_t xoff_on = 48;
constexpr size_t xoff_off = 40;
constexpr size_t ingress_fifo_words = 32;
constexpr unsigned pool_cells = 128;
constexpr int cell_ticks = 8;
constexpr uint64_t classify_ticks = 1;  // merge stages, from the header leaving the RX FIFO
constexpr uint64_t test_ticks = 3;
constexpr uint64_t commit_ticks = 10;
constexpr uint64_t slot_check_ticks = 8;  // a first word's slot check reaches the run
constexpr uint16_t late_half = 32768;
constexpr uint16_t kept_band = 2048;
constexpr unsigned page_slots = 8;
constexpr unsigned page_count = buffer_slots / page_slots;
constexpr int frames_between_idles = 8;

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(mix(seed)) {}
    double uniform() {
        state = mix(state);
        return static_cast<double>(state >> 11) * (1.0 / 9007199254740992.0);
    }
};

struct ModelCell {
    Cell words{};
    uint64_t serial = 0;
    int64_t ready = 0;      // ns at which the next stage may take it
};

struct Flight {
    int64_t arrive = 0;
    bool cell = false;
    uint8_t sequence = 0;
    bool xoff = false;
    uint8_t ack = 0;
    bool corrupt = false;
    uint64_t session = 0;
    ModelCell payload;
};

struct RxEntry {
    ModelCell cell;
    uint8_t sequence = 0;
    uint64_t session = 0;
};

struct Endpoint {
    bool up = true;
    bool ack_on_accept = false;

    // TX ring and go-back-N sender
    std::deque<ModelCell> ring;
    uint8_t base = 0;            // sequence of the oldest ring entry
    size_t next_send = 0;
    size_t sent = 0;             // ring entries sent at least once
    int64_t timer_start = -1;
    bool xoff_received = false;
    int frames_since_idle = 0;
    int64_t busy_until = 0;

    // RX FIFO and receiver
    std::deque<RxEntry> fifo;
    uint8_t expected = 0;
    bool xoff_sent = false;
    bool reading = false;        // a reader is inside the front cell

    LinkCounters counters;

    uint8_t ack(uint64_t session) const {
        if (!ack_on_accept)
            for (const RxEntry& entry : fifo)
                if (entry.session == session)
                    return entry.sequence;
        return expected;
    }

    void update_xoff() {
        if (fifo.size() >= xoff_on && !xoff_sent) {
            xoff_sent = true;
            ++counters.xoff_sent;
        } else if (fifo.size() <= xoff_off) {
            xoff_sent = false;
        }
        counters.fifo_peak = std::max(counters.fifo_peak, fifo.size());
    }

    bool ready() const { return up && ring.size() < ring_cells && ring.size() - next_send < unsent_limit; }

    void take_ack(uint8_t value, bool xoff) {
        if (xoff && !xoff_received)
            ++counters.xoff_received;
        xoff_received = xoff;
        const size_t delta = static_cast<uint8_t>(value - base) & 0x7F;
        if (delta > sent) {
            ++counters.ack_errors;
            return;
        }
        if (delta == 0)
            return;
        ring.erase(ring.begin(), ring.begin() + static_cast<long>(delta));
        base = static_cast<uint8_t>((base + delta) & 0x7F);
        next_send = next_send > delta ? next_send - delta : 0;
        sent -= delta;
        timer_start = -1;
    }

    void pop_fifo() {
        fifo.pop_front();
        reading = false;
        update_xoff();
    }
};

struct Wire {
    std::deque<Flight> flights;
    int64_t delay = 0;
    unsigned corrupt_next = 0;
    double error_rate = 0;
};

struct Link {
    bool present = true;
    Endpoint card;
    Endpoint fabric;
    Wire to_fabric;
    Wire to_card;
    uint64_t session = 1;
    bool cut = false;
    int64_t cut_until = 0;
    int64_t card_down_at = -1;
    int64_t fabric_down_at = -1;
    bool flush_card = false;
    int64_t up_at = -1;
    int64_t switch_delay = 0;
};

struct Source {
    SourceConfig config;
    double period = 0;           // ns a word
    uint64_t index = 0;
    double due = 0;
    bool stopped = false;
    std::vector<std::pair<double, double>> pauses;
};

struct IngressWord {
    int channel;
    uint64_t data;
    int64_t ready;
};

struct OpenCell {
    bool open = false;
    Cell words{};
    unsigned count = 0;
    uint32_t stamp = 0;
};

struct StoredWord {
    uint64_t data = 0;
    uint8_t check = 0;
};

struct Slot {
    bool valid = false;
    std::array<StoredWord, 8> words{};
};

struct SlotCheck {
    uint64_t tick = 0;           // when it reaches the run
    bool missing = false;
};

struct Channel {
    bool configured = false;
    unsigned words = 7;
    bool ingress_enable = false;
    bool egress_enable = false;

    // Ingress side
    uint16_t sequence = 0;
    OpenCell open;

    // Ring
    std::vector<uint8_t> page_table;
    unsigned pages = 1;
    unsigned staged_pages = 0;   // 0 when none is staged
    bool wrapped = false;        // q has wrapped once since the size was staged

    // Egress side
    ChannelState state = ChannelState::disabled;
    uint16_t head = 0;           // h
    unsigned position = 0;       // q
    bool kept = false;           // h was kept through Clearing
    uint64_t arms = 0;           // times armed
    uint64_t window_end = 0;
    bool lowest_valid = false;
    uint16_t lowest_offset = 0;
    uint16_t lowest_sequence = 0;
    unsigned lowest_position = 0;
    uint32_t lowest_stamp = 0;
    uint64_t start_tick = 0;
    unsigned run = 0;
    std::deque<SlotCheck> checks;
    unsigned clear_position = 0;

    ChannelNco nco;
    DpllChannel dpll;
    uint64_t credits = 0;
    unsigned word = 0;           // payload word of the cell in play
    bool in_play = false;
    bool present = false;
    unsigned slot_in_play = 0;
    Cell play{};

    ChannelCounters counters;
    std::vector<PhaseSample> samples;
};

struct Flow {
    Cell words{};
    uint64_t header_tick = 0;    // the header left the RX FIFO
    uint64_t serial = 0;
    bool live = false;
    int channel = 0;
    uint16_t sequence = 0;
    uint32_t stamp = 0;
    unsigned position = 0;
    uint64_t arms = 0;
};

enum class Place { fits, late, early };

struct Delayed {
    int64_t release;
    uint64_t order;
    ModelCell cell;
    bool operator>(const Delayed& other) const {
        return release != other.release ? release > other.release : order > other.order;
    }
};

}  // namespace

uint64_t ingress_word(int channel, uint64_t index) {
    const uint64_t word = mix((uint64_t(channel) << 48) ^ index);
    return word ? word : 1;
}

struct Model::Impl {
    ModelConfig config;
    uint64_t tick = 0;
    Random random;

    // Ingress
    std::vector<Source> sources;
    std::priority_queue<std::pair<double, int>, std::vector<std::pair<double, int>>, std::greater<>> due;
    double ingress_period = 0;
    uint64_t ingress_cycle = 0;
    std::deque<IngressWord> ingress_fifo;

    // Segmentation and spray
    std::array<Channel, channel_count> channels;
    unsigned pool_used = 0;
    std::deque<ModelCell> segmented;
    std::array<std::deque<ModelCell>, link_count> respray;
    int spray_busy = 0;
    bool spray_new = false;
    int spray_link = 0;
    ModelCell spray_cell;
    int spray_next = 0;
    int respray_next = 0;

    // Links and fabric
    std::array<Link, link_count> links;
    std::priority_queue<Delayed, std::vector<Delayed>, std::greater<>> fabric_delay;
    uint64_t fabric_order = 0;
    std::deque<ModelCell> fabric_queue;
    std::array<std::deque<ModelCell>, link_count> fabric_respray;
    int fabric_next = 0;
    int fabric_respray_next = 0;
    int64_t hold_until = 0;

    // Merge and buffer
    int merge_busy = 0;
    int merge_link = 0;
    int merge_next = 0;
    std::vector<Slot> buffer = std::vector<Slot>(buffer_slots);
    std::deque<Flow> flows;
    bool commit_due = false;
    Flow commit;
    int cleared_slot = -1;       // by the playout in this tick
    int schedule_next = 0;

    CoreCounters core;
    Scoreboard scoreboard;
    bool recording = false;
    std::vector<EgressWord> egress;
    std::vector<uint8_t> sprayed;
    std::vector<uint8_t> merged;

    explicit Impl(const ModelConfig& configuration) : config(configuration), random(configuration.seed) {
        ingress_period = 10.0 / (1.0 + config.ingress_ppm * 1e-6);
        setup_channels();
        setup_links();
    }

    int64_t now() const { return static_cast<int64_t>(tick) * tick_ns; }

    // SETUP

    void setup_channels() {
        unsigned next_page = 0;
        const double latency = config.latency * 1e-8;
        for (const SourceConfig& source : config.sources) {
            if (source.channel < 0 || source.channel >= channel_count)
                throw std::invalid_argument("channel out of range");
            if (source.words < 1 || source.words > 7)
                throw std::invalid_argument("words a cell must be 1 to 7");
            Channel& channel = channels[static_cast<size_t>(source.channel)];
            if (channel.configured)
                throw std::invalid_argument("channel configured twice");
            channel.configured = true;
            channel.words = source.words;
            channel.ingress_enable = source.ingress_enable;
            channel.egress_enable = source.egress_enable;
            channel.state = source.egress_enable ? ChannelState::armed : ChannelState::disabled;
            channel.pages = source.pages ? source.pages
                                         : sar::ring_pages(source.rate * (1 + source.ppm * 1e-6), source.words, latency,
                                                           config.fabric_min, page_slots, config.reorder_depth);
            if (next_page + channel.pages > page_count)
                throw std::invalid_argument("rings need more pages than the buffer has");
            for (unsigned i = 0; i < channel.pages; ++i)
                channel.page_table.push_back(static_cast<uint8_t>(next_page++));
            const uint64_t increment =
                source.increment ? source.increment : nco_increment_for_bits(source.rate, source.ppm);
            channel.nco = ChannelNco(increment, source.words, config.latency);
            channel.dpll = DpllChannel(source.channel, increment);
            scoreboard.set_words(source.channel, source.words);

            Source state;
            state.config = source;
            state.period = 64e9 / (source.rate * (1 + source.ppm * 1e-6));
            state.due = static_cast<double>(source.start);
            sources.push_back(state);
            due.push({state.due, static_cast<int>(sources.size() - 1)});
        }
    }

    void setup_links() {
        for (int l = 0; l < link_count; ++l) {
            Link& link = links[static_cast<size_t>(l)];
            const LinkConfig& setting = config.links[static_cast<size_t>(l)];
            link.present = setting.present;
            link.to_fabric.delay = setting.line_delay;
            link.to_card.delay = setting.line_delay;
            link.switch_delay = setting.switch_delay;
            link.card.up = link.fabric.up = setting.present;
            link.card.ack_on_accept = config.ack_on_accept;
        }
    }

    // LINK STATE

    void go_down(int l, bool card_side, bool flush) {
        Link& link = links[static_cast<size_t>(l)];
        Endpoint& end = card_side ? link.card : link.fabric;
        if (!end.up)
            return;
        end.up = false;
        ++end.counters.retrains;

        // Re-spray the ring
        auto& queue = card_side ? respray[static_cast<size_t>(l)] : fabric_respray[static_cast<size_t>(l)];
        for (ModelCell& cell : end.ring)
            queue.push_back(cell);
        end.counters.resprayed += end.ring.size();
        end.ring.clear();
        end.base = 0;
        end.next_send = 0;
        end.sent = 0;
        end.timer_start = -1;
        end.xoff_received = false;
        end.frames_since_idle = 0;
        end.expected = 0;

        if (flush && !end.fifo.empty()) {
            const size_t keep = end.reading ? 1 : 0;
            end.counters.flushed += end.fifo.size() - keep;
            end.fifo.erase(end.fifo.begin() + static_cast<long>(keep), end.fifo.end());
            end.update_xoff();
        }
    }

    void link_states() {
        const int64_t t = now();
        for (int l = 0; l < link_count; ++l) {
            Link& link = links[static_cast<size_t>(l)];
            if (!link.present)
                continue;
            if (link.cut && t >= link.cut_until)
                link.cut = false;
            if (link.card_down_at >= 0 && t >= link.card_down_at) {
                go_down(l, true, link.flush_card);
                link.card_down_at = -1;
                link.flush_card = false;
            }
            if (link.fabric_down_at >= 0 && t >= link.fabric_down_at) {
                go_down(l, false, false);
                link.fabric_down_at = -1;
            }
            if (link.up_at >= 0 && t >= link.up_at && !link.cut && !link.card.up && !link.fabric.up &&
                link.card_down_at < 0 && link.fabric_down_at < 0) {
                ++link.session;
                link.card.up = link.fabric.up = true;
                link.card.busy_until = link.fabric.busy_until = t;
                link.card.update_xoff();
                link.fabric.update_xoff();
                link.up_at = -1;
            }
        }
    }

    void schedule_training(Link& link, int64_t from) {
        link.up_at = std::max(link.up_at, from + config.train_time);
    }

    // LINK TRAFFIC

    bool corrupt(Wire& wire, bool cell) {
        if (cell && wire.corrupt_next > 0) {
            --wire.corrupt_next;
            return true;
        }
        return wire.error_rate > 0 && random.uniform() < wire.error_rate;
    }

    void receive(Link& link, Endpoint& end, const Flight& flight) {
        if (!flight.cell) {
            if (!flight.corrupt)
                end.take_ack(flight.ack, flight.xoff);
            return;
        }
        ++end.counters.frames_received;
        if (flight.corrupt) {
            ++end.counters.crc_errors;
            return;
        }
        end.take_ack(flight.ack, flight.xoff);
        if (flight.sequence != end.expected) {
            ++end.counters.sequence_drops;
            return;
        }
        if (end.fifo.size() >= rx_fifo_cells) {
            ++end.counters.full_drops;
            return;
        }
        RxEntry entry;
        entry.cell = flight.payload;
        entry.cell.ready = flight.arrive + cdc_ns;
        entry.sequence = flight.sequence;
        entry.session = link.session;
        end.fifo.push_back(entry);
        end.expected = static_cast<uint8_t>((end.expected + 1) & 0x7F);
        end.update_xoff();
    }

    void deliver(Link& link, Wire& wire, Endpoint& end) {
        const int64_t t = now();
        while (!wire.flights.empty() && wire.flights.front().arrive <= t) {
            const Flight flight = wire.flights.front();
            wire.flights.pop_front();
            if (end.up && flight.session == link.session)
                receive(link, end, flight);
        }
    }

    void replay_timer(Endpoint& end) {
        const int64_t t = now();
        if (!end.up || end.sent == 0 || end.xoff_received) {
            end.timer_start = -1;
            return;
        }
        if (end.timer_start < 0) {
            end.timer_start = t;
        } else if (t - end.timer_start >= replay_timeout_ns) {
            end.next_send = 0;
            ++end.counters.replays;
            end.timer_start = t;
        }
    }

    void transmit(Link& link, Endpoint& end, Wire& wire) {
        const int64_t t = now();
        if (!end.up || end.busy_until > t)
            return;
        Flight flight;
        flight.session = link.session;
        flight.xoff = end.xoff_sent;
        flight.ack = end.ack(link.session);

        const bool cell_waiting = !end.xoff_received && end.next_send < end.ring.size() &&
                                  end.ring[end.next_send].ready <= t;
        int64_t duration;
        if (cell_waiting && end.frames_since_idle < frames_between_idles) {
            flight.cell = true;
            flight.sequence = static_cast<uint8_t>((end.base + end.next_send) & 0x7F);
            flight.payload = end.ring[end.next_send];
            if (end.next_send == end.sent) {
                const int64_t wait = t - (flight.payload.ready - cdc_ns);
                end.counters.ring_wait_peak = std::max(end.counters.ring_wait_peak, wait);
            }
            ++end.next_send;
            end.sent = std::max(end.sent, end.next_send);
            ++end.frames_since_idle;
            ++end.counters.frames_sent;
            duration = cell_frame_ns;
        } else {
            end.frames_since_idle = 0;
            duration = idle_set_ns;
        }
        end.busy_until = t + duration;
        flight.arrive = t + duration + wire.delay;
        flight.corrupt = corrupt(wire, flight.cell);
        if (!link.cut)
            wire.flights.push_back(flight);
    }

    void links_step() {
        link_states();
        for (Link& link : links) {
            if (!link.present)
                continue;
            deliver(link, link.to_fabric, link.fabric);
            deliver(link, link.to_card, link.card);
        }
        for (Link& link : links) {
            if (!link.present)
                continue;
            replay_timer(link.card);
            replay_timer(link.fabric);
            transmit(link, link.card, link.to_fabric);
            transmit(link, link.fabric, link.to_card);
            for (Endpoint* end : {&link.card, &link.fabric})
                end->counters.ring_peak = std::max(end->counters.ring_peak, end->ring.size());
        }
    }

    // INGRESS

    bool skip_pauses(Source& source) {
        bool moved = false;
        for (const auto& pause : source.pauses)
            if (source.due >= pause.first && source.due < pause.second) {
                source.index = static_cast<uint64_t>(std::ceil((pause.second - source.config.start) / source.period));
                source.due = source.config.start + static_cast<double>(source.index) * source.period;
                moved = true;
            }
        return moved;
    }

    void advance_source(Source& source) {
        ++source.index;
        source.due = source.config.start + static_cast<double>(source.index) * source.period;
        skip_pauses(source);
    }

    void ingress_bus() {
        const double t = static_cast<double>(now());
        while (true) {
            const double cycle = 3.0 + static_cast<double>(ingress_cycle) * ingress_period;
            if (cycle > t)
                break;
            ++ingress_cycle;
            if (due.empty() || due.top().first > cycle)
                continue;
            const int index = due.top().second;
            due.pop();
            Source& source = sources[static_cast<size_t>(index)];
            if (source.stopped)
                continue;
            if (skip_pauses(source)) {
                due.push({source.due, index});
                continue;
            }
            const int channel = source.config.channel;
            const uint64_t data = ingress_word(channel, source.index);
            scoreboard.ingress(channel, data, std::llround(cycle * 1000.0));
            if (ingress_fifo.size() >= ingress_fifo_words)
                ++core.ingress_drops;
            else
                ingress_fifo.push_back({channel, data, static_cast<int64_t>(std::ceil(cycle)) + ingress_sync_ns});
            advance_source(source);
            due.push({source.due, index});
        }
    }

    void segment() {
        if (ingress_fifo.empty() || ingress_fifo.front().ready > now())
            return;
        const IngressWord word = ingress_fifo.front();
        ingress_fifo.pop_front();
        Channel& channel = channels[static_cast<size_t>(word.channel)];
        if (!channel.ingress_enable) {
            ++channel.counters.word_drops;
            return;
        }
        OpenCell& open = channel.open;
        if (!open.open) {
            if (pool_used >= pool_cells) {
                ++core.pool_drops;
                return;
            }
            ++pool_used;
            open = OpenCell{};
            open.open = true;
            open.stamp = static_cast<uint32_t>(tick);
        }
        open.words[1 + open.count++] = word.data;
        if (open.count < channel.words)
            return;

        ModelCell cell;
        cell.words = open.words;
        cell.words[0] = pack_header({static_cast<uint8_t>(word.channel), channel.sequence,
                                     static_cast<uint8_t>(channel.words), open.stamp});
        cell.serial = sprayed.size();
        cell.ready = now() + tick_ns;
        sprayed.push_back(0);
        merged.push_back(0);
        segmented.push_back(cell);
        ++channel.sequence;
        open.open = false;
    }

    // SPRAY

    int ready_link(int from, bool fabric) const {
        for (int i = 0; i < link_count; ++i) {
            const int l = (from + i) % link_count;
            const Link& link = links[static_cast<size_t>(l)];
            if (!link.present)
                continue;
            if (fabric ? link.fabric.ready() : (link.card.ready() && ((config.link_enable >> l) & 1)))
                return l;
        }
        return -1;
    }

    bool take_respray(std::array<std::deque<ModelCell>, link_count>& queues, int& next, ModelCell& cell) {
        for (int i = 0; i < link_count; ++i) {
            const int l = (next + i) % link_count;
            auto& queue = queues[static_cast<size_t>(l)];
            if (!queue.empty()) {
                cell = queue.front();
                queue.pop_front();
                next = (l + 1) % link_count;
                return true;
            }
        }
        return false;
    }

    void spray() {
        if (spray_busy > 0 && --spray_busy == 0) {
            Endpoint& end = links[static_cast<size_t>(spray_link)].card;
            if (spray_new) {
                --pool_used;
                ++core.cells_sprayed;
                sprayed[spray_cell.serial] = 1;
            } else {
                ++core.respray_cells;
            }
            if (end.up) {
                spray_cell.ready = now() + cdc_ns;
                end.counters.unsent_peak = std::max(end.counters.unsent_peak, end.ring.size() - end.next_send);
                end.ring.push_back(spray_cell);
            } else {
                respray[static_cast<size_t>(spray_link)].push_back(spray_cell);
            }
        }
        if (spray_busy > 0)
            return;

        const int l = ready_link(spray_next, false);
        if (l < 0)
            return;
        if (take_respray(respray, respray_next, spray_cell)) {
            spray_new = false;
        } else if (!segmented.empty() && segmented.front().ready <= now()) {
            spray_cell = segmented.front();
            segmented.pop_front();
            spray_new = true;
        } else {
            return;
        }
        spray_link = l;
        spray_next = (l + 1) % link_count;
        spray_busy = cell_ticks;
    }

    // FABRIC

    void fabric_step() {
        const int64_t t = now();
        for (Link& link : links) {
            Endpoint& end = link.fabric;
            while (!end.fifo.empty() && end.fifo.front().cell.ready <= t) {
                fabric_delay.push({t + link.switch_delay, fabric_order++, end.fifo.front().cell});
                end.pop_fifo();
            }
        }
        if (t >= hold_until)
            while (!fabric_delay.empty() && fabric_delay.top().release <= t) {
                fabric_queue.push_back(fabric_delay.top().cell);
                fabric_delay.pop();
            }

        const int l = ready_link(fabric_next, true);
        if (l < 0)
            return;
        ModelCell cell;
        if (!take_respray(fabric_respray, fabric_respray_next, cell)) {
            if (fabric_queue.empty())
                return;
            cell = fabric_queue.front();
            fabric_queue.pop_front();
        }
        cell.ready = t + cdc_ns;
        links[static_cast<size_t>(l)].fabric.ring.push_back(cell);
        fabric_next = (l + 1) % link_count;
    }

    // MERGE

    unsigned slot_of(const Channel& channel, unsigned position) const {
        return channel.page_table[position / page_slots] * page_slots + position % page_slots;
    }

    void start_clearing(int index) {
        Channel& channel = channels[static_cast<size_t>(index)];
        if (channel.in_play)
            scoreboard.cut(index);
        channel.state = ChannelState::clearing;
        channel.kept = true;
        channel.clear_position = 0;
        channel.nco.stop();
        channel.credits = 0;
        channel.in_play = false;
        channel.word = 0;
        channel.run = 0;
        channel.checks.clear();
        ++channel.counters.rearms;
    }

    void count_run(int index) {
        Channel& channel = channels[static_cast<size_t>(index)];
        if (channel.state != ChannelState::playing)
            return;
        ++channel.run;
        if (config.rearm_run && channel.run >= config.rearm_run)
            start_clearing(index);
    }

    bool overdue(uint32_t stamp) const {
        const uint32_t due_tick = stamp + config.latency;
        return static_cast<int32_t>(due_tick - static_cast<uint32_t>(tick)) <= 0;
    }

    Place place(const Channel& channel, uint16_t sequence, unsigned& position) const {
        const unsigned ring = channel.pages * page_slots;
        const uint16_t offset = static_cast<uint16_t>(sequence - channel.head);
        if (offset >= late_half)
            return Place::late;
        if (offset >= ring)
            return Place::early;
        position = channel.position + offset;
        if (position >= ring) {
            position -= ring;
            if (channel.wrapped && position >= channel.staged_pages * page_slots)
                return Place::early;
        }
        return Place::fits;
    }

    void arm(Channel& channel, uint16_t sequence) {
        // the kept read point stands for a cell 0 to R - 1 ahead of it
        const uint16_t ahead = static_cast<uint16_t>(sequence - channel.head);
        if (!channel.kept || ahead >= config.reorder_depth)
            channel.head = static_cast<uint16_t>(sequence - config.reorder_depth);
        channel.position = 0;
        if (channel.staged_pages) {
            channel.pages = channel.staged_pages;
            channel.staged_pages = 0;
        }
        channel.wrapped = false;
        channel.window_end = tick + config.reorder_window;
        channel.lowest_valid = false;
        channel.state = ChannelState::window;
        ++channel.arms;
    }

    void classify(Flow& flow) {
        ++core.cells_merged;
        const uint64_t header_word = flow.words[0];
        if (!header_ok(header_word)) {
            ++core.header_errors;
            return;
        }
        merged[flow.serial] = static_cast<uint8_t>(std::min(255, merged[flow.serial] + 1));
        const CellHeader header = unpack_header(header_word);
        const int index = header.channel;
        Channel& channel = channels[header.channel];
        if (channel.state == ChannelState::disabled) {
            ++core.disabled_drops;
            return;
        }
        if (header.words != channel.words) {
            ++core.header_errors;
            return;
        }
        ++channel.counters.cells_in;
        if (channel.state == ChannelState::clearing)
            return;

        // A cell left open across a source pause carries a stale stamp, so a
        // due cell never arms a channel or joins its window.
        const bool starting = channel.state == ChannelState::armed || channel.state == ChannelState::window;
        if (starting && overdue(header.stamp)) {
            ++channel.counters.late;
            return;
        }
        // arming, unless behind the kept read point
        if (channel.state == ChannelState::armed) {
            const uint16_t behind = static_cast<uint16_t>(channel.head - header.sequence);
            if (channel.kept && behind >= 1 && behind <= kept_band) {
                ++channel.counters.late;
                return;
            }
            arm(channel, header.sequence);
        }

        unsigned position = 0;
        const Place verdict = place(channel, header.sequence, position);
        if (verdict == Place::late)
            ++channel.counters.late;
        else if (verdict == Place::early)
            ++channel.counters.early;
        if (verdict != Place::fits) {
            count_run(index);
            return;
        }
        flow.live = true;
        flow.channel = index;
        flow.sequence = header.sequence;
        flow.stamp = header.stamp;
        flow.position = position;
        flow.arms = channel.arms;
    }

    // Test and commit place the cell again against the read point, ring and
    // state of their own tick.
    bool still_placed(const Flow& flow) const {
        const Channel& channel = channels[static_cast<size_t>(flow.channel)];
        if (channel.state != ChannelState::window && channel.state != ChannelState::playing)
            return false;
        if (channel.arms != flow.arms)
            return false;
        unsigned position = 0;
        return place(channel, flow.sequence, position) == Place::fits && position == flow.position;
    }

    void drop_late(Flow& flow) {
        flow.live = false;
        ++channels[static_cast<size_t>(flow.channel)].counters.late;
        count_run(flow.channel);
    }

    void test(Flow& flow) {
        if (!still_placed(flow)) {
            drop_late(flow);
            return;
        }
        Channel& channel = channels[static_cast<size_t>(flow.channel)];
        if (buffer[slot_of(channel, flow.position)].valid) {
            flow.live = false;
            ++channel.counters.duplicate;
            return;
        }
        if (channel.in_play && flow.sequence == channel.head)
            drop_late(flow);
    }

    void check_commit(Flow& flow) {
        if (!still_placed(flow)) {
            drop_late(flow);
            return;
        }
        commit = flow;
        commit_due = true;
    }

    // The set lands at the end of the tick, after the playout has read the
    // slot table, and a clear of the same slot in that tick wins.
    void apply_commit() {
        if (!commit_due)
            return;
        commit_due = false;
        Channel& channel = channels[static_cast<size_t>(commit.channel)];
        const unsigned index = slot_of(channel, commit.position);
        if (static_cast<int>(index) != cleared_slot) {
            Slot& slot = buffer[index];
            slot.valid = true;
            for (size_t i = 0; i < 8; ++i)
                slot.words[i] = {commit.words[i], secded_check(commit.words[i])};
        }
        if (channel.state == ChannelState::playing)
            channel.run = 0;
        const uint16_t offset = static_cast<uint16_t>(commit.sequence - channel.head);
        if (channel.state == ChannelState::window && (!channel.lowest_valid || offset < channel.lowest_offset)) {
            channel.lowest_valid = true;
            channel.lowest_offset = offset;
            channel.lowest_sequence = commit.sequence;
            channel.lowest_position = commit.position;
            channel.lowest_stamp = commit.stamp;
        }
    }

    void merge() {
        if (merge_busy > 0 && --merge_busy == 0)
            links[static_cast<size_t>(merge_link)].card.pop_fifo();
        for (int i = 0; i < link_count && merge_busy == 0; ++i) {
            const int l = (merge_next + i) % link_count;
            Endpoint& end = links[static_cast<size_t>(l)].card;
            if (end.fifo.empty() || end.fifo.front().cell.ready > now())
                continue;
            end.reading = true;
            merge_link = l;
            merge_next = (l + 1) % link_count;
            merge_busy = cell_ticks;
            Flow flow;
            flow.words = end.fifo.front().cell.words;
            flow.serial = end.fifo.front().cell.serial;
            flow.header_tick = tick;
            flows.push_back(flow);
        }

        // Pipeline stages
        for (Flow& flow : flows) {
            const uint64_t age = tick - flow.header_tick;
            if (age == classify_ticks)
                classify(flow);
            else if (flow.live && age == test_ticks)
                test(flow);
            else if (flow.live && age == commit_ticks)
                check_commit(flow);
        }
        while (!flows.empty() && tick - flows.front().header_tick >= commit_ticks)
            flows.pop_front();
    }

    // PLAYOUT

    void channel_states() {
        for (int c = 0; c < channel_count; ++c) {
            Channel& channel = channels[static_cast<size_t>(c)];
            if (channel.state == ChannelState::window && channel.lowest_valid && tick >= channel.window_end) {
                const uint32_t due_tick = channel.lowest_stamp + config.latency;
                const int32_t ahead = static_cast<int32_t>(due_tick - static_cast<uint32_t>(tick));
                if (ahead <= 0) {
                    start_clearing(c);
                    continue;
                }
                channel.state = ChannelState::playing;
                channel.head = channel.lowest_sequence;
                channel.position = channel.lowest_position;
                channel.start_tick = tick + static_cast<uint64_t>(ahead);
                channel.credits = 0;
                channel.word = 0;
                channel.in_play = false;
                channel.run = 0;
            } else if (channel.state == ChannelState::clearing) {
                buffer[slot_of(channel, channel.clear_position)].valid = false;
                if (++channel.clear_position >= channel.pages * page_slots)
                    channel.state = ChannelState::armed;
            }
        }
    }

    void slot_checks(int index) {
        Channel& channel = channels[static_cast<size_t>(index)];
        while (!channel.checks.empty() && channel.checks.front().tick <= tick) {
            const bool missing = channel.checks.front().missing;
            channel.checks.pop_front();
            if (missing)
                count_run(index);
            else
                channel.run = 0;
        }
    }

    // A first word waits while the checks in flight would reach the run, so
    // that no cell starts after the one that re-arms the channel.
    bool withheld(const Channel& channel) const {
        if (channel.word != 0 || config.rearm_run == 0)
            return false;
        unsigned run = channel.run;
        for (const SlotCheck& check : channel.checks) {
            run = check.missing ? run + 1 : 0;
            if (run >= config.rearm_run)
                return true;
        }
        return false;
    }

    void wrap(Channel& channel) {
        if (!channel.staged_pages)
            return;
        if (!channel.wrapped) {
            channel.wrapped = true;
            return;
        }
        channel.pages = channel.staged_pages;
        channel.staged_pages = 0;
        channel.wrapped = false;
    }

    Cell read_cell(const Slot& slot, unsigned words) {
        Cell cell{};
        for (unsigned i = 0; i <= words; ++i) {
            const SecdedWord word = secded_decode(slot.words[i].data, slot.words[i].check);
            if (word.status == Secded::corrected)
                ++core.ecc_corrected;
            else if (word.status == Secded::uncorrectable)
                ++core.ecc_uncorrected;
            cell[i] = word.data;
        }
        return cell;
    }

    void grant(int index) {
        Channel& channel = channels[static_cast<size_t>(index)];
        --channel.credits;
        if (channel.word == 0) {
            channel.in_play = true;
            channel.slot_in_play = slot_of(channel, channel.position);
            const Slot& slot = buffer[channel.slot_in_play];
            channel.present = slot.valid;
            if (slot.valid) {
                channel.play = read_cell(slot, channel.words);
                const CellHeader header = unpack_header(channel.play[0]);
                if (channel.nco.complete(channel.head, header.stamp)) {
                    PhaseSample sample = channel.nco.sample();
                    if (config.dpll)
                        channel.dpll.sample_completed(sample);
                    else
                        channel.nco.read_sample(sample);
                    if (config.keep_samples)
                        channel.samples.push_back(sample);
                    else
                        channel.samples.assign(1, sample);
                }
            } else {
                ++channel.counters.missing;
                channel.nco.miss(channel.head);
            }
            channel.checks.push_back({tick + slot_check_ticks, !channel.present});
        }

        const uint64_t data = channel.present ? channel.play[1 + channel.word] : 0;
        scoreboard.egress(index, data, static_cast<int64_t>(tick) * tick_ns * 1000);
        if (recording)
            egress.push_back({tick, index, data, !channel.present});

        if (++channel.word < channel.words)
            return;
        channel.word = 0;
        channel.in_play = false;
        buffer[channel.slot_in_play].valid = false;
        cleared_slot = static_cast<int>(channel.slot_in_play);
        if (channel.present)
            ++channel.counters.cells_played;
        ++channel.head;
        if (++channel.position >= channel.pages * page_slots) {
            channel.position = 0;
            wrap(channel);
        }
    }

    // The DPLL schedule of a tick comes before the NCO steps, so a new
    // increment is used by the add of its apply tick.
    void dpll_schedule() {
        for (Channel& channel : channels) {
            if (!channel.configured)
                continue;
            const DpllTick event = channel.dpll.tick(static_cast<uint32_t>(tick), config.dpll_gains);
            if (event.load)
                channel.nco.set_increment(event.increment);
            if (event.rearm) {
                PhaseSample sample;
                channel.nco.read_sample(sample);
            }
        }
    }

    void playout() {
        cleared_slot = -1;
        if (config.dpll)
            dpll_schedule();
        for (int c = 0; c < channel_count; ++c) {
            slot_checks(c);
            Channel& channel = channels[static_cast<size_t>(c)];
            if (channel.state != ChannelState::playing)
                continue;
            if (!channel.nco.running()) {
                if (tick != channel.start_tick)
                    continue;
                channel.nco.start(static_cast<uint32_t>(tick), channel.head);
            }
            if (channel.nco.step().credit)
                ++channel.credits;
        }

        // A withheld first word keeps its credit and leaves the bus idle
        for (int i = 0; i < channel_count; ++i) {
            const int c = (schedule_next + i) % channel_count;
            if (channels[static_cast<size_t>(c)].credits > 0) {
                schedule_next = (c + 1) % channel_count;
                if (!withheld(channels[static_cast<size_t>(c)]))
                    grant(c);
                break;
            }
        }
    }

    // TICK

    void step() {
        links_step();
        ingress_bus();
        segment();
        spray();
        channel_states();
        merge();
        playout();
        apply_commit();
        fabric_step();
        ++tick;
    }
};

Model::Model(const ModelConfig& config) : impl_(new Impl(config)) {}
Model::~Model() = default;

void Model::run_until(int64_t time) {
    while (impl_->now() < time)
        impl_->step();
}

int64_t Model::now() const { return impl_->now(); }
uint64_t Model::tick() const { return impl_->tick; }

namespace {

void check_link(int link) {
    if (link < 0 || link >= link_count)
        throw std::out_of_range("link number");
}

}  // namespace

void Model::cut_link(int l, int64_t duration) {
    check_link(l);
    Link& link = impl_->links[static_cast<size_t>(l)];
    const int64_t t = now();
    link.cut = true;
    link.cut_until = std::max(link.cut_until, t + duration);
    link.to_fabric.flights.clear();
    link.to_card.flights.clear();
    if (link.card.up && link.card_down_at < 0)
        link.card_down_at = t + silence_ns;
    if (link.fabric.up && link.fabric_down_at < 0)
        link.fabric_down_at = t + silence_ns;
    impl_->schedule_training(link, std::max(link.cut_until, t + silence_ns));
}

void Model::retrain_link(int l) {
    check_link(l);
    Link& link = impl_->links[static_cast<size_t>(l)];
    const int64_t t = now();
    link.card_down_at = t;
    if (link.fabric.up)
        link.fabric_down_at = t + link.to_fabric.delay;
    impl_->schedule_training(link, t);
}

void Model::reset_link(int l) {
    retrain_link(l);
    impl_->links[static_cast<size_t>(l)].flush_card = true;
}

void Model::error_burst(int l, Direction direction) {
    check_link(l);
    Link& link = impl_->links[static_cast<size_t>(l)];
    const int64_t t = now();
    if (direction == Direction::to_card) {
        link.card.counters.code_errors += 8;
        link.card_down_at = t;
        if (link.fabric.up)
            link.fabric_down_at = t + link.to_fabric.delay;
    } else {
        link.fabric.counters.code_errors += 8;
        link.fabric_down_at = t;
        if (link.card.up)
            link.card_down_at = t + link.to_card.delay;
    }
    impl_->schedule_training(link, t);
}

void Model::corrupt_frames(int l, Direction direction, unsigned count) {
    check_link(l);
    Link& link = impl_->links[static_cast<size_t>(l)];
    (direction == Direction::to_card ? link.to_card : link.to_fabric).corrupt_next += count;
}

void Model::set_frame_error_rate(int l, Direction direction, double probability) {
    check_link(l);
    Link& link = impl_->links[static_cast<size_t>(l)];
    (direction == Direction::to_card ? link.to_card : link.to_fabric).error_rate = probability;
}

void Model::hold_fabric(int64_t duration) { impl_->hold_until = now() + duration; }

void Model::pause_source(int channel, int64_t duration) {
    for (Source& source : impl_->sources)
        if (source.config.channel == channel) {
            const double from = static_cast<double>(now());
            source.pauses.push_back({from, from + static_cast<double>(duration)});
        }
}

void Model::stop_sources() {
    for (Source& source : impl_->sources)
        source.stopped = true;
}

void Model::stage_pages(int c, unsigned pages) {
    Channel& channel = impl_->channels.at(static_cast<size_t>(c));
    if (pages < 1 || pages > page_count)
        throw std::invalid_argument("pages out of range");
    if (pages > channel.page_table.size()) {
        std::vector<bool> used(page_count, false);
        for (const Channel& other : impl_->channels)
            for (uint8_t page : other.page_table)
                used[page] = true;
        for (unsigned page = 0; page < page_count && channel.page_table.size() < pages; ++page)
            if (!used[page])
                channel.page_table.push_back(static_cast<uint8_t>(page));
        if (channel.page_table.size() < pages)
            throw std::invalid_argument("no free pages");
    }

    // A write restarts the count of wraps, and an idle channel takes it at once
    channel.wrapped = false;
    const bool idle = channel.state == ChannelState::disabled || channel.state == ChannelState::armed;
    if (idle)
        channel.pages = pages;
    channel.staged_pages = idle || pages == channel.pages ? 0 : pages;
}

bool Model::inject_buffer_error(int c, uint16_t sequence, int word, uint64_t flip) {
    Channel& channel = impl_->channels.at(static_cast<size_t>(c));
    if (channel.state != ChannelState::playing && channel.state != ChannelState::window)
        return false;
    const unsigned ring = channel.pages * page_slots;
    const uint16_t offset = static_cast<uint16_t>(sequence - channel.head);
    if (offset >= ring)
        return false;
    unsigned position = channel.position + offset;
    if (position >= ring)
        position -= ring;
    Slot& slot = impl_->buffer[impl_->slot_of(channel, position)];
    if (!slot.valid)
        return false;
    slot.words.at(static_cast<size_t>(word)).data ^= flip;
    return true;
}

const CoreCounters& Model::core() const { return impl_->core; }
const ChannelCounters& Model::channel(int c) const { return impl_->channels.at(static_cast<size_t>(c)).counters; }
ChannelState Model::channel_state(int c) const { return impl_->channels.at(static_cast<size_t>(c)).state; }
uint16_t Model::read_point(int c) const { return impl_->channels.at(static_cast<size_t>(c)).head; }
unsigned Model::ring_pages(int c) const { return impl_->channels.at(static_cast<size_t>(c)).pages; }
const ChannelNco& Model::nco(int c) const { return impl_->channels.at(static_cast<size_t>(c)).nco; }
const DpllChannel& Model::dpll(int c) const { return impl_->channels.at(static_cast<size_t>(c)).dpll; }
const std::vector<PhaseSample>& Model::samples(int c) const {
    return impl_->channels.at(static_cast<size_t>(c)).samples;
}

const LinkCounters& Model::card_link(int l) const {
    check_link(l);
    return impl_->links[static_cast<size_t>(l)].card.counters;
}

const LinkCounters& Model::fabric_link(int l) const {
    check_link(l);
    return impl_->links[static_cast<size_t>(l)].fabric.counters;
}

bool Model::link_up(int l) const {
    check_link(l);
    const Link& link = impl_->links[static_cast<size_t>(l)];
    return link.card.up && link.fabric.up;
}

size_t Model::rx_fifo(int l) const {
    check_link(l);
    return impl_->links[static_cast<size_t>(l)].card.fifo.size();
}

Scoreboard& Model::scoreboard() { return impl_->scoreboard; }
void Model::record_egress(bool on) { impl_->recording = on; }
const std::vector<EgressWord>& Model::egress() const { return impl_->egress; }

uint64_t Model::cells_made() const { return impl_->sprayed.size(); }

uint64_t Model::cells_unmerged() const {
    uint64_t count = 0;
    for (size_t i = 0; i < impl_->sprayed.size(); ++i)
        if (impl_->sprayed[i] && !impl_->merged[i])
            ++count;
    return count;
}

uint64_t Model::cells_merged_twice() const {
    uint64_t count = 0;
    for (uint8_t times : impl_->merged)
        if (times > 1)
            ++count;
    return count;
}

uint64_t Model::cells_in_flight() const {
    const Impl& m = *impl_;
    uint64_t count = m.segmented.size() + m.fabric_delay.size() + m.fabric_queue.size() + (m.spray_busy ? 1 : 0);
    for (int l = 0; l < link_count; ++l) {
        const Link& link = m.links[static_cast<size_t>(l)];
        count += m.respray[static_cast<size_t>(l)].size() + m.fabric_respray[static_cast<size_t>(l)].size();
        count += link.card.ring.size() + link.fabric.ring.size() + link.card.fifo.size() + link.fabric.fifo.size();
        for (const Flight& flight : link.to_fabric.flights)
            count += flight.cell ? 1 : 0;
        for (const Flight& flight : link.to_card.flights)
            count += flight.cell ? 1 : 0;
    }
    return count;
}

}  // namespace sar
