// ============================================================================
// flow_table_tb.cpp : flow table against a reference table
// ============================================================================

#include "Vflow_table.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <vector>

static const int LANES   = 8;
static const int FLOWS   = 4096;
static const int BUCKETS = 2048;
static const int STASH   = 4;

typedef std::array<uint8_t, 13> Key;

// ============================================================================
// Hash
// ============================================================================

static uint32_t crc_table[256];

static void crc_init() {
    for (uint32_t n = 0; n < 256; n++) {
        uint32_t c = n;
        for (int k = 0; k < 8; k++)
            c = (c & 1) ? (c >> 1) ^ 0xEDB88320u : c >> 1;
        crc_table[n] = c;
    }
}

static uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t c = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++)
        c = crc_table[(c ^ data[i]) & 0xFF] ^ (c >> 8);
    return ~c;
}

struct Hash {
    int first;
    int second;
    int stag;
};

static int plant;

static Hash key_hash(const Key &key) {
    uint32_t c = crc32(key.data(), key.size());
    return Hash{(int)(c & 0x7FF), (int)((c >> 11) & 0x7FF), (int)((c >> 22) & 0x1F)};
}

// ============================================================================
// Reference table
// ============================================================================

struct Result {
    bool placed;
    int  flow;
    int  tag;
};

static int flow_limit = FLOWS;

struct Table {
    uint32_t slot[BUCKETS][4];  // {valid, stag[4:0], flow[11:0]}
    Key      keys[FLOWS];
    int      next;
    bool     stash_valid[STASH];
    Key      stash_key[STASH];
    int      stash_flow[STASH];

    void empty() {
        std::memset(slot, 0, sizeof slot);
        for (auto &valid : stash_valid)
            valid = false;
        next = plant == 2 ? 1 : 0;
    }

    int stashed() const {
        int n = 0;
        for (bool valid : stash_valid)
            n += valid;
        return n;
    }

    int valid_ways(int bucket) const {
        int n = 0;
        for (int w = 0; w < 4; w++)
            n += (slot[bucket][w] >> 17) & 1;
        return n;
    }

    Result lookup(const Key &key, int tag) {
        Hash h          = key_hash(key);
        int  buckets[2] = {h.first, h.second};
        for (int b = 0; b < 2; b++) {
            for (int w = 0; w < 4; w++) {
                uint32_t s = slot[buckets[b]][w];
                if (((s >> 17) & 1) && (int)((s >> 12) & 0x1F) == h.stag &&
                    keys[s & 0xFFF] == key)
                    return Result{true, (int)(s & 0xFFF), tag};
            }
        }
        for (int e = 0; e < STASH; e++)
            if (stash_valid[e] && stash_key[e] == key)
                return Result{true, stash_flow[e], tag};

        int first_count  = valid_ways(h.first);
        int second_count = valid_ways(h.second);
        int limit = flow_limit > FLOWS ? FLOWS : flow_limit;
        if (next >= limit)
            return Result{false, 0, tag};

        if (first_count == 4 && second_count == 4) {
            for (int e = 0; e < STASH; e++) {
                if (!stash_valid[e]) {
                    int flow       = next++;
                    keys[flow]     = key;
                    stash_valid[e] = true;
                    stash_key[e]   = key;
                    stash_flow[e]  = flow;
                    return Result{true, flow, tag};
                }
            }
            return Result{false, 0, tag};
        }
        bool use_second = plant == 1 ? second_count <= first_count : second_count < first_count;
        int  bucket     = use_second ? h.second : h.first;
        int  way        = 0;
        while ((slot[bucket][way] >> 17) & 1)
            way++;
        int flow           = next++;
        keys[flow]         = key;
        slot[bucket][way]  = (1u << 17) | ((uint32_t)h.stag << 12) | (uint32_t)flow;
        return Result{true, flow, tag};
    }
};

static Table reference[2];

// ============================================================================
// Harness state
// ============================================================================

static Vflow_table    *top;
static uint64_t        cycle;
static int             errors;
static long            checks;
static std::mt19937_64 rng(7);

struct Lane {
    std::deque<Key> queue;
    bool            waiting;
    Result          expect;
    uint64_t        since;
    int             gap;
};

static Lane lanes[LANES];
static int  current_tag;
static int  admit = 1;
static long accepted_count;
static long tagged_count;
static long unplaced_expected;
static long unplaced_seen;
static long empty_done_seen;
static bool pkt_tagged_due;
static int  pkt_tagged_due_tag;
static int  idle_gap_percent;
static int  empty_request = -1;
static bool init_request;
static int  latency_min = 1 << 30;
static int  latency_max;

static void fail(const char *text) {
    if (errors < 20)
        std::printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, text);
    errors++;
}

static void set_request_key(int lane, const Key &key) {
    for (int i = 0; i < 104; i++) {
        int  bit   = 104 * lane + i;
        int  value = (key[12 - i / 8] >> (i % 8)) & 1;
        auto &word = top->req[bit / 32];
        if (value)
            word |= 1u << (bit % 32);
        else
            word &= ~(1u << (bit % 32));
    }
}

static Key get_read_key() {
    Key key;
    for (int b = 0; b < 13; b++) {
        int bit = 8 * (12 - b);
        key[b]  = 0;
        for (int i = 0; i < 8; i++)
            key[b] |= ((top->key_rd_key[(bit + i) / 32] >> ((bit + i) % 32)) & 1) << i;
    }
    return key;
}

// ============================================================================
// Clocking
// ============================================================================

static void step() {
    // Drive lane requests
    uint32_t valid = 0;
    for (int l = 0; l < LANES; l++) {
        Lane &lane = lanes[l];
        if (!lane.waiting && !lane.queue.empty() && lane.gap == 0) {
            valid |= 1u << l;
            set_request_key(l, lane.queue.front());
        }
    }
    top->req_valid   = valid;
    top->current_tag = current_tag;
    top->admit       = admit;
    top->flow_limit  = flow_limit;
    top->empty_start = empty_request >= 0;
    top->empty_tag   = empty_request >= 0 ? empty_request : 0;
    top->init_start  = init_request;

    top->clk = 0;
    top->eval();

    // Observe this cycle
    if (pkt_tagged_due) {
        checks++;
        if (!top->pkt_tagged || top->pkt_tagged_tag != pkt_tagged_due_tag)
            fail("pkt_tagged missing or with the wrong tag");
    } else if (top->pkt_tagged) {
        fail("pkt_tagged without an accepted lookup");
    }
    pkt_tagged_due = false;
    if (top->pkt_tagged)
        tagged_count++;
    if (top->flow_unplaced)
        unplaced_seen++;
    if (top->empty_done)
        empty_done_seen++;

    uint32_t ready = top->req_ready;
    if (ready & ~valid)
        fail("ready without valid");
    if (__builtin_popcount(ready) > 1)
        fail("more than one lane accepted");
    if (ready && (!top->rst_n || !top->init_done || !admit))
        fail("lookup accepted before init_done or with admit low");

    for (int l = 0; l < LANES; l++) {
        Lane &lane = lanes[l];
        if (ready & (1u << l)) {
            lane.expect  = reference[current_tag].lookup(lane.queue.front(), current_tag);
            lane.waiting = true;
            lane.since   = cycle;
            lane.queue.pop_front();
            accepted_count++;
            if (!lane.expect.placed)
                unplaced_expected++;
            pkt_tagged_due     = true;
            pkt_tagged_due_tag = current_tag;
        }
        if ((top->rsp_valid >> l) & 1) {
            checks++;
            int placed = (top->rsp >> 13) & 1;
            int flow   = (top->rsp >> 1) & 0xFFF;
            int tag    = top->rsp & 1;
            if (!lane.waiting) {
                fail("response to a lane without a request");
            } else if (placed != lane.expect.placed || flow != lane.expect.flow ||
                       tag != lane.expect.tag) {
                char text[160];
                std::snprintf(text, sizeof text,
                              "lane %d got placed %d flow %d tag %d, expected %d %d %d", l,
                              placed, flow, tag, lane.expect.placed, lane.expect.flow,
                              lane.expect.tag);
                fail(text);
            }
            latency_min  = std::min(latency_min, (int)(cycle - lane.since));
            latency_max  = std::max(latency_max, (int)(cycle - lane.since));
            lane.waiting = false;
            lane.gap     = (int)(rng() % 100) < idle_gap_percent ? (int)(rng() % 20) : 0;
        } else if (lane.waiting && cycle - lane.since > 200 && top->init_done) {
            fail("response time-out");
            lane.waiting = false;
        }
        if (!lane.waiting && lane.gap > 0)
            lane.gap--;
    }

    // Requests of the host side act after the lookups of the same cycle
    if (empty_request >= 0)
        reference[empty_request].empty();
    if (init_request) {
        reference[0].empty();
        reference[1].empty();
    }
    empty_request = -1;
    init_request  = false;

    top->clk = 1;
    top->eval();
    cycle++;
    if (cycle > 50000000ULL) {
        fail("time-out");
        std::exit(2);
    }
}

static bool lanes_idle() {
    for (int l = 0; l < LANES; l++)
        if (lanes[l].waiting || !lanes[l].queue.empty())
            return false;
    return true;
}

static void run_until_idle() {
    uint64_t start = cycle;
    while (!lanes_idle()) {
        step();
        if (cycle - start > 5000000) {
            fail("lanes never drained");
            return;
        }
    }
    for (int i = 0; i < 8; i++)
        step();
}

static void empty_table(int tag) {
    long before   = empty_done_seen;
    empty_request = tag;
    step();
    uint64_t start = cycle;
    while (empty_done_seen == before) {
        step();
        if (cycle - start > 20000) {
            fail("empty_done never came");
            return;
        }
    }
}

// ============================================================================
// Key readout
// ============================================================================

static void check_keys(int tag, int count) {
    top->clk = 0;
    top->eval();
    checks++;
    if ((int)((top->allocated >> (13 * tag)) & 0x1FFF) != reference[tag].next)
        fail("allocated count differs from reference");
    for (int index = 0; index < count; index++) {
        top->key_rd_en    = 1;
        top->key_rd_tag   = tag;
        top->key_rd_index = index;
        step();
        top->key_rd_en = 0;
        step();
        top->clk = 0;
        top->eval();
        checks++;
        if (!top->key_rd_valid) {
            fail("key_rd_valid not two cycles after key_rd_en");
            continue;
        }
        bool allocated = index < reference[tag].next;
        if (top->key_rd_allocated != allocated) {
            fail("key_rd_allocated differs from reference");
        } else if (allocated && get_read_key() != reference[tag].keys[index]) {
            fail("key_rd_key differs from reference");
        }
    }
    step();
}

// ============================================================================
// Key sets
// ============================================================================

static Key random_key() {
    Key key;
    for (auto &b : key)
        b = (uint8_t)rng();
    return key;
}

static void spread(const std::vector<Key> &keys, int lookups) {
    for (int i = 0; i < lookups; i++)
        lanes[rng() % LANES].queue.push_back(keys[rng() % keys.size()]);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    crc_init();
    bool crc_only = false;
    for (int i = 1; i < argc; i++) {
        if (!std::strncmp(argv[i], "--plant=", 8))
            plant = std::atoi(argv[i] + 8);
        if (!std::strcmp(argv[i], "--crc"))
            crc_only = true;
    }

    // Fixed key 10.0.0.1 -> 10.0.0.2, ports 12345 -> 1234, TCP
    const Key fixed = {10, 0, 0, 1, 10, 0, 0, 2, 0x30, 0x39, 0x04, 0xD2, 0x06};
    if (crc_only) {
        std::printf("%08x\n", crc32(fixed.data(), fixed.size()));
        return 0;
    }
    const uint8_t check_string[] = "123456789";
    if (crc32(check_string, 9) != 0xCBF43926u) {
        std::printf("ERROR: reference CRC-32 check value wrong\n");
        return 1;
    }

    top = new Vflow_table;
    reference[0].empty();
    reference[1].empty();

    // Reset, with every lane already requesting
    top->rst_n = 0;
    for (int l = 0; l < LANES; l++)
        lanes[l].queue.push_back(random_key());
    for (int i = 0; i < 4; i++)
        step();
    top->rst_n = 1;
    uint64_t reset_end = cycle;
    while (!top->init_done) {
        step();
        if (cycle - reset_end > 10000) {
            fail("init_done never came");
            break;
        }
    }
    std::printf("init: %llu cycles\n", (unsigned long long)(cycle - reset_end));
    run_until_idle();

    // Random traffic, repeated keys, tag 0
    idle_gap_percent = 30;
    std::vector<Key> pool;
    for (int i = 0; i < 600; i++)
        pool.push_back(random_key());
    pool.push_back(fixed);
    spread(pool, 6000);
    run_until_idle();
    check_keys(0, FLOWS);
    std::printf("random traffic: %ld lookups\n", accepted_count);

    // Two flows in one bucket, and a second flow with the same bucket and stag
    std::map<int, Key> by_first;
    std::map<int, Key> by_first_stag;
    std::vector<Key>   shared;
    while (shared.size() < 40) {
        Key  key = random_key();
        Hash h   = key_hash(key);
        int  tagged = h.first * 32 + h.stag;
        if (by_first_stag.count(tagged)) {
            shared.push_back(by_first_stag[tagged]);
            shared.push_back(key);
        } else if (by_first.count(h.first) && shared.size() < 20) {
            shared.push_back(by_first[h.first]);
            shared.push_back(key);
        }
        by_first[h.first]     = key;
        by_first_stag[tagged] = key;
    }
    current_tag = 1;
    spread(shared, 400);
    run_until_idle();
    std::printf("shared buckets: %zu keys\n", shared.size());

    // Both buckets full: 13 keys whose two buckets both fall in {X, Y}, with
    // X and Y still empty in both tables
    Key  seed = random_key();
    Hash hs   = key_hash(seed);
    while (hs.first == hs.second || reference[0].valid_ways(hs.first) ||
           reference[0].valid_ways(hs.second) || reference[1].valid_ways(hs.first) ||
           reference[1].valid_ways(hs.second)) {
        seed = random_key();
        hs   = key_hash(seed);
    }
    std::vector<Key> crowd = {seed};
    while (crowd.size() < 13) {
        Key  key = random_key();
        Hash h   = key_hash(key);
        bool in1 = h.first == hs.first || h.first == hs.second;
        bool in2 = h.second == hs.first || h.second == hs.second;
        if (in1 && in2)
            crowd.push_back(key);
    }
    checks++;
    if (reference[0].stashed() || reference[1].stashed())
        fail("a stash is in use before the crowded case");

    // Eight keys fill both buckets. The ninth goes to the stash and is asked
    // for by three lanes at once, so its second lookup follows the insert.
    long unplaced_before = unplaced_expected;
    int  base_flow       = reference[1].next;
    for (int i = 0; i < 8; i++) {
        lanes[0].queue.push_back(crowd[i]);
        run_until_idle();
    }
    for (int l = 0; l < 3; l++)
        lanes[l].queue.push_back(crowd[8]);
    run_until_idle();
    for (int i = 9; i < 13; i++) {
        lanes[0].queue.push_back(crowd[i]);
        run_until_idle();
    }
    checks += 3;
    if (unplaced_expected - unplaced_before != 1)
        fail("crowded case did not leave exactly the 13th key unplaced");
    if (reference[1].stashed() != 4 || reference[1].stash_flow[0] != base_flow + 8)
        fail("crowded case did not fill the stash from index base + 8");
    if (reference[1].next != base_flow + 12)
        fail("crowded case did not place 12 keys");

    // All 13 again in random order, on random lanes
    unplaced_before = unplaced_expected;
    for (int i = 0; i < 26; i++)
        lanes[rng() % LANES].queue.push_back(crowd[rng() % 13]);
    for (int l = 0; l < LANES; l++)
        lanes[l].queue.push_back(crowd[(l * 5) % 13]);
    run_until_idle();
    checks++;
    if (reference[1].next != base_flow + 12)
        fail("repeated crowded lookups took an index");
    std::printf("both buckets full: 12 placed, 4 stashed, %ld repeated misses\n",
                unplaced_expected - unplaced_before);

    // The same keys in tag 0, then the clear of tag 1 must leave tag 0's stash
    current_tag = 0;
    for (auto &key : crowd) {
        lanes[1].queue.push_back(key);
        run_until_idle();
    }
    checks++;
    if (reference[0].stashed() != 4)
        fail("tag 0 stash not filled");
    empty_table(1);
    unplaced_before = unplaced_expected;
    int next_before = reference[0].next;
    for (int i = 8; i < 12; i++)
        lanes[i % LANES].queue.push_back(crowd[i]);
    run_until_idle();
    checks++;
    if (reference[0].next != next_before || unplaced_expected != unplaced_before)
        fail("stashed keys of tag 0 not found after the clear of tag 1");

    // Cleared stashes give their keys new indices from 0
    current_tag = 1;
    for (int i = 8; i < 12; i++)
        lanes[i % LANES].queue.push_back(crowd[i]);
    run_until_idle();
    checks++;
    if (reference[1].next != 4 || reference[1].stashed() != 0)
        fail("keys stashed before the clear of tag 1 not placed anew");
    empty_table(0);
    current_tag = 0;
    for (int i = 8; i < 12; i++)
        lanes[(i + 2) % LANES].queue.push_back(crowd[i]);
    run_until_idle();
    current_tag = 1;
    checks++;
    if (reference[0].next != 4 || reference[0].stashed() != 0)
        fail("keys stashed before the clear of tag 0 not placed anew");
    std::printf("stash per tag: cleared with its own table only\n");

    // FLOW_LIMIT refuses a key that would go to the stash, which must then
    // hold no entry for it when the limit is raised.
    empty_table(1);
    flow_limit = 8;
    for (int i = 0; i < 9; i++) {
        lanes[4].queue.push_back(crowd[i]);
        run_until_idle();
    }
    flow_limit = FLOWS;
    Key other = random_key();
    while (key_hash(other).first == hs.first || key_hash(other).first == hs.second ||
           key_hash(other).second == hs.first || key_hash(other).second == hs.second)
        other = random_key();
    lanes[5].queue.push_back(other);
    run_until_idle();
    lanes[6].queue.push_back(crowd[8]);
    run_until_idle();
    checks++;
    if (reference[1].next != 10 || reference[1].stash_flow[0] != 9)
        fail("key refused at the flow limit not stashed at index 9 after the limit was raised");
    std::printf("flow limit before the stash: done\n");

    // Empty tag 0 while tag 1 carries traffic, then reuse it from index 0
    check_keys(0, 64);
    spread(pool, 500);
    empty_table(0);
    run_until_idle();
    check_keys(0, 64);
    current_tag = 0;
    std::vector<Key> fresh;
    for (int i = 0; i < 50; i++)
        fresh.push_back(random_key());
    for (auto &key : fresh)
        lanes[rng() % LANES].queue.push_back(key);
    run_until_idle();
    check_keys(0, 64);
    std::printf("empty and reuse: done\n");

    // Free list exhaustion at a flow limit of 20
    flow_limit = 20;
    empty_table(1);
    current_tag      = 1;
    unplaced_before  = unplaced_expected;
    for (int i = 0; i < 30; i++)
        lanes[i % LANES].queue.push_back(fresh[i]);
    run_until_idle();
    for (int i = 0; i < 30; i++)
        lanes[i % LANES].queue.push_back(fresh[i]);
    run_until_idle();
    check_keys(1, 32);
    checks++;
    if (unplaced_expected - unplaced_before != 20)
        fail("flow limit of 20 did not leave 10 keys unplaced twice");
    std::printf("free list exhaustion: %ld unplaced\n", unplaced_expected - unplaced_before);

    // A limit lowered below the count stops inserts, placed flows are still found
    flow_limit      = 10;
    unplaced_before = unplaced_expected;
    for (int i = 0; i < 25; i++)
        lanes[i % LANES].queue.push_back(fresh[i]);
    run_until_idle();
    flow_limit = FLOWS;
    for (int i = 0; i < 25; i++)
        lanes[i % LANES].queue.push_back(fresh[i]);
    run_until_idle();
    check_keys(1, 32);
    checks++;
    if (unplaced_expected - unplaced_before != 5)
        fail("lowered flow limit did not refuse exactly the five new keys");
    std::printf("lowered flow limit: %ld unplaced\n", unplaced_expected - unplaced_before);

    // Tag switches and admit in mid-traffic
    spread(pool, 4000);
    for (int i = 0; i < 400 && !lanes_idle(); i++) {
        for (int k = 0; k < 20; k++)
            step();
        if (rng() % 4 == 0)
            current_tag ^= 1;
        admit = rng() % 5 != 0;
    }
    admit = 1;
    run_until_idle();
    std::printf("tag switch and admit: done\n");

    // Init in mid-traffic empties both tables
    spread(pool, 2000);
    for (int i = 0; i < 500; i++)
        step();
    init_request = true;
    step();
    uint64_t init_start = cycle;
    while (!top->init_done && cycle - init_start < 10000)
        step();
    run_until_idle();
    check_keys(0, 64);
    check_keys(1, 64);

    // A full table of 4096 random flows
    empty_table(0);
    current_tag      = 0;
    idle_gap_percent = 0;
    unplaced_before  = unplaced_expected;
    std::vector<Key> many;
    for (int i = 0; i < FLOWS; i++)
        many.push_back(random_key());
    for (int i = 0; i < FLOWS; i++)
        lanes[i % LANES].queue.push_back(many[i]);
    uint64_t load_start = cycle;
    run_until_idle();
    uint64_t load_cycles = cycle - load_start;
    check_keys(0, FLOWS);
    std::printf("4096 new flows: %ld unplaced, %.1f cycles per lookup\n",
                unplaced_expected - unplaced_before, (double)load_cycles / FLOWS);

    // Tie between two buckets of three: the key must fill the first bucket,
    // so of five later keys whose two buckets are both the first one, four
    // go to the stash and the fifth is unplaced.
    auto find_key = [](int first, int second) {
        while (true) {
            Key  key = random_key();
            Hash h   = key_hash(key);
            if ((first < 0 || h.first == first) && (second < 0 || h.second == second))
                return key;
        }
    };
    Key tie_key = find_key(-1, -1);
    while (key_hash(tie_key).first == key_hash(tie_key).second)
        tie_key = find_key(-1, -1);
    int              x       = key_hash(tie_key).first;
    int              y       = key_hash(tie_key).second;
    std::vector<Key> tie_keys;
    for (int i = 0; i < 3; i++)
        tie_keys.push_back(find_key(x, x));
    for (int i = 0; i < 3; i++)
        tie_keys.push_back(find_key(y, y));
    tie_keys.push_back(tie_key);
    for (int i = 0; i < 5; i++)
        tie_keys.push_back(find_key(x, x));
    empty_table(1);
    current_tag     = 1;
    unplaced_before = unplaced_expected;
    for (auto &key : tie_keys) {
        lanes[2].queue.push_back(key);
        run_until_idle();
    }
    checks++;
    if (unplaced_expected - unplaced_before != 1)
        fail("tie case did not leave exactly one key unplaced");
    std::printf("bucket tie: %ld unplaced\n", unplaced_expected - unplaced_before);

    // Reset in mid-traffic, with every lane requesting again at once
    spread(pool, 3000);
    for (int i = 0; i < 400; i++)
        step();
    top->rst_n = 0;
    for (int i = 0; i < 3; i++)
        step();
    top->rst_n = 1;
    for (auto &lane : lanes)
        lane.waiting = false;
    reference[0].empty();
    reference[1].empty();
    current_tag = 0;
    reset_end   = cycle;
    while (!top->init_done && cycle - reset_end < 10000)
        step();
    std::printf("reset in mid-traffic: init in %llu cycles\n",
                (unsigned long long)(cycle - reset_end));
    run_until_idle();
    check_keys(0, 700);

    // Totals
    checks += 3;
    if (tagged_count != accepted_count)
        fail("pkt_tagged count differs from accepted lookups");
    if (unplaced_seen != unplaced_expected)
        fail("flow_unplaced count differs from reference");
    std::printf("response after acceptance: %d to %d cycles\n", latency_min, latency_max);
    std::printf("flow_table_tb: %ld checks, %d errors, %ld lookups, %llu cycles\n", checks,
                errors, accepted_count, (unsigned long long)cycle);
    if (checks < 1000)
        errors++;
    delete top;
    return errors ? 1 : 0;
}
