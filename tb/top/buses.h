#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "link.h"

uint8_t crc8(const uint8_t* bytes, size_t count);

// RELEASE BUS DRIVER
// Drives rel_clk, rel_valid and rel_data. Data changes on the falling edge,
// half a cycle from the rising edge where the policer samples it.
struct SentRelease {
    ps_t time = 0;                   // rising edge that carries the last byte
    int port = 0;
    int traffic_class = 0;
    uint32_t count = 0;
    bool good = true;                // a well-formed message
};

class ReleaseDriver {
public:
    explicit ReleaseDriver(uint64_t seed);

    double period_ps = 1e6 / 150.0;  // 150 MHz
    double phase_ps = 1234.0;        // first rising edge
    double repeat = 0.0;             // chance that a message goes out twice
    double loss = 0.0;               // chance that a message never goes out
    int gap_cycles = 1;              // idle cycles between messages, at least 1

    void send(int port, int traffic_class, uint32_t count);
    // Ahead of every queued message, on the next falling edge, stall or not
    void send_first(int port, int traffic_class, uint32_t count);
    // Any bytes as one message, for the error counters
    void send_raw(const std::vector<uint8_t>& bytes, bool first = false);
    // No message starts inside a stall, and queued ones wait
    void stall(ps_t from, ps_t until) { stalls.push_back({from, until}); }
    bool stalled(ps_t t) const;
    bool busy() const { return !queue.empty() || left > 0; }

    ps_t next_time();
    void apply(ps_t now, uint8_t& clock, uint8_t& valid, uint8_t& data);

    std::vector<SentRelease> log;    // messages in the order they left
    uint64_t messages = 0, repeated = 0, lost = 0;

private:
    std::mt19937_64 rng;
    struct Message {
        std::vector<uint8_t> bytes;
        SentRelease record;
        bool first = false;
    };
    Message message_of(int port, int traffic_class, uint32_t count) const;
    std::deque<Message> queue;
    Message current;
    int left = 0;                    // bytes of the current message still to drive
    int idle = 1;                    // cycles since the last byte
    uint64_t edge = 0;               // half-cycle counter
    uint8_t clock_level = 0;
    std::vector<std::pair<ps_t, ps_t>> stalls;
    double chance();
    ps_t edge_time(uint64_t index) const;
};

// Receiver of the release bus pins, for the self-test
class ReleaseMonitor {
public:
    void observe(ps_t now, uint8_t clock, uint8_t valid, uint8_t data);
    std::vector<std::vector<uint8_t>> messages;
private:
    uint8_t last_clock = 0;
    std::vector<uint8_t> bytes;
    bool open = false;
};

// QSPI HOST
// SPI mode 0: SCK rests low, the host changes IO on the falling edge and
// both sides sample on the rising edge. The pins of the simulation have no
// delay, so the host takes each read nibble as it stood at the policer's
// pins the longest assumed path (SCK in, IO out, host setup) before the
// rising edge, and flags any change of IO up to the shortest path less the
// host hold time before the edge.
class QspiHost {
public:
    double period_ps = 1e6 / 15.0;   // 15 MHz
    double sck_in_max_ps = 3000.0;   // board and input buffer, assumed
    double sck_in_min_ps = 1100.0;
    double io_out_max_ps = 9000.0;   // output buffer and board, assumed
    double io_out_min_ps = 3300.0;
    double setup_ps = 5000.0;        // host, assumed
    double hold_ps = 1000.0;
    ps_t gap_ps = 200000;            // CS# high between transfers
    ps_t phase_step_ps = 4217;       // added to each default gap, modulo one core_clk period

    void write(uint16_t address, const std::vector<uint32_t>& words, std::function<void()> done = nullptr);
    void read(uint16_t address, int words, std::function<void(const std::vector<uint32_t>&)> done);
    // A write cut short by CS# after the given number of data nibbles
    void cut_write(uint16_t address, uint32_t word, int nibbles);
    // A read cut short by CS# after the given number of clocks past the address
    void cut_read(uint16_t address, int clocks);
    // The next transfer keeps CS# high only this long after the one before
    void next_gap(ps_t gap) { gap_override = gap; }
    bool busy() const { return active || !queue.empty(); }
    ps_t transfer_start() const { return (ps_t)start; }

    ps_t next_time();
    void apply(ps_t now, uint8_t& sck, uint8_t& cs_n, uint8_t& out, uint8_t& out_en);
    void observe(ps_t now, uint8_t in);

    uint64_t transfers = 0;
    uint64_t nibbles_read = 0;
    uint64_t window_violations = 0;  // read nibbles that moved inside the setup and hold window
    double worst_setup_ps = 1e12;    // slack of the last IO change before a sampling edge
    std::string first_violation;

private:
    struct Transfer {
        bool read = false;
        uint16_t address = 0;
        std::vector<uint32_t> words;
        int read_words = 0;
        int cut_clocks = -1;         // clocks after the address, or -1 for the whole transfer
        ps_t gap = 0;
        std::function<void()> done_write;
        std::function<void(const std::vector<uint32_t>&)> done_read;
    };
    std::deque<Transfer> queue;
    Transfer current;
    bool active = false;
    double start = 0;                // CS# falling edge of the current transfer
    int clocks = 0;                  // clocks in the current transfer
    int step = 0;                    // next half-cycle step of the current transfer
    ps_t free_at = 0;
    ps_t gap_override = NEVER;
    uint64_t queued = 0;
    ps_t next_default_gap();
    std::vector<uint8_t> nibbles_in;
    std::deque<std::pair<ps_t, uint8_t>> history;

    void begin(ps_t now);
    uint8_t out_at(int clock, uint8_t& enable) const;
    uint8_t sample(ps_t t) const;
    void check_window(ps_t edge);
    double step_time(int index) const;
};

// REGISTER MAP
// A port's block address, the name of the configuration register at an
// offset in the block as the trace writes it (empty for any other), and the
// reset value of a named register.
uint16_t port_block(int port);
std::string register_name(uint16_t offset, uint32_t* mask);
uint32_t register_reset(const std::string& name);
