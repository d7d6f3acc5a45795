#include "bench_top.h"
#include "verilated.h"

#include "ledger.h"
#include "model.h"
#include "trace.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

using namespace policer;

namespace {

constexpr int kRtlClasses = 4;
constexpr int kPort = 0;
constexpr uint64_t kThrottleCycles = 20;
constexpr uint64_t kClearCycles = 1024;      // early_ready low after reset
constexpr uint64_t kIdleLimit = 32;          // cycles a ready scheduler may leave a non-empty queue alone
constexpr int kMaxFailures = 20;

enum Kind { kArrival = 0, kCancel = 1, kGrant = 2, kGoodEnd = 3, kRelease = 4, kSweep = 5 };

struct Options {
    std::string scenario = "mixed";
    uint64_t seed = 1;
    uint64_t cycles = 0;
    int64_t reset_gap = -1;

    // The contract updates the outputs in the cycle of the event, so they are
    // current one cycle later. A write or a reset gets one cycle more, because
    // an operation taken right after it reaches its ledger stage no earlier.
    uint64_t delay = 1;                      // cycles from an event to the outputs that follow it
    uint64_t settle = 0;                     // the same after a register write or a reset, delay + 1 if 0
    std::string trace;                       // input trace of the model, for replay
};

// Scheduler outputs that the model predicts after an event
struct View {
    unsigned share[kRtlClasses] = {};
    unsigned pool[kRtlClasses] = {};
    size_t queue = 0;
    unsigned unqueued = 0;
};

// One operation between its take by the merge and its event
struct Operation {
    uint64_t take = 0;
    uint64_t deliver = 0;
    bool visible = false;
    bool scheduler = false;
    bool expect_pending = false;
    bool uncached_grant = false;
    bool stray = false;                      // offered while early_ready is low, never applied to the model
    bool first = false;                      // the first event after a reset
    unsigned kind = 0;
    uint32_t sender = 0;
    bool judged = false;
    unsigned old_class = 0;
    unsigned traffic_class = 0;
    bool request = false;
    bool withdraw = false;
    uint32_t unsolicited = 0;
    unsigned outcome = 0;
    unsigned units = 0;
    uint32_t discarded = 0;
    bool uncached = false;
    uint32_t count = 0;
    View view;
};

struct SenderState {
    unsigned epoch = 0;
    uint32_t next_seq = 0;
    unsigned header_class = 0;
};

struct Tally {
    uint64_t events = 0, arrivals = 0, judged = 0, requests = 0, withdrawals = 0, metered = 0;
    uint64_t cancels = 0, releases = 0, fresh = 0, resends = 0, waits = 0, passes = 0;
    uint64_t sweeps = 0, swept = 0, uncached = 0, writes = 0, frozen_cycles = 0, room_low_cycles = 0;
    uint64_t checks = 0, resets = 0, max_queue = 0, max_unqueued = 0, stale_class = 0;
    uint64_t strays = 0, clear_strays = 0, straddles = 0, firsts = 0, cut_short = 0;
};

// SCENARIO SETTINGS
struct Scenario {
    uint64_t cycles = 60000;
    int64_t reset_gap = 2048;                // first event after a reset, the engine waits far longer for the SRAM
    int resets = 0;
    bool first_event = false;                // an arrival in the first cycle that takes one after each reset
    bool strays = false;                     // events offered in reset and in the clear
    double op_rate = 0.5;                    // chance per cycle that the parser offers an operation
    double arrival_share = 0.8;              // of parser operations that are not an END
    double request_share = 0.6;
    double cancel_share = 0.12;
    double freeze_rate = 0.0004;
    uint64_t freeze_max = 1500;
    double room_low_rate = 0.002;
    uint64_t room_low_max = 120;
    double write_rate = 0.0003;
    double inject_rate = 0.0005;
    unsigned latency_max = 6;
    unsigned max_in_flight = 4;
    uint32_t pool_min = 1024, pool_max = 24000;
    std::vector<uint32_t> senders;
    uint64_t overflow_fill = 0;              // distinct senders asking while frozen at the start
};

class Bench {
public:
    explicit Bench(const Options &options);
    int run();

private:
    // DUT access
    void drive_event(const Operation *operation);
    void drive_early(const Operation *operation);
    void drive_pool_size();
    void evaluate_low();
    unsigned field(uint64_t bus, int index) const { return static_cast<unsigned>((bus >> (11 * index)) & 0x7FF); }

    // Model access
    void restart_model();
    void apply(Event event);
    View snapshot() const;
    Operation from_report(uint64_t take);
    void schedule(Operation &operation, uint64_t take);

    // Stimulus
    bool take_parser_operation();
    void arrival(bool first = false);
    void end_packet();
    void release();
    void write_register();
    void inject();
    void offer_stray();
    void take_scheduler(bool sweep, uint32_t sender);

    // Checks
    void check_outputs();
    void fail(const char *format, ...);
    void fatal(const char *format, ...);

    Options options_;
    Scenario scenario_;
    std::mt19937_64 random_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<TOP_CLASS> top_;

    Config config_;
    std::unique_ptr<Model> model_;
    std::vector<Output> outputs_;

    uint64_t cycle_ = 0;
    bool in_reset_ = true;
    uint64_t reset_end_ = 10;
    uint64_t reset_start_ = 0;
    uint64_t ready_from_ = 0;                // first cycle with early_ready high
    uint64_t first_early_ = 0;               // early cycle of the first event after a reset
    uint64_t first_check_at_ = UINT64_MAX;
    bool first_due_ = false;                 // the first event after the last reset is not checked yet
    View first_before_;
    uint64_t events_from_ = 0;
    uint64_t settled_from_ = 0;
    std::deque<Operation> pipe_;
    uint64_t last_deliver_ = 0;
    View view_;
    bool scheduler_busy_ = false;
    uint64_t scheduler_deliver_ = 0;
    bool mismatch_shown_ = false;
    bool write_due_ = false;
    uint64_t throttle_until_ = 0;
    uint64_t idle_cycles_ = 0;
    bool frozen_ = false;
    uint64_t frozen_until_ = 0;
    bool room_ = true;
    uint64_t room_low_until_ = 0;
    std::vector<uint64_t> reset_at_;

    bool open_ = false;
    uint32_t open_sender_ = 0;
    uint32_t open_tag_ = 0;
    uint32_t open_seq_ = 0;
    unsigned open_class_ = 0;
    uint64_t open_since_ = 0;
    uint32_t next_tag_ = 0;
    std::unordered_map<uint32_t, SenderState> senders_;
    size_t fill_index_ = 0;
    uint32_t freed_[kRtlClasses] = {};

    Tally tally_;
    int failures_ = 0;
    bool stopped_ = false;
    std::ofstream trace_;
};

uint64_t pick(std::mt19937_64 &random, uint64_t low, uint64_t high)
{
    return low + random() % (high - low + 1);
}

bool chance(std::mt19937_64 &random, double p)
{
    return std::uniform_real_distribution<double>(0.0, 1.0)(random) < p;
}

Scenario make_scenario(const Options &options, std::mt19937_64 &random)
{
    Scenario s;
    const std::string &name = options.scenario;

    // Mostly a few busy sets, so that grants find some ledgers only in SRAM
    auto crowded = [&](int sets, int per_set, int others) {
        for (int k = 0; k < sets; k++) {
            const uint32_t set = static_cast<uint32_t>(pick(random, 0, kSets - 1));
            for (int j = 0; j < per_set; j++)
                s.senders.push_back(set + kSets * static_cast<uint32_t>(pick(random, 0, 63)));
        }
        for (int k = 0; k < others; k++)
            s.senders.push_back(static_cast<uint32_t>(pick(random, 0, kSenders - 1)));
    };

    if (name == "mixed") {
        crowded(3, 7, 30);
    } else if (name == "pools") {
        crowded(1, 6, 8);
        s.pool_min = 100;
        s.pool_max = 3000;
        s.write_rate = 0.002;
        s.request_share = 0.8;
    } else if (name == "throttle") {
        crowded(3, 12, 0);
        s.request_share = 0.85;
        s.freeze_rate = 0.0001;
    } else if (name == "overflow") {
        std::vector<uint8_t> used(kSenders, 0);
        while (s.senders.size() < 5200) {
            const uint32_t sender = static_cast<uint32_t>(pick(random, 0, kSenders - 1));
            if (!used[sender]++)
                s.senders.push_back(sender);
        }
        s.overflow_fill = s.senders.size();
        s.cycles = 160000;
        s.request_share = 0.35;
        s.cancel_share = 0.05;
        s.freeze_rate = 0.00005;
        s.pool_min = 20000;
        s.pool_max = 200000;
    } else if (name == "reset") {
        crowded(2, 6, 20);
        s.resets = 3;
        s.cycles = 40000;
    } else if (name == "reset_first") {
        crowded(2, 6, 20);
        s.resets = 3;
        s.first_event = true;
        s.cycles = 30000;
    } else if (name == "reset_clear") {
        crowded(2, 6, 20);
        s.resets = 3;
        s.first_event = true;
        s.strays = true;
        s.cycles = 30000;
    } else {
        std::fprintf(stderr, "unknown scenario '%s'\n", name.c_str());
        std::exit(2);
    }
    if (options.cycles)
        s.cycles = options.cycles;
    if (options.reset_gap >= 0)
        s.reset_gap = options.reset_gap;
    return s;
}

Bench::Bench(const Options &options)
    : options_(options), random_(options.seed * 0x9E3779B97F4A7C15ull + 17)
{
    scenario_ = make_scenario(options_, random_);
    context_.reset(new VerilatedContext);
    top_.reset(new TOP_CLASS(context_.get()));

    // Registers, small enough that waits, meter forwards and cap hits are common
    config_.classes = 4;
    config_.age_period = static_cast<uint32_t>(pick(random_, 3, 12));
    config_.hole_timeout = static_cast<uint32_t>(pick(random_, 100, 3000));
    config_.default_credit = static_cast<uint32_t>(pick(random_, 1, 8) * 256);
    for (int c = 0; c < kClasses; c++) {
        config_.meter_rate[c] = static_cast<uint32_t>(pick(random_, 0, 400));
        config_.meter_burst[c] = static_cast<uint32_t>(pick(random_, 0, 6000));
        config_.trim_enable[c] = static_cast<uint32_t>(pick(random_, 0, 1));
        config_.pool_size[c] = static_cast<uint32_t>(pick(random_, scenario_.pool_min, scenario_.pool_max));
    }
    if (options_.scenario != "overflow" && chance(random_, 0.5))
        config_.pool_size[pick(random_, 0, 3)] = kPoolSizeMax;

    for (int c = 0; c < kRtlClasses; c++)
        freed_[c] = static_cast<uint32_t>(0u - pick(random_, 0, 40000));

    reset_at_.clear();
    for (int k = 0; k < scenario_.resets; k++)
        reset_at_.push_back(pick(random_, scenario_.cycles / 8, scenario_.cycles - 8000));
    std::sort(reset_at_.begin(), reset_at_.end());

    if (scenario_.overflow_fill) {
        frozen_ = true;
        frozen_until_ = UINT64_MAX;
    }
    if (!options_.trace.empty()) {
        trace_.open(options_.trace);
        trace_ << "CFG default_credit " << config_.default_credit << "\nCFG hole_timeout " << config_.hole_timeout
               << "\nCFG age_period " << config_.age_period << '\n';
        for (int c = 0; c < kRtlClasses; c++)
            trace_ << "CFG meter_rate." << c << ' ' << config_.meter_rate[c] << "\nCFG meter_burst." << c << ' '
                   << config_.meter_burst[c] << "\nCFG trim_enable." << c << ' ' << config_.trim_enable[c]
                   << "\nCFG pool_size." << c << ' ' << config_.pool_size[c] << '\n';
    }
    restart_model();
    ready_from_ = reset_end_ + kClearCycles;
    settled_from_ = reset_end_ + options_.settle;
}

// MODEL
void Bench::restart_model()
{
    model_.reset(new Model(config_, [this](const Output &output) { outputs_.push_back(output); }));
    senders_.clear();
    open_ = false;
    next_tag_ = 0;
    view_ = snapshot();

    // Ledgers that start at grant level 10 with a class the base product lacks
    for (uint32_t sender : scenario_.senders) {
        if (!chance(random_, 0.1))
            continue;
        Event load;
        load.stamp = cycle_;
        load.kind = EventKind::Load;
        load.sender = sender;
        load.ledger = (uint64_t{10} << 60) | (uint64_t{8} << 0) | pick(random_, 4, 7);
        model_->apply(load);
        if (trace_.is_open())
            trace_ << format_event(load) << '\n';
    }
    if (frozen_) {
        Event freeze;
        freeze.kind = EventKind::Freeze;
        apply(freeze);
    }
}

void Bench::apply(Event event)
{
    event.stamp = cycle_;
    event.port = kPort;
    outputs_.clear();
    if (trace_.is_open())
        trace_ << format_event(event) << '\n';
    try {
        model_->apply(event);
    } catch (const std::exception &error) {
        fatal("model refused an event: %s", error.what());
        return;
    }
    const std::string why = model_->check_after(event);
    if (!why.empty())
        fatal("model check: %s", why.c_str());

    for (const Output &output : outputs_) {
        if (output.kind == OutputKind::Grant && output.fresh)
            senders_[output.sender].epoch = output.epoch;
        if (output.kind == OutputKind::Fate && open_ && output.fate == Fate::Forward) {
            SenderState &state = senders_[open_sender_];
            if (open_seq_ == state.next_seq)
                state.next_seq = (state.next_seq + 1) & 0xFFFF;
        }
    }

    tally_.max_queue = std::max<uint64_t>(tally_.max_queue, model_->queue_size(kPort));
    tally_.max_unqueued = std::max<uint64_t>(tally_.max_unqueued, model_->unqueued(kPort));
}

View Bench::snapshot() const
{
    View view;
    for (int c = 0; c < kRtlClasses; c++) {
        view.share[c] = model_->share(kPort, c);
        const int64_t pool = model_->pool(kPort, c);
        view.pool[c] = pool <= 0 ? 0 : static_cast<unsigned>(std::min<int64_t>(pool / 64, 1024));
    }
    view.queue = model_->queue_size(kPort);
    view.unqueued = model_->unqueued(kPort);
    return view;
}

// Fields that an event kind does not use carry random values, so that the
// scheduler is seen to ignore them.
Operation Bench::from_report(uint64_t take)
{
    Operation operation;
    operation.take = take;
    operation.sender = static_cast<uint32_t>(random_() & 0xFFFF);
    operation.judged = random_() & 1;
    operation.old_class = random_() & 3;
    operation.traffic_class = random_() & 3;
    operation.request = random_() & 1;
    operation.withdraw = random_() & 1;
    operation.unsolicited = random_() & 0xFFFF;
    operation.outcome = random_() & 3;
    operation.units = random_() & 0x7FF;
    operation.discarded = random_() & 0xFFFF;
    operation.uncached = random_() & 1;
    operation.count = static_cast<uint32_t>(random_());
    return operation;
}

void Bench::schedule(Operation &operation, uint64_t take)
{
    operation.view = snapshot();
    const uint64_t previous = pipe_.empty() ? last_deliver_ : pipe_.back().deliver;
    const uint64_t gap = options_.delay + 1;
    const uint64_t latency = pick(random_, gap, std::max<uint64_t>(gap, scenario_.latency_max));
    operation.deliver = std::max(take + latency, previous + pick(random_, gap, gap + 1));
    pipe_.push_back(operation);
}

// STIMULUS
bool Bench::take_parser_operation()
{
    if (in_reset_ || cycle_ < events_from_ || pipe_.size() >= scenario_.max_in_flight)
        return false;

    // Overflow: every sender asks once while the port is frozen
    if (scenario_.overflow_fill && fill_index_ < scenario_.overflow_fill) {
        if (open_) {
            end_packet();
        } else {
            arrival();
        }
        return true;
    }

    if (!chance(random_, scenario_.op_rate))
        return false;
    if (open_) {
        if (cycle_ < open_since_ + 2)
            return false;
        end_packet();
        return true;
    }
    if (chance(random_, scenario_.arrival_share))
        arrival();
    else
        release();
    return true;
}

void Bench::arrival(bool first)
{
    uint32_t sender;
    bool fill = false;
    if (scenario_.overflow_fill && fill_index_ < scenario_.overflow_fill) {
        sender = scenario_.senders[fill_index_++];
        fill = true;
    } else {
        sender = scenario_.senders[pick(random_, 0, scenario_.senders.size() - 1)];
    }
    SenderState &state = senders_[sender];
    if (chance(random_, 0.15))
        state.header_class = static_cast<unsigned>(pick(random_, 0, 7));

    Event event;
    event.kind = EventKind::Arrival;
    event.tag = next_tag_++;
    event.sender = sender;
    event.traffic_class = state.header_class;
    event.epoch = state.epoch;
    event.seq = state.next_seq;
    if (!fill && !first) {
        const unsigned roll = static_cast<unsigned>(pick(random_, 0, 99));
        if (roll < 6)
            event.epoch = (state.epoch + 15) & 15;
        else if (roll < 9)
            event.epoch = static_cast<unsigned>(pick(random_, 0, 15));
        else if (roll < 13)
            event.seq = (state.next_seq + 0xFFFF) & 0xFFFF;
        else if (roll < 16)
            event.seq = (state.next_seq + static_cast<uint32_t>(pick(random_, 1, 80))) & 0xFFFF;
    }
    event.length = static_cast<uint32_t>(pick(random_, 1, 32) * 64);
    const bool asks = fill || first || chance(random_, scenario_.request_share);
    event.remaining = asks ? static_cast<uint32_t>(pick(random_, 1, 100000)) : 0;

    open_ = true;
    open_sender_ = sender;
    open_tag_ = event.tag;
    open_seq_ = event.seq;
    open_since_ = cycle_;
    const bool was_pending = model_->pending(kPort, sender);
    const unsigned counted = model_->counted_class(kPort, sender);
    apply(event);

    const StageReport &report = model_->report();
    Operation operation = from_report(cycle_);
    operation.visible = true;
    operation.kind = kArrival;
    operation.sender = sender;
    operation.judged = report.judged;
    operation.old_class = report.old_class;
    operation.traffic_class = report.traffic_class;
    operation.unsolicited = report.unsolicited;
    if (report.judged) {
        operation.request = report.request;
        operation.withdraw = report.withdraw;
    } else {
        operation.request = event.remaining > 0;
        operation.withdraw = event.remaining == 0 && chance(random_, 0.5);
        operation.unsolicited = 0;
    }
    open_class_ = report.traffic_class;
    tally_.stale_class += was_pending && report.judged && counted != report.old_class;
    tally_.arrivals++;
    tally_.judged += report.judged;
    tally_.requests += report.request;
    tally_.withdrawals += report.withdraw;
    tally_.metered += report.unsolicited > 0;
    schedule(operation, cycle_);
}

void Bench::end_packet()
{
    Event event;
    event.kind = EventKind::End;
    event.tag = open_tag_;
    const bool cancel = !scenario_.overflow_fill || fill_index_ >= scenario_.overflow_fill
                            ? chance(random_, scenario_.cancel_share) : false;
    event.status = cancel ? (chance(random_, 0.5) ? EndStatus::Bad : EndStatus::Trunc) : EndStatus::Good;
    apply(event);
    open_ = false;

    const StageReport &report = model_->report();
    Operation operation = from_report(cycle_);
    if (report.cancel) {
        operation.visible = true;
        operation.kind = kCancel;
        operation.sender = report.sender;
        operation.traffic_class = open_class_;
        operation.unsolicited = report.unsolicited;
        tally_.cancels++;
    } else {
        operation.kind = kGoodEnd;
    }
    schedule(operation, cycle_);
}

void Bench::release()
{
    const unsigned traffic_class = static_cast<unsigned>(pick(random_, 0, kRtlClasses - 1));
    const unsigned roll = static_cast<unsigned>(pick(random_, 0, 9));
    if (roll == 0) {
        // repeated count
    } else if (roll == 1) {
        freed_[traffic_class] += static_cast<uint32_t>(pick(random_, 2000, 30000));   // lost messages
    } else {
        freed_[traffic_class] += static_cast<uint32_t>(pick(random_, 0, 3000));
    }
    Event event;
    event.kind = EventKind::Release;
    event.traffic_class = traffic_class;
    event.count = freed_[traffic_class];
    apply(event);

    Operation operation = from_report(cycle_);
    operation.visible = true;
    operation.kind = kRelease;
    operation.traffic_class = traffic_class;
    operation.count = event.count;
    tally_.releases++;
    schedule(operation, cycle_);
}

// The merge applies a write only while the engine holds no operation.
void Bench::write_register()
{
    Event event;
    event.kind = EventKind::Configure;
    const unsigned traffic_class = static_cast<unsigned>(pick(random_, 0, kRtlClasses - 1));
    event.index = traffic_class;
    switch (pick(random_, 0, 5)) {
    case 0:
    case 1:
        event.setting = Setting::PoolSize;
        event.value = chance(random_, 0.1) ? kPoolSizeMax
                                           : static_cast<uint32_t>(pick(random_, scenario_.pool_min, scenario_.pool_max));
        config_.pool_size[traffic_class] = event.value;
        break;
    case 2:
        event.setting = Setting::AgePeriod;
        event.value = static_cast<uint32_t>(pick(random_, 2, 20));
        config_.age_period = event.value;
        break;
    case 3:
        event.setting = Setting::DefaultCredit;
        event.value = static_cast<uint32_t>(pick(random_, 0, 16) * 128);
        config_.default_credit = event.value;
        break;
    case 4:
        event.setting = Setting::MeterRate;
        event.value = static_cast<uint32_t>(pick(random_, 0, 2000));
        config_.meter_rate[traffic_class] = event.value;
        break;
    default:
        event.setting = Setting::MeterBurst;
        event.value = static_cast<uint32_t>(pick(random_, 0, 9000));
        config_.meter_burst[traffic_class] = event.value;
        break;
    }
    apply(event);
    view_ = snapshot();
    settled_from_ = std::max(settled_from_, cycle_ + options_.settle);
    tally_.writes++;
}

void Bench::inject()
{
    Event event;
    event.kind = EventKind::Inject;
    event.sender = scenario_.senders[pick(random_, 0, scenario_.senders.size() - 1)];
    event.bits = static_cast<unsigned>(pick(random_, 1, 2));
    apply(event);
}

// An event offered while early_ready is low. Its fields would change the
// scheduler's state if it were taken, and the model never sees it.
void Bench::offer_stray()
{
    static const unsigned kinds[] = {kArrival, kArrival, kCancel, kGrant, kRelease, kSweep};
    Operation operation = from_report(cycle_);
    operation.visible = true;
    operation.stray = true;
    operation.kind = kinds[pick(random_, 0, 5)];
    operation.sender = scenario_.senders[pick(random_, 0, scenario_.senders.size() - 1)];
    operation.judged = true;
    operation.request = true;
    operation.withdraw = false;
    operation.unsolicited |= 1;
    operation.units |= 1;
    operation.deliver = cycle_ + 1;
    pipe_.push_back(operation);
    tally_.strays++;
    tally_.clear_strays += !in_reset_;
    tally_.straddles += !in_reset_ && operation.deliver == ready_from_;
}

void Bench::take_scheduler(bool sweep, uint32_t sender)
{
    const size_t queue = model_->queue_size(kPort);
    if (!sweep) {
        if (queue == 0) {
            fatal("grant requested for sender %u with the queue empty", sender);
            return;
        }
        if (model_->queue_head(kPort) != sender) {
            fatal("grant requested for sender %u, the head is %u", sender, model_->queue_head(kPort));
            return;
        }
    } else if (queue != 0 || model_->unqueued(kPort) == 0) {
        fatal("sweep requested with %zu queued and %u pending senders unqueued", queue, model_->unqueued(kPort));
        return;
    }
    const bool pending = !sweep && model_->pending(kPort, sender);

    Event event;
    event.kind = EventKind::Opportunity;
    apply(event);
    if (stopped_)
        return;
    const StageReport &report = model_->report();
    if (!report.opportunity) {
        fatal("the model's opportunity did nothing");
        return;
    }

    Operation operation = from_report(cycle_);
    operation.visible = true;
    operation.scheduler = true;
    operation.expect_pending = pending;
    if (report.grant) {
        operation.kind = kGrant;
        operation.sender = report.sender;
        operation.uncached = report.uncached;
        switch (report.outcome) {
        case Outcome::Pass: operation.outcome = 0; tally_.passes++; break;
        case Outcome::Fresh: operation.outcome = 1; tally_.fresh++; break;
        case Outcome::Resend: operation.outcome = 2; tally_.resends++; break;
        case Outcome::Wait: operation.outcome = 3; tally_.waits++; break;
        case Outcome::None: fatal("grant without an outcome"); return;
        }
        if (report.outcome != Outcome::Pass)
            operation.traffic_class = report.traffic_class;
        if (report.outcome == Outcome::Fresh) {
            operation.units = report.units;
            operation.discarded = report.discarded;
        }
        operation.uncached_grant = report.uncached;
        tally_.uncached += report.uncached;
    } else {
        operation.kind = kSweep;
    }
    tally_.sweeps += report.swept;
    tally_.swept += report.queued_by_sweep >= 0;
    schedule(operation, cycle_);
    scheduler_busy_ = true;
    scheduler_deliver_ = pipe_.back().deliver;
    if (operation.uncached_grant)
        throttle_until_ = scheduler_deliver_ + kThrottleCycles;
}

// DUT PINS
void Bench::drive_event(const Operation *operation)
{
    top_->event_valid = operation && operation->visible;
    if (!operation)
        return;
    top_->event_kind = operation->kind;
    top_->event_sender = operation->sender;
    top_->event_judged = operation->judged;
    top_->event_old_class = operation->old_class;
    top_->event_class = operation->traffic_class;
    top_->event_request = operation->request;
    top_->event_withdraw = operation->withdraw;
    top_->event_unsolicited = operation->unsolicited & 0xFFFF;
    top_->event_outcome = operation->outcome;
    top_->event_units = operation->units & 0x7FF;
    top_->event_discarded = operation->discarded & 0xFFFF;
    top_->event_uncached = operation->uncached;
    top_->event_count = operation->count;
}

// The engine shows the kind and sender of the coming event in the cycle before it.
void Bench::drive_early(const Operation *operation)
{
    top_->early_valid = operation && operation->visible;
    if (!operation)
        return;
    top_->early_kind = operation->kind;
    top_->early_sender = operation->sender;
}

void Bench::drive_pool_size()
{
    uint32_t words[3] = {0, 0, 0};
    for (int c = 0; c < kRtlClasses; c++) {
        const uint64_t value = config_.pool_size[c] & 0xFFFFFF;
        for (int bit = 0; bit < 24; bit++)
            if ((value >> bit) & 1) {
                const int at = 24 * c + bit;
                words[at / 32] |= 1u << (at % 32);
            }
    }
    for (int w = 0; w < 3; w++)
        top_->cfg_pool_size[w] = words[w];
}

void Bench::evaluate_low()
{
    top_->clk = 0;
    top_->eval();
}

// CHECKS
void Bench::fail(const char *format, ...)
{
    failures_++;
    if (failures_ <= kMaxFailures) {
        char text[512];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("cycle %" PRIu64 ": %s\n", cycle_, text);
        if (trace_.is_open())
            trace_ << "# cycle " << cycle_ << ": " << text << '\n';
    }
    if (failures_ >= kMaxFailures)
        stopped_ = true;
}

// The bench and the scheduler no longer agree on the queue, so stop.
void Bench::fatal(const char *format, ...)
{
    failures_++;
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("cycle %" PRIu64 ": %s\n", cycle_, text);
    if (trace_.is_open())
        trace_ << "# cycle " << cycle_ << ": " << text << '\n';
    stopped_ = true;
}

void Bench::check_outputs()
{
    const bool ready = !in_reset_ && cycle_ >= ready_from_;
    if (top_->early_ready != ready)
        fail("early_ready is %d, expected %d", top_->early_ready, ready);

    if (in_reset_) {
        if (top_->sched_valid)
            fail("sched_valid during reset");
        return;
    }

    // Nothing is taken in the clear, so the queue stays empty.
    if (!ready) {
        if (top_->sched_valid)
            fail("sched_valid while early_ready is low");
        if (top_->queue_depth || top_->unqueued_count || top_->grant_pending)
            fail("in the clear queue_depth is %u, unqueued_count %u, grant_pending %d", top_->queue_depth,
                 top_->unqueued_count, top_->grant_pending);
    }

    // The first event after a reset is taken and shows in the outputs.
    if (cycle_ == first_check_at_) {
        first_due_ = false;
        tally_.checks++;
        tally_.firsts++;
        if (view_.queue == first_before_.queue)
            fail("the first event after the reset does not change the model's queue, so it shows nothing");
        else if (top_->queue_depth != view_.queue || top_->unqueued_count != view_.unqueued)
            fail("first event after the reset not taken: queue_depth %u and unqueued_count %u, the model has %zu "
                 "and %u", top_->queue_depth, top_->unqueued_count, view_.queue, view_.unqueued);
    }

    // Shares and pools, once the last event has settled. A mismatch is shown
    // once per event rather than in every cycle until the next one.
    if (cycle_ >= settled_from_ && !mismatch_shown_) {
        tally_.checks++;
        for (int c = 0; c < kRtlClasses; c++) {
            const unsigned share = field(top_->class_share, c);
            const unsigned pool = field(top_->class_pool, c);
            if (share != view_.share[c]) {
                fail("class_share[%d] is %u, the model has %u (pool_size %u)", c, share, view_.share[c],
                     config_.pool_size[c]);
                mismatch_shown_ = true;
            }
            if (pool != view_.pool[c]) {
                fail("class_pool[%d] is %u, the model has %u", c, pool, view_.pool[c]);
                mismatch_shown_ = true;
            }
        }
        if (top_->queue_depth != view_.queue || top_->unqueued_count != view_.unqueued) {
            fail("queue_depth is %u and unqueued_count %u, the model has %zu and %u", top_->queue_depth,
                 top_->unqueued_count, view_.queue, view_.unqueued);
            mismatch_shown_ = true;
        }
    }

    // pending of the grant at its ledger stage
    if (!pipe_.empty() && pipe_.front().scheduler && pipe_.front().kind == kGrant &&
        pipe_.front().deliver == cycle_ + 1) {
        tally_.checks++;
        if (top_->grant_pending != pipe_.front().expect_pending)
            fail("grant_pending is %d for sender %u, the model has %d", top_->grant_pending,
                 pipe_.front().sender, pipe_.front().expect_pending);
    }

    // Request rules of the contract
    if (top_->sched_valid) {
        if (frozen_)
            fatal("request while the port is frozen");
        else if (!room_)
            fatal("request while grant_room is low");
        else if (cycle_ < throttle_until_)
            fatal("request %" PRIu64 " cycles after an uncached grant's event, the minimum is %" PRIu64,
                  cycle_ + kThrottleCycles - throttle_until_, kThrottleCycles);
        else if (scheduler_busy_ && cycle_ < scheduler_deliver_)
            fatal("request while a grant or sweep is in flight");
        else if (top_->sched_sweep && !top_->engine_idle)
            fatal("sweep requested while the engine holds an operation");
    }

    // A scheduler that may request and has a queue must do so
    const bool may = cycle_ >= settled_from_ && !frozen_ && room_ && cycle_ >= throttle_until_ &&
                     !scheduler_busy_ && view_.queue > 0;
    idle_cycles_ = may && !top_->sched_valid ? idle_cycles_ + 1 : 0;
    if (idle_cycles_ > kIdleLimit)
        fatal("no request for %" PRIu64 " cycles with %zu senders queued", kIdleLimit, view_.queue);
}

int Bench::run()
{
    top_->clk = 0;
    top_->reset = 1;
    top_->sched_ready = 0;
    top_->frozen = 0;
    top_->grant_room = 1;
    top_->engine_idle = 1;
    drive_event(nullptr);
    drive_early(nullptr);
    drive_pool_size();
    top_->eval();

    size_t next_reset = 0;
    for (cycle_ = 0; cycle_ < scenario_.cycles && !stopped_; cycle_++) {
        // Reset in mid-traffic drops the engine's operations and the model's state
        if (next_reset < reset_at_.size() && cycle_ == reset_at_[next_reset]) {
            next_reset++;
            // A reset before the last one's first event was checked restarts the clear.
            if (first_due_)
                tally_.cut_short++;
            first_due_ = false;
            first_check_at_ = UINT64_MAX;
            in_reset_ = true;
            reset_start_ = cycle_;
            reset_end_ = cycle_ + pick(random_, 3, 20);
            pipe_.clear();
            scheduler_busy_ = false;
            mismatch_shown_ = false;
            throttle_until_ = 0;
            tally_.resets++;
        }
        if (in_reset_ && cycle_ >= reset_end_) {
            in_reset_ = false;
            if (tally_.resets > 0)
                restart_model();
            settled_from_ = cycle_ + options_.settle;
            ready_from_ = cycle_ + kClearCycles;
            first_early_ = ready_from_ + (scenario_.strays ? 1 : 0);
            first_due_ = scenario_.first_event;
            const uint64_t gap = static_cast<uint64_t>(std::max<int64_t>(scenario_.reset_gap, 0));
            events_from_ = scenario_.first_event ? first_early_ : std::max(ready_from_, cycle_ + gap);
            write_due_ = false;
            last_deliver_ = 0;
        }
        top_->reset = in_reset_;

        // Port state
        if (frozen_ && cycle_ >= frozen_until_) {
            frozen_ = false;
            Event event;
            event.kind = EventKind::Unfreeze;
            apply(event);
        } else if (!frozen_ && !in_reset_ && chance(random_, scenario_.freeze_rate)) {
            frozen_ = true;
            frozen_until_ = cycle_ + pick(random_, 10, scenario_.freeze_max);
            Event event;
            event.kind = EventKind::Freeze;
            apply(event);
        }
        if (scenario_.overflow_fill && frozen_ && frozen_until_ == UINT64_MAX && fill_index_ >= scenario_.overflow_fill &&
            !open_ && pipe_.empty())
            frozen_until_ = cycle_ + 1;
        if (!room_ && cycle_ >= room_low_until_)
            room_ = true;
        else if (room_ && chance(random_, scenario_.room_low_rate)) {
            room_ = false;
            room_low_until_ = cycle_ + pick(random_, 1, scenario_.room_low_max);
        }
        tally_.frozen_cycles += frozen_;
        tally_.room_low_cycles += !room_;

        // Engine contents: operations taken in earlier cycles whose events are not out yet
        bool engine_busy = false;
        for (const Operation &operation : pipe_)
            engine_busy |= operation.take < cycle_ && operation.deliver >= cycle_;

        bool took = false;
        bool wrote = false;

        // Strays in reset and in the clear. One comes in the cycle where a
        // reset is asserted, one in its last cycle and one in the last cycle
        // of the clear, so that its event falls in the first cycle with
        // early_ready high.
        const bool slot_free = pipe_.empty() || pipe_.back().deliver < cycle_;
        if (scenario_.strays && !stopped_ && (in_reset_ || cycle_ < ready_from_)) {
            const uint64_t last = in_reset_ ? reset_end_ - 1 : ready_from_ - 1;
            const bool forced = cycle_ == last || (in_reset_ && cycle_ == reset_start_ && tally_.resets > 0);
            if (forced && !slot_free)
                fatal("bench: no slot for the event offered in cycle %" PRIu64, cycle_);
            else if (forced || (slot_free && cycle_ + 1 != last && chance(random_, 0.2)))
                offer_stray();
        }

        // An arrival whose early cycle is the first one that takes an event
        // after the reset. Its operation counts as taken before, so the
        // merge's slot of this cycle stays free.
        if (scenario_.first_event && !in_reset_ && cycle_ == first_early_ && !stopped_) {
            if (!slot_free) {
                fatal("bench: no slot for the first event after the reset");
            } else {
                first_before_ = snapshot();
                arrival(true);
                pipe_.back().deliver = cycle_ + 1;
                pipe_.back().first = true;
                engine_busy = true;
            }
        }

        // A register write waits until the engine has drained, and the merge
        // takes nothing else meanwhile.
        if (!in_reset_ && !write_due_ && cycle_ >= events_from_ && chance(random_, scenario_.write_rate))
            write_due_ = true;
        if (write_due_ && pipe_.empty() && !engine_busy) {
            write_register();
            write_due_ = false;
            wrote = true;
        }
        if (!wrote && !write_due_ && !stopped_)
            took = take_parser_operation();
        if (!in_reset_ && !stopped_ && cycle_ >= events_from_ && chance(random_, scenario_.inject_rate))
            inject();

        const Operation *presented = !pipe_.empty() && pipe_.front().deliver == cycle_ ? &pipe_.front() : nullptr;
        drive_event(presented);
        const Operation *coming = nullptr;
        for (const Operation &operation : pipe_)
            if (operation.deliver == cycle_ + 1)
                coming = &operation;
        if (coming && !coming->stray && (in_reset_ || cycle_ < ready_from_))
            fatal("bench: event offered while early_ready is low");
        drive_early(coming);
        drive_pool_size();
        top_->frozen = frozen_;
        top_->grant_room = room_;
        top_->engine_idle = !engine_busy;
        top_->sched_ready = !in_reset_ && !took && !wrote && !write_due_ && chance(random_, 0.8);
        evaluate_low();
        if (stopped_)
            break;

        check_outputs();
        if (!stopped_ && !in_reset_ && top_->sched_valid && top_->sched_ready)
            take_scheduler(top_->sched_sweep, top_->sched_sender);

        top_->clk = 1;
        top_->eval();

        // Event out of the engine
        if (presented) {
            const Operation operation = pipe_.front();
            pipe_.pop_front();
            last_deliver_ = cycle_;
            if (!operation.stray)
                view_ = operation.view;
            if (operation.first)
                first_check_at_ = cycle_ + options_.delay;
            if (operation.visible && !operation.stray) {
                tally_.events++;
                settled_from_ = std::max(settled_from_, cycle_ + options_.delay);
                mismatch_shown_ = false;
            }
            if (operation.scheduler)
                scheduler_busy_ = false;
        }
    }

    const std::string why = model_->check_all();
    if (!why.empty())
        fail("model check at the end: %s", why.c_str());

    // Every reset, the one at the start too, must have had its boundary
    // cases, unless the next reset came first.
    const uint64_t clears = tally_.resets + 1 - tally_.cut_short;
    if (!stopped_ && scenario_.first_event && (tally_.firsts != clears || tally_.firsts < 2))
        fail("first event checked after %" PRIu64 " of %" PRIu64 " resets that ran to the end of the clear", tally_.firsts,
             clears);
    if (!stopped_ && scenario_.strays && (tally_.straddles < clears || tally_.clear_strays <= clears))
        fail("%" PRIu64 " events offered in %" PRIu64 " clears, %" PRIu64 " of them in the last cycle", tally_.clear_strays,
             clears, tally_.straddles);

    std::printf("scenario %s seed %" PRIu64 ": %" PRIu64 " cycles, %" PRIu64 " events, %" PRIu64
                " output checks, %" PRIu64 " resets\n",
                options_.scenario.c_str(), options_.seed, cycle_, tally_.events, tally_.checks, tally_.resets);
    std::printf("  arrivals %" PRIu64 " (judged %" PRIu64 ", requests %" PRIu64 ", withdrawals %" PRIu64
                ", metered %" PRIu64 "), cancels %" PRIu64 ", releases %" PRIu64 ", register writes %" PRIu64 "\n",
                tally_.arrivals, tally_.judged, tally_.requests, tally_.withdrawals, tally_.metered, tally_.cancels,
                tally_.releases, tally_.writes);
    std::printf("  grants NEW %" PRIu64 " RESEND %" PRIu64 " WAIT %" PRIu64 " PASS %" PRIu64 ", uncached %" PRIu64
                ", sweeps %" PRIu64 " (queued %" PRIu64 "), queue max %" PRIu64 ", unqueued max %" PRIu64 "\n",
                tally_.fresh, tally_.resends, tally_.waits, tally_.passes, tally_.uncached, tally_.sweeps,
                tally_.swept, tally_.max_queue, tally_.max_unqueued);
    std::printf("  frozen %" PRIu64 " cycles, grant_room low %" PRIu64 " cycles, arrivals of a pending sender "
                "counted in a class other than its ledger's %" PRIu64 "\n",
                tally_.frozen_cycles, tally_.room_low_cycles, tally_.stale_class);
    if (scenario_.first_event || scenario_.strays)
        std::printf("  first events checked %" PRIu64 ", resets ahead of one %" PRIu64 ", ignored events offered %" PRIu64
                    " (in the clear %" PRIu64 ", in its last cycle %" PRIu64 ")\n",
                    tally_.firsts, tally_.cut_short, tally_.strays, tally_.clear_strays, tally_.straddles);
    std::printf("%s: %d failures\n", failures_ ? "FAIL" : "PASS", failures_);
    top_->final();
    return failures_ ? 1 : 0;
}

}

int main(int argc, char **argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        const std::string flag = argv[i];
        if (i + 1 >= argc) {
            std::fprintf(stderr, "usage: tb_scheduler [--scenario NAME] [--seed N] [--cycles N] [--reset-gap N] "
                                 "[--delay N] [--settle N] [--trace FILE]\n");
            return 2;
        }
        const std::string value = argv[++i];
        if (flag == "--scenario")
            options.scenario = value;
        else if (flag == "--seed")
            options.seed = std::strtoull(value.c_str(), nullptr, 10);
        else if (flag == "--cycles")
            options.cycles = std::strtoull(value.c_str(), nullptr, 10);
        else if (flag == "--reset-gap")
            options.reset_gap = std::strtoll(value.c_str(), nullptr, 10);
        else if (flag == "--settle")
            options.settle = std::strtoull(value.c_str(), nullptr, 10);
        else if (flag == "--trace")
            options.trace = value;
        else if (flag == "--delay")
            options.delay = std::max<uint64_t>(1, std::strtoull(value.c_str(), nullptr, 10));
        else {
            std::fprintf(stderr, "unknown option %s\n", flag.c_str());
            return 2;
        }
    }
    if (options.settle == 0)
        options.settle = options.delay + 1;
    Bench bench(options);
    return bench.run();
}
