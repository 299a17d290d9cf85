#include <vector>

#include "check.hpp"
#include "sar/nco.hpp"

using namespace sar;

namespace {

struct Credit {
    uint32_t tick;
    uint64_t residue;
    bool cell_start;
    bool recorded;
};

std::vector<Credit> credits(ChannelNco& nco, int ticks) {
    std::vector<Credit> result;
    for (int i = 0; i < ticks; ++i) {
        const NcoStep step = nco.step();
        if (step.credit)
            result.push_back({nco.tick(), nco.accumulator(), step.cell_start, step.recorded});
    }
    return result;
}

}  // namespace

// I = ceil(2^48 / 3) = 93,824,992,236,886 overshoots by 2 every three ticks:
// the first credit falls on the due tick with residue 0, then credits fall at
// start + 3k with residue 2k. With W = 2 every other credit starts a cell.
TEST(nco_credits_by_hand) {
    ChannelNco nco(93824992236886ull, 2, 100);
    nco.start(1000, 7);
    const std::vector<Credit> list = credits(nco, 30);
    CHECK_EQ(list.size(), 10u);
    for (size_t k = 0; k < list.size(); ++k) {
        CHECK_EQ(list[k].tick, 1000u + 3 * k);
        CHECK_EQ(list[k].residue, 2 * k);
        CHECK_EQ(list[k].cell_start, k % 2 == 0);
    }
    CHECK_EQ(nco.credits(), 10u);
    CHECK_EQ(nco.next_sequence(), 12);

    // Only the first cell start is sampled until the DPLL reads
    CHECK(list[0].recorded);
    for (size_t k = 1; k < list.size(); ++k)
        CHECK(!list[k].recorded);
}

TEST(nco_phase_samples_by_hand) {
    ChannelNco nco(93824992236886ull, 2, 100);
    nco.start(1000, 7);
    credits(nco, 3);                       // tick 1000, cell 7 recorded
    CHECK(nco.waiting());
    PhaseSample sample;
    CHECK(!nco.read_sample(sample));       // not complete yet

    credits(nco, 6);                       // 1006 starts cell 8, no record
    CHECK(!nco.complete(8, 900));          // not the recorded cell
    CHECK(nco.complete(7, 897));           // e = 1000 - (897 + 100)
    CHECK(nco.read_sample(sample));
    CHECK_EQ(sample.tick, 1000u);
    CHECK_EQ(sample.residue, 0u);
    CHECK_EQ(sample.sequence, 7);
    CHECK_EQ(sample.error, 3);
    CHECK(!nco.read_sample(sample));

    // The next cell start after the read is cell 9 at 1012, residue 8
    std::vector<Credit> list = credits(nco, 6);
    CHECK(list.size() == 2 && list[1].recorded && list[1].tick == 1012u);
    CHECK_EQ(nco.sample().sequence, 9);
    CHECK_EQ(nco.sample().residue, 8u);

    // A missing cell completes nothing, and the detector waits until 1012 +
    // 128, so the next record is cell 31 at 1144, residue 96
    nco.miss(9);
    CHECK(!nco.waiting());
    list = credits(nco, 132);
    CHECK_EQ(list.size(), 44u);
    for (size_t k = 0; k + 1 < list.size(); ++k)
        CHECK(!list[k].recorded);
    CHECK(list.back().recorded && list.back().tick == 1144u);
    CHECK_EQ(nco.sample().sequence, 31);
    CHECK_EQ(nco.sample().residue, 96u);
    CHECK(nco.complete(31, 1100));         // e = 1144 - 1200
    CHECK(nco.read_sample(sample));
    CHECK_EQ(sample.error, -56);
}

// After a missing cell the detector records on the first cell start at or
// after t + 128, t being the lost record's tick.
TEST(nco_miss_waits_for_sample_age) {
    struct Case {
        uint32_t start;
        unsigned words;
        uint32_t next;   // tick of the next record
    };
    // 2^46 earns a word every four ticks with no residue. With W = 1 a cell
    // starts exactly on t + 128, with W = 3 the nearest starts are 120 and
    // 132 ticks after t, and the third case wraps the 32-bit tick.
    const Case cases[] = {{5000, 1, 5128}, {5000, 3, 5132}, {0xFFFFFFC0u, 1, 64}};
    for (const Case& c : cases) {
        ChannelNco nco(uint64_t{1} << 46, c.words, 0);
        nco.start(c.start, 0);
        std::vector<Credit> list = credits(nco, 1);
        CHECK(list.size() == 1 && list[0].recorded);
        nco.miss(1);                       // not the recorded cell
        CHECK(nco.waiting());
        nco.miss(0);
        CHECK(!nco.waiting());

        list = credits(nco, 300);
        int records = 0;
        uint32_t first = 0;
        for (const Credit& credit : list)
            if (credit.recorded && records++ == 0)
                first = credit.tick;
        CHECK_EQ(records, 1);
        CHECK_EQ(first, c.next);
        CHECK_EQ(nco.sample().sequence, static_cast<uint16_t>((c.next - c.start) / (4 * c.words)));
    }

    // A restart records on its due tick even while the detector waits
    ChannelNco nco(uint64_t{1} << 46, 1, 0);
    nco.start(0, 0);
    credits(nco, 1);
    nco.miss(0);
    credits(nco, 40);
    nco.start(100, 50);
    const std::vector<Credit> list = credits(nco, 1);
    CHECK(list.size() == 1 && list[0].recorded && list[0].tick == 100u);
    CHECK_EQ(nco.sample().sequence, 50);
}

TEST(nco_edges_by_hand) {
    // 2^46 is a quarter word a tick, with nothing left over
    ChannelNco quarter(uint64_t{1} << 46, 7, 0);
    quarter.start(0, 0);
    std::vector<Credit> list = credits(quarter, 16);
    CHECK_EQ(list.size(), 4u);
    for (size_t k = 0; k < list.size(); ++k) {
        CHECK_EQ(list[k].tick, 4u * k);
        CHECK_EQ(list[k].residue, 0u);
    }

    // 2^48 - 1 earns on the due tick, misses the next one only, and then the
    // residue falls by one a tick
    ChannelNco fast(nco_mask, 7, 0);
    fast.start(50, 0);
    list = credits(fast, 5);
    CHECK_EQ(list.size(), 4u);
    CHECK_EQ(list[0].tick, 50u);
    CHECK_EQ(list[0].residue, 0u);
    for (size_t k = 1; k < list.size(); ++k) {
        CHECK_EQ(list[k].tick, 51u + k);
        CHECK_EQ(list[k].residue, nco_modulus - 1 - k);
    }

    // The tick counter wraps with the card tick
    ChannelNco wrap(uint64_t{1} << 47, 1, 0);
    wrap.start(0xFFFFFFFFu, 0);
    list = credits(wrap, 3);
    CHECK(list.size() == 2 && list[0].tick == 0xFFFFFFFFu && list[1].tick == 1u);

    // A stopped NCO earns nothing
    wrap.stop();
    CHECK(credits(wrap, 10).empty());
}

TEST(nco_phase_error_arithmetic) {
    CHECK_EQ(phase_error(1003, 900, 100), 3);
    CHECK_EQ(phase_error(5, 0xFFFFFFF0u, 10), 11);
    CHECK_EQ(phase_error(0, 100000, 0), -32768);
    CHECK_EQ(phase_error(100000, 0, 0), 32767);
    CHECK_EQ(phase_error(32767, 0, 0), 32767);
    CHECK_EQ(phase_error(0, 32768, 0), -32768);

    CHECK_EQ(nco_increment_for_bits(2.5e9), 109951162777600ull);
    CHECK_EQ(nco_increment(1e8 / 4), uint64_t{1} << 46);
}
