// ============================================================================
// tracker_array_tb.cpp : tracker array against a sorted reference
// ============================================================================

#include "Vtracker_array.h"
#include "Vtracker_array__Syms.h"
#include "Vtracker_array___024root.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

typedef unsigned __int128 u128;

static const int GROUPS       = 16;
static const int HEAP_SIZE    = 64;
static const int READ_LATENCY = 7;
static const int QUEUE_DEPTH  = 16;

// ============================================================================
// Harness state
// ============================================================================

struct Event {
    int  tag;
    int  group;
    u128 entry;
};

static Vtracker_array *top;
static uint64_t        cycle;
static int             errors;
static long            checks;
static std::mt19937_64 rng(1);

// Reference: every entry of each list since its last clear
static std::vector<u128> pushed[2][GROUPS];

static std::deque<Event> pending;
static long pushed_count[2];
static long inserted_count[2];
static int  max_queue_wait;
static bool ready_dropped;
static int  plant;

// Heap state of each group, for the completion check
static Vtracker_array_tracker_heap *heaps[GROUPS];
static std::deque<int>              dispatched;
static uint64_t                     busy_since[GROUPS];
static int                          longest_operation;

#define HEAP(g) top->rootp->vlSymsp->TOP__tracker_array__DOT__g_tracker__BRA__##g##__KET____DOT__u_heap

static void bind_heaps() {
    Vtracker_array_tracker_heap *list[GROUPS] = {
        &HEAP(0), &HEAP(1), &HEAP(2),  &HEAP(3),  &HEAP(4),  &HEAP(5),  &HEAP(6),  &HEAP(7),
        &HEAP(8), &HEAP(9), &HEAP(10), &HEAP(11), &HEAP(12), &HEAP(13), &HEAP(14), &HEAP(15)};
    for (int g = 0; g < GROUPS; g++)
        heaps[g] = list[g];
}

static bool heap_idle(int g) {
    return heaps[g]->state == 0 && !heaps[g]->write_enable;
}

static void fail(const char *what) {
    if (errors < 20)
        std::printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, what);
    errors++;
}

static u128 make_entry(uint32_t latency, int unplaced, int flow, uint32_t stamp) {
    return ((u128)latency << 40) | ((u128)(unplaced & 1) << 39) |
           ((u128)(flow & 0xFFF) << 27) | (u128)(stamp & 0x7FFFFFF);
}

static void set_event(const Event &e) {
    // {tag, group[3:0], entry[71:0]} packed into 77 bits
    uint32_t w[3];
    w[0] = (uint32_t)e.entry;
    w[1] = (uint32_t)(e.entry >> 32);
    w[2] = (uint32_t)(e.entry >> 64) & 0xFF;
    w[2] |= (uint32_t)(e.group & 0xF) << 8;
    w[2] |= (uint32_t)(e.tag & 1) << 12;
    for (int i = 0; i < 3; i++)
        top->event_data[i] = w[i];
}

static u128 get_rd_data() {
    return (u128)top->rd_data[0] | ((u128)top->rd_data[1] << 32) |
           ((u128)(top->rd_data[2] & 0xFF) << 64);
}

// ============================================================================
// Clocking
// ============================================================================

// Inputs are set before the falling half, outputs are sampled before the rising edge
static bool rd_active;
static int  rd_age;

static void step() {
    top->clk = 0;
    top->eval();

    bool accepted = top->event_valid && top->event_ready;
    if (top->event_valid && !top->event_ready)
        ready_dropped = true;
    if (accepted) {
        Event e = pending.front();
        pending.pop_front();
        pushed[e.tag][e.group].push_back(e.entry);
        pushed_count[e.tag]++;
        if (!top->trk_pushed || top->trk_pushed_tag != e.tag)
            fail("trk_pushed does not follow the accepted event");
        checks++;
    } else if (top->trk_pushed) {
        fail("trk_pushed without an accepted event");
    }
    if (top->trk_inserted) {
        inserted_count[top->trk_inserted_tag]++;
        checks++;
        if (dispatched.empty()) {
            fail("trk_inserted without a dispatched event");
        } else {
            int g = dispatched.front();
            dispatched.pop_front();
            bool newer = std::find(dispatched.begin(), dispatched.end(), g) != dispatched.end();
            if (!newer && !heap_idle(g))
                fail("trk_inserted before the heap operation finished");
        }
    }

    // Longest operation, dispatch to idle with its last write landed
    uint32_t start = top->rootp->tracker_array__DOT__tracker_start;
    for (int g = 0; g < GROUPS; g++) {
        if (busy_since[g] && heap_idle(g)) {
            longest_operation = std::max(longest_operation, (int)(cycle - busy_since[g]));
            busy_since[g]     = 0;
        }
        if ((start >> g) & 1) {
            dispatched.push_back(g);
            busy_since[g] = cycle;
        }
    }

    if (rd_active) {
        if (top->rd_data_valid && rd_age != READ_LATENCY)
            fail("rd_data_valid at the wrong latency");
        rd_age++;
    } else if (top->rd_data_valid) {
        fail("rd_data_valid without a read");
    }

    top->clk = 1;
    top->eval();
    cycle++;

    if (cycle > 20000000ULL) {
        fail("time-out");
        std::exit(2);
    }
}

// Offer the next pending event, if any, and clock once
static void tick() {
    top->event_valid = !pending.empty();
    if (!pending.empty())
        set_event(pending.front());
    top->rd_valid    = 0;
    top->clear_valid = 0;
    step();
}

static void drain() {
    int guard = 0;
    while (!pending.empty() ||
           inserted_count[0] + inserted_count[1] != pushed_count[0] + pushed_count[1]) {
        tick();
        if (++guard > 200000) {
            fail("events never completed");
            return;
        }
    }
}

// ============================================================================
// Host reads
// ============================================================================

static u128 host_read(int tag, int group, int index) {
    top->event_valid = 0;
    top->clear_valid = 0;
    while (true) {
        top->rd_valid = 1;
        top->rd_tag   = tag;
        top->rd_group = group;
        top->rd_index = index;
        top->clk = 0;
        top->eval();
        bool go = top->rd_ready;
        if (go) {
            rd_active = true;
            rd_age    = 0;
            step();
            break;
        }
        step();
    }
    top->rd_valid = 0;
    while (!(top->clk = 0, top->eval(), top->rd_data_valid))
        step();
    u128 value = get_rd_data();
    step();
    rd_active = false;
    return value;
}

// Same read, while events keep flowing to the other tag
static u128 host_read_busy(int tag, int group, int index) {
    while (true) {
        top->event_valid = !pending.empty();
        if (!pending.empty())
            set_event(pending.front());
        top->rd_valid = 1;
        top->rd_tag   = tag;
        top->rd_group = group;
        top->rd_index = index;
        top->clear_valid = 0;
        top->clk = 0;
        top->eval();
        bool go = top->rd_ready;
        if (go) {
            rd_active = true;
            rd_age    = 0;
        }
        step();
        if (go)
            break;
    }
    top->rd_valid = 0;
    while (true) {
        top->event_valid = !pending.empty();
        if (!pending.empty())
            set_event(pending.front());
        top->clk = 0;
        top->eval();
        if (top->rd_data_valid)
            break;
        step();
    }
    u128 value = get_rd_data();
    step();
    rd_active = false;
    return value;
}

static int host_count(int tag, int group) {
    top->count_tag   = tag;
    top->count_group = group;
    tick();
    top->clk = 0;
    top->eval();
    return top->count;
}

static void host_clear(int tag) {
    top->event_valid = !pending.empty();
    if (!pending.empty())
        set_event(pending.front());
    top->rd_valid    = 0;
    top->clear_valid = 1;
    top->clear_tag   = tag;
    step();
    top->clear_valid = 0;
    for (int g = 0; g < GROUPS; g++)
        pushed[tag][g].clear();
}

// ============================================================================
// List check
// ============================================================================

static void check_list(int tag, int group, bool busy) {
    std::vector<u128> expect = pushed[tag][group];
    std::sort(expect.begin(), expect.end(), [](u128 a, u128 b) { return a > b; });
    if (expect.size() > (size_t)HEAP_SIZE)
        expect.resize(HEAP_SIZE);
    if (plant == 1 && !expect.empty())
        expect[0] ^= 1;

    int count = host_count(tag, group);
    checks++;
    if (count != (int)expect.size()) {
        char text[128];
        std::snprintf(text, sizeof text, "tag %d group %d count %d, expected %zu", tag, group,
                      count, expect.size());
        fail(text);
        return;
    }

    std::vector<u128> heap(count);
    for (int i = 0; i < count; i++)
        heap[i] = busy ? host_read_busy(tag, group, i) : host_read(tag, group, i);

    for (int i = 1; i < count; i++) {
        checks++;
        if (heap[(i - 1) / 2] > heap[i]) {
            char text[128];
            std::snprintf(text, sizeof text, "tag %d group %d heap order broken at %d", tag,
                          group, i);
            fail(text);
        }
    }

    std::vector<u128> got = heap;
    std::sort(got.begin(), got.end(), [](u128 a, u128 b) { return a > b; });
    checks++;
    if (got != expect) {
        char text[128];
        std::snprintf(text, sizeof text, "tag %d group %d list differs from reference", tag,
                      group);
        fail(text);
    }
}

static void check_all(int tag) {
    for (int g = 0; g < GROUPS; g++)
        check_list(tag, g, false);
}

// ============================================================================
// Scenarios
// ============================================================================

static void reset() {
    top->rst_n       = 0;
    top->event_valid = 0;
    top->rd_valid    = 0;
    top->clear_valid = 0;
    for (int i = 0; i < 4; i++)
        step();
    top->rst_n = 1;
}

static void random_events(int count, int tag_mask, uint32_t latency_range, int group_limit) {
    for (int i = 0; i < count; i++) {
        Event e;
        e.tag   = tag_mask == 3 ? (int)(rng() & 1) : (tag_mask == 2 ? 1 : 0);
        e.group = (int)(rng() % group_limit);
        e.entry = make_entry((uint32_t)(rng() % latency_range), (int)(rng() & 1),
                             (int)(rng() & 0xFFF), (uint32_t)rng());
        pending.push_back(e);
    }
}

// Inject events to one group at a fixed pattern of gaps and watch the queue
static void paced_events(int count, int group, int tag, const std::vector<int> &gaps,
                         bool increasing) {
    ready_dropped = false;
    uint32_t latency = 1000;
    for (int i = 0; i < count; i++) {
        Event e;
        e.tag   = tag;
        e.group = group;
        if (increasing)
            latency += 1 + (uint32_t)(rng() % 3);
        else
            latency = (uint32_t)rng();
        e.entry = make_entry(latency, 0, i & 0xFFF, (uint32_t)rng());
        pending.push_back(e);
        int gap = gaps[i % gaps.size()];
        for (int k = 0; k < gap; k++)
            tick();
    }
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; i++)
        if (!std::strncmp(argv[i], "--plant=", 8))
            plant = std::atoi(argv[i] + 8);

    top = new Vtracker_array;
    bind_heaps();
    reset();

    // Random events over both tags and all groups, with many equal latencies
    random_events(6000, 3, 50, GROUPS);
    drain();
    check_all(0);
    check_all(1);
    std::printf("random events: %ld pushed\n", pushed_count[0] + pushed_count[1]);

    // Equal latencies and duplicate entries in one group
    for (int i = 0; i < 300; i++) {
        Event e{0, 5, make_entry(777, 0, (int)(rng() % 4), (uint32_t)(rng() % 3))};
        pending.push_back(e);
    }
    drain();
    check_list(0, 5, false);

    // Clear one tag while the other keeps its lists
    host_clear(1);
    for (int g = 0; g < GROUPS; g++)
        if (host_count(1, g) != 0)
            fail("clear left a count");
    check_all(0);
    random_events(500, 2, 1u << 31, GROUPS);
    drain();
    check_all(1);
    std::printf("clear: tag 1 refilled\n");

    // Host reads of tag 1 while tag 0 events stream into every group
    host_clear(0);
    random_events(3000, 1, 1u << 20, GROUPS);
    for (int g = 0; g < GROUPS; g++)
        check_list(1, g, true);
    drain();
    check_all(0);
    std::printf("reads during traffic: done\n");

    // One group at the full rate, 24.8 cycles per event, worst-case sift-down
    host_clear(0);
    int gap = plant == 2 ? 12 : 0;
    std::vector<int> rate = {25, 25, 25, 25, 24};
    if (gap)
        rate = {gap};
    paced_events(4000, 9, 0, rate, true);
    bool full_rate_ok = !ready_dropped;
    paced_events(4000, 9, 0, rate, false);
    full_rate_ok = full_rate_ok && !ready_dropped;
    drain();
    checks++;
    if (!full_rate_ok)
        fail("input stalled at one event per 24.8 cycles into one group");
    check_list(0, 9, false);
    std::printf("full rate into one group: %s\n", full_rate_ok ? "no stall" : "stalled");

    // Eight events back to back, then the average rate
    host_clear(0);
    ready_dropped = false;
    for (int burst = 0; burst < 50; burst++) {
        std::vector<int> gaps = {0, 0, 0, 0, 0, 0, 0, 198};
        paced_events(8, 3, 0, gaps, true);
    }
    drain();
    checks++;
    if (ready_dropped)
        fail("input stalled on bursts of eight");
    check_list(0, 3, false);

    // Reset in mid-traffic: no port is ready during reset, the lists restart
    // empty, and an event and a read are offered from the first cycle after
    random_events(400, 3, 1u << 16, GROUPS);
    for (int i = 0; i < 8; i++)
        tick();
    top->rst_n = 0;
    for (int i = 0; i < 3; i++) {
        top->event_valid = 1;
        top->rd_valid    = 1;
        top->clk         = 0;
        top->eval();
        checks++;
        if (top->event_ready || top->rd_ready)
            fail("a port is ready during reset");
        top->clk = 1;
        top->eval();
        cycle++;
    }
    top->rst_n = 1;
    for (int t = 0; t < 2; t++) {
        for (int g = 0; g < GROUPS; g++)
            pushed[t][g].clear();
        pushed_count[t]   = 0;
        inserted_count[t] = 0;
    }
    dispatched.clear();
    for (int g = 0; g < GROUPS; g++)
        busy_since[g] = 0;
    host_read(0, 0, 0);
    drain();
    check_all(0);
    check_all(1);
    std::printf("reset in mid-traffic: done\n");

    // Completion pulses balance the pushes per tag
    for (int t = 0; t < 2; t++) {
        checks++;
        if (inserted_count[t] != pushed_count[t])
            fail("trk_inserted count differs from trk_pushed");
    }

    // Dispatch to the last write landing, which the completion pulse waits for
    std::printf("longest heap operation: %d cycles\n", longest_operation);
    checks++;
    if (longest_operation > 22)
        fail("a heap operation took more than 22 cycles");
    std::printf("tracker_array_tb: %ld checks, %d errors, %llu cycles\n", checks, errors,
                (unsigned long long)cycle);
    if (checks < 100)
        errors++;
    delete top;
    return errors ? 1 : 0;
}
