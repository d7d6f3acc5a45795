#include "buses.h"

#include <cmath>
#include <cstdio>

uint8_t crc8(const uint8_t* bytes, size_t count)
{
    uint8_t crc = 0;
    for (size_t k = 0; k < count; k++) {
        crc ^= bytes[k];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 0x80) ? (uint8_t)(crc << 1 ^ 0x07) : (uint8_t)(crc << 1);
    }
    return crc;
}

// RELEASE BUS DRIVER

ReleaseDriver::ReleaseDriver(uint64_t seed) : rng(seed) {}

double ReleaseDriver::chance()
{
    return (double)(rng() >> 11) / (double)(1ull << 53);
}

ReleaseDriver::Message ReleaseDriver::message_of(int port, int traffic_class, uint32_t count) const
{
    Message message;
    message.bytes = {(uint8_t)((port & 1) << 7 | (traffic_class & 7) << 4), (uint8_t)(count >> 24),
                     (uint8_t)(count >> 16), (uint8_t)(count >> 8), (uint8_t)count};
    message.bytes.push_back(crc8(message.bytes.data(), 5));
    message.record.port = port;
    message.record.traffic_class = traffic_class;
    message.record.count = count;
    return message;
}

void ReleaseDriver::send(int port, int traffic_class, uint32_t count)
{
    if (loss > 0 && chance() < loss) {
        lost++;
        return;
    }
    Message message = message_of(port, traffic_class, count);
    queue.push_back(message);
    if (repeat > 0 && chance() < repeat) {
        repeated++;
        queue.push_back(message);
    }
}

void ReleaseDriver::send_first(int port, int traffic_class, uint32_t count)
{
    Message message = message_of(port, traffic_class, count);
    message.first = true;
    queue.push_front(message);
}

void ReleaseDriver::send_raw(const std::vector<uint8_t>& bytes, bool first)
{
    Message message;
    message.bytes = bytes;
    message.record.good = false;
    message.first = first;
    if (first)
        queue.push_front(message);
    else
        queue.push_back(message);
}

bool ReleaseDriver::stalled(ps_t t) const
{
    for (auto& window : stalls)
        if (t >= window.first && t < window.second)
            return true;
    return false;
}

// Even indices are rising edges
ps_t ReleaseDriver::edge_time(uint64_t index) const
{
    return (ps_t)std::llround(phase_ps + (double)index * period_ps / 2.0);
}

ps_t ReleaseDriver::next_time()
{
    return edge_time(edge);
}

void ReleaseDriver::apply(ps_t now, uint8_t& clock, uint8_t& valid, uint8_t& data)
{
    while (edge_time(edge) <= now) {
        bool rising = (edge & 1) == 0;
        ps_t t = edge_time(edge);
        edge++;
        clock_level = rising ? 1 : 0;
        clock = clock_level;
        if (rising) {
            // The byte driven half a cycle ago is taken at this edge
            if (valid && left == 0 && !current.bytes.empty()) {
                current.record.time = t;
                log.push_back(current.record);
                messages++;
                current.bytes.clear();
            }
            continue;
        }

        // Falling edge: drive the next byte, or idle
        if (left == 0 && !queue.empty() && idle >= gap_cycles && (!stalled(t) || queue.front().first)) {
            current = queue.front();
            queue.pop_front();
            left = (int)current.bytes.size();
        }
        if (left > 0) {
            data = current.bytes[current.bytes.size() - (size_t)left];
            valid = 1;
            left--;
            idle = 0;
        } else {
            valid = 0;
            data = 0;
            idle++;
        }
    }
}

void ReleaseMonitor::observe(ps_t, uint8_t clock, uint8_t valid, uint8_t data)
{
    if (clock && !last_clock) {
        if (valid) {
            bytes.push_back(data);
            open = true;
        } else if (open) {
            messages.push_back(bytes);
            bytes.clear();
            open = false;
        }
    }
    last_clock = clock;
}

// QSPI HOST

// SCK runs at exactly a fifth of core_clk, so the default gap moves each
// transfer's phase against core_clk by a step, and the transfers sweep
// every phase of the oversampling
ps_t QspiHost::next_default_gap()
{
    return gap_ps + (queued++ * phase_step_ps) % 13333;
}

void QspiHost::write(uint16_t address, const std::vector<uint32_t>& words, std::function<void()> done)
{
    Transfer transfer;
    transfer.address = address;
    transfer.words = words;
    transfer.done_write = done;
    transfer.gap = gap_override != NEVER ? gap_override : next_default_gap();
    gap_override = NEVER;
    queue.push_back(transfer);
}

void QspiHost::read(uint16_t address, int words, std::function<void(const std::vector<uint32_t>&)> done)
{
    Transfer transfer;
    transfer.read = true;
    transfer.address = address;
    transfer.read_words = words;
    transfer.done_read = done;
    transfer.gap = gap_override != NEVER ? gap_override : next_default_gap();
    gap_override = NEVER;
    queue.push_back(transfer);
}

void QspiHost::cut_write(uint16_t address, uint32_t word, int nibbles)
{
    write(address, {word});
    queue.back().cut_clocks = nibbles;
}

void QspiHost::cut_read(uint16_t address, int clocks)
{
    read(address, 1, nullptr);
    queue.back().cut_clocks = clocks;
}

// Step 0 drops CS#, step 2k + 1 is the rising edge of clock k, step 2k + 2
// its falling edge, and the step after the last falling edge raises CS#.
double QspiHost::step_time(int index) const
{
    if (index == 0)
        return start;
    return start + period_ps / 2.0 * index;
}

void QspiHost::begin(ps_t now)
{
    current = queue.front();
    queue.pop_front();
    active = true;
    start = (double)now;
    step = 0;
    nibbles_in.clear();
    int data_clocks = current.read ? 8 + 8 * current.read_words : 8 * (int)current.words.size();
    if (current.cut_clocks >= 0)
        data_clocks = current.cut_clocks;
    clocks = 24 + data_clocks;
}

// Host output for clock k, set up before its rising edge
uint8_t QspiHost::out_at(int clock, uint8_t& enable) const
{
    uint8_t command = current.read ? 0x0B : 0x32;
    enable = 1;
    if (clock < 8)
        return (uint8_t)(command >> (7 - clock) & 1);
    if (clock < 24)
        return (uint8_t)(current.address >> (23 - clock) & 1);
    if (current.read) {
        enable = 0;
        return 0;
    }
    int nibble = clock - 24;
    uint32_t word = current.words[(size_t)nibble / 8];
    return (uint8_t)(word >> (28 - 4 * (nibble % 8)) & 15);
}

uint8_t QspiHost::sample(ps_t t) const
{
    uint8_t value = 0;
    for (auto& change : history) {
        if (change.first > t)
            break;
        value = change.second;
    }
    return value;
}

// IO must hold still from the latest sampling time to the earliest time at
// which a change could reach the host inside its hold time
void QspiHost::check_window(ps_t edge)
{
    ps_t setup_at = edge - (ps_t)std::llround(sck_in_max_ps + io_out_max_ps + setup_ps);
    ps_t hold_at = edge - (ps_t)std::llround(sck_in_min_ps + io_out_min_ps - hold_ps);
    ps_t last_change = 0;
    for (auto& change : history) {
        if (change.first > hold_at)
            break;
        if (change.first > setup_at) {
            window_violations++;
            if (first_violation.empty()) {
                char text[200];
                snprintf(text, sizeof text, "read nibble %llu at %.3f us changed %.1f ns before the rising edge, "
                         "inside its setup and hold window (%.1f to %.1f ns)", (unsigned long long)nibbles_read,
                         edge / 1e6, (edge - change.first) / 1e3, (edge - setup_at) / 1e3, (edge - hold_at) / 1e3);
                first_violation = text;
            }
        }
        last_change = change.first;
    }
    if (last_change && last_change <= setup_at)
        worst_setup_ps = std::min(worst_setup_ps, (double)(setup_at - last_change));
}

ps_t QspiHost::next_time()
{
    if (!active)
        return queue.empty() ? NEVER : std::max(free_at, free_at + queue.front().gap);
    return (ps_t)std::llround(step_time(step));
}

void QspiHost::apply(ps_t now, uint8_t& sck, uint8_t& cs_n, uint8_t& out, uint8_t& out_en)
{
    if (!active) {
        if (queue.empty() || now < free_at + queue.front().gap)
            return;
        begin(now);
    }
    while (active && (ps_t)std::llround(step_time(step)) <= now) {
        int index = step++;
        if (index == 0) {
            cs_n = 0;
            sck = 0;
            out = out_at(0, out_en);
            continue;
        }
        if (index == 2 * clocks + 1) {
            // CS# rises half a cycle after the last falling edge
            cs_n = 1;
            out_en = 0;
            out = 0;
            active = false;
            free_at = now;
            transfers++;
            bool whole = current.cut_clocks < 0;
            if (current.read && current.done_read && whole) {
                std::vector<uint32_t> words((size_t)current.read_words, 0);
                for (size_t k = 0; k < nibbles_in.size() && k / 8 < words.size(); k++)
                    words[k / 8] |= (uint32_t)nibbles_in[k] << (28 - 4 * (k % 8));
                current.done_read(words);
            }
            if (!current.read && whole && current.done_write)
                current.done_write();
            continue;
        }
        int clock = (index - 1) / 2;
        if (index & 1) {
            sck = 1;
            if (current.read && clock >= 32) {
                check_window(now);
                nibbles_in.push_back(sample(now - (ps_t)std::llround(sck_in_max_ps + io_out_max_ps + setup_ps)));
                nibbles_read++;
            }
        } else {
            sck = 0;
            if (clock + 1 < clocks)
                out = out_at(clock + 1, out_en);
        }
    }
}

void QspiHost::observe(ps_t now, uint8_t in)
{
    if (history.empty() || history.back().second != in)
        history.push_back({now, in});
    while (history.size() > 2 && history[1].first + 2000000 < now)
        history.pop_front();
}

// REGISTER MAP
// Port blocks at 0x0100 (A) and 0x0200 (B), class c at block + 0x40 + 0x10 c

uint16_t port_block(int port)
{
    return port ? 0x0200 : 0x0100;
}

std::string register_name(uint16_t offset, uint32_t* mask)
{
    uint16_t local = offset & 0x00FF;
    *mask = 0;
    switch (local) {
    case 0x08: *mask = 0xFFFF; return "default_credit";
    case 0x0C: *mask = 0xFFFFFF; return "hole_timeout";
    case 0x10: *mask = 0xFFFF; return "age_period";
    }
    if (local >= 0x40 && local < 0xC0) {
        int traffic_class = (local - 0x40) >> 4;
        static const char* names[] = {"meter_rate", "meter_burst", "trim_enable", "pool_size"};
        static const uint32_t masks[] = {0xFFFF, 0xFFFFFF, 1, 0xFFFFFF};
        int field = (local & 0xF) >> 2;
        if ((local & 3) == 0) {
            *mask = masks[field];
            return std::string(names[field]) + "." + std::to_string(traffic_class);
        }
    }
    return "";
}

uint32_t register_reset(const std::string& name)
{
    std::string base = name.substr(0, name.find('.'));
    if (base == "default_credit")
        return 4096;
    if (base == "hole_timeout")
        return 7500;
    if (base == "age_period")
        return 375;
    if (base == "meter_rate")
        return 64;
    if (base == "meter_burst")
        return 8192;
    if (base == "trim_enable")
        return 1;
    if (base == "pool_size")
        return 16384;
    return 0;
}
