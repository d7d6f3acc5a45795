#include "Vledger_engine.h"
#include "Vledger_engine___024root.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

static const uint64_t kDefaultLedger = 0x8;
static const int kInitCycles = 1100;
static const int kHangCycles = 3000;
static const int kClasses = 4;
static const unsigned kQueueDepth = 4096;
static const uint64_t kMeterFullCycles = 1ull << 18;

enum Kind { ARRIVAL = 0, CANCEL = 1, GRANT = 2, END = 3, RELEASE = 4, SWEEP = 5, OPPORTUNITY, INJECT, SETTING };

// CONFIGURATION REGISTERS
struct Settings {
    uint32_t default_credit = 4096;
    uint32_t hole_timeout = 7500;
    uint32_t age_period = 375;
    uint32_t meter_rate[kClasses] = {64, 64, 64, 64};
    uint32_t meter_burst[kClasses] = {8192, 8192, 8192, 8192};
    uint32_t trim_enable[kClasses] = {1, 1, 1, 1};
    uint32_t pool_size[kClasses] = {16384, 16384, 16384, 16384};

    // Returns false for an unknown name
    bool set(const std::string &name, uint32_t value)
    {
        size_t dot = name.find('.');
        std::string base = name.substr(0, dot);
        unsigned c = dot == std::string::npos ? 0 : (unsigned)atoi(name.c_str() + dot + 1) % kClasses;
        if (base == "default_credit") default_credit = value;
        else if (base == "hole_timeout") hole_timeout = value;
        else if (base == "age_period") age_period = value;
        else if (base == "meter_rate") meter_rate[c] = value;
        else if (base == "meter_burst") meter_burst[c] = value;
        else if (base == "trim_enable") trim_enable[c] = value;
        else if (base == "pool_size") pool_size[c] = value;
        else return false;
        return true;
    }
};

// STIMULUS
struct Op {
    int kind = ARRIVAL;
    uint16_t sender = 0;
    unsigned cls = 0, epoch = 0, seq = 0, length = 64;
    int epoch_pick = -1;          // random traffic: 0 current, 1 previous, 2 any, resolved when offered
    uint32_t remaining = 0;       // arrival: bytes left; release: cumulative count
    uint64_t earliest = 0;        // cycle after init
    int tag = -1;
    uint64_t stamp = 0;
    std::string name;             // setting
    int bits = 0;                 // injected errors
    std::vector<std::pair<uint16_t, int>> inject;   // INJ lines after this op
};

struct Window {
    uint64_t from, to;
};

// A bit flipped in a cache RAM word; way -1 is the directory.
struct Flip {
    uint64_t cycle;
    int way;
    unsigned set, bit;
};

struct Config {
    uint64_t seed = 1;
    uint64_t stamp_base = 0;
    int operations = 4000;
    std::string out = ".";
    std::string replay;
    int latency = 0;              // 0 random 1 to 8
    int read_mode = 0;            // 0 random, 1 at take, 2 at return
    int meter_latency = 0;        // 0 random 1 to 3
    int grant_share = 4;          // one in N idle offers is a scheduler request
    std::vector<Window> wb_block, fetch_block;
    std::vector<Flip> flips;
    std::vector<std::pair<uint16_t, uint64_t>> loads;
    std::vector<std::pair<std::string, long>> expects;
    Settings settings;
};

static bool blocked(const std::vector<Window> &windows, uint64_t cycle)
{
    for (const Window &w : windows)
        if (cycle >= w.from && cycle <= w.to)
            return true;
    return false;
}

static std::vector<Op> read_replay(Config &config)
{
    std::ifstream file(config.replay);
    if (!file) {
        fprintf(stderr, "%s: cannot open\n", config.replay.c_str());
        exit(2);
    }
    std::vector<Op> ops;
    std::string line;
    bool inside = false;
    int arrivals = 0;
    uint16_t newest = 0;
    int newest_tag = -1;
    while (std::getline(file, line)) {
        if (line.rfind("```", 0) == 0) {
            if (inside)
                break;
            inside = line.find("replay") != std::string::npos;
            continue;
        }
        if (!inside || line.empty() || line[0] == '#')
            continue;
        std::istringstream in(line);
        std::string word;
        in >> word;
        if (word == "latency") {
            in >> config.latency;
        } else if (word == "meter_latency") {
            in >> config.meter_latency;
        } else if (word == "read") {
            std::string when;
            in >> when;
            config.read_mode = when == "take" ? 1 : 2;
        } else if (word == "wb_block" || word == "fetch_block") {
            Window w;
            in >> w.from >> w.to;
            (word == "wb_block" ? config.wb_block : config.fetch_block).push_back(w);
        } else if (word == "load") {
            std::string sender, ledger;
            in >> sender >> ledger;
            config.loads.push_back({(uint16_t)strtoul(sender.c_str(), nullptr, 0),
                                    strtoull(ledger.c_str(), nullptr, 16)});
        } else if (word == "cfg") {
            std::string name;
            uint32_t value;
            in >> name >> value;
            if (!in.fail() && !config.settings.set(name, value)) {
                fprintf(stderr, "%s: unknown register in '%s'\n", config.replay.c_str(), line.c_str());
                exit(2);
            }
        } else if (word == "arr") {
            Op op;
            std::string sender;
            in >> op.earliest >> sender >> op.cls >> op.epoch >> op.seq >> op.length;
            if (!(in >> op.remaining))
                in.clear();
            op.sender = (uint16_t)strtoul(sender.c_str(), nullptr, 0);
            op.tag = arrivals++;
            newest = op.sender;
            newest_tag = op.tag;
            ops.push_back(op);
        } else if (word == "can" || word == "end") {
            Op op;
            op.kind = word == "can" ? CANCEL : END;
            in >> op.earliest;
            op.sender = newest;
            op.tag = newest_tag;
            ops.push_back(op);
        } else if (word == "gopp") {
            Op op;
            op.kind = OPPORTUNITY;
            in >> op.earliest;
            ops.push_back(op);
        } else if (word == "rel") {
            Op op;
            op.kind = RELEASE;
            in >> op.earliest >> op.cls >> op.remaining;
            ops.push_back(op);
        } else if (word == "inj") {
            Op op;
            op.kind = INJECT;
            std::string sender;
            in >> op.earliest >> sender >> op.bits;
            op.sender = (uint16_t)strtoul(sender.c_str(), nullptr, 0);
            ops.push_back(op);
        } else if (word == "set") {
            Op op;
            op.kind = SETTING;
            in >> op.earliest >> op.name >> op.remaining;
            ops.push_back(op);
        } else if (word == "flip_dir" || word == "flip_way") {
            Flip f;
            f.way = -1;
            in >> f.cycle;
            if (word == "flip_way")
                in >> f.way;
            in >> f.set >> f.bit;
            config.flips.push_back(f);
        } else if (word == "expect") {
            std::string name;
            long minimum;
            in >> name >> minimum;
            config.expects.push_back({name, minimum});
        } else {
            fprintf(stderr, "%s: unknown replay line '%s'\n", config.replay.c_str(), line.c_str());
            exit(2);
        }
        if (in.fail()) {
            fprintf(stderr, "%s: bad replay line '%s'\n", config.replay.c_str(), line.c_str());
            exit(2);
        }
    }
    if (ops.empty()) {
        fprintf(stderr, "%s: no replay block\n", config.replay.c_str());
        exit(2);
    }
    return ops;
}

static uint64_t synced_ledger(std::mt19937_64 &rng, unsigned *epoch, unsigned *next_seq)
{
    uint64_t cls = rng() % 8, seen = rng() % 2, tick = rng() % 8, e = rng() % 16, seq = rng() % 65536;
    uint64_t cur = rng() % 20000, prev = rng() % 20000, level = rng() % 11;
    *epoch = (unsigned)e;
    *next_seq = (unsigned)seq;
    return cls | seen << 4 | tick << 5 | e << 8 | seq << 12 | cur << 28 | prev << 44 | level << 60;
}

// Sequence numbers of one sender: mostly in order, with gaps, fills,
// duplicates, numbers far ahead and late retransmissions.
struct Numbers {
    unsigned fresh = 0;
    std::vector<unsigned> missing;
    std::deque<unsigned> sent;

    unsigned next(std::mt19937_64 &rng)
    {
        unsigned pick = rng() % 100;
        unsigned seq;
        if (pick < 10) {
            unsigned skip = 1 + rng() % 4;
            for (unsigned k = 0; k < skip; k++)
                missing.push_back((fresh + k) & 0xFFFF);
            fresh = (fresh + skip) & 0xFFFF;
            seq = fresh;
            fresh = (fresh + 1) & 0xFFFF;
        } else if (pick < 20 && !missing.empty()) {
            size_t at = rng() % missing.size();
            seq = missing[at];
            missing.erase(missing.begin() + at);
        } else if (pick < 25 && !sent.empty()) {
            seq = sent[rng() % sent.size()];
        } else if (pick < 28) {
            seq = (fresh + 64 + rng() % 200) & 0xFFFF;
        } else if (pick < 31) {
            seq = (fresh - 100 - rng() % 1000) & 0xFFFF;
        } else {
            seq = fresh;
            fresh = (fresh + 1) & 0xFFFF;
        }
        if (missing.size() > 12)
            missing.erase(missing.begin());
        sent.push_back(seq);
        if (sent.size() > 8)
            sent.pop_front();
        return seq;
    }
};

// Random traffic over a few hot sets and some cold senders. Epochs are
// chosen when the arrival is offered, from the grants issued so far.
static std::vector<Op> random_traffic(Config &config, std::mt19937_64 &rng, std::map<uint16_t, unsigned> &epoch)
{
    std::vector<uint16_t> pool;
    for (unsigned tag = 0; tag < 10; tag++)
        pool.push_back((uint16_t)(tag << 10 | 5));
    for (unsigned tag = 0; tag < 6; tag++)
        pool.push_back((uint16_t)(tag << 10 | 6));
    for (int k = 0; k < 24; k++)
        pool.push_back((uint16_t)(rng() % 65536));

    std::map<uint16_t, Numbers> numbers;
    for (uint16_t sender : pool) {
        if (rng() % 2) {
            unsigned e, s;
            config.loads.push_back({sender, synced_ledger(rng, &e, &s)});
            epoch[sender] = e;
            numbers[sender].fresh = s;
        } else {
            epoch[sender] = rng() % 16;
            numbers[sender].fresh = rng() % 65536;
        }
    }

    // Senders kept unused until they have been injected
    std::vector<uint16_t> spare;
    for (int k = 0; k < 12; k++)
        spare.push_back((uint16_t)((20 + k) << 10 | 5));

    std::vector<Op> ops;
    uint64_t cycle = 0;
    int arrivals = 0;
    uint16_t last = pool[0];
    int burst = 0;
    std::set<uint16_t> unlocked;
    uint32_t released[kClasses];
    for (int c = 0; c < kClasses; c++)
        released[c] = rng() % 4 ? 0 : (uint32_t)(0xFFFFFFFFu - rng() % 100000);
    while ((int)ops.size() < config.operations) {
        uint16_t sender;
        if (burst > 0) {
            sender = last;
            burst--;
        } else if (!unlocked.empty() && rng() % 8 == 0) {
            sender = *unlocked.begin();
            unlocked.erase(unlocked.begin());
            pool.push_back(sender);
        } else {
            sender = pool[rng() % pool.size()];
            if (rng() % 5 == 0)
                burst = 1 + rng() % 5;
        }
        last = sender;

        Op op;
        op.sender = sender;
        op.cls = rng() % kClasses;
        unsigned pick = rng() % 20;
        op.epoch_pick = pick < 12 ? 0 : pick < 17 ? 1 : 2;
        op.epoch = rng() % 16;
        op.seq = numbers[sender].next(rng);
        op.length = 64 + 4 * (rng() % 1009);
        op.remaining = rng() % 3 ? (uint32_t)(rng() % 100000) : 0;
        cycle += rng() % 2 ? 0 : rng() % 12;
        if (rng() % 120 == 0)
            cycle += 60 + rng() % 200;
        op.earliest = cycle;
        op.tag = arrivals++;
        if (!spare.empty() && rng() % 40 == 0) {
            uint16_t target = spare.back();
            spare.pop_back();
            op.inject.push_back({target, 1 + (int)(rng() % 2)});
            unlocked.insert(target);
            epoch[target] = rng() % 16;
            numbers[target].fresh = rng() % 65536;
        }
        ops.push_back(op);

        unsigned end = rng() % 100;
        if (end < 15 || end >= 60) {
            Op close;
            close.kind = end < 15 ? CANCEL : END;
            close.sender = sender;
            close.tag = op.tag;
            cycle += rng() % 6;
            close.earliest = cycle;
            ops.push_back(close);
        }
        if (rng() % 25 == 0) {
            Op rel;
            rel.kind = RELEASE;
            rel.cls = rng() % kClasses;
            unsigned how = rng() % 10;
            if (how >= 2)
                released[rel.cls] += (uint32_t)(rng() % (how < 9 ? 3000 : 40000));
            rel.remaining = released[rel.cls];
            rel.earliest = cycle;
            ops.push_back(rel);
        }
    }
    return ops;
}

// SRAM CONTROLLER STAND-IN
struct Fetch {
    int tag;
    uint16_t sender;
    uint64_t due;
    bool early;
    uint64_t data;
    int error;
};

struct Sram {
    std::vector<uint64_t> ledger = std::vector<uint64_t>(65536, kDefaultLedger);
    std::vector<int> errors = std::vector<int>(65536, 0);
    std::deque<Fetch> queue;
    uint64_t last_due = 0;

    void read(Fetch &f)
    {
        f.error = errors[f.sender] == 0 ? 0 : errors[f.sender] == 1 ? 1 : 2;
        f.data = f.error == 2 ? 0xDEADBEEFDEADBEEFull : ledger[f.sender];
    }
};

// METER STAND-IN
// Token buckets by the rules. It shows the refilled bucket of the class and
// stamp that the engine presents once they have held for its latency. In
// the cycle of a commit or restore and the next it still shows the bucket
// as it was before, which only an engine that ignores its own wait uses.
struct Meter {
    const Settings *settings = nullptr;
    uint64_t tokens[kClasses], last[kClasses];
    uint64_t before[kClasses], before_last[kClasses];
    unsigned shown_class = 0;
    uint32_t shown_stamp = 0;
    int held = 0;
    int since_touch = 100;
    int latency = 1;

    void init()
    {
        for (int c = 0; c < kClasses; c++) {
            tokens[c] = uint64_t{settings->meter_burst[c]} * 256;
            last[c] = 0;
        }
    }

    uint64_t refill(const uint64_t *table, const uint64_t *stamps, unsigned c, uint32_t stamp) const
    {
        uint64_t cap = uint64_t{settings->meter_burst[c]} * 256;
        uint64_t elapsed = stamp - stamps[c];
        if (elapsed >= kMeterFullCycles || table[c] >= cap)
            return cap;
        return std::min(cap, table[c] + uint64_t{settings->meter_rate[c]} * elapsed);
    }

    // Inputs as the engine shows them in this cycle
    void show(unsigned cls, uint32_t stamp)
    {
        cls %= kClasses;
        if (cls != shown_class || stamp != shown_stamp)
            held = 0;
        else
            held++;
        shown_class = cls;
        shown_stamp = stamp;
    }

    bool current() const { return held >= latency && since_touch >= latency - 1; }

    uint32_t value(std::mt19937_64 &rng) const
    {
        if (!current())
            return (uint32_t)rng();
        if (since_touch < 2)
            return (uint32_t)refill(before, before_last, shown_class, shown_stamp);
        return (uint32_t)refill(tokens, last, shown_class, shown_stamp);
    }

    void tick() { since_touch++; }

    void touch()
    {
        if (since_touch >= 2) {
            memcpy(before, tokens, sizeof tokens);
            memcpy(before_last, last, sizeof last);
        }
        since_touch = 0;
    }
};

// SCHEDULER STAND-IN
// Pending and queued bits, class counts, pools and the request queue, by
// the rules, updated from the engine's events one cycle after each ledger
// stage. It also plays the scheduler's side of the event merge: one grant or
// sweep in flight at a time, a sweep only with the queue empty and the
// engine idle.
struct Scheduler {
    const Settings *settings = nullptr;
    std::vector<uint8_t> pending = std::vector<uint8_t>(65536, 0);
    std::vector<uint8_t> queued = std::vector<uint8_t>(65536, 0);
    std::vector<uint8_t> counted = std::vector<uint8_t>(65536, 0);
    std::deque<uint16_t> queue;
    int64_t count[kClasses] = {0, 0, 0, 0};
    int64_t pool[kClasses];
    uint32_t released[kClasses] = {0, 0, 0, 0};
    uint32_t unqueued = 0;
    uint32_t sweep_pointer = 0;
    bool in_flight = false;
    bool in_flight_sweep = false;
    uint16_t in_flight_sender = 0;
    long swept = 0;

    void init()
    {
        for (int c = 0; c < kClasses; c++)
            pool[c] = settings->pool_size[c];
    }

    void request(uint16_t sender, unsigned cls)
    {
        if (!pending[sender]) {
            pending[sender] = 1;
            count[cls]++;
            counted[sender] = (uint8_t)cls;
            if (!queued[sender])
                unqueued++;
        }
        if (!queued[sender] && queue.size() < kQueueDepth) {
            queue.push_back(sender);
            queued[sender] = 1;
            unqueued--;
        }
    }

    void withdraw(uint16_t sender)
    {
        if (!pending[sender])
            return;
        pending[sender] = 0;
        count[counted[sender]]--;
        if (!queued[sender])
            unqueued--;
    }

    void gain(unsigned cls, int64_t bytes)
    {
        pool[cls] = std::min<int64_t>(pool[cls] + bytes, settings->pool_size[cls]);
    }

    void sweep()
    {
        for (unsigned i = 0; i < 64; i++) {
            uint32_t sender = (sweep_pointer + i) % 65536;
            if (pending[sender] && !queued[sender]) {
                queue.push_back((uint16_t)sender);
                queued[sender] = 1;
                unqueued--;
                sweep_pointer = (sender + 1) % 65536;
                swept++;
                return;
            }
        }
        sweep_pointer = (sweep_pointer + 64) % 65536;
    }

    void sweep_step()
    {
        if (unqueued > 0 && queue.size() < kQueueDepth)
            sweep();
    }

    unsigned share(unsigned cls) const
    {
        unsigned shift = 0;
        while ((int64_t{1} << shift) < count[cls])
            shift++;
        uint64_t units = (uint64_t{settings->pool_size[cls]} / 64) >> shift;
        return (unsigned)std::min<uint64_t>(units, 1023);
    }

    unsigned pool_units(unsigned cls) const
    {
        if (pool[cls] < 0)
            return 0;
        return (unsigned)std::min<int64_t>(pool[cls] / 64, 1024);
    }

    bool grant_pending() const { return in_flight && !in_flight_sweep && pending[in_flight_sender]; }
};

static const char *kFate[] = {"FWD", "TRIM", "DROP", "?"};
static const char *kReason[] = {"CREDIT", "METER", "OVER", "DUP", "WINDOW", "?"};

static void age_constants(uint32_t period, uint64_t *magic, unsigned *shift)
{
    unsigned k = 0;
    while ((uint64_t{1} << k) < period)
        k++;
    *shift = 32 + k;
    unsigned __int128 scaled = (unsigned __int128)1 << (32 + k);
    *magic = (uint64_t)(scaled / period) + 1;
}

static void write_settings(std::ofstream &input, const Settings &s, const char *prefix)
{
    input << prefix << "CFG default_credit " << s.default_credit << "\n";
    input << prefix << "CFG hole_timeout " << s.hole_timeout << "\n";
    input << prefix << "CFG age_period " << s.age_period << "\n";
    for (int c = 0; c < kClasses; c++) {
        input << prefix << "CFG meter_rate." << c << " " << s.meter_rate[c] << "\n";
        input << prefix << "CFG meter_burst." << c << " " << s.meter_burst[c] << "\n";
        input << prefix << "CFG trim_enable." << c << " " << s.trim_enable[c] << "\n";
        input << prefix << "CFG pool_size." << c << " " << s.pool_size[c] << "\n";
    }
}

static void drive_settings(Vledger_engine *top, const Settings &s)
{
    uint64_t magic;
    unsigned shift;
    age_constants(s.age_period, &magic, &shift);
    top->cfg_default_credit = s.default_credit;
    top->cfg_hole_timeout = s.hole_timeout;
    top->cfg_age_magic = magic;
    top->cfg_age_shift = shift;
    unsigned trim = 0;
    for (int c = 0; c < kClasses; c++)
        trim |= (s.trim_enable[c] & 1) << c;
    top->cfg_trim_enable = trim;
}

// Random settings per seed, within the register widths
static void random_settings(Settings &s, std::mt19937_64 &rng)
{
    static const uint32_t timeouts[] = {150, 600, 2500, 7500};
    static const uint32_t periods[] = {1, 16, 100, 375, 2000};
    static const uint32_t rates[] = {0, 16, 64, 512};
    static const uint32_t bursts[] = {0, 1000, 8192, 65536};
    static const uint32_t pools[] = {640, 4096, 16384, 200000};
    s.default_credit = rng() % 2 ? 4096 : (uint32_t)(rng() % 12000);
    s.hole_timeout = timeouts[rng() % 4];
    s.age_period = periods[rng() % 5];
    for (int c = 0; c < kClasses; c++) {
        s.meter_rate[c] = rates[rng() % 4];
        s.meter_burst[c] = bursts[rng() % 4];
        s.trim_enable[c] = (uint32_t)(rng() % 2);
        s.pool_size[c] = pools[rng() % 4];
    }
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Config config;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            config.seed = strtoull(argv[++i], nullptr, 0);
        else if (arg == "--ops" && i + 1 < argc)
            config.operations = atoi(argv[++i]);
        else if (arg == "--out" && i + 1 < argc)
            config.out = argv[++i];
        else if (arg == "--replay" && i + 1 < argc)
            config.replay = argv[++i];
    }

    std::mt19937_64 rng(config.seed);
    std::map<uint16_t, unsigned> epoch;
    std::vector<Op> ops;
    // Stamps start anywhere below 2^32 to exercise the age tick
    if (config.replay.empty()) {
        config.stamp_base = rng() % (0xFFFFFFFFull - 0x1000000ull);
        random_settings(config.settings, rng);
        config.meter_latency = 1 + (int)(rng() % 3);
        ops = random_traffic(config, rng, epoch);
    } else {
        ops = read_replay(config);
    }
    Settings settings = config.settings;
    bool random_mode = config.replay.empty();

    Sram sram;
    for (auto &load : config.loads)
        sram.ledger[load.first] = load.second;

    Meter meter;
    meter.settings = &settings;
    meter.latency = config.meter_latency ? config.meter_latency : 2;
    meter.init();
    Scheduler sched;
    sched.settings = &settings;
    sched.init();

    std::ofstream input(config.out + "/input.trace");
    std::ofstream output(config.out + "/actual.trace");
    write_settings(input, settings, "");
    for (auto &load : config.loads) {
        char text[32];
        snprintf(text, sizeof text, "%016" PRIx64, load.second);
        input << "0 A LOAD " << load.first << " " << text << "\n";
    }

    Vledger_engine *top = new Vledger_engine;
    Vledger_engine___024root *root = top->rootp;

    std::map<int, uint64_t> stamp_of_tag;
    std::deque<uint64_t> slot_stamps;
    std::deque<Op> in_engine;     // operations taken, in ledger stage order
    int debug_sender = getenv("LEDGER_TB_DEBUG") ? atoi(getenv("LEDGER_TB_DEBUG")) : -1;
    std::map<std::string, long> cover;
    size_t next = 0;
    bool offering = false;
    Op offered;
    int open_tag = -1;
    uint64_t cycle = 0, start = 0, last_progress = 0;
    long fates = 0, arrivals_taken = 0, faults = 0;
    int last_fate_tag = -1;
    bool window_changed = false;  // the newest arrival moved its window
    uint32_t released[kClasses] = {0, 0, 0, 0};

    auto fault = [&](const std::string &text) {
        if (faults++ < 10)
            fprintf(stderr, "cycle %" PRIu64 ": %s\n", cycle, text.c_str());
    };

    top->clk = 0;
    top->rst = 1;
    drive_settings(top, settings);
    top->eval();

    for (;; cycle++) {
        bool started = cycle >= kInitCycles;
        uint64_t now = started ? cycle - kInitCycles : 0;
        if (cycle == 4)
            top->rst = 0;

        // INPUTS
        top->clk = 0;
        top->eval();
        top->init_done = started;
        top->backlog = 0;
        bool idle = top->engine_idle && !top->wb_valid;

        // Next operation to offer: a due traffic operation, or a scheduler
        // request while traffic waits, with idle-only work in between.
        if (!offering && started && next < ops.size() && now >= ops[next].earliest) {
            Op &op = ops[next];
            if (op.kind == INJECT || op.kind == SETTING) {
                if (idle) {
                    uint64_t stamp = config.stamp_base + now + 1;
                    if (op.kind == INJECT) {
                        input << stamp << " A INJ " << op.sender << " " << op.bits << "\n";
                        sram.errors[op.sender] = std::min(2, sram.errors[op.sender] + op.bits);
                    } else {
                        settings.set(op.name, op.remaining);
                        input << stamp << " A CFG " << op.name << " " << op.remaining << "\n";
                        cover["setting_written"]++;
                    }
                    next++;
                    last_progress = cycle;
                }
            } else if (op.kind == OPPORTUNITY) {
                if (!sched.in_flight) {
                    if (!sched.queue.empty()) {
                        offered = Op();
                        offered.kind = GRANT;
                        offered.sender = sched.queue.front();
                        offering = true;
                        next++;
                    } else if (sched.unqueued > 0) {
                        if (top->engine_idle) {
                            offered = Op();
                            offered.kind = SWEEP;
                            offering = true;
                            next++;
                        }
                    } else {
                        cover["opportunity_idle"]++;
                        next++;
                    }
                }
            } else {
                offered = op;
                offering = true;
                next++;
            }
        } else if (!offering && started && random_mode && !sched.in_flight &&
                   rng() % config.grant_share == 0) {
            if (!sched.queue.empty()) {
                offered = Op();
                offered.kind = GRANT;
                offered.sender = sched.queue.front();
                offering = true;
            } else if (sched.unqueued > 0 && top->engine_idle) {
                offered = Op();
                offered.kind = SWEEP;
                offering = true;
            }
        } else if (!offering && started && random_mode && idle && rng() % 16 == 0) {
            // Configuration write, error injection or a sweep that finds
            // nothing, while the engine is empty
            uint64_t stamp = config.stamp_base + now + 1;
            unsigned what = rng() % 5;
            if (what == 0 && sched.queue.empty() && !sched.in_flight) {
                offered = Op();
                offered.kind = SWEEP;
                offering = true;
                cover["sweep_empty"]++;
            } else if (what == 1) {
                static const char *names[] = {"default_credit", "hole_timeout", "age_period", "trim_enable",
                                              "meter_rate", "meter_burst", "pool_size"};
                std::string name = names[rng() % 7];
                uint32_t value = 0;
                if (name == "default_credit") value = (uint32_t)(rng() % 12000);
                else if (name == "hole_timeout") value = 100 + (uint32_t)(rng() % 8000);
                else if (name == "age_period") value = 1 + (uint32_t)(rng() % 3000);
                else if (name == "trim_enable") value = (uint32_t)(rng() % 2);
                else if (name == "meter_rate") value = (uint32_t)(rng() % 600);
                else if (name == "meter_burst") value = (uint32_t)(rng() % 70000);
                else value = 64 + (uint32_t)(rng() % 100000);
                if (name == "trim_enable" || name == "meter_rate" || name == "meter_burst" || name == "pool_size")
                    name += "." + std::to_string(rng() % kClasses);
                settings.set(name, value);
                input << stamp << " A CFG " << name << " " << value << "\n";
                cover["setting_written"]++;
            } else if (what >= 2) {
                // Errors on a pending sender that is not cached, so that a grant reads them
                std::vector<uint16_t> candidates;
                for (uint16_t s : sched.queue) {
                    uint32_t word = (uint32_t)root->ledger_engine__DOT__dir_ram__DOT__memory[s & 1023];
                    bool cached = false;
                    for (int w = 0; w < 4; w++)
                        if ((word >> (7 * w + 6) & 1) && ((word >> (7 * w)) & 63) == (unsigned)(s >> 10))
                            cached = true;
                    if (!cached)
                        candidates.push_back(s);
                }
                if (!candidates.empty()) {
                    uint16_t s = candidates[rng() % candidates.size()];
                    int bits = 1 + (int)(rng() % 2);
                    input << stamp << " A INJ " << s << " " << bits << "\n";
                    sram.errors[s] = std::min(2, sram.errors[s] + bits);
                    cover["injected_pending"]++;
                }
            }
        }

        if (offering && offered.stamp == 0) {
            Op &op = offered;
            op.stamp = config.stamp_base + now + 1;
            if (op.kind == ARRIVAL && op.epoch_pick >= 0) {
                unsigned e = epoch[op.sender];
                op.epoch = op.epoch_pick == 0 ? e : op.epoch_pick == 1 ? (e + 15) % 16 : op.epoch;
            }
            if (open_tag >= 0 && op.kind == ARRIVAL) {
                input << op.stamp << " A END " << open_tag << " GOOD\n";
                open_tag = -1;
            }
        }
        drive_settings(top, settings);
        top->op_valid = offering;
        if (offering) {
            const Op &op = offered;
            top->op_kind = op.kind;
            top->op_sender = op.sender;
            top->op_class = op.cls;
            top->op_epoch = op.epoch;
            top->op_seq = op.seq;
            top->op_length = op.length;
            top->op_remaining = op.remaining;
            top->op_stamp = (uint32_t)op.stamp;
            top->op_tag = op.tag & 63;
        }

        // Scheduler registers and meter
        top->grant_pending = sched.grant_pending();
        uint64_t share = 0, pool = 0;
        for (int c = kClasses - 1; c >= 0; c--) {
            share = share << 11 | sched.share(c);
            pool = pool << 11 | sched.pool_units(c);
        }
        top->class_share = share;
        top->class_pool = pool;
        if (top->meter_commit) {
            unsigned c = top->meter_commit_class % kClasses;
            meter.touch();
            meter.tokens[c] = top->meter_commit_tokens;
            meter.last[c] = top->meter_commit_stamp;
            cover["meter_commit"]++;
        }
        if (top->meter_restore) {
            unsigned c = top->meter_restore_class % kClasses;
            meter.touch();
            meter.tokens[c] += uint64_t{top->meter_restore_bytes} * 256;
            cover["meter_restore"]++;
        }
        meter.show(top->meter_class, top->meter_stamp);
        top->meter_current = meter.current();
        top->meter_tokens = meter.value(rng);

        // Fetch latency is bounded by 8, so the stand-in refuses a fetch
        // that it could not return in time.
        top->fetch_ready = started && !blocked(config.fetch_block, now) && sram.last_due < now + 8 &&
                           (random_mode ? rng() % 100 < 85 : 1);
        top->wb_ready = started && !blocked(config.wb_block, now) && (random_mode ? rng() % 100 < 50 : 1);
        bool returning = !sram.queue.empty() && sram.queue.front().due <= now;
        top->rd_valid = returning;
        if (returning) {
            Fetch &f = sram.queue.front();
            if (!f.early)
                sram.read(f);
            top->rd_tag = f.tag;
            top->rd_data = f.data;
            top->rd_error = f.error;
        }
        top->eval();

        // HANDSHAKES BEFORE THE EDGE
        bool op_fire = top->op_valid && top->op_ready;
        bool fetch_fire = top->fetch_valid && top->fetch_ready;
        bool wb_fire = top->wb_valid && top->wb_ready;

        if (root->ledger_engine__DOT__src_proceed) {
            unsigned s = root->ledger_engine__DOT__src_ptr;
            bool lookup = (root->ledger_engine__DOT__slot_lookup >> s) & 1;
            bool cancel = (root->ledger_engine__DOT__slot_cancel >> s) & 1;
            bool grant = (root->ledger_engine__DOT__slot_grant >> s) & 1;
            bool fwd = (root->ledger_engine__DOT__slot_fwd >> s) & 1;
            bool hit = (root->ledger_engine__DOT__slot_hit >> s) & 1;
            bool victim = (root->ledger_engine__DOT__slot_victim >> s) & 1;
            bool vfwd = (root->ledger_engine__DOT__slot_vfwd >> s) & 1;
            if (debug_sender >= 0 && root->ledger_engine__DOT__slot_sender[s] == (unsigned)debug_sender)
                fprintf(stderr, "cycle %" PRIu64 " src slot %u fwd %d hit %d queue %d ledger %016" PRIx64
                        " window %016" PRIx64 " gap %d expired %d highest %d run %d\n",
                        now, s, (int)fwd, (int)hit, (int)root->ledger_engine__DOT__wbq_found,
                        (uint64_t)root->ledger_engine__DOT__src_ledger, (uint64_t)root->ledger_engine__DOT__src_window,
                        (int)root->ledger_engine__DOT__src_gap, (int)root->ledger_engine__DOT__src_expired,
                        (int)root->ledger_engine__DOT__src_highest, (int)root->ledger_engine__DOT__src_run);
            if (lookup && !cancel) {
                cover[fwd ? "sender_forward" : hit ? "cache_hit" :
                      root->ledger_engine__DOT__wbq_found ? "queue_copy" : "fetched"]++;
                if (!fwd && !hit && !root->ledger_engine__DOT__wbq_found && root->ledger_engine__DOT__rd_for_src)
                    cover["fetch_bypass"]++;
                if (fwd) {
                    unsigned from = root->ledger_engine__DOT__slot_fwd_slot[s];
                    bool from_grant = (root->ledger_engine__DOT__slot_grant >> from) & 1;
                    if (grant)
                        cover["grant_takes_forward"]++;
                    else if (from_grant)
                        cover["arrival_after_grant_forward"]++;
                }
            }
            if (victim)
                cover[vfwd ? "victim_forward" : "victim_from_cache"]++;
            if (root->ledger_engine__DOT__src_stamp != root->ledger_engine__DOT__slot_stamp[s] ||
                root->ledger_engine__DOT__src_horizon != root->ledger_engine__DOT__slot_horizon[s] ||
                root->ledger_engine__DOT__src_low != root->ledger_engine__DOT__slot_low[s] ||
                root->ledger_engine__DOT__src_wraps != ((root->ledger_engine__DOT__slot_wraps >> s) & 1) ||
                root->ledger_engine__DOT__src_near != ((root->ledger_engine__DOT__slot_near >> s) & 1))
                fault("src copy of the stamp, horizon or hole age behind its slot");
        }
        for (const Flip &f : config.flips) {
            if (!started || f.cycle != now)
                continue;
            if (f.way < 0) {
                root->ledger_engine__DOT__dir_ram__DOT__memory[f.set] ^= 1ull << f.bit;
            } else {
                auto &word = f.way == 0 ? root->ledger_engine__DOT__way__BRA__0__KET____DOT__way_ram__DOT__memory[f.set]
                           : f.way == 1 ? root->ledger_engine__DOT__way__BRA__1__KET____DOT__way_ram__DOT__memory[f.set]
                           : f.way == 2 ? root->ledger_engine__DOT__way__BRA__2__KET____DOT__way_ram__DOT__memory[f.set]
                                        : root->ledger_engine__DOT__way__BRA__3__KET____DOT__way_ram__DOT__memory[f.set];
                word[f.bit / 32] ^= 1u << (f.bit % 32);
            }
            top->eval();
        }
        if (debug_sender >= 0 && (top->count_ecc_cor || top->count_ecc_unc))
            fprintf(stderr, "cycle %" PRIu64 " ecc counts %d %d\n", now, top->count_ecc_cor, top->count_ecc_unc);
        cover["ecc_corrected"] += top->count_ecc_cor;
        cover["ecc_uncorrectable"] += top->count_ecc_unc;
        if (root->ledger_engine__DOT__p4_valid) {
            if (slot_stamps.empty()) {
                fault("operation in the directory stage that was never taken");
            } else {
                unsigned want = (unsigned)(slot_stamps.front() / settings.age_period % 8);
                unsigned got = root->ledger_engine__DOT__p4_age_tick;
                if (got != want)
                    fault("age tick " + std::to_string(got) + " for stamp " + std::to_string(slot_stamps.front()) +
                          ", want " + std::to_string(want));
                slot_stamps.pop_front();
                cover["age_tick_checked"]++;
            }
        }
        if (root->ledger_engine__DOT__p3_hold)
            cover["pin_wait"]++;
        if (debug_sender <= -100 && root->ledger_engine__DOT__p3_leave &&
            (root->ledger_engine__DOT__p3_sender & 1023) == (unsigned)(-debug_sender - 100))
            fprintf(stderr, "dir sender %u arrival %d word %08x\n", (unsigned)root->ledger_engine__DOT__p3_sender,
                    (int)root->ledger_engine__DOT__p3_arrival, (unsigned)root->ledger_engine__DOT__new_word);
        if (debug_sender >= 0 && root->ledger_engine__DOT__p3_valid &&
            root->ledger_engine__DOT__p3_sender == (unsigned)debug_sender) {
            unsigned set = debug_sender & 1023;
            fprintf(stderr, "cycle %" PRIu64 " p3 hold %d scan %d named %x pinned %x unknown %x found %d way %d again %d\n", now,
                    (int)root->ledger_engine__DOT__p3_hold, (int)root->ledger_engine__DOT__p3_scan,
                    (int)root->ledger_engine__DOT__p3_named, (int)root->ledger_engine__DOT__way_pinned,
                    (int)root->ledger_engine__DOT__way_unknown, (int)root->ledger_engine__DOT__scan_found,
                    (int)root->ledger_engine__DOT__sel_way, (int)root->ledger_engine__DOT__p3_again);
            fprintf(stderr, "  wayfwd %x slots %d %d %d %d dir %08x\n", (int)root->ledger_engine__DOT__p3_wayfwd,
                    (int)root->ledger_engine__DOT__p3_wayfwd_slot[0], (int)root->ledger_engine__DOT__p3_wayfwd_slot[1],
                    (int)root->ledger_engine__DOT__p3_wayfwd_slot[2], (int)root->ledger_engine__DOT__p3_wayfwd_slot[3],
                    (unsigned)root->ledger_engine__DOT__p3_word);
            auto show = [&](int w, VlWide<3> &word) {
                fprintf(stderr, "  way %d window %08x%08x hole %u\n", w, word[1], word[0], word[2]);
            };
            show(0, root->ledger_engine__DOT__way__BRA__0__KET____DOT__window_ram__DOT__memory[set]);
            show(1, root->ledger_engine__DOT__way__BRA__1__KET____DOT__window_ram__DOT__memory[set]);
            show(2, root->ledger_engine__DOT__way__BRA__2__KET____DOT__window_ram__DOT__memory[set]);
            show(3, root->ledger_engine__DOT__way__BRA__3__KET____DOT__window_ram__DOT__memory[set]);
        }
        if (root->ledger_engine__DOT__p3_leave && root->ledger_engine__DOT__p3_scan &&
            root->ledger_engine__DOT__sel_install && !((root->ledger_engine__DOT__p3_named >> root->ledger_engine__DOT__sel_way) & 1))
            cover["pinned_skip"]++;
        if (root->ledger_engine__DOT__upd_valid && root->ledger_engine__DOT__upd_expired)
            cover["hole_expiry"]++;
        if (root->ledger_engine__DOT__push_victim && root->ledger_engine__DOT__victim_expired)
            cover["victim_hole_expiry"]++;
        if (root->ledger_engine__DOT__upd_valid && root->ledger_engine__DOT__upd_arrival)
            window_changed = root->ledger_engine__DOT__rules_window != root->ledger_engine__DOT__upd_window;
        if (root->ledger_engine__DOT__upd_valid && root->ledger_engine__DOT__upd_cancel && window_changed)
            cover["cancel_restores_window"]++;
        if (root->ledger_engine__DOT__src_candidate && ((root->ledger_engine__DOT__slot_arrival >> root->ledger_engine__DOT__src_ptr) & 1) &&
            root->ledger_engine__DOT__src_found && !root->ledger_engine__DOT__meter_ok)
            cover["meter_wait"]++;
        if (root->ledger_engine__DOT__written_now && op_fire)
            cover["written_at_accept"]++;
        for (int i = 0; i < 4; i++) {
            // A written ledger that replaces a fetch already taken
            int fstate = root->ledger_engine__DOT__slot_fstate[i];
            if (((root->ledger_engine__DOT__written >> i) & 1) && (fstate == 2 || fstate == 3))
                cover["written_copy"]++;
        }
        if (root->ledger_engine__DOT__src_candidate && root->ledger_engine__DOT__src_found &&
            root->ledger_engine__DOT__src_push && !root->ledger_engine__DOT__src_room)
            cover["queue_full_wait"]++;
        if (root->ledger_engine__DOT__push_victim)
            cover["dirty_eviction"]++;
        if (top->rd_valid) {
            // The engine finds the returning fetch of src from the slot's own entry
            unsigned entry = top->rd_tag & 7, src = root->ledger_engine__DOT__src_ptr;
            bool owner = ((root->ledger_engine__DOT__fetch_live >> entry) & 1) &&
                         root->ledger_engine__DOT__fetch_entry_slot[entry] == src;
            if (owner != (bool)root->ledger_engine__DOT__rd_for_src)
                fault("returning fetch of slot " + std::to_string(src) + " not recognized");
        }
        {
            unsigned queued = (root->ledger_engine__DOT__wbq_tail - root->ledger_engine__DOT__wbq_head) & 7;
            if (queued > 4)
                fault("write-back queue holds " + std::to_string(queued) + " entries");
            if (queued == 4)
                cover["queue_full"]++;
            if (root->ledger_engine__DOT__push_victim && root->ledger_engine__DOT__push_straight)
                fault("victim and straight push in one cycle");
        }
        if (top->op_valid && !top->op_ready)
            cover["accept_wait"]++;

        if (debug_sender >= 0 && fetch_fire)
            fprintf(stderr, "cycle %" PRIu64 " fetch taken sender %u tag %u\n", now, top->fetch_sender, top->fetch_tag);
        if (debug_sender >= 0 && wb_fire)
            fprintf(stderr, "cycle %" PRIu64 " write taken sender %u\n", now, top->wb_sender);
        if (debug_sender >= 0 && returning)
            fprintf(stderr, "cycle %" PRIu64 " fetch returns tag %u\n", now, top->rd_tag);
        if (debug_sender >= 0 && op_fire)
            fprintf(stderr, "cycle %" PRIu64 " accept sender %u kind %d\n", now, top->op_sender, top->op_kind);
        if (fetch_fire) {
            Fetch f;
            f.tag = top->fetch_tag;
            f.sender = top->fetch_sender;
            int latency = config.latency ? config.latency : 1 + (int)(rng() % 8);
            f.due = std::max(now + latency, sram.last_due + 1);
            sram.last_due = f.due;
            f.early = config.read_mode == 1 || (config.read_mode == 0 && rng() % 2);
            if (f.early)
                sram.read(f);
            sram.queue.push_back(f);
        }
        if (returning)
            sram.queue.pop_front();
        if (wb_fire) {
            sram.ledger[top->wb_sender] = top->wb_data;
            sram.errors[top->wb_sender] = 0;
        }
        if (op_fire) {
            static uint64_t last_fire = 0;
            if (last_fire + 1 == cycle)
                cover["accept_back_to_back"]++;
            last_fire = cycle;
            Op &op = offered;
            switch (op.kind) {
            case ARRIVAL:
                input << op.stamp << " A ARR " << op.tag << " " << op.sender << " " << op.cls << " "
                      << op.epoch << " " << op.seq << " " << op.length << " " << op.remaining << "\n";
                stamp_of_tag[op.tag] = op.stamp;
                open_tag = op.tag;
                arrivals_taken++;
                break;
            case CANCEL:
            case END:
                input << op.stamp << " A END " << op.tag << (op.kind == CANCEL ? " BAD\n" : " GOOD\n");
                open_tag = -1;
                break;
            case GRANT:
            case SWEEP:
                input << op.stamp << " A GOPP\n";
                sched.in_flight = true;
                sched.in_flight_sweep = op.kind == SWEEP;
                sched.in_flight_sender = op.sender;
                break;
            case RELEASE:
                input << op.stamp << " A REL " << op.cls << " " << op.remaining << "\n";
                break;
            }
            if (op.kind != END)
                in_engine.push_back(op);
            if (op.kind == ARRIVAL || op.kind == CANCEL || op.kind == GRANT)
                slot_stamps.push_back(op.stamp);
            for (auto &inj : op.inject) {
                input << op.stamp << " A INJ " << inj.first << " " << inj.second << "\n";
                sram.errors[inj.first] = std::min(2, sram.errors[inj.first] + inj.second);
            }
            offering = false;
            last_progress = cycle;
        }

        // OUTPUTS OF THE LAST EDGE
        const Op *done = nullptr;
        Op done_copy;
        if (top->event_valid) {
            if (in_engine.empty()) {
                fault("event for an operation that was never taken");
            } else {
                done_copy = in_engine.front();
                in_engine.pop_front();
                done = &done_copy;
                if (top->event_kind != done->kind)
                    fault("event kind " + std::to_string(top->event_kind) + " for an operation of kind " +
                          std::to_string(done->kind));
                if ((done->kind == ARRIVAL || done->kind == CANCEL || done->kind == GRANT) &&
                    top->event_sender != done->sender)
                    fault("event sender " + std::to_string(top->event_sender) + ", want " +
                          std::to_string(done->sender));
            }
            last_progress = cycle;
        }

        if (top->fate_valid) {
            int tag = top->fate_tag;
            if (debug_sender >= 0)
                fprintf(stderr, "cycle %" PRIu64 " fate tag %d\n", now, tag);
            int expected_tag = (last_fate_tag + 1) & 63;
            if (tag != expected_tag)
                fault("fate tag " + std::to_string(tag) + " out of order");
            last_fate_tag = tag;
            // Tags in the trace count every packet; the port carries six bits.
            int full = (int)fates;
            if ((full & 63) != tag)
                fault("fate for a packet that was never accepted");
            if (!done || done->kind != ARRIVAL || done->tag != full)
                fault("fate without its arrival's event");
            else if (top->fate_class != done->cls % kClasses || top->fate_length != done->length)
                fault("fate class or length differs from the arrival");
            uint64_t stamp = stamp_of_tag[full];
            if (top->ecc_valid)
                output << stamp << " A ECC " << top->ecc_sender << " " << (top->ecc_uncorrectable ? "UNC" : "COR") << "\n";
            output << stamp << " A FATE " << full << " " << kFate[top->fate_code & 3] << " "
                   << (top->fate_reason < 5 ? kReason[top->fate_reason] : "?") << " " << (int)top->count_proto << "\n";
            cover[std::string("fate_") + kFate[top->fate_code & 3] + "_" +
                  (top->fate_reason < 5 ? kReason[top->fate_reason] : "?")]++;
            if (top->count_all_holes) {
                cover["all_holes"]++;
                if (debug_sender == -2)
                    fprintf(stderr, "all-holes tag %d\n", full);
            }
            fates++;
            last_progress = cycle;
        } else if (top->count_proto || top->count_all_holes) {
            fault("protocol or all-holes count without a fate");
        }

        if (done && done->kind == GRANT) {
            static const char *outcomes[] = {"grant_pass", "grant_new", "grant_resend", "grant_wait"};
            cover[outcomes[top->event_outcome & 3]]++;
            cover[top->event_uncached ? "grant_uncached" : "grant_cached"]++;
            if (top->event_uncached && top->event_outcome != 0)
                cover["uncached_read"]++;
            bool issued = top->event_outcome == 1 || top->event_outcome == 2;
            if (top->grant_valid != issued)
                fault("grant_valid does not follow the grant's outcome");
            if (top->ecc_valid) {
                output << done->stamp << " A ECC " << top->ecc_sender << " " << (top->ecc_uncorrectable ? "UNC" : "COR")
                       << "\n";
                cover["grant_ecc"]++;
            }
            if (top->grant_valid) {
                uint32_t word = top->grant_word;
                unsigned sender = word & 0xFFFF, units = (word >> 16) & 0x7FF, e = (word >> 27) & 15;
                if (!(word >> 31) || sender != done->sender || top->grant_stamp != (uint32_t)done->stamp ||
                    (bool)top->grant_fresh != (top->event_outcome == 1) || units != top->event_units)
                    fault("grant word, stamp or flag differs from the grant operation");
                output << done->stamp << " A GRANT " << sender << " " << e << " " << units << " "
                       << (top->grant_fresh ? "NEW" : "RESEND") << "\n";
                if (top->grant_fresh)
                    epoch[(uint16_t)sender] = e;
            }
        } else if (top->grant_valid) {
            fault("grant without a grant operation");
        } else if (top->ecc_valid && !top->fate_valid) {
            fault("ECC event without a fate or grant");
        }
        if (top->count_dropped)
            fault("operation dropped");
        if (top->count_cancel != (done && done->kind == CANCEL))
            fault("cancel count does not follow the cancels");
        if (top->count_cancel)
            cover["cancel"]++;

        // Scheduler stand-in takes the event, so that its registers are
        // current from the next cycle.
        if (done) {
            unsigned cls = top->event_class % kClasses;
            switch (done->kind) {
            case ARRIVAL:
                if (top->event_judged) {
                    if (sched.pending[done->sender] && sched.counted[done->sender] != cls) {
                        sched.count[sched.counted[done->sender]]--;
                        sched.count[cls]++;
                        sched.counted[done->sender] = (uint8_t)cls;
                    }
                    if (top->event_request)
                        sched.request(done->sender, cls);
                    else if (top->event_withdraw)
                        sched.withdraw(done->sender);
                    sched.pool[cls] -= top->event_unsolicited;
                } else if (top->event_request || top->event_withdraw || top->event_unsolicited) {
                    fault("demand from an arrival dropped in the window step");
                }
                break;
            case CANCEL:
                if (top->event_unsolicited)
                    sched.gain(cls, top->event_unsolicited);
                break;
            case GRANT: {
                if (sched.queue.empty() || sched.queue.front() != done->sender)
                    fault("grant for a sender that is not the queue head");
                if ((top->event_outcome == 0) != !sched.pending[done->sender])
                    fault("grant outcome disagrees with the pending bit");
                uint16_t head = sched.queue.empty() ? 0 : sched.queue.front();
                if (!sched.queue.empty())
                    sched.queue.pop_front();
                if (top->event_outcome == 0) {
                    sched.queued[head] = 0;
                } else {
                    sched.queue.push_back(head);
                    if (top->event_outcome == 1) {
                        sched.pool[cls] -= int64_t{64} * top->event_units;
                        sched.gain(cls, top->event_discarded);
                    }
                }
                sched.sweep_step();
                sched.in_flight = false;
                break;
            }
            case SWEEP:
                sched.sweep_step();
                sched.in_flight = false;
                cover["sweep"]++;
                break;
            case RELEASE: {
                if (top->event_count != done->remaining || cls != done->cls % kClasses)
                    fault("release event differs from its operation");
                uint32_t freed = done->remaining - released[cls];
                released[cls] = done->remaining;
                sched.gain(cls, freed);
                cover["release"]++;
                break;
            }
            }
        }

        meter.tick();
        top->clk = 1;
        top->eval();

        if (next >= ops.size() && !offering && fates == arrivals_taken && sram.queue.empty() &&
            !top->wb_valid && in_engine.empty()) {
            if (start == 0)
                start = cycle;
            if (cycle > start + 50)
                break;
        }
        if (started && cycle > last_progress + kHangCycles) {
            fault("no progress for " + std::to_string(kHangCycles) + " cycles");
            break;
        }
    }
    if (open_tag >= 0)
        input << (config.stamp_base + cycle - kInitCycles + 1) << " A END " << open_tag << " GOOD\n";
    input.close();
    output.close();
    cover["swept"] = sched.swept;
    printf("counter all_holes %ld\n", cover["all_holes"]);
    printf("counter cancels %ld\n", cover["cancel"]);
    printf("counter grants_waiting %ld\n", cover["grant_wait"]);
    printf("counter uncached_grants %ld\n", cover["uncached_read"]);

    printf("cycles %" PRIu64 ", operations %zu, fates %ld\n", cycle - kInitCycles, ops.size(), fates);
    for (auto &item : cover)
        printf("  %-28s %ld\n", item.first.c_str(), item.second);
    for (auto &want : config.expects) {
        if (cover[want.first] < want.second)
            fault("expected " + want.first + " at least " + std::to_string(want.second) +
                  ", saw " + std::to_string(cover[want.first]));
    }
    top->final();
    delete top;
    if (faults) {
        printf("FAILED: %ld testbench faults\n", faults);
        return 1;
    }
    return 0;
}
