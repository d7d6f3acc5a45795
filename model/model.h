#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

namespace policer {

constexpr int kPorts = 2;
constexpr int kClasses = 8;                 // table size, the largest class count
constexpr int kSenders = 65536;
constexpr int kSets = 1024;
constexpr int kWays = 4;
constexpr int kWindow = 64;
constexpr unsigned kQueueDepth = 4096;
constexpr unsigned kSweepLength = 64;
constexpr unsigned kMaxUnits = 1023;
constexpr unsigned kUnitBytes = 64;
constexpr unsigned kMaxGrantLevel = 10;
constexpr unsigned kAgeTicks = 8;
constexpr unsigned kEligibleTicks = 3;
constexpr uint64_t kMeterFullCycles = uint64_t{1} << 18;

// Register widths of the configuration port
constexpr uint32_t kAgePeriodMax = 0xFFFF;
constexpr uint32_t kHoleTimeoutMax = 0xFFFFFF;
constexpr uint32_t kMeterRateMax = 0xFFFF;
constexpr uint32_t kMeterBurstMax = 0xFFFFFF;
constexpr uint32_t kPoolSizeMax = 0xFFFFFF;

struct Config {
    uint32_t default_credit = 4096;
    uint32_t hole_timeout = 7500;
    uint32_t age_period = 375;              // core cycles per age tick
    uint32_t meter_rate[kClasses];          // 1/256 byte per core cycle
    uint32_t meter_burst[kClasses];         // bytes
    uint32_t trim_enable[kClasses];
    uint32_t pool_size[kClasses];           // bytes
    unsigned classes = 4;                   // 4 or 8, never changed in traffic
    bool window = true;
    bool meter = true;
    bool scheduler = true;

    Config();
};

// Registers that a stamped CFG line may write
enum class Setting { DefaultCredit, HoleTimeout, AgePeriod, MeterRate, MeterBurst, TrimEnable, PoolSize };

const char *setting_name(Setting setting);
void apply_setting(Config &config, Setting setting, unsigned index, uint32_t value);

enum class EventKind { Load, Freeze, Unfreeze, Configure, End, Arrival, Release, Inject, Opportunity };
enum class EndStatus { Good, Bad, Trunc };

struct Event {
    uint64_t stamp = 0;
    int port = 0;
    EventKind kind = EventKind::Opportunity;
    uint32_t tag = 0;
    uint32_t sender = 0;
    unsigned traffic_class = 0;
    unsigned epoch = 0;
    uint32_t seq = 0;
    uint32_t length = 0;
    uint32_t remaining = 0;
    EndStatus status = EndStatus::Good;
    uint32_t count = 0;
    unsigned bits = 0;
    uint64_t ledger = 0;
    Setting setting = Setting::DefaultCredit;
    unsigned index = 0;                     // class of an indexed register
    uint32_t value = 0;
    long line = 0;
};

enum class OutputKind { Fate, Grant, Ecc };
enum class Fate { Forward, Trim, Drop };
enum class Reason { Credit, Meter, Over, Dup, Window };

struct Output {
    uint64_t stamp = 0;
    int port = 0;
    OutputKind kind = OutputKind::Fate;
    uint32_t tag = 0;
    Fate fate = Fate::Forward;
    Reason reason = Reason::Credit;
    bool protocol_error = false;
    uint32_t sender = 0;
    unsigned epoch = 0;
    unsigned units = 0;
    bool fresh = false;                     // NEW rather than RESEND
    bool corrected = false;                 // COR rather than UNC
};

struct TraceError : std::runtime_error {
    long line;
    TraceError(long line_number, const std::string &message)
        : std::runtime_error(message), line(line_number) {}
};

struct PortCounters {
    uint64_t arrivals = 0;
    uint64_t cancels = 0;
    uint64_t protocol_errors = 0;
    uint64_t ecc_corrected = 0;
    uint64_t ecc_uncorrectable = 0;
    uint64_t all_holes = 0;                 // arrivals that found every way pinned
    uint64_t unwindowed = 0;                // of those, forwarded with next_seq set to q + 1
    uint64_t installs = 0;
    uint64_t write_backs = 0;
    uint64_t hole_expiries = 0;
    uint64_t grants_new = 0;
    uint64_t grants_resend = 0;
    uint64_t uncached_grants = 0;
    uint64_t grants_waiting = 0;            // eligible head left waiting for the pool
    uint64_t sweeps = 0;
    uint64_t fates[3] = {0, 0, 0};
};

// What the ledger stage reports to the scheduler for one event, so that a
// testbench of the scheduler can take its outcomes from the model.
enum class Outcome { None, Pass, Fresh, Resend, Wait };

struct StageReport {
    EventKind kind = EventKind::Load;
    bool cancel = false;                    // an END that undid its arrival
    bool opportunity = false;               // a GOPP that served a head or swept
    bool grant = false;                     // the queue had a head to serve
    uint32_t sender = 0;
    bool judged = false;                    // arrival passed the window step
    unsigned old_class = 0;                 // ledger class before the arrival
    unsigned traffic_class = 0;
    bool request = false;
    bool withdraw = false;
    uint32_t unsolicited = 0;
    Outcome outcome = Outcome::None;
    unsigned units = 0;
    uint32_t discarded = 0;
    bool uncached = false;
    uint32_t count = 0;
    bool swept = false;                     // the sweep step ran
    int queued_by_sweep = -1;
};

class Model {
public:
    using Sink = std::function<void(const Output &)>;

    Model(const Config &config, Sink sink);

    // Events must come in the order of the trace format, one port's
    // same-stamp events already sorted.
    void apply(const Event &event);

    // Internal consistency, empty when every invariant holds.
    std::string check_all() const;
    std::string check_after(const Event &event) const;

    const PortCounters &counters(int port) const { return ports_[port].counters; }

    // Scheduler state, read by the scheduler testbench
    const StageReport &report() const { return report_; }
    bool pending(int port, uint32_t sender) const { return ports_[port].pending[sender] != 0; }
    bool queued(int port, uint32_t sender) const { return ports_[port].queued[sender] != 0; }
    size_t queue_size(int port) const { return ports_[port].queue.size(); }
    uint32_t queue_head(int port) const { return ports_[port].queue.front(); }
    uint32_t unqueued(int port) const { return ports_[port].unqueued; }
    uint32_t sweep_pointer(int port) const { return ports_[port].sweep; }
    int64_t pool(int port, unsigned traffic_class) const { return ports_[port].pool[traffic_class]; }
    int64_t pending_count(int port, unsigned traffic_class) const
    {
        return ports_[port].pending_count[traffic_class];
    }
    unsigned counted_class(int port, uint32_t sender) const { return ports_[port].counted_class[sender]; }
    unsigned share(int port, unsigned traffic_class) const;
    const Config &config(int port) const { return ports_[port].config; }

private:
    struct Way {
        bool valid = false;
        bool dirty = false;
        uint32_t sender = 0;
        uint64_t ledger = 0;
        uint64_t window = 0;
        uint64_t hole_stamp = 0;
    };

    struct Set {
        Way way[kWays];
        unsigned plru = 0;
    };

    struct Meter {
        uint64_t tokens = 0;                // 1/256 byte
        uint64_t last = 0;
        uint64_t cap = 0;                   // burst x 256 at the last refill
    };

    struct Undo {
        bool valid = false;
        uint32_t sender = 0;
        int way = -1;                       // -1 for the all-holes path
        uint64_t ledger = 0;
        uint64_t window = 0;
        uint64_t hole_stamp = 0;
        unsigned traffic_class = 0;
        uint64_t unsolicited = 0;
    };

    struct Port {
        Config config;                      // registers in effect for the next event
        std::vector<Set> sets;
        std::vector<uint64_t> sram;
        std::vector<uint8_t> sram_errors;
        Meter meter[kClasses];
        int64_t pool[kClasses];
        uint32_t released[kClasses];

        std::vector<uint8_t> pending;
        std::vector<uint8_t> queued;
        std::vector<uint8_t> counted_class; // class whose count holds a pending sender
        std::deque<uint32_t> queue;
        int64_t pending_count[kClasses];
        uint32_t unqueued = 0;              // pending and not queued
        uint32_t sweep = 0;

        bool frozen = false;
        bool open = false;
        bool traffic = false;
        uint32_t open_tag = 0;
        uint32_t open_sender = 0;
        uint32_t next_tag = 0;
        Undo undo;
        PortCounters counters;
    };

    void load(Port &port, const Event &event);
    void arrival(Port &port, const Event &event);
    void end(Port &port, const Event &event);
    void release(Port &port, const Event &event);
    void inject(Port &port, const Event &event);
    void opportunity(Port &port, const Event &event);
    void serve(Port &port, const Event &event);

    uint64_t read_sram(Port &port, int port_index, uint32_t sender, uint64_t stamp);
    void write_sram(Port &port, uint32_t sender, uint64_t ledger);
    void expire(Port &port, Way &way, uint64_t stamp);
    int choose_victim(const Set &set) const;
    void refill(Port &port, unsigned traffic_class, uint64_t stamp);
    void request(Port &port, uint32_t sender, unsigned traffic_class);
    void withdraw(Port &port, uint32_t sender);
    void gain(Port &port, unsigned traffic_class, int64_t bytes);
    unsigned age_tick(const Port &port, uint64_t stamp) const;
    void sweep(Port &port);
    void emit(const Output &output) { sink_(output); }

    std::string check_set(const Port &port, unsigned index) const;
    std::string check_scheduler(const Port &port, bool full) const;

    Config config_;                         // classes and feature switches
    Sink sink_;
    std::vector<Port> ports_;
    StageReport report_;
};

const char *fate_name(Fate fate);
const char *reason_name(Reason reason);
std::string format_output(const Output &output);
std::string format_counters(int port, const PortCounters &counters);

}
