#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <map>
#include <set>
#include <string>

#include "bench.h"

static std::string text_of(const char* format, ...) __attribute__((format(printf, 1, 2)));
static std::string text_of(const char* format, ...)
{
    char buffer[512];
    va_list args;
    va_start(args, format);
    vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    return buffer;
}

static const ps_t NS = 1000;
static const ps_t US = 1000000;

// COUNTER MAP
// Single counters of port A at 0x00 to 0x0B, of port B 16 above, the shared
// release counter at 0x0F, class counters at 0x40 + 0x40 port + 8 class +
// 2 fate + bytes.
static const char* single_names[12] = {"packets_cancelled", "protocol_errors", "duplicates", "window_errors",
                                       "crc_errors", "ecc_corrected", "ecc_uncorrectable", "judged_without_window",
                                       "relocks", "grants_issued", "grants_resent", "packets_lost"};
static const int RELEASE_ERRORS = 0x0F;
static const ps_t MARGIN = 100 * NS;

static int class_address(int port, int traffic_class, int fate, int bytes)
{
    return 0x40 + 0x40 * port + 8 * traffic_class + 2 * fate + bytes;
}

static std::string counter_name(int address, int classes)
{
    if (address == RELEASE_ERRORS)
        return "release_errors";
    if (address < 0x20 && (address & 15) < 12)
        return text_of("%c %s", address & 16 ? 'B' : 'A', single_names[address & 15]);
    if (address >= 0x40 && address < 0xC0) {
        int port = (address - 0x40) >> 6, local = (address - 0x40) & 63;
        int traffic_class = local >> 3, item = local & 7;
        static const char* fates[] = {"forwarded", "trimmed", "dropped"};
        if (traffic_class < classes && item < 6)
            return text_of("%c %s_%s.%d", port ? 'B' : 'A', item & 1 ? "bytes" : "packets", fates[item >> 1],
                           traffic_class);
    }
    return "";
}

// READS
// Each counter is two words, low first, so one transfer over a range keeps
// every low and high pair consistent.
void Bench::read_counter_range(int first, int count)
{
    qspi.read((uint16_t)(0x0400 + 8 * first), 2 * count, [this, first](const std::vector<uint32_t>& words) {
        for (size_t k = 0; k + 1 < words.size(); k += 2)
            counter_reads.push_back({first + (int)(k / 2), (uint64_t)words[k + 1] << 32 | words[k],
                                     qspi.transfer_start(), now, segments.size() - 1, final_reads});
    });
}

// Short runs read the single counters and, of the class counters, those of
// each port, class and fate that the RTL decided at least once. Ranges a
// counter or two apart are read in one transfer, because the command and
// dummy clocks of a second transfer take as long as two counters.
void Bench::read_counters(bool all)
{
    final_reads = true;
    read_counter_range(0x00, 0x1C);
    std::set<int> wanted;
    for (int port = 0; port < 2; port++)
        for (int traffic_class = 0; traffic_class < options.classes; traffic_class++)
            for (int fate = 0; fate < 3; fate++) {
                bool used = all;
                for (const Arrival& a : segment().port[port].arrivals)
                    used |= a.traffic_class % options.classes == traffic_class && a.fate == fate;
                if (used) {
                    wanted.insert(class_address(port, traffic_class, fate, 0));
                    wanted.insert(class_address(port, traffic_class, fate, 1));
                }
            }
    if (all)
        for (int port = 0; port < 2; port++)
            for (int k = 0; k < 8 * options.classes; k++)
                wanted.insert(0x40 + 0x40 * port + k);
    int first = -1, last = -1;
    for (int address : wanted) {
        if (first >= 0 && address > last + 3) {
            read_counter_range(first, last - first + 1);
            first = -1;
        }
        if (first < 0)
            first = address;
        last = address;
    }
    if (first >= 0)
        read_counter_range(first, last - first + 1);
}

bool Bench::wait_registers(ps_t limit)
{
    return run_until(now + limit, [this]() { return !qspi.busy(); });
}

// EXPECTED COUNTS
// A count is the model's total for the segment, less the events that the RTL
// made after the read, so a read during traffic gets a range. Where the
// model gives no total, the count comes from the input trace or the pins,
// as a range where the design may or may not count an event.
struct Expected {
    uint64_t total = 0;
    std::vector<std::pair<ps_t, uint64_t>> events;  // RTL time and amount
    bool from_trace = false;
    uint64_t low = 0, high = 0;                      // for counts from the trace
};

static void add(Expected& e, ps_t time, uint64_t amount)
{
    e.events.push_back({time, amount});
}

static bool inside_any(const std::vector<std::pair<ps_t, ps_t>>& windows, ps_t t)
{
    for (auto& w : windows)
        if (t >= w.first && t <= w.second)
            return true;
    return false;
}

static std::vector<std::pair<ps_t, ps_t>> intervals(const std::vector<std::pair<ps_t, bool>>& marks, ps_t end)
{
    std::vector<std::pair<ps_t, ps_t>> result;
    ps_t since = NEVER;
    for (auto& mark : marks) {
        if (mark.second && since == NEVER)
            since = mark.first;
        if (!mark.second && since != NEVER) {
            result.push_back({since, mark.first});
            since = NEVER;
        }
    }
    if (since != NEVER)
        result.push_back({since, end});
    return result;
}

void Bench::check_counters()
{
    if (counter_reads.empty()) {
        result.fail("no counter was read through the register port");
        return;
    }
    size_t last = segments.size() - 1;
    Segment& seg = segments[last];
    int classes = options.classes;
    std::map<int, Expected> expected;

    for (int port = 0; port < 2; port++) {
        int base = 16 * port;
        PortTrace& trace = seg.port[port];
        const ModelCounts& model = seg.model[port];
        if (!model.valid)
            result.fail(text_of("port %c: no model counts for the last segment", port ? 'B' : 'A'));

        // Fates, reasons and protocol errors of the model, timed by the RTL's fate
        for (const Arrival& a : trace.arrivals) {
            if (a.model_fate == FATE_NONE)
                continue;
            int traffic_class = a.traffic_class % classes;
            for (int bytes = 0; bytes < 2; bytes++) {
                Expected& e = expected[class_address(port, traffic_class, a.model_fate, bytes)];
                e.total += bytes ? a.length : 1;
                add(e, a.fate_time, bytes ? a.length : 1);
            }
            if (a.model_proto) {
                expected[base + 1].total++;
                add(expected[base + 1], a.fate_time, 1);
            }
            if (a.model_reason == "DUP") {
                expected[base + 2].total++;
                add(expected[base + 2], a.fate_time, 1);
            }
            if (a.model_reason == "WINDOW") {
                expected[base + 3].total++;
                add(expected[base + 3], a.fate_time, 1);
            }
        }

        // Cancels and all-holes arrivals from the model's report
        expected[base + 0].total = model.cancels;
        for (ps_t t : seg.cancel_times[port])
            add(expected[base + 0], t, 1);
        expected[base + 7].total = model.all_holes;
        for (ps_t t : seg.all_holes_times[port])
            add(expected[base + 7], t, 1);

        // ECC and grant lines of the model
        expected[base + 5].total = model.ecc_corrected;
        expected[base + 6].total = model.ecc_uncorrectable;
        for (const EccEvent& ecc : seg.ecc)
            if (ecc.port == port)
                add(expected[base + (ecc.corrected ? 5 : 6)], ecc.time, 1);
        // Grant counters count every grant the engine issued. The trace
        // compare matches those grants with the model's GRANT lines, except
        // the ones of the segment's last microsecond, which it leaves out.
        for (const IssuedGrant& grant : trace.grants) {
            expected[base + (grant.fresh ? 9 : 10)].total++;
            add(expected[base + (grant.fresh ? 9 : 10)], grant.time, 1);
        }

        // Relocks are the UNFREEZE lines of the input trace
        for (const PortMark& mark : trace.marks)
            if (!mark.frozen) {
                expected[base + 8].total++;
                add(expected[base + 8], mark.time, 1);
            }

        // CRC errors are the BAD ends of the input trace. A bad end of a
        // frame that was clean at the pins was made by the design (cut for
        // room or by a new header), which the counter may leave out.
        Expected& crc = expected[base + 4];
        crc.from_trace = true;
        for (const Arrival& a : trace.arrivals) {
            if (a.end != STATUS_BAD)
                continue;
            crc.high++;
            if (a.frame && !a.frame->good())
                crc.low++;
        }

        // Lost packets: frames that never became arrivals. A clean frame lost
        // while its port was up must be counted, a damaged one may be. Frames
        // while the port was frozen are dropped by the receiver uncounted,
        // and so may be those in the receive path when it froze.
        std::vector<std::pair<ps_t, ps_t>> frozen;
        ps_t since = seg.start;
        bool is_frozen = true;
        for (const PortMark& mark : trace.marks) {
            if (mark.frozen && !is_frozen)
                since = mark.time;
            if (!mark.frozen && is_frozen)
                frozen.push_back({since, mark.time});
            is_frozen = mark.frozen;
        }
        if (is_frozen)
            frozen.push_back({since, NEVER});
        Expected& lost = expected[base + 11];
        lost.from_trace = true;
        for (TxFrame* f : unreached[port]) {
            if (f->start_time < seg.start + 1 * US || inside_any(frozen, f->start_time) ||
                inside_any(frozen, f->end_time))
                continue;
            lost.high++;
            bool before_freeze = false;
            for (auto& window : frozen)
                before_freeze |= f->end_time < window.first && f->end_time + 5 * US >= window.first;
            if (f->good() && f->delivered.size() >= 16 && !before_freeze && lost.low++ == 0)
                result.note(text_of("port %c: clean frame id %llu sent at %.3f us to %.3f us while the port was up "
                                    "never became an arrival", port ? 'B' : 'A', (unsigned long long)f->id,
                                    f->start_time / 1e6, f->end_time / 1e6));
        }
    }

    // Release errors from the driver's log: a message the receiver must drop
    // is counted unless it ended inside a reset, and is uncertain near one
    Expected& release_errors = expected[RELEASE_ERRORS];
    release_errors.from_trace = true;
    std::vector<std::pair<ps_t, ps_t>> resets = intervals(rel_reset_marks, NEVER);
    for (const SentRelease& message : release.log) {
        if (message.good && message.traffic_class < classes)
            continue;
        if (message.time < seg.start)
            continue;
        bool near = message.time < seg.start + 200 * NS, in = false;
        for (auto& r : resets) {
            if (message.time + 200 * NS >= r.first && message.time <= r.second + 200 * NS)
                near = true;
            if (message.time > r.first + 200 * NS && message.time + 200 * NS < r.second)
                in = true;
        }
        if (in)
            continue;
        release_errors.high++;
        if (!near)
            release_errors.low++;
    }

    if (options.plant == "counter")
        expected[0x10].total++;

    // COMPARE
    int shown = 0;
    std::set<int> read_addresses;
    FILE* listing = fopen((options.build_dir + "/" + name + ".counters.txt").c_str(), "w");
    if (listing)
        fprintf(listing, "# address name read_at_us value expected_low expected_high\n");
    for (const CounterRead& read : counter_reads) {
        if (read.segment != last)
            continue;
        std::string name = counter_name(read.address, classes);
        uint64_t low = 0, high = 0;
        if (name.empty()) {
            low = high = 0;
        } else {
            Expected& e = expected[read.address];
            if (e.from_trace) {
                low = read.final ? e.low : 0;
                high = e.high;
            } else {
                // Events from just before the read on may or may not be in it
                uint64_t late = 0, after = 0;
                for (auto& event : e.events) {
                    if (event.first + MARGIN >= read.start)
                        late += event.second;
                    if (event.first > read.end + MARGIN)
                        after += event.second;
                }
                low = e.total > late ? e.total - late : 0;
                high = e.total > after ? e.total - after : 0;
            }
        }
        read_addresses.insert(read.address);
        if (listing)
            fprintf(listing, "0x%02X %s %.3f %llu %llu %llu\n", read.address, name.empty() ? "reserved" : name.c_str(),
                    read.start / 1e6, (unsigned long long)read.value, (unsigned long long)low,
                    (unsigned long long)high);
        counters_compared++;
        if (low == high)
            counters_exact++;
        if (read.value < low || read.value > high) {
            counter_mismatches++;
            if (shown++ < 12) {
                std::string range = low == high ? text_of("%llu", (unsigned long long)low)
                                                : text_of("%llu to %llu", (unsigned long long)low,
                                                          (unsigned long long)high);
                result.fail(text_of("counter %s (0x%02X) read as %llu at %.3f us, expected %s",
                                    name.empty() ? "reserved" : name.c_str(), read.address,
                                    (unsigned long long)read.value, read.start / 1e6, range.c_str()));
            }
        }
    }
    if (listing)
        fclose(listing);
    if (shown > 12)
        result.fail(text_of("%d counter reads differ from the expected counts in all", counter_mismatches));

    // Every counter the model or the trace says is not zero must have been read
    for (auto& entry : expected) {
        const Expected& e = entry.second;
        uint64_t want = e.from_trace ? e.high : e.total;
        if (want && !read_addresses.count(entry.first))
            result.fail(text_of("counter %s (0x%02X) expected at %llu and never read",
                                counter_name(entry.first, classes).c_str(), entry.first, (unsigned long long)want));
    }
    result.note(text_of("counters read: %d values compared, %d exact, %d ranges, %d differ", counters_compared,
                        counters_exact, counters_compared - counters_exact, counter_mismatches));
}

// REGISTER PORT
// Every register the host wrote ends live with its last value, every CFG
// line carries a value that the host wrote, and every read nibble was stable
// through its setup and hold window.
void Bench::check_registers()
{
    for (int port = 0; port < 2; port++) {
        char p = port ? 'B' : 'A';
        std::map<std::string, uint32_t> last;
        for (const HostWrite& w : host_writes[port])
            last[w.name] = w.value;
        for (auto& entry : last) {
            auto live = live_config[port].find(entry.first);
            if (live == live_config[port].end())
                result.fail(text_of("port %c: %s written, and the live probe never reported it", p,
                                    entry.first.c_str()));
            else if (live->second != entry.second)
                result.fail(text_of("port %c: %s last written as %u, live copy %u at the end", p,
                                    entry.first.c_str(), entry.second, live->second));
        }
        for (Segment& seg : segments) {
            for (const CfgLine& line : seg.port[port].cfg) {
                bool written = false;
                for (const HostWrite& w : host_writes[port])
                    written |= w.name == line.name && w.value == line.value && w.time <= line.time;
                if (!written)
                    result.fail(text_of("port %c: %s went live as %u at stamp %u, a value the host never wrote", p,
                                        line.name.c_str(), line.value, line.stamp));
            }
        }
    }
    if (qspi.window_violations)
        result.fail(text_of("QSPI: %llu read nibbles moved, first %s", (unsigned long long)qspi.window_violations,
                            qspi.first_violation.c_str()));
    if (contention)
        result.fail(text_of("%s, %llu steps in all", first_contention.c_str(), (unsigned long long)contention));
    if (qspi.nibbles_read)
        result.note(text_of("QSPI: %llu transfers, %llu read nibbles, worst setup slack %.1f ns", 
                            (unsigned long long)qspi.transfers, (unsigned long long)qspi.nibbles_read,
                            qspi.worst_setup_ps / 1e3));
}
