#include "model.h"
#include "ledger.h"

#include <algorithm>
#include <sstream>

namespace policer {

Config::Config()
{
    for (int c = 0; c < kClasses; c++) {
        meter_rate[c] = 64;
        meter_burst[c] = 8192;
        trim_enable[c] = 1;
        pool_size[c] = 16384;
    }
}

const char *setting_name(Setting setting)
{
    switch (setting) {
    case Setting::DefaultCredit: return "default_credit";
    case Setting::HoleTimeout: return "hole_timeout";
    case Setting::AgePeriod: return "age_period";
    case Setting::MeterRate: return "meter_rate";
    case Setting::MeterBurst: return "meter_burst";
    case Setting::TrimEnable: return "trim_enable";
    case Setting::PoolSize: return "pool_size";
    }
    return "?";
}

void apply_setting(Config &config, Setting setting, unsigned index, uint32_t value)
{
    switch (setting) {
    case Setting::DefaultCredit: config.default_credit = value; break;
    case Setting::HoleTimeout: config.hole_timeout = value; break;
    case Setting::AgePeriod: config.age_period = value; break;
    case Setting::MeterRate: config.meter_rate[index] = value; break;
    case Setting::MeterBurst: config.meter_burst[index] = value; break;
    case Setting::TrimEnable: config.trim_enable[index] = value; break;
    case Setting::PoolSize: config.pool_size[index] = value; break;
    }
}

// PSEUDO-LRU
// Bit 0 names the pair holding the victim (1 for ways 2 and 3), bit 1 the
// victim within ways 0 and 1, bit 2 the victim within ways 2 and 3.
static int plru_victim(unsigned plru)
{
    if (plru & 1)
        return (plru & 4) ? 3 : 2;
    return (plru & 2) ? 1 : 0;
}

static unsigned plru_touch(unsigned plru, int way)
{
    if (way < 2)
        return (plru & 4u) | 1u | (way == 0 ? 2u : 0u);
    return (plru & 2u) | (way == 2 ? 4u : 0u);
}

static std::string decimal(uint64_t value)
{
    return std::to_string(value);
}

Model::Model(const Config &config, Sink sink)
    : config_(config), sink_(std::move(sink)), ports_(kPorts)
{
    for (Port &port : ports_) {
        port.config = config;
        port.sets.resize(kSets);
        port.sram.assign(kSenders, kDefaultLedger);
        port.sram_errors.assign(kSenders, 0);
        port.pending.assign(kSenders, 0);
        port.queued.assign(kSenders, 0);
        port.counted_class.assign(kSenders, 0);
        for (int c = 0; c < kClasses; c++) {
            port.meter[c].cap = uint64_t{config_.meter_burst[c]} * 256;
            port.meter[c].tokens = port.meter[c].cap;
            port.meter[c].last = 0;
            port.pool[c] = config_.pool_size[c];
            port.released[c] = 0;
            port.pending_count[c] = 0;
        }
    }
}

void Model::apply(const Event &event)
{
    Port &port = ports_[event.port];
    report_ = StageReport();
    report_.kind = event.kind;
    switch (event.kind) {
    case EventKind::Load:
        load(port, event);
        break;
    case EventKind::Freeze:
        port.frozen = true;
        port.traffic = true;
        break;
    case EventKind::Unfreeze:
        port.frozen = false;
        port.traffic = true;
        break;
    case EventKind::Configure:
        port.traffic = true;
        apply_setting(port.config, event.setting, event.index, event.value);
        break;
    case EventKind::End:
        end(port, event);
        break;
    case EventKind::Arrival:
        arrival(port, event);
        break;
    case EventKind::Release:
        release(port, event);
        break;
    case EventKind::Inject:
        inject(port, event);
        break;
    case EventKind::Opportunity:
        opportunity(port, event);
        break;
    }
}

// SRAM COPY
uint64_t Model::read_sram(Port &port, int port_index, uint32_t sender, uint64_t stamp)
{
    const unsigned errors = port.sram_errors[sender];
    if (errors == 0)
        return port.sram[sender];

    Output output;
    output.stamp = stamp;
    output.port = port_index;
    output.kind = OutputKind::Ecc;
    output.sender = sender;
    output.corrected = errors == 1;
    emit(output);

    if (errors == 1) {
        port.counters.ecc_corrected++;
        return port.sram[sender];
    }
    port.counters.ecc_uncorrectable++;
    return kDefaultLedger;
}

void Model::write_sram(Port &port, uint32_t sender, uint64_t ledger)
{
    port.sram[sender] = ledger;
    port.sram_errors[sender] = 0;
}

void Model::load(Port &port, const Event &event)
{
    if (port.traffic)
        throw TraceError(event.line, "LOAD after the port's traffic has started");
    write_sram(port, event.sender, event.ledger);
}

void Model::inject(Port &port, const Event &event)
{
    port.traffic = true;
    const unsigned total = port.sram_errors[event.sender] + event.bits;
    port.sram_errors[event.sender] = static_cast<uint8_t>(std::min(2u, total));
}

// HOLE EXPIRY
void Model::expire(Port &port, Way &way, uint64_t stamp)
{
    if (way.window == 0 || stamp - way.hole_stamp < port.config.hole_timeout)
        return;

    const int highest = 63 - __builtin_clzll(way.window);
    const uint32_t next_seq = (get(way.ledger, kNextSeq) + highest + 1) & 0xFFFF;
    put(way.ledger, kNextSeq, next_seq);
    way.window = 0;
    way.dirty = true;
    port.counters.hole_expiries++;
}

int Model::choose_victim(const Set &set) const
{
    for (int w = 0; w < kWays; w++)
        if (!set.way[w].valid)
            return w;

    const int named = plru_victim(set.plru);
    for (int k = 0; k < kWays; k++) {
        const int w = (named + k) % kWays;
        if (set.way[w].window == 0)
            return w;
    }
    return -1;
}

// METERS
// The cap and rate are the ones in effect now, so a burst lowered since the
// last refill takes a full bucket down to the new burst here.
void Model::refill(Port &port, unsigned traffic_class, uint64_t stamp)
{
    Meter &meter = port.meter[traffic_class];
    const uint64_t cap = uint64_t{port.config.meter_burst[traffic_class]} * 256;
    const uint64_t rate = port.config.meter_rate[traffic_class];
    const uint64_t elapsed = stamp - meter.last;
    meter.last = stamp;
    meter.cap = cap;

    if (elapsed >= kMeterFullCycles || meter.tokens >= cap)
        meter.tokens = cap;
    else
        meter.tokens = std::min(cap, meter.tokens + rate * elapsed);
}

// ARRIVAL
void Model::arrival(Port &port, const Event &event)
{
    if (port.open)
        throw TraceError(event.line, "ARR while packet " + decimal(port.open_tag) + " is still open");
    if (event.tag != port.next_tag)
        throw TraceError(event.line, "ARR tag " + decimal(event.tag) + " out of sequence, expected " +
                                         decimal(port.next_tag));
    port.next_tag++;
    port.open = true;
    port.open_tag = event.tag;
    port.open_sender = event.sender;
    port.traffic = true;
    port.counters.arrivals++;

    const uint64_t stamp = event.stamp;
    const unsigned traffic_class = event.traffic_class % config_.classes;
    report_.sender = event.sender;
    report_.traffic_class = traffic_class;

    // Lookup, install or all-holes path
    Set &set = port.sets[event.sender % kSets];
    int index = -1;
    for (int w = 0; w < kWays; w++)
        if (set.way[w].valid && set.way[w].sender == event.sender)
            index = w;

    if (index >= 0) {
        set.plru = plru_touch(set.plru, index);
    } else {
        for (Way &other : set.way)
            if (other.valid)
                expire(port, other, stamp);

        index = choose_victim(set);
        if (index < 0) {
            port.counters.all_holes++;
        } else {
            Way &victim = set.way[index];
            if (victim.valid && victim.dirty) {
                write_sram(port, victim.sender, victim.ledger);
                port.counters.write_backs++;
            }
            const bool faulty = port.sram_errors[event.sender] != 0;
            const uint64_t fetched = read_sram(port, event.port, event.sender, stamp);
            victim = Way();
            victim.valid = true;
            victim.dirty = faulty;
            victim.sender = event.sender;
            victim.ledger = fetched;
            set.plru = plru_touch(set.plru, index);
            port.counters.installs++;
        }
    }

    Way *way = index >= 0 ? &set.way[index] : nullptr;
    uint64_t ledger = way ? way->ledger : read_sram(port, event.port, event.sender, stamp);

    report_.old_class = get(ledger, kClass) % config_.classes;

    Undo &undo = port.undo;
    undo = Undo();
    undo.valid = true;
    undo.sender = event.sender;
    undo.way = index;
    undo.ledger = ledger;
    if (way) {
        undo.window = way->window;
        undo.hole_stamp = way->hole_stamp;
    }

    // Expiry
    if (way) {
        expire(port, *way, stamp);
        ledger = way->ledger;
    }
    uint64_t window = way ? way->window : 0;
    uint64_t hole_stamp = way ? way->hole_stamp : 0;

    // Resynchronization
    if (get(ledger, kUnsync)) {
        put(ledger, kEpoch, event.epoch);
        put(ledger, kNextSeq, event.seq);
        put(ledger, kCreditCur, port.config.default_credit);
        put(ledger, kCreditPrev, port.config.default_credit);
        put(ledger, kSeen, 0);
        put(ledger, kUnsync, 0);
    }

    Output fate;
    fate.stamp = stamp;
    fate.port = event.port;
    fate.kind = OutputKind::Fate;
    fate.tag = event.tag;

    auto commit = [&]() {
        if (way) {
            if (ledger != way->ledger)
                way->dirty = true;
            way->ledger = ledger;
            way->window = window;
            way->hole_stamp = hole_stamp;
        } else {
            write_sram(port, event.sender, ledger);
        }
        port.counters.fates[static_cast<int>(fate.fate)]++;
        emit(fate);
    };

    // Window
    bool in_window = false;
    uint32_t offset = 0;
    if (config_.window) {
        offset = (event.seq - get(ledger, kNextSeq)) & 0xFFFF;
        bool dropped = false;
        if (offset >= 1 && offset < kWindow && ((window >> offset) & 1)) {
            dropped = true;
            fate.reason = Reason::Dup;
        } else if (offset >= kWindow && offset < 32768) {
            dropped = true;
            fate.reason = Reason::Window;
        }
        if (dropped) {
            fate.fate = Fate::Drop;
            commit();
            return;
        }
        in_window = offset < kWindow;
    }
    report_.judged = true;

    // Epoch
    const unsigned epoch = get(ledger, kEpoch);
    const Field *credit_field = nullptr;
    if (event.epoch == epoch) {
        credit_field = &kCreditCur;
        if (!get(ledger, kSeen)) {
            put(ledger, kSeen, 1);
            put(ledger, kSeenTick, age_tick(port, stamp));
        }
    } else if (event.epoch == ((epoch + 15) & 15)) {
        credit_field = &kCreditPrev;
    } else {
        fate.protocol_error = true;
        port.counters.protocol_errors++;
    }
    const uint32_t credit = credit_field ? get(ledger, *credit_field) : 0;

    // Credit and meter
    if (event.length <= credit) {
        fate.fate = Fate::Forward;
        fate.reason = Reason::Credit;
        if (credit_field)
            put(ledger, *credit_field, credit - event.length);
    } else {
        const uint64_t unsolicited = event.length - credit;
        refill(port, traffic_class, stamp);
        Meter &meter = port.meter[traffic_class];
        if (config_.meter && meter.tokens >= unsolicited * 256) {
            fate.fate = Fate::Forward;
            fate.reason = Reason::Meter;
            meter.tokens -= unsolicited * 256;
            if (credit_field)
                put(ledger, *credit_field, 0);
            port.pool[traffic_class] -= static_cast<int64_t>(unsolicited);
            undo.traffic_class = traffic_class;
            undo.unsolicited = unsolicited;
            report_.unsolicited = static_cast<uint32_t>(unsolicited);
        } else {
            fate.fate = port.config.trim_enable[traffic_class] ? Fate::Trim : Fate::Drop;
            fate.reason = Reason::Over;
        }
    }

    // Window update, delivered packets only
    if (in_window && fate.fate == Fate::Forward) {
        if (!way) {
            put(ledger, kNextSeq, (event.seq + 1) & 0xFFFF);
            port.counters.unwindowed++;
        } else if (offset == 0) {
            // A full window would be a shift by 64, which C++ leaves undefined.
            const uint64_t arrived = window | 1;
            const unsigned run = arrived == ~uint64_t{0} ? 64 : __builtin_ctzll(~arrived);
            put(ledger, kNextSeq, (get(ledger, kNextSeq) + run) & 0xFFFF);
            window = run == 64 ? 0 : arrived >> run;
            if (window != 0)
                hole_stamp = stamp;
        } else {
            if (window == 0)
                hole_stamp = stamp;
            window |= uint64_t{1} << offset;
        }
    }

    // Demand
    put(ledger, kClass, traffic_class);
    if (config_.scheduler) {
        if (port.pending[event.sender] && port.counted_class[event.sender] != traffic_class) {
            port.pending_count[port.counted_class[event.sender]]--;
            port.pending_count[traffic_class]++;
            port.counted_class[event.sender] = static_cast<uint8_t>(traffic_class);
        }
        if (event.remaining > 0) {
            request(port, event.sender, traffic_class);
            report_.request = true;
        } else if (event.epoch == get(ledger, kEpoch)) {
            withdraw(port, event.sender);
            put(ledger, kGrantLevel, 0);
            report_.withdraw = true;
        }
    }

    commit();
}

// END AND CANCEL
void Model::end(Port &port, const Event &event)
{
    port.traffic = true;
    if (!port.open)
        throw TraceError(event.line, "END for tag " + decimal(event.tag) + " with no packet open");
    if (event.tag != port.open_tag)
        throw TraceError(event.line, "END for tag " + decimal(event.tag) + " while packet " +
                                         decimal(port.open_tag) + " is open");
    port.open = false;

    Undo &undo = port.undo;
    if (event.status != EndStatus::Good && undo.valid) {
        port.counters.cancels++;
        report_.cancel = true;
        report_.sender = undo.sender;
        report_.traffic_class = undo.traffic_class;
        report_.unsolicited = static_cast<uint32_t>(undo.unsolicited);
        if (undo.way >= 0) {
            Way &way = port.sets[undo.sender % kSets].way[undo.way];
            if (!way.valid || way.sender != undo.sender)
                throw std::logic_error("cancelled sender left its way");
            if (way.ledger != undo.ledger)
                way.dirty = true;
            way.ledger = undo.ledger;
            way.window = undo.window;
            way.hole_stamp = undo.hole_stamp;
        } else {
            write_sram(port, undo.sender, undo.ledger);
        }
        if (undo.unsolicited) {
            port.meter[undo.traffic_class].tokens += undo.unsolicited * 256;
            gain(port, undo.traffic_class, static_cast<int64_t>(undo.unsolicited));
        }
    }
    undo.valid = false;
}

// RELEASES
void Model::release(Port &port, const Event &event)
{
    port.traffic = true;
    const unsigned traffic_class = event.traffic_class;
    if (traffic_class >= config_.classes)
        throw TraceError(event.line, "REL of class " + decimal(traffic_class) + " with " +
                                         decimal(config_.classes) + " classes");
    report_.traffic_class = traffic_class;
    report_.count = event.count;
    const uint32_t freed = event.count - port.released[traffic_class];
    port.released[traffic_class] = event.count;
    gain(port, traffic_class, freed);
}

void Model::gain(Port &port, unsigned traffic_class, int64_t bytes)
{
    const int64_t pool = port.pool[traffic_class] + bytes;
    port.pool[traffic_class] = std::min<int64_t>(pool, port.config.pool_size[traffic_class]);
}

// SCHEDULER
void Model::request(Port &port, uint32_t sender, unsigned traffic_class)
{
    if (!port.pending[sender]) {
        port.pending[sender] = 1;
        port.pending_count[traffic_class]++;
        port.counted_class[sender] = static_cast<uint8_t>(traffic_class);
        if (!port.queued[sender])
            port.unqueued++;
    }
    if (!port.queued[sender] && port.queue.size() < kQueueDepth) {
        port.queue.push_back(sender);
        port.queued[sender] = 1;
        port.unqueued--;
    }
}

void Model::withdraw(Port &port, uint32_t sender)
{
    if (!port.pending[sender])
        return;
    port.pending[sender] = 0;
    port.pending_count[port.counted_class[sender]]--;
    if (!port.queued[sender])
        port.unqueued--;
}

// The sweep queues the first pending sender that is not queued, so a sender
// queued by it is served before the sweep looks further.
void Model::sweep(Port &port)
{
    port.counters.sweeps++;
    report_.swept = true;
    for (unsigned i = 0; i < kSweepLength; i++) {
        const uint32_t sender = (port.sweep + i) % kSenders;
        if (port.pending[sender] && !port.queued[sender]) {
            port.queue.push_back(sender);
            port.queued[sender] = 1;
            port.unqueued--;
            port.sweep = (sender + 1) % kSenders;
            report_.queued_by_sweep = static_cast<int>(sender);
            return;
        }
    }
    port.sweep = (port.sweep + kSweepLength) % kSenders;
}

static unsigned share_of(const Config &config, int64_t pending, unsigned traffic_class)
{
    unsigned shift = 0;
    while ((int64_t{1} << shift) < pending)
        shift++;
    const uint64_t units = (config.pool_size[traffic_class] / kUnitBytes) >> shift;
    return static_cast<unsigned>(std::min<uint64_t>(units, kMaxUnits));
}

unsigned Model::share(int port, unsigned traffic_class) const
{
    return share_of(ports_[port].config, ports_[port].pending_count[traffic_class], traffic_class);
}

void Model::opportunity(Port &port, const Event &event)
{
    port.traffic = true;
    if (port.frozen || !config_.scheduler)
        return;

    if (!port.queue.empty()) {
        report_.opportunity = true;
        report_.grant = true;
        serve(port, event);
    }
    if (port.unqueued > 0 && port.queue.size() < kQueueDepth) {
        report_.opportunity = true;
        sweep(port);
    }
}

// Every head that is still pending goes back to the tail, also one left
// waiting for its pool, so that it never holds up the senders behind it.
void Model::serve(Port &port, const Event &event)
{
    const uint32_t sender = port.queue.front();
    port.queue.pop_front();
    report_.sender = sender;
    if (!port.pending[sender]) {
        port.queued[sender] = 0;
        report_.outcome = Outcome::Pass;
        return;
    }
    port.queue.push_back(sender);

    // Ledger read, cached or straight from SRAM
    Set &set = port.sets[sender % kSets];
    Way *way = nullptr;
    for (Way &candidate : set.way)
        if (candidate.valid && candidate.sender == sender)
            way = &candidate;

    uint64_t ledger;
    if (way) {
        expire(port, *way, event.stamp);
        ledger = way->ledger;
    } else {
        ledger = read_sram(port, event.port, sender, event.stamp);
        port.counters.uncached_grants++;
        report_.uncached = true;
    }

    auto commit = [&]() {
        if (way) {
            if (ledger != way->ledger)
                way->dirty = true;
            way->ledger = ledger;
        } else {
            write_sram(port, sender, ledger);
        }
    };

    Output grant;
    grant.stamp = event.stamp;
    grant.port = event.port;
    grant.kind = OutputKind::Grant;
    grant.sender = sender;

    // Eligibility
    const unsigned traffic_class = get(ledger, kClass) % config_.classes;
    report_.traffic_class = traffic_class;
    const unsigned ticks = (age_tick(port, event.stamp) - get(ledger, kSeenTick)) % kAgeTicks;
    const bool open = port.open && port.open_sender == sender;
    const bool eligible = get(ledger, kSeen) && ticks >= kEligibleTicks && !open;

    if (eligible) {
        // Grant size
        const unsigned level = get(ledger, kGrantLevel);
        const unsigned share = share_of(port.config, port.pending_count[traffic_class], traffic_class);
        const int64_t units = std::min<int64_t>(int64_t{1} << level, share);
        if (units == 0 || port.pool[traffic_class] < units * kUnitBytes) {
            port.counters.grants_waiting++;
            report_.outcome = Outcome::Wait;
            commit();
            return;
        }

        const uint32_t discarded = get(ledger, kCreditPrev);
        const unsigned epoch = (get(ledger, kEpoch) + 1) & 15;
        put(ledger, kEpoch, epoch);
        put(ledger, kCreditPrev, get(ledger, kCreditCur));
        put(ledger, kCreditCur, units * kUnitBytes);
        put(ledger, kSeen, 0);
        if (level < kMaxGrantLevel)
            put(ledger, kGrantLevel, level + 1);
        port.pool[traffic_class] -= units * kUnitBytes;
        gain(port, traffic_class, discarded);
        grant.epoch = epoch;
        grant.units = static_cast<unsigned>(units);
        grant.fresh = true;
        port.counters.grants_new++;
        report_.outcome = Outcome::Fresh;
        report_.units = grant.units;
        report_.discarded = discarded;
    } else {
        grant.epoch = get(ledger, kEpoch);
        grant.units = std::max(1u, get(ledger, kCreditCur) / kUnitBytes);
        grant.fresh = false;
        port.counters.grants_resend++;
        report_.outcome = Outcome::Resend;
    }
    commit();
    emit(grant);
}

unsigned Model::age_tick(const Port &port, uint64_t stamp) const
{
    return static_cast<unsigned>(stamp / port.config.age_period % kAgeTicks);
}

// CONSISTENCY CHECKS
std::string Model::check_set(const Port &port, unsigned index) const
{
    const Set &set = port.sets[index];
    std::ostringstream why;
    if (set.plru > 7)
        why << "set " << index << " pseudo-LRU state " << set.plru;
    for (int w = 0; w < kWays; w++) {
        const Way &way = set.way[w];
        if (!way.valid) {
            if (way.window != 0 || way.dirty)
                why << "set " << index << " way " << w << " invalid but holds state; ";
            continue;
        }
        if (way.sender % kSets != index)
            why << "set " << index << " way " << w << " holds sender " << way.sender << "; ";
        for (int other = w + 1; other < kWays; other++)
            if (set.way[other].valid && set.way[other].sender == way.sender)
                why << "sender " << way.sender << " cached twice; ";
        if (way.window & 1)
            why << "sender " << way.sender << " window bit 0 set; ";
        if (!config_.window && way.window != 0)
            why << "sender " << way.sender << " window used with the window off; ";
        if (!way.dirty && port.sram[way.sender] != way.ledger)
            why << "sender " << way.sender << " clean but differs from its SRAM copy; ";
        if (get(way.ledger, kUnsync) && way.window != 0)
            why << "sender " << way.sender << " unsynchronized with a hole; ";
    }
    return why.str();
}

std::string Model::check_scheduler(const Port &port, bool full) const
{
    std::ostringstream why;
    if (port.queue.size() > kQueueDepth)
        why << "queue holds " << port.queue.size() << " entries; ";
    if (port.queue.empty() && port.unqueued > 0)
        why << "queue empty with " << port.unqueued << " pending senders unqueued; ";
    for (int c = 0; c < kClasses; c++)
        if (port.meter[c].tokens > port.meter[c].cap)
            why << "meter " << c << " above its burst; ";
    if (!full)
        return why.str();

    int64_t pending = 0;
    uint32_t unqueued = 0;
    size_t queued = 0;
    for (int s = 0; s < kSenders; s++) {
        pending += port.pending[s];
        queued += port.queued[s];
        if (port.pending[s] && !port.queued[s])
            unqueued++;
    }
    int64_t by_class[kClasses] = {};
    for (int s = 0; s < kSenders; s++)
        if (port.pending[s])
            by_class[port.counted_class[s]]++;
    for (int c = 0; c < kClasses; c++)
        if (by_class[c] != port.pending_count[c])
            why << "class " << c << " counts " << port.pending_count[c] << " pending senders, "
                << by_class[c] << " are pending in it; ";
    if (unqueued != port.unqueued)
        why << unqueued << " pending senders unqueued, counter says " << port.unqueued << "; ";
    if (queued != port.queue.size())
        why << queued << " queued bits for " << port.queue.size() << " queue entries; ";
    std::vector<uint8_t> seen(kSenders, 0);
    for (uint32_t sender : port.queue) {
        if (!port.queued[sender] || seen[sender]++)
            why << "queue entry " << sender << " not unique or not marked; ";
    }
    if (!config_.scheduler && (pending != 0 || !port.queue.empty()))
        why << "requests with the scheduler off; ";
    return why.str();
}

std::string Model::check_after(const Event &event) const
{
    const Port &port = ports_[event.port];
    std::string why = check_scheduler(port, false);
    if (event.kind == EventKind::Arrival || event.kind == EventKind::End ||
        event.kind == EventKind::Load || event.kind == EventKind::Inject)
        why += check_set(port, event.sender % kSets);
    if (event.kind == EventKind::Opportunity && !port.queue.empty())
        why += check_set(port, port.queue.back() % kSets);
    return why;
}

std::string Model::check_all() const
{
    std::string why;
    for (int p = 0; p < kPorts; p++) {
        const Port &port = ports_[p];
        for (unsigned s = 0; s < kSets; s++)
            why += check_set(port, s);
        why += check_scheduler(port, true);
    }
    return why;
}

// OUTPUT LINES
const char *fate_name(Fate fate)
{
    switch (fate) {
    case Fate::Forward: return "FWD";
    case Fate::Trim: return "TRIM";
    case Fate::Drop: return "DROP";
    }
    return "?";
}

const char *reason_name(Reason reason)
{
    switch (reason) {
    case Reason::Credit: return "CREDIT";
    case Reason::Meter: return "METER";
    case Reason::Over: return "OVER";
    case Reason::Dup: return "DUP";
    case Reason::Window: return "WINDOW";
    }
    return "?";
}

std::string format_output(const Output &output)
{
    std::ostringstream line;
    line << output.stamp << ' ' << (output.port ? 'B' : 'A') << ' ';
    switch (output.kind) {
    case OutputKind::Fate:
        line << "FATE " << output.tag << ' ' << fate_name(output.fate) << ' '
             << reason_name(output.reason) << ' ' << (output.protocol_error ? 1 : 0);
        break;
    case OutputKind::Grant:
        line << "GRANT " << output.sender << ' ' << output.epoch << ' ' << output.units << ' '
             << (output.fresh ? "NEW" : "RESEND");
        break;
    case OutputKind::Ecc:
        line << "ECC " << output.sender << ' ' << (output.corrected ? "COR" : "UNC");
        break;
    }
    return line.str();
}

std::string format_counters(int port, const PortCounters &counters)
{
    std::ostringstream line;
    line << (port ? 'B' : 'A') << " arrivals " << counters.arrivals << " cancels " << counters.cancels
         << " forward " << counters.fates[0] << " trim " << counters.fates[1] << " drop " << counters.fates[2]
         << " all_holes " << counters.all_holes << " unwindowed " << counters.unwindowed << " protocol "
         << counters.protocol_errors << " ecc_cor " << counters.ecc_corrected << " ecc_unc "
         << counters.ecc_uncorrectable << " grants_new " << counters.grants_new << " grants_resend "
         << counters.grants_resend << " uncached_grants " << counters.uncached_grants << " grants_waiting "
         << counters.grants_waiting << " installs " << counters.installs << " write_backs " << counters.write_backs
         << " hole_expiries " << counters.hole_expiries << " sweeps " << counters.sweeps;
    return line.str();
}

}
