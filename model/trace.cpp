#include "trace.h"
#include "ledger.h"

#include <algorithm>
#include <cstdio>
#include <iostream>
#include <memory>
#include <sstream>

namespace policer {

std::vector<std::string> split_fields(const std::string &line)
{
    std::vector<std::string> fields;
    std::istringstream stream(line);
    std::string field;
    while (stream >> field)
        fields.push_back(field);
    return fields;
}

bool is_blank_or_comment(const std::vector<std::string> &fields)
{
    return fields.empty() || fields[0][0] == '#';
}

// FIELD PARSERS
static uint64_t parse_number(const std::string &text, uint64_t max, long line, const char *what)
{
    if (text.empty() || !std::all_of(text.begin(), text.end(), [](char ch) { return ch >= '0' && ch <= '9'; }))
        throw TraceError(line, std::string("bad ") + what + " '" + text + "'");
    if (text.size() > 19)
        throw TraceError(line, std::string(what) + " '" + text + "' out of range");
    const unsigned long long value = std::stoull(text);
    if (value > max)
        throw TraceError(line, std::string(what) + " " + text + " above " + std::to_string(max));
    return value;
}

static uint64_t parse_hex64(const std::string &text, long line)
{
    if (text.size() != 16 || !std::all_of(text.begin(), text.end(), [](char ch) {
            return (ch >= '0' && ch <= '9') || (ch >= 'a' && ch <= 'f') || (ch >= 'A' && ch <= 'F');
        }))
        throw TraceError(line, "ledger '" + text + "' is not 16 hexadecimal digits");
    return std::stoull(text, nullptr, 16);
}

static int parse_port(const std::string &text, long line)
{
    if (text == "A")
        return 0;
    if (text == "B")
        return 1;
    throw TraceError(line, "bad port '" + text + "'");
}

static void expect_fields(const std::vector<std::string> &fields, size_t count, long line)
{
    if (fields.size() != count)
        throw TraceError(line, fields[2] + " line takes " + std::to_string(count) + " fields, found " +
                                   std::to_string(fields.size()));
}

// CONFIGURATION
// A register name and value, as a CFG line gives them before or during traffic
static void parse_setting(const std::string &name, const std::string &value, long line, Event &event)
{
    struct Register {
        const char *name;
        Setting setting;
        bool indexed;
        uint64_t max;
    };
    static const Register registers[] = {
        {"default_credit", Setting::DefaultCredit, false, kCreditMax},
        {"hole_timeout", Setting::HoleTimeout, false, kHoleTimeoutMax},
        {"age_period", Setting::AgePeriod, false, kAgePeriodMax},
        {"meter_rate", Setting::MeterRate, true, kMeterRateMax},
        {"meter_burst", Setting::MeterBurst, true, kMeterBurstMax},
        {"trim_enable", Setting::TrimEnable, true, 1},
        {"pool_size", Setting::PoolSize, true, kPoolSizeMax},
    };

    const size_t dot = name.find('.');
    const std::string base = name.substr(0, dot);
    for (const Register &reg : registers) {
        if (base != reg.name)
            continue;
        if (reg.indexed != (dot != std::string::npos))
            throw TraceError(line, reg.indexed ? "register '" + name + "' needs a class index"
                                               : "register '" + name + "' takes no class index");
        event.setting = reg.setting;
        event.index = reg.indexed
            ? static_cast<unsigned>(parse_number(name.substr(dot + 1), kClasses - 1, line, "class index"))
            : 0;
        event.value = static_cast<uint32_t>(parse_number(value, reg.max, line, reg.name));
        if (reg.setting == Setting::AgePeriod && event.value == 0)
            throw TraceError(line, "age_period must be at least 1");
        return;
    }
    throw TraceError(line, "unknown configuration register '" + name + "'");
}

void parse_config(const std::vector<std::string> &fields, long line, Config &config)
{
    if (fields.size() != 3 && !(fields.size() == 4 && fields[1] == "feature"))
        throw TraceError(line, "CFG line takes a name and a value");

    if (fields[1] == "feature") {
        if (fields.size() != 4)
            throw TraceError(line, "CFG feature takes a unit and 0 or 1");
        const bool on = parse_number(fields[3], 1, line, "feature switch") != 0;
        if (fields[2] == "window")
            config.window = on;
        else if (fields[2] == "meter")
            config.meter = on;
        else if (fields[2] == "scheduler")
            config.scheduler = on;
        else
            throw TraceError(line, "unknown feature '" + fields[2] + "'");
        return;
    }

    if (fields[1] == "classes") {
        const uint64_t classes = parse_number(fields[2], kClasses, line, "classes");
        if (classes != 4 && classes != 8)
            throw TraceError(line, "classes must be 4 or 8");
        config.classes = static_cast<unsigned>(classes);
        return;
    }

    Event event;
    parse_setting(fields[1], fields[2], line, event);
    apply_setting(config, event.setting, event.index, event.value);
}

// INPUT EVENTS
Event parse_event(const std::vector<std::string> &fields, long line)
{
    if (fields.size() < 3)
        throw TraceError(line, "event line needs a stamp, a port and a keyword");
    Event event;
    event.line = line;
    event.stamp = parse_number(fields[0], 0xFFFFFFFFu, line, "stamp");
    event.port = parse_port(fields[1], line);
    const std::string &keyword = fields[2];

    if (keyword == "LOAD") {
        expect_fields(fields, 5, line);
        event.kind = EventKind::Load;
        event.sender = static_cast<uint32_t>(parse_number(fields[3], 0xFFFF, line, "sender"));
        event.ledger = parse_hex64(fields[4], line);
    } else if (keyword == "ARR") {
        expect_fields(fields, 10, line);
        event.kind = EventKind::Arrival;
        event.tag = static_cast<uint32_t>(parse_number(fields[3], 0xFFFFFFFFu, line, "tag"));
        event.sender = static_cast<uint32_t>(parse_number(fields[4], 0xFFFF, line, "sender"));
        event.traffic_class = static_cast<unsigned>(parse_number(fields[5], kClasses - 1, line, "class"));
        event.epoch = static_cast<unsigned>(parse_number(fields[6], 15, line, "epoch"));
        event.seq = static_cast<uint32_t>(parse_number(fields[7], 0xFFFF, line, "sequence number"));
        event.length = static_cast<uint32_t>(parse_number(fields[8], 0xFFFF, line, "length"));
        event.remaining = static_cast<uint32_t>(parse_number(fields[9], 0xFFFFFFFFu, line, "remaining"));
    } else if (keyword == "END") {
        expect_fields(fields, 5, line);
        event.kind = EventKind::End;
        event.tag = static_cast<uint32_t>(parse_number(fields[3], 0xFFFFFFFFu, line, "tag"));
        if (fields[4] == "GOOD")
            event.status = EndStatus::Good;
        else if (fields[4] == "BAD")
            event.status = EndStatus::Bad;
        else if (fields[4] == "TRUNC")
            event.status = EndStatus::Trunc;
        else
            throw TraceError(line, "bad END status '" + fields[4] + "'");
    } else if (keyword == "GOPP") {
        expect_fields(fields, 3, line);
        event.kind = EventKind::Opportunity;
    } else if (keyword == "REL") {
        expect_fields(fields, 5, line);
        event.kind = EventKind::Release;
        event.traffic_class = static_cast<unsigned>(parse_number(fields[3], kClasses - 1, line, "class"));
        event.count = static_cast<uint32_t>(parse_number(fields[4], 0xFFFFFFFFu, line, "count"));
    } else if (keyword == "INJ") {
        expect_fields(fields, 5, line);
        event.kind = EventKind::Inject;
        event.sender = static_cast<uint32_t>(parse_number(fields[3], 0xFFFF, line, "sender"));
        event.bits = static_cast<unsigned>(parse_number(fields[4], 2, line, "bit count"));
        if (event.bits == 0)
            throw TraceError(line, "INJ takes 1 or 2 bits");
    } else if (keyword == "CFG") {
        expect_fields(fields, 5, line);
        event.kind = EventKind::Configure;
        parse_setting(fields[3], fields[4], line, event);
    } else if (keyword == "FREEZE" || keyword == "UNFREEZE") {
        expect_fields(fields, 3, line);
        event.kind = keyword == "FREEZE" ? EventKind::Freeze : EventKind::Unfreeze;
    } else {
        throw TraceError(line, "unknown event '" + keyword + "'");
    }
    return event;
}

std::string format_event(const Event &event)
{
    std::ostringstream line;
    line << event.stamp << ' ' << (event.port ? 'B' : 'A') << ' ';
    switch (event.kind) {
    case EventKind::Load: {
        char hex[17];
        snprintf(hex, sizeof hex, "%016llx", static_cast<unsigned long long>(event.ledger));
        line << "LOAD " << event.sender << ' ' << hex;
        break;
    }
    case EventKind::Arrival:
        line << "ARR " << event.tag << ' ' << event.sender << ' ' << event.traffic_class << ' '
             << event.epoch << ' ' << event.seq << ' ' << event.length << ' ' << event.remaining;
        break;
    case EventKind::End:
        line << "END " << event.tag << ' '
             << (event.status == EndStatus::Good ? "GOOD" : event.status == EndStatus::Bad ? "BAD" : "TRUNC");
        break;
    case EventKind::Opportunity:
        line << "GOPP";
        break;
    case EventKind::Release:
        line << "REL " << event.traffic_class << ' ' << event.count;
        break;
    case EventKind::Inject:
        line << "INJ " << event.sender << ' ' << event.bits;
        break;
    case EventKind::Freeze:
        line << "FREEZE";
        break;
    case EventKind::Unfreeze:
        line << "UNFREEZE";
        break;
    case EventKind::Configure:
        line << "CFG " << setting_name(event.setting);
        if (event.setting == Setting::MeterRate || event.setting == Setting::MeterBurst ||
            event.setting == Setting::TrimEnable || event.setting == Setting::PoolSize)
            line << '.' << event.index;
        line << ' ' << event.value;
        break;
    }
    return line.str();
}

// OUTPUT EVENTS
Output parse_output(const std::vector<std::string> &fields, long line)
{
    if (fields.size() < 3)
        throw TraceError(line, "output line needs a stamp, a port and a keyword");
    Output output;
    output.stamp = parse_number(fields[0], 0xFFFFFFFFu, line, "stamp");
    output.port = parse_port(fields[1], line);
    const std::string &keyword = fields[2];

    if (keyword == "FATE") {
        expect_fields(fields, 7, line);
        output.kind = OutputKind::Fate;
        output.tag = static_cast<uint32_t>(parse_number(fields[3], 0xFFFFFFFFu, line, "tag"));
        if (fields[4] == "FWD")
            output.fate = Fate::Forward;
        else if (fields[4] == "TRIM")
            output.fate = Fate::Trim;
        else if (fields[4] == "DROP")
            output.fate = Fate::Drop;
        else
            throw TraceError(line, "bad fate '" + fields[4] + "'");
        static const Reason reasons[] = {Reason::Credit, Reason::Meter, Reason::Over,
                                         Reason::Dup, Reason::Window};
        bool known = false;
        for (Reason reason : reasons)
            if (fields[5] == reason_name(reason)) {
                output.reason = reason;
                known = true;
            }
        if (!known)
            throw TraceError(line, "bad reason '" + fields[5] + "'");
        output.protocol_error = parse_number(fields[6], 1, line, "protocol error flag") != 0;
    } else if (keyword == "GRANT") {
        expect_fields(fields, 7, line);
        output.kind = OutputKind::Grant;
        output.sender = static_cast<uint32_t>(parse_number(fields[3], 0xFFFF, line, "sender"));
        output.epoch = static_cast<unsigned>(parse_number(fields[4], 15, line, "epoch"));
        output.units = static_cast<unsigned>(parse_number(fields[5], kMaxUnits, line, "units"));
        if (fields[6] == "NEW")
            output.fresh = true;
        else if (fields[6] == "RESEND")
            output.fresh = false;
        else
            throw TraceError(line, "bad grant kind '" + fields[6] + "'");
    } else if (keyword == "ECC") {
        expect_fields(fields, 5, line);
        output.kind = OutputKind::Ecc;
        output.sender = static_cast<uint32_t>(parse_number(fields[3], 0xFFFF, line, "sender"));
        if (fields[4] == "COR")
            output.corrected = true;
        else if (fields[4] == "UNC")
            output.corrected = false;
        else
            throw TraceError(line, "bad ECC kind '" + fields[4] + "'");
    } else {
        throw TraceError(line, "unknown output line '" + keyword + "'");
    }
    return output;
}

int event_rank(EventKind kind)
{
    switch (kind) {
    case EventKind::Load: return 0;
    case EventKind::Freeze:
    case EventKind::Unfreeze: return 1;
    case EventKind::Configure: return 2;
    case EventKind::End: return 3;
    case EventKind::Arrival: return 4;
    case EventKind::Release: return 5;
    case EventKind::Inject: return 6;
    case EventKind::Opportunity: return 7;
    }
    return 8;
}

// TRACE RUN
int run_trace(std::istream &input, const std::string &name, std::ostream &output, bool check, bool counters)
{
    Config config;
    std::vector<Event> batch;
    bool events_started = false;
    uint64_t last_stamp = 0;
    long line_number = 0;
    long applied = 0;
    std::unique_ptr<Model> model;
    std::string text;

    auto start = [&]() {
        events_started = true;
        model.reset(new Model(config, [&output](const Output &out) { output << format_output(out) << '\n'; }));
    };

    auto fail = [&](long line, const std::string &message) {
        std::cerr << name << ':' << line << ": " << message << '\n';
        return 2;
    };

    auto flush = [&]() {
        std::stable_sort(batch.begin(), batch.end(), [](const Event &a, const Event &b) {
            return event_rank(a.kind) < event_rank(b.kind);
        });
        for (const Event &event : batch) {
            model->apply(event);
            if (check) {
                std::string why = model->check_after(event);
                if (++applied % 1024 == 0)
                    why += model->check_all();
                if (!why.empty())
                    throw TraceError(event.line, "model check failed: " + why);
            }
        }
        batch.clear();
    };

    try {
        while (std::getline(input, text)) {
            line_number++;
            if (!text.empty() && text.back() == '\r')
                text.pop_back();
            const std::vector<std::string> fields = split_fields(text);
            if (is_blank_or_comment(fields))
                continue;

            if (fields[0] == "CFG") {
                if (events_started)
                    throw TraceError(line_number, "CFG without a stamp and port after the first event");
                parse_config(fields, line_number, config);
                continue;
            }

            Event event = parse_event(fields, line_number);
            if (!events_started)
                start();
            else if (event.stamp < last_stamp) {
                throw TraceError(line_number, "stamp " + std::to_string(event.stamp) + " before stamp " +
                                                  std::to_string(last_stamp));
            }
            if (event.stamp != last_stamp && !batch.empty())
                flush();
            last_stamp = event.stamp;
            batch.push_back(event);
        }
        if (!events_started)
            start();
        flush();
        if (check) {
            const std::string why = model->check_all();
            if (!why.empty())
                throw TraceError(line_number, "model check failed at end of trace: " + why);
        }
    } catch (const TraceError &error) {
        output.flush();
        return fail(error.line, error.what());
    } catch (const std::exception &error) {
        output.flush();
        return fail(line_number, std::string("internal error: ") + error.what());
    }
    output.flush();
    if (!output)
        return fail(line_number, "cannot write the output trace");
    if (counters)
        for (int port = 0; port < kPorts; port++)
            std::cerr << format_counters(port, model->counters(port)) << '\n';
    return 0;
}

}
