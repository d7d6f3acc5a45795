// Unit testbench of class_meter against a reference of the meter refill rules.
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vclass_meter.h"
#include "verilated.h"

namespace {

constexpr int kClasses = 4;
constexpr uint32_t kFullCycles = 1u << 18;
constexpr uint32_t kRateMax = 0xFFFF;
constexpr uint32_t kBurstMax = 0xFFFFFF;
constexpr int kCurrentLimit = 2;               // cycles from settled inputs to meter_current

// REFERENCE
struct Bucket {
    uint32_t tokens;
    uint32_t last;                             // refill time
};

enum Refill { kNone, kPartial, kCapped, kFullByTime, kAlreadyFull, kRefillKinds };

const char *refill_name[kRefillKinds] = {"none", "partial", "capped", "full by time", "already full"};

Refill classify(const Bucket &bucket, uint32_t stamp, uint32_t rate, uint32_t burst)
{
    const uint64_t cap = uint64_t{burst} * 256;
    const uint32_t elapsed = stamp - bucket.last;
    if (bucket.tokens >= cap)
        return kAlreadyFull;
    if (elapsed >= kFullCycles)
        return kFullByTime;
    if (uint64_t{bucket.tokens} + uint64_t{rate} * elapsed >= cap)
        return kCapped;
    return (elapsed == 0 || rate == 0) ? kNone : kPartial;
}

uint32_t refilled(const Bucket &bucket, uint32_t stamp, uint32_t rate, uint32_t burst)
{
    const uint64_t cap = uint64_t{burst} * 256;
    const uint32_t elapsed = stamp - bucket.last;
    if (elapsed >= kFullCycles || bucket.tokens >= cap)
        return static_cast<uint32_t>(cap);
    return static_cast<uint32_t>(std::min(cap, uint64_t{bucket.tokens} + uint64_t{rate} * elapsed));
}

// INPUTS
struct Inputs {
    bool reset = true;
    uint32_t rate[kClasses] = {64, 64, 64, 64};
    uint32_t burst[kClasses] = {8192, 8192, 8192, 8192};
    uint32_t meter_class = 0;
    uint32_t stamp = 0;
    bool commit = false;
    uint32_t commit_class = 0;
    uint32_t commit_stamp = 0;
    uint32_t commit_tokens = 0;
    bool restore = false;
    uint32_t restore_class = 0;
    uint32_t restore_bytes = 0;
};

// Fields behind a low commit or restore strobe are not inputs the meter may follow.
bool same_inputs(const Inputs &a, const Inputs &b)
{
    for (int c = 0; c < kClasses; c++)
        if (a.rate[c] != b.rate[c] || a.burst[c] != b.burst[c])
            return false;
    if (a.reset != b.reset || a.meter_class != b.meter_class || a.stamp != b.stamp)
        return false;
    if (a.commit != b.commit || a.restore != b.restore)
        return false;
    if (a.commit && (a.commit_class != b.commit_class || a.commit_stamp != b.commit_stamp ||
                     a.commit_tokens != b.commit_tokens))
        return false;
    if (a.restore && (a.restore_class != b.restore_class || a.restore_bytes != b.restore_bytes))
        return false;
    return true;
}

// BENCH
class Bench {
public:
    Bench(const std::string &name, uint32_t seed)
        : name_(name), context_(new VerilatedContext), random_(seed)
    {
        context_->randReset(2);
        context_->randSeed(static_cast<int>(seed));
        top_.reset(new Vclass_meter(context_.get(), "meter"));
        for (int c = 0; c < kClasses; c++)
            bucket_[c] = {in.burst[c] * 256, 0};
    }

    ~Bench() { top_->final(); }

    Inputs in;
    std::mt19937 random_;

    int errors = 0;
    long checks = 0;
    long after_only = 0;                       // matched only with the same cycle's commit or restore
    long refill_count[kRefillKinds] = {};
    long restores_above_cap = 0;
    long commits_in_reset = 0;
    uint64_t latency_max = 0;
    uint64_t start_latency = 0;                // the wait after a reset that is not strict
    uint64_t cycle = 0;

    uint32_t pick(uint32_t low, uint32_t high)
    {
        return std::uniform_int_distribution<uint32_t>(low, high)(random_);
    }

    bool chance(int percent) { return pick(0, 99) < static_cast<uint32_t>(percent); }

    void fail(const char *format, ...) __attribute__((format(printf, 2, 3)))
    {
        errors++;
        if (errors > 10)
            return;
        char text[400];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("  ERROR %s cycle %llu: %s\n", name_.c_str(), static_cast<unsigned long long>(cycle), text);
    }

    const Bucket &bucket(int c) const { return bucket_[c]; }

    uint32_t expected(int c, uint32_t stamp) const
    {
        return refilled(bucket_[c], stamp, in.rate[c], in.burst[c]);
    }

    // One core cycle: drive, check the outputs of this cycle, clock edge,
    // then the reference takes this cycle's commit, restore or reset.
    void step()
    {
        drive();
        top_->clk = 0;
        top_->eval();

        if (!started_ || !same_inputs(in, previous_)) {
            last_change_ = cycle;
            latency_open_ = true;
        }

        current_ = false;
        if (!in.reset) {
            current_ = top_->meter_current;
            tokens_ = top_->meter_tokens;
            const uint64_t settled = cycle - last_change_;
            if (current_ && latency_open_) {
                if (settling_)
                    start_latency = std::max(start_latency, settled);
                else
                    latency_max = std::max(latency_max, settled);
                latency_open_ = false;
            }
            if (current_)
                settling_ = false;
            if (!current_ && settled >= kCurrentLimit && !settling_)
                fail("meter_current low %llu cycles after the inputs settled (class %u stamp %u)",
                     static_cast<unsigned long long>(settled), in.meter_class, in.stamp);
            if (current_)
                check_tokens();
        }

        top_->clk = 1;
        top_->eval();

        if (in.reset) {
            for (int c = 0; c < kClasses; c++)
                bucket_[c] = {in.burst[c] * 256, 0};
            if (in.commit || in.restore)
                commits_in_reset++;
        } else {
            apply(bucket_);
        }
        previous_ = in;
        started_ = true;
        cycle++;
        in.commit = false;
        in.restore = false;
    }

    // SEQUENCES
    // After a strict reset every rule applies from the first cycle. Other
    // tests wait for meter_current once, as the engine can, so that a slow
    // start does not hide what they check.
    void reset(int cycles, bool strict = false)
    {
        in.reset = true;
        for (int i = 0; i < cycles; i++)
            step();
        in.reset = false;
        if (strict)
            return;
        settling_ = true;
        for (int i = 0; i < 64 && settling_; i++)
            step();
        if (settling_)
            fail("meter_current never rose after reset");
        settling_ = false;
    }

    void idle(int cycles)
    {
        for (int i = 0; i < cycles; i++)
            step();
    }

    // Shows an arrival and waits for meter_current, as the engine does. The
    // value comes from the meter only in a cycle with meter_current high.
    uint32_t show(int c, uint32_t stamp)
    {
        in.meter_class = static_cast<uint32_t>(c);
        in.stamp = stamp;
        for (int i = 0; i < 16; i++) {
            step();
            if (current_)
                return tokens_;
        }
        fail("meter_current never rose for class %d stamp %u", c, stamp);
        return expected(c, stamp);
    }

    void set_commit(int c, uint32_t stamp, uint32_t tokens)
    {
        in.commit = true;
        in.commit_class = static_cast<uint32_t>(c);
        in.commit_stamp = stamp;
        in.commit_tokens = tokens;
    }

    void set_restore(int c, uint32_t bytes)
    {
        in.restore = true;
        in.restore_class = static_cast<uint32_t>(c);
        in.restore_bytes = bytes;
        if (uint64_t{bucket_[c].tokens} + uint64_t{bytes} * 256 > uint64_t{in.burst[c]} * 256)
            restores_above_cap++;
    }

    void commit(int c, uint32_t stamp, uint32_t tokens)
    {
        set_commit(c, stamp, tokens);
        step();
    }

    void restore(int c, uint32_t bytes)
    {
        set_restore(c, bytes);
        step();
    }

    // A restore never takes a bucket past 32 bits, because it returns bytes
    // that a commit took.
    bool restore_fits(int c, uint32_t bytes) const
    {
        return uint64_t{bucket_[c].tokens} + uint64_t{bytes} * 256 <= 0xFFFFFFFFull;
    }

    void set_config(int c, uint32_t rate, uint32_t burst)
    {
        in.rate[c] = rate;
        in.burst[c] = burst;
    }

    long refill_kinds_seen() const
    {
        long kinds = 0;
        for (long count : refill_count)
            kinds += count > 0;
        return kinds;
    }

    void summary() const
    {
        std::printf("  %s: %llu cycles, %ld checks (%ld only after the same cycle's update), refills",
                    name_.c_str(), static_cast<unsigned long long>(cycle), checks, after_only);
        for (int k = 0; k < kRefillKinds; k++)
            std::printf(" %s %ld%s", refill_name[k], refill_count[k], k + 1 < kRefillKinds ? "," : "");
        std::printf(", restores above cap %ld, meter_current after at most %llu cycles (%llu after reset)\n",
                    restores_above_cap, static_cast<unsigned long long>(latency_max),
                    static_cast<unsigned long long>(start_latency));
    }

private:
    std::string name_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vclass_meter> top_;
    Bucket bucket_[kClasses];
    Inputs previous_;
    bool started_ = false;
    bool latency_open_ = false;
    bool settling_ = false;
    uint64_t last_change_ = 0;
    bool current_ = false;
    uint32_t tokens_ = 0;

    void apply(Bucket *buckets) const
    {
        if (in.commit && in.commit_class < kClasses)
            buckets[in.commit_class] = {in.commit_tokens, in.commit_stamp};
        if (in.restore && in.restore_class < kClasses)
            buckets[in.restore_class].tokens += in.restore_bytes * 256;
    }

    void check_tokens()
    {
        const int c = static_cast<int>(in.meter_class);
        const uint32_t want = expected(c, in.stamp);
        checks++;
        refill_count[classify(bucket_[c], in.stamp, in.rate[c], in.burst[c])]++;
        if (tokens_ == want)
            return;

        // The contract does not say whether a commit or restore in this very
        // cycle is already shown, so either value is taken.
        if (in.commit || in.restore) {
            Bucket after[kClasses];
            std::copy(bucket_, bucket_ + kClasses, after);
            apply(after);
            if (tokens_ == refilled(after[c], in.stamp, in.rate[c], in.burst[c])) {
                after_only++;
                return;
            }
        }
        fail("class %d stamp %u: meter_tokens %u (0x%08x), expected %u (0x%08x); bucket %u at %u, rate %u, burst %u",
             c, in.stamp, tokens_, tokens_, want, want, bucket_[c].tokens, bucket_[c].last,
             in.rate[c], in.burst[c]);
    }

    void drive()
    {
        top_->reset = in.reset;
        uint64_t rate = 0;
        uint32_t burst[3] = {0, 0, 0};
        for (int c = 0; c < kClasses; c++) {
            rate |= uint64_t{in.rate[c] & 0xFFFF} << (16 * c);
            for (int b = 0; b < 24; b++)
                if ((in.burst[c] >> b) & 1) {
                    const int bit = 24 * c + b;
                    burst[bit / 32] |= 1u << (bit % 32);
                }
        }
        top_->cfg_meter_rate = rate;
        for (int w = 0; w < 3; w++)
            top_->cfg_meter_burst[w] = burst[w];
        top_->meter_class = in.meter_class;
        top_->meter_stamp = in.stamp;

        // Fields behind a low strobe carry noise, which the meter must ignore
        std::uniform_int_distribution<uint32_t> noise;
        top_->meter_commit = in.commit;
        top_->meter_commit_class = in.commit ? in.commit_class : noise(random_) & 7;
        top_->meter_commit_stamp = in.commit ? in.commit_stamp : noise(random_);
        top_->meter_commit_tokens = in.commit ? in.commit_tokens : noise(random_);
        top_->meter_restore = in.restore;
        top_->meter_restore_class = in.restore ? in.restore_class : noise(random_) & 7;
        top_->meter_restore_bytes = in.restore ? in.restore_bytes : noise(random_) & 0xFFFF;
    }
};

// TESTS
// Each returns its own verdict, from the error count and its coverage.
using Test = std::function<bool(Bench &)>;

bool need(Bench &bench, bool condition, const char *what)
{
    if (!condition)
        bench.fail("coverage: %s", what);
    return condition;
}

uint32_t random_rate(Bench &bench)
{
    switch (bench.pick(0, 5)) {
    case 0: return 0;
    case 1: return 1;
    case 2: return 64;
    case 3: return kRateMax;
    default: return bench.pick(0, kRateMax);
    }
}

uint32_t random_burst(Bench &bench)
{
    switch (bench.pick(0, 5)) {
    case 0: return 0;
    case 1: return 1;
    case 2: return 8192;
    case 3: return kBurstMax;
    default: return bench.pick(0, 1 << bench.pick(1, 24)) & kBurstMax;
    }
}

uint32_t random_gap(Bench &bench)
{
    const uint32_t pick = bench.pick(0, 99);
    if (pick < 40) return bench.pick(0, 20);
    if (pick < 65) return bench.pick(21, 2000);
    if (pick < 80) return bench.pick(2001, kFullCycles / 2);
    if (pick < 88) return bench.pick(kFullCycles - 8, kFullCycles + 8);
    if (pick < 95) return bench.pick(kFullCycles, 1u << 24);
    return bench.pick(1u << 24, 0xFFFFFFFFu);
}

// Every bucket is full after reset, whatever the rate, and stays full.
bool reset_full(Bench &bench)
{
    for (int c = 0; c < kClasses; c++)
        bench.set_config(c, random_rate(bench), 1000 + 777 * c);
    bench.set_config(3, kRateMax, kBurstMax);
    bench.reset(3, true);
    uint32_t stamp = 0;
    for (int round = 0; round < 3; round++)
        for (int c = 0; c < kClasses; c++) {
            const uint32_t value = bench.show(c, stamp);
            if (value != bench.in.burst[c] * 256)
                bench.fail("class %d not full after reset: %u", c, value);
            stamp += bench.pick(0, 5000);
        }
    return bench.errors == 0 && need(bench, bench.checks >= 12, "12 checks");
}

// A commit or restore during reset is ignored, and one in the first cycle
// after reset is taken.
bool reset_access(Bench &bench)
{
    bench.reset(2, true);
    bench.idle(10);
    bench.in.reset = true;
    bench.set_commit(1, 5, 7);
    bench.step();
    bench.set_restore(2, 100);
    bench.step();
    bench.in.reset = false;
    bench.set_commit(0, 3, 1234);
    bench.step();
    bench.show(0, 3);
    bench.show(0, 10);
    bench.show(1, 10);
    bench.show(2, 10);
    bench.commit(2, 12, 0);
    bench.restore(2, 17);
    bench.show(2, 12);
    return bench.errors == 0 && need(bench, bench.commits_in_reset == 2, "accesses during reset");
}

// The burst is raised after reset, before the first refill: the bucket holds
// the old burst and refills toward the new one.
bool burst_raised_after_reset(Bench &bench)
{
    for (int c = 0; c < kClasses; c++)
        bench.set_config(c, 64, 8192);
    bench.reset(2);
    bench.idle(6);
    for (int c = 0; c < kClasses; c++)
        bench.set_config(c, 64 * (c + 1), 16384);
    bench.idle(2);
    for (int c = 0; c < kClasses; c++)
        bench.show(c, 100 + 1000 * c);
    bench.show(0, kFullCycles + 1);
    return bench.errors == 0 && need(bench, bench.refill_count[kPartial] >= 4, "partial refills from the reset value");
}

// Short gaps: commits that take tokens and refills between them.
bool refill_short(Bench &bench)
{
    bench.set_config(0, 64, 8192);
    bench.set_config(1, 1, 100);
    bench.set_config(2, kRateMax, 4096);
    bench.set_config(3, 300, kBurstMax);
    bench.reset(2);
    uint32_t now = 10;
    for (int i = 0; i < 400; i++) {
        const int c = static_cast<int>(bench.pick(0, kClasses - 1));
        now += bench.pick(0, 300);
        const uint32_t value = bench.show(c, now);
        const uint32_t bytes = bench.pick(0, std::min<uint32_t>(value / 256, 8191));
        bench.commit(c, now, value - bytes * 256);
    }
    return bench.errors == 0 && need(bench, bench.refill_count[kPartial] > 50 && bench.refill_count[kCapped] > 5,
                                     "partial and capped refills");
}

// Long gaps: just below, at and above 2^18 cycles, with rate 0, so that only
// the time rule can fill the bucket, and with small rates.
bool refill_long(Bench &bench)
{
    bench.set_config(0, 0, 8192);
    bench.set_config(1, 1, kBurstMax);
    bench.set_config(2, 3, 4096);
    bench.set_config(3, 0, kBurstMax);
    bench.reset(2);
    const uint32_t offsets[] = {kFullCycles - 2, kFullCycles - 1, kFullCycles, kFullCycles + 1,
                                kFullCycles * 2, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF};
    uint32_t now = 1000;
    for (int round = 0; round < 3; round++)
        for (uint32_t offset : offsets)
            for (int c = 0; c < kClasses; c++) {
                bench.show(c, now);
                bench.commit(c, now, 1000 + round);
                bench.show(c, now + offset / 2);
                bench.show(c, now + offset);
                now += 5;
            }
    return bench.errors == 0 && need(bench, bench.refill_count[kFullByTime] >= 40 && bench.refill_count[kPartial] >= 20,
                                     "buckets filled by time and partial long refills");
}

// Restores add without the cap, and the next refill brings the bucket back
// to its burst.
bool restores(Bench &bench)
{
    bench.set_config(0, 64, 8192);
    bench.set_config(1, 0, 1000);
    bench.set_config(2, 5, 0);
    bench.set_config(3, kRateMax, kBurstMax);
    bench.reset(2);
    uint32_t now = 50;
    for (int i = 0; i < 300; i++) {
        const int c = static_cast<int>(bench.pick(0, kClasses - 1));
        now += bench.pick(0, 400);
        const uint32_t value = bench.show(c, now);
        const uint32_t bytes = bench.pick(0, std::min<uint32_t>(value / 256, 65535));
        bench.commit(c, now, value - bytes * 256);
        if (bench.chance(70)) {
            bench.idle(static_cast<int>(bench.pick(0, 3)));
            const uint32_t back = bench.chance(60) ? bytes : bench.pick(0, 65535);
            if (bench.restore_fits(c, back))
                bench.restore(c, back);
            bench.show(c, now);
            bench.show(c, now + bench.pick(0, 50));
        }
    }
    return bench.errors == 0 && need(bench, bench.restores_above_cap > 20, "restores above the cap");
}

// Buckets at their cap, commits above the cap, and bursts lowered and raised
// while a bucket is full.
bool full_buckets(Bench &bench)
{
    bench.reset(2);
    uint32_t now = 20;
    for (int i = 0; i < 200; i++) {
        const int c = static_cast<int>(bench.pick(0, kClasses - 1));
        now += bench.pick(0, 100);
        switch (bench.pick(0, 3)) {
        case 0:
            bench.set_config(c, random_rate(bench), random_burst(bench));
            bench.idle(1);
            break;
        case 1:
            bench.commit(c, now, bench.chance(50) ? 0xFFFFFFFF : bench.in.burst[c] * 256 + bench.pick(0, 1000));
            break;
        case 2:
            bench.commit(c, now, bench.in.burst[c] * 256);
            break;
        default:
            break;
        }
        bench.show(c, now);
        bench.show(c, now + bench.pick(0, 10));
    }
    return bench.errors == 0 && need(bench, bench.refill_count[kAlreadyFull] > 100, "full buckets");
}

// Rate and burst change between operations, and while the engine waits.
bool config_changes(Bench &bench)
{
    bench.reset(2);
    uint32_t now = 0;
    for (int i = 0; i < 500; i++) {
        const int c = static_cast<int>(bench.pick(0, kClasses - 1));
        now += bench.chance(80) ? random_gap(bench) % 5000 : random_gap(bench);
        if (bench.chance(40))
            bench.set_config(static_cast<int>(bench.pick(0, kClasses - 1)), random_rate(bench), random_burst(bench));
        bench.in.meter_class = static_cast<uint32_t>(c);
        bench.in.stamp = now;
        bench.step();
        if (bench.chance(30))
            bench.set_config(c, random_rate(bench), random_burst(bench));
        const uint32_t value = bench.show(c, now);
        const uint32_t bytes = bench.pick(0, std::min<uint32_t>(value / 256, 8191));
        if (bench.chance(80))
            bench.commit(c, now, value - bytes * 256);
    }
    return bench.errors == 0 && need(bench, bench.refill_kinds_seen() == kRefillKinds, "every kind of refill");
}

// Extreme figures: a burst of 2^24 - 1 bytes, the largest rate and buckets
// near 2^32, where a narrow sum or product would wrap.
bool wide_values(Bench &bench)
{
    for (int c = 0; c < kClasses; c++)
        bench.set_config(c, kRateMax, kBurstMax);
    bench.set_config(1, 1, kBurstMax);
    bench.reset(2);
    const uint32_t cap = kBurstMax * 256;
    const uint32_t starts[] = {0, 0x10, cap - 0x10000, cap - 1, 0xFFFF0000, 0x80000000};
    const uint32_t gaps[] = {1, 0x100, 0xFFFF, 0x10000, kFullCycles - 1};
    uint32_t now = 7;
    for (int c = 0; c < kClasses; c++)
        for (uint32_t start : starts)
            for (uint32_t gap : gaps) {
                bench.commit(c, now, start);
                bench.show(c, now + gap);
                now += 3;
            }
    return bench.errors == 0 && need(bench, bench.refill_count[kCapped] > 20 && bench.refill_count[kPartial] > 20,
                                     "capped and partial refills of wide values");
}

// Stamps that wrap through 2^32 between a commit and the refill.
bool stamp_wrap(Bench &bench)
{
    bench.set_config(0, 64, 8192);
    bench.set_config(1, 1000, kBurstMax);
    bench.reset(2);
    for (int i = 0; i < 100; i++) {
        const int c = static_cast<int>(bench.pick(0, 1));
        const uint32_t before = 0xFFFFFFFF - bench.pick(0, 100000);
        bench.commit(c, before, bench.pick(0, 1000));
        bench.show(c, before + bench.pick(0, 200000));
        bench.show(c, before + bench.pick(200000, 2 * kFullCycles));
    }
    return bench.errors == 0 && need(bench, bench.refill_count[kPartial] > 50 && bench.refill_count[kFullByTime] > 10,
                                     "refills across the stamp wrap");
}

// Shown stamps without a commit never change a bucket: a bucket left alone
// for 2^18 cycles is full even though it was shown half-way.
bool show_without_commit(Bench &bench)
{
    bench.set_config(0, 1, kBurstMax);
    bench.set_config(1, 0, 8192);
    bench.set_config(2, 100, 8192);
    bench.set_config(3, 2, kBurstMax);
    bench.reset(2);
    uint32_t now = 10;
    for (int i = 0; i < 50; i++) {
        for (int c = 0; c < kClasses; c++)
            bench.commit(c, now, bench.pick(0, 1000));
        for (int k = 1; k <= 8; k++)
            for (int c = 0; c < kClasses; c++)
                bench.show(c, now + k * (kFullCycles / 8) - (k == 8 ? 1 : 0));
        for (int c = 0; c < kClasses; c++)
            bench.show(c, now + kFullCycles);
        now += 3 * kFullCycles;
    }
    return bench.errors == 0 && need(bench, bench.refill_count[kFullByTime] >= 150, "buckets filled by time after shows");
}

// The engine's own pattern at random: arrivals in stamp order, many of them
// checked and committed, some in the cycle that shows the next arrival,
// cancels that restore, configuration writes and resets in mid-traffic.
bool random_traffic(Bench &bench, int resets)
{
    bench.reset(2);
    uint32_t now = 0;
    int last_class = -1;
    uint32_t last_bytes = 0;
    int resets_done = 0;
    for (int i = 0; i < 3000; i++) {
        const int c = static_cast<int>(bench.pick(0, kClasses - 1));
        now += random_gap(bench);

        if (bench.chance(8))
            bench.set_config(static_cast<int>(bench.pick(0, kClasses - 1)), random_rate(bench), random_burst(bench));

        if (resets_done < resets && bench.chance(1)) {
            bench.reset(static_cast<int>(bench.pick(1, 3)), true);
            resets_done++;
            now = bench.pick(0, 50);
            last_class = -1;
            if (bench.chance(50))
                bench.set_commit(c, now, bench.pick(0, 100000));
        }

        const uint32_t value = bench.show(c, now);

        if (bench.chance(30))
            continue;
        const uint32_t bytes = bench.pick(0, std::min<uint32_t>(value / 256, bench.chance(90) ? 8191 : 65535));
        const uint32_t tokens = bench.chance(3) ? bench.pick(0, 0xFFFFFFFF) : value - bytes * 256;

        // The commit goes out with the next arrival's inputs, or on its own
        bench.idle(static_cast<int>(bench.pick(0, 2)));
        bench.set_commit(c, now, tokens);
        if (bench.chance(50))
            bench.step();
        last_class = c;
        last_bytes = bytes;

        if (last_class >= 0 && bench.chance(10)) {
            // Never a commit and a restore in one cycle
            if (bench.in.commit)
                bench.step();
            bench.idle(static_cast<int>(bench.pick(0, 2)));
            if (bench.restore_fits(last_class, last_bytes))
                bench.set_restore(last_class, last_bytes);
            last_class = -1;
            if (bench.chance(50))
                bench.step();
        }
    }
    bench.idle(3);
    return bench.errors == 0 &&
           need(bench, bench.refill_kinds_seen() == kRefillKinds, "every kind of refill") &&
           need(bench, resets_done == resets, "resets in mid-traffic");
}

} // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (std::strncmp(argv[i], "--seed=", 7) == 0)
            seed = static_cast<uint32_t>(std::strtoul(argv[i] + 7, nullptr, 10));

    struct Entry {
        const char *name;
        Test run;
    };
    const std::vector<Entry> tests = {
        {"reset_full", reset_full},
        {"reset_access", reset_access},
        {"burst_raised_after_reset", burst_raised_after_reset},
        {"refill_short", refill_short},
        {"refill_long", refill_long},
        {"restores", restores},
        {"full_buckets", full_buckets},
        {"config_changes", config_changes},
        {"wide_values", wide_values},
        {"stamp_wrap", stamp_wrap},
        {"show_without_commit", show_without_commit},
        {"random_1", [](Bench &bench) { return random_traffic(bench, 0); }},
        {"random_2", [](Bench &bench) { return random_traffic(bench, 0); }},
        {"random_resets_3", [](Bench &bench) { return random_traffic(bench, 3); }},
        {"random_resets_4", [](Bench &bench) { return random_traffic(bench, 3); }},
    };

    int passed = 0;
    int failed = 0;
    uint32_t test_seed = seed;
    for (const Entry &test : tests) {
        Bench bench(test.name, test_seed++ * 7919u);
        const bool ok = test.run(bench);
        bench.summary();
        std::printf("%s %s\n", ok ? "pass" : "FAIL", test.name);
        if (ok)
            passed++;
        else
            failed++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
