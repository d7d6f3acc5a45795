#include "incast.h"
#include "model.h"
#include "trace.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <iostream>
#include <queue>
#include <random>
#include <string>
#include <vector>

namespace policer {

namespace {

constexpr int kIncastSenders = 64;
constexpr unsigned kLineBytes = 8;           // per core cycle and port
constexpr unsigned kOpportunityPeriod = 8;
constexpr unsigned kReleasePeriod = 75;      // 1 us
constexpr uint64_t kMessageBytes = uint64_t{1} << 30;
constexpr double kFairnessLimit = 5.0;       // percent of the fair share

struct Options {
    bool one_set = false;
    unsigned set = 5;
    unsigned reorder = 0;
    unsigned delay = 75;
    unsigned packet = 64;
    uint64_t cycles = 75000;
    uint64_t seed = 1;
    bool round_robin = false;
    unsigned traffic_class = 0;
    bool spaced = false;                     // opportunities follow the last grant, not a fixed period
    unsigned cached_spacing = 0;
    unsigned uncached_spacing = 0;
    unsigned framing = 0;                    // port cycles per packet beyond its bytes
    unsigned start_spread = 0;
    unsigned grant_delay = 0;                // 0 for the network delay
    std::string trace_path;
    std::string output_path;
};

struct Packet {
    int index = 0;
    uint32_t seq = 0;
    unsigned epoch = 0;
    uint32_t length = 0;
    uint32_t remaining = 0;
    uint64_t entry = 0;                      // cycle it reaches the switch
    uint64_t key = 0;                        // random tie-break
};

struct Later {
    bool operator()(const Packet &a, const Packet &b) const
    {
        return a.entry != b.entry ? a.entry > b.entry : a.key > b.key;
    }
};

struct Sender {
    uint32_t id = 0;
    unsigned epoch = 0;
    uint32_t credit = 0;
    uint32_t next_seq = 0;
    std::deque<uint32_t> resend;
    uint64_t link_free = 0;
    uint64_t unsent = kMessageBytes;
    uint64_t admitted = 0;
    uint64_t packets = 0;
    uint64_t resent = 0;
    uint64_t grants = 0;
    uint64_t admitted_late = 0;              // in the second half of the run
};

struct Notice {
    uint64_t time = 0;
    uint64_t order = 0;
    int index = 0;
    bool grant = false;
    unsigned epoch = 0;
    unsigned units = 0;
    uint32_t seq = 0;
};

struct Sooner {
    bool operator()(const Notice &a, const Notice &b) const
    {
        return a.time != b.time ? a.time > b.time : a.order > b.order;
    }
};

struct Served {
    Packet packet;
    uint32_t tag = 0;
    uint64_t end = 0;
    bool forwarded = false;
};

void incast_usage()
{
    std::cerr << "usage: policer_model incast [--placement spread|one] [--set N] [--reorder CYCLES]\n"
                 "         [--delay CYCLES] [--packet BYTES] [--cycles N] [--seed N] [--switch fifo|rr]\n"
                 "         [--grant-spacing CACHED,UNCACHED] [--framing CYCLES] [--start-spread CYCLES]\n"
                 "         [--grant-delay CYCLES] [--trace FILE] [--output FILE]\n";
}

bool parse_spacing(const std::string &value, Options &options)
{
    char *rest = nullptr;
    const unsigned long cached = std::strtoul(value.c_str(), &rest, 10);
    if (rest == value.c_str() || *rest != ',' || !std::isdigit(static_cast<unsigned char>(rest[1])))
        return false;
    const char *second = rest + 1;
    const unsigned long uncached = std::strtoul(second, &rest, 10);
    if (*rest != '\0' || cached < 1 || uncached < 1 || cached > 10000 || uncached > 10000)
        return false;
    options.cached_spacing = static_cast<unsigned>(cached);
    options.uncached_spacing = static_cast<unsigned>(uncached);
    return true;
}

bool parse_options(int argc, char **argv, Options &options)
{
    for (int i = 0; i < argc; i++) {
        const std::string flag = argv[i];
        if (flag == "--help" || i + 1 >= argc)
            return false;
        const std::string value = argv[++i];
        char *rest = nullptr;
        const unsigned long long number = std::strtoull(value.c_str(), &rest, 10);
        const bool numeric = !value.empty() && *rest == '\0' && value[0] != '-';

        if (flag == "--placement" && (value == "spread" || value == "one"))
            options.one_set = value == "one";
        else if (flag == "--switch" && (value == "fifo" || value == "rr"))
            options.round_robin = value == "rr";
        else if (flag == "--set" && numeric && number < kSets)
            options.set = static_cast<unsigned>(number);
        else if (flag == "--reorder" && numeric && number <= 100000)
            options.reorder = static_cast<unsigned>(number);
        else if (flag == "--delay" && numeric && number >= 1 && number <= 100000)
            options.delay = static_cast<unsigned>(number);
        else if (flag == "--packet" && numeric && number >= 64 && number <= 4096 && number % 64 == 0)
            options.packet = static_cast<unsigned>(number);
        else if (flag == "--cycles" && numeric && number >= 1 && number <= 0xFFFFFFF0ull)
            options.cycles = number;
        else if (flag == "--seed" && numeric)
            options.seed = number;
        else if (flag == "--grant-spacing" && parse_spacing(value, options))
            options.spaced = true;
        else if (flag == "--framing" && numeric && number <= 64)
            options.framing = static_cast<unsigned>(number);
        else if (flag == "--start-spread" && numeric && number <= 100000)
            options.start_spread = static_cast<unsigned>(number);
        else if (flag == "--grant-delay" && numeric && number >= 1 && number <= 100000)
            options.grant_delay = static_cast<unsigned>(number);
        else if (flag == "--trace")
            options.trace_path = value;
        else if (flag == "--output")
            options.output_path = value;
        else {
            std::cerr << "incast: bad option " << flag << " " << value << '\n';
            return false;
        }
    }
    return true;
}

}

int run_incast(int argc, char **argv)
{
    Options options;
    if (!parse_options(argc, argv, options)) {
        incast_usage();
        return 2;
    }

    std::ofstream trace_file;
    std::ofstream output_file;
    if (!options.trace_path.empty()) {
        trace_file.open(options.trace_path);
        if (!trace_file) {
            std::cerr << options.trace_path << ": cannot write\n";
            return 2;
        }
    }
    if (!options.output_path.empty()) {
        output_file.open(options.output_path);
        if (!output_file) {
            std::cerr << options.output_path << ": cannot write\n";
            return 2;
        }
    }

    std::string command = "policer_model incast";
    for (int i = 0; i < argc; i++)
        command += std::string(" ") + argv[i];
    if (trace_file)
        trace_file << "# generated by " << command << '\n';
    if (output_file)
        output_file << "# generated by " << command << '\n';

    // SENDERS
    Config config;
    std::vector<Sender> senders(kIncastSenders);
    for (int k = 0; k < kIncastSenders; k++) {
        senders[k].id = options.one_set ? k * kSets + options.set : k;
        senders[k].credit = config.default_credit;
    }

    // MODEL AND ITS OUTPUTS
    std::vector<Output> outputs;
    Model model(config, [&outputs](const Output &output) { outputs.push_back(output); });
    const uint64_t cycles = options.cycles;
    const unsigned packet_cycles = options.packet / kLineBytes;
    const unsigned traffic_class = options.traffic_class;
    const unsigned port_cycles = packet_cycles + options.framing;
    const uint64_t grant_delay = options.grant_delay ? options.grant_delay : options.delay;

    std::priority_queue<Notice, std::vector<Notice>, Sooner> notices;
    uint64_t notice_order = 0;
    std::priority_queue<Packet, std::vector<Packet>, Later> network;
    std::deque<Packet> fifo;
    std::vector<std::deque<Packet>> inputs(kIncastSenders);
    int round_robin_next = 0;
    uint64_t backlog = 0;
    uint64_t backlog_peak = 0;

    std::mt19937_64 random(options.seed);
    if (options.start_spread)
        for (Sender &sender : senders)
            sender.link_free = random() % (options.start_spread + 1);
    uint64_t next_opportunity = 0;
    uint32_t next_tag = 0;
    bool busy = false;
    Served served;
    uint64_t port_free = 0;
    uint64_t occupancy = 0;
    uint64_t freed = 0;
    uint64_t fate_count[3] = {0, 0, 0};
    uint64_t reason_count[5] = {0, 0, 0, 0, 0};
    uint64_t grants_new = 0;
    uint64_t grants_resend = 0;
    uint64_t protocol_errors = 0;
    uint64_t granted_charged = 0;            // METER or OVER fates of packets sent within a grant
    uint64_t stray_grants = 0;               // epochs two ahead of the sender's newest

    auto apply = [&](const Event &event) {
        if (trace_file)
            trace_file << format_event(event) << '\n';
        model.apply(event);

        for (const Output &output : outputs) {
            if (output_file)
                output_file << format_output(output) << '\n';
            if (output.kind == OutputKind::Fate) {
                fate_count[static_cast<int>(output.fate)]++;
                reason_count[static_cast<int>(output.reason)]++;
                protocol_errors += output.protocol_error;
                if (output.reason == Reason::Meter || output.reason == Reason::Over)
                    granted_charged++;
                Sender &sender = senders[served.packet.index];
                if (output.fate == Fate::Forward) {
                    sender.admitted += served.packet.length;
                    if (event.stamp >= cycles / 2)
                        sender.admitted_late += served.packet.length;
                    served.forwarded = true;
                } else if (output.reason != Reason::Dup) {
                    Notice notice;
                    notice.time = event.stamp + options.delay;
                    notice.index = served.packet.index;
                    notice.seq = served.packet.seq;
                    notice.epoch = served.packet.epoch;
                    notice.units = served.packet.length;
                    notice.order = notice_order++;
                    notices.push(notice);
                }
            } else if (output.kind == OutputKind::Grant) {
                (output.fresh ? grants_new : grants_resend)++;
                int index = -1;
                for (int k = 0; k < kIncastSenders; k++)
                    if (senders[k].id == output.sender)
                        index = k;
                if (index < 0)
                    throw std::logic_error("grant to a sender outside the incast");
                Notice notice;
                notice.time = event.stamp + grant_delay;
                notice.order = notice_order++;
                notice.index = index;
                notice.grant = true;
                notice.epoch = output.epoch;
                notice.units = output.units;
                notices.push(notice);
            }
        }
        outputs.clear();
    };

    try {
        for (uint64_t t = 0; t < cycles; t++) {
            // Grants and resend requests reach the senders
            while (!notices.empty() && notices.top().time <= t) {
                const Notice notice = notices.top();
                notices.pop();
                Sender &sender = senders[notice.index];
                // A packet that was not forwarded was never charged, so the
                // sender gets its bytes back if the packet's epoch is still current.
                if (!notice.grant) {
                    sender.resend.push_back(notice.seq);
                    if (notice.epoch == sender.epoch)
                        sender.credit += notice.units;
                    continue;
                }
                // Only the next epoch is taken. The policer never issues e + 2
                // before a packet under e + 1 has arrived.
                const unsigned ahead = (notice.epoch - sender.epoch) & 15;
                if (ahead == 2)
                    stray_grants++;
                if (ahead == 1) {
                    sender.epoch = notice.epoch;
                    sender.credit = notice.units * kUnitBytes;
                    sender.grants++;
                }
            }

            // Senders transmit under their newest grant
            for (int k = 0; k < kIncastSenders; k++) {
                Sender &sender = senders[k];
                if (t < sender.link_free || sender.credit < options.packet)
                    continue;
                if (sender.resend.empty() && sender.unsent < options.packet)
                    continue;

                Packet packet;
                packet.index = k;
                packet.epoch = sender.epoch;
                packet.length = options.packet;
                if (!sender.resend.empty()) {
                    packet.seq = sender.resend.front();
                    sender.resend.pop_front();
                    sender.resent++;
                } else {
                    packet.seq = sender.next_seq;
                    sender.next_seq = (sender.next_seq + 1) & 0xFFFF;
                    sender.unsent -= options.packet;
                }
                const uint64_t remaining = sender.unsent + uint64_t{options.packet} * sender.resend.size();
                packet.remaining = static_cast<uint32_t>(std::min<uint64_t>(remaining, 0xFFFFFFFFu));
                packet.entry = t + options.delay + (options.reorder ? random() % (options.reorder + 1) : 0);
                packet.key = random();
                network.push(packet);

                sender.credit -= options.packet;
                sender.link_free = t + packet_cycles;
                sender.packets++;
            }

            // Switch queues
            while (!network.empty() && network.top().entry <= t) {
                const Packet packet = network.top();
                network.pop();
                if (options.round_robin)
                    inputs[packet.index].push_back(packet);
                else
                    fifo.push_back(packet);
                backlog += packet.length;
            }
            backlog_peak = std::max(backlog_peak, backlog);

            // Port events in trace order: END, ARR, REL, GOPP
            if (busy && served.end == t) {
                Event event;
                event.stamp = t;
                event.kind = EventKind::End;
                event.tag = served.tag;
                event.status = EndStatus::Good;
                apply(event);
                if (served.forwarded)
                    occupancy += served.packet.length;
                busy = false;
            }

            if (t >= port_free) {
                bool found = false;
                Packet packet;
                if (options.round_robin) {
                    for (int k = 0; k < kIncastSenders && !found; k++) {
                        const int index = (round_robin_next + k) % kIncastSenders;
                        if (!inputs[index].empty()) {
                            packet = inputs[index].front();
                            inputs[index].pop_front();
                            round_robin_next = (index + 1) % kIncastSenders;
                            found = true;
                        }
                    }
                } else if (!fifo.empty()) {
                    packet = fifo.front();
                    fifo.pop_front();
                    found = true;
                }

                if (found) {
                    backlog -= packet.length;
                    busy = true;
                    served = Served();
                    served.packet = packet;
                    served.tag = next_tag++;
                    served.end = t + packet_cycles - 1;
                    port_free = t + port_cycles;

                    Event event;
                    event.stamp = t;
                    event.kind = EventKind::Arrival;
                    event.tag = served.tag;
                    event.sender = senders[packet.index].id;
                    event.traffic_class = traffic_class;
                    event.epoch = packet.epoch;
                    event.seq = packet.seq;
                    event.length = packet.length;
                    event.remaining = packet.remaining;
                    apply(event);
                }
            }

            if (t > 0 && t % kReleasePeriod == 0) {
                Event event;
                event.stamp = t;
                event.kind = EventKind::Release;
                event.traffic_class = traffic_class;
                event.count = static_cast<uint32_t>(freed);
                apply(event);
            }

            // The RTL asks for an operation only when it would do something, and
            // the next one follows the last by its measured spacing.
            if (!options.spaced && t % kOpportunityPeriod == 0) {
                Event event;
                event.stamp = t;
                event.kind = EventKind::Opportunity;
                apply(event);
            } else if (options.spaced && t >= next_opportunity &&
                       (model.queue_size(0) > 0 || model.unqueued(0) > 0)) {
                Event event;
                event.stamp = t;
                event.kind = EventKind::Opportunity;
                apply(event);
                next_opportunity = t + (model.report().uncached ? options.uncached_spacing : options.cached_spacing);
            }

            // NIC engine drains its buffer at line rate
            const uint64_t drained = std::min<uint64_t>(occupancy, kLineBytes);
            occupancy -= drained;
            freed += drained;
        }
    } catch (const std::exception &error) {
        std::cerr << "incast: " << error.what() << '\n';
        return 2;
    }

    const std::string why = model.check_all();
    if (!why.empty()) {
        std::cerr << "incast: model check failed: " << why << '\n';
        return 2;
    }

    // REPORT
    uint64_t total = 0;
    for (const Sender &sender : senders)
        total += sender.admitted;
    const double fair = static_cast<double>(total) / kIncastSenders;

    std::printf("incast: placement %s, switch %s, reorder %u, delay %u, packet %u, cycles %llu, seed %llu\n",
                options.one_set ? "one" : "spread", options.round_robin ? "rr" : "fifo", options.reorder,
                options.delay, options.packet, static_cast<unsigned long long>(cycles),
                static_cast<unsigned long long>(options.seed));
    if (options.spaced)
        std::printf("opportunities: %u cycles after a cached grant, %u after an uncached one\n",
                    options.cached_spacing, options.uncached_spacing);
    else
        std::printf("opportunities: every %u cycles\n", kOpportunityPeriod);
    std::printf("framing %u cycles per packet, start spread %u cycles, grant delay %llu cycles\n", options.framing,
                options.start_spread, static_cast<unsigned long long>(grant_delay));
    std::printf("%8s %10s %10s %8s %8s %8s\n", "sender", "admitted", "deviation", "packets", "resent", "grants");

    double lowest = 0;
    double highest = 0;
    uint32_t lowest_sender = 0;
    uint32_t highest_sender = 0;
    for (size_t k = 0; k < senders.size(); k++) {
        const Sender &sender = senders[k];
        const double deviation = fair > 0 ? 100.0 * (sender.admitted - fair) / fair : -100.0;
        if (k == 0 || deviation < lowest) {
            lowest = deviation;
            lowest_sender = sender.id;
        }
        if (k == 0 || deviation > highest) {
            highest = deviation;
            highest_sender = sender.id;
        }
        std::printf("%8u %10llu %+9.2f%% %8llu %8llu %8llu\n", sender.id,
                    static_cast<unsigned long long>(sender.admitted), deviation,
                    static_cast<unsigned long long>(sender.packets), static_cast<unsigned long long>(sender.resent),
                    static_cast<unsigned long long>(sender.grants));
    }

    const PortCounters &counters = model.counters(0);
    std::printf("admitted %llu bytes (%.1f%% of line rate), fair share %.1f bytes, switch backlog peak %llu bytes\n",
                static_cast<unsigned long long>(total), 100.0 * total / (cycles * kLineBytes), fair,
                static_cast<unsigned long long>(backlog_peak));
    std::printf("fates: FWD %llu (CREDIT %llu, METER %llu), TRIM %llu, DROP %llu (OVER %llu, DUP %llu, WINDOW %llu)\n",
                static_cast<unsigned long long>(fate_count[0]), static_cast<unsigned long long>(reason_count[0]),
                static_cast<unsigned long long>(reason_count[1]), static_cast<unsigned long long>(fate_count[1]),
                static_cast<unsigned long long>(fate_count[2]),
                static_cast<unsigned long long>(fate_count[2] - reason_count[3] - reason_count[4]),
                static_cast<unsigned long long>(reason_count[3]), static_cast<unsigned long long>(reason_count[4]));
    std::printf("granted packets: protocol errors %llu, METER or OVER %llu, grants two epochs ahead %llu\n",
                static_cast<unsigned long long>(protocol_errors), static_cast<unsigned long long>(granted_charged),
                static_cast<unsigned long long>(stray_grants));
    std::printf("grants: NEW %llu, RESEND %llu, uncached %llu, waiting for the pool %llu\n",
                static_cast<unsigned long long>(grants_new), static_cast<unsigned long long>(grants_resend),
                static_cast<unsigned long long>(counters.uncached_grants),
                static_cast<unsigned long long>(counters.grants_waiting));
    std::printf("cache: installs %llu, write-backs %llu, hole expiries %llu, all-holes arrivals %llu "
                "(%llu unwindowed)\n",
                static_cast<unsigned long long>(counters.installs),
                static_cast<unsigned long long>(counters.write_backs),
                static_cast<unsigned long long>(counters.hole_expiries),
                static_cast<unsigned long long>(counters.all_holes),
                static_cast<unsigned long long>(counters.unwindowed));
    std::printf("deviation: min %+.2f%% (sender %u), max %+.2f%% (sender %u)\n", lowest, lowest_sender, highest,
                highest_sender);

    // Second half alone, to tell a start-up transient from a steady bias
    uint64_t total_late = 0;
    for (const Sender &sender : senders)
        total_late += sender.admitted_late;
    const double fair_late = static_cast<double>(total_late) / kIncastSenders;
    double lowest_late = 0;
    double highest_late = 0;
    for (size_t k = 0; k < senders.size(); k++) {
        const double deviation =
            fair_late > 0 ? 100.0 * (senders[k].admitted_late - fair_late) / fair_late : -100.0;
        if (k == 0 || deviation < lowest_late)
            lowest_late = deviation;
        if (k == 0 || deviation > highest_late)
            highest_late = deviation;
    }
    std::printf("second half: admitted %.1f%% of line rate, deviation min %+.2f%%, max %+.2f%%\n",
                100.0 * total_late / ((cycles - cycles / 2) * kLineBytes), lowest_late, highest_late);

    // Bytes sent within a grant must never count as unsolicited.
    const bool within = total > 0 && std::fabs(lowest) <= kFairnessLimit && std::fabs(highest) <= kFairnessLimit;
    const bool honoured = protocol_errors == 0 && granted_charged == 0 && stray_grants == 0;
    const bool pass = within && honoured;
    std::printf("result: %s (every sender within %.1f%% of the fair share: %s, granted bytes never unsolicited: %s)\n",
                pass ? "PASS" : "FAIL", kFairnessLimit, within ? "yes" : "no", honoured ? "yes" : "no");

    trace_file.close();
    output_file.close();
    if ((!options.trace_path.empty() && !trace_file) || (!options.output_path.empty() && !output_file)) {
        std::cerr << "incast: cannot write the traces\n";
        return 2;
    }
    return pass ? 0 : 1;
}

}
