// ----------------------------------------------------------------------------
// bridge_tb.cpp: host bridge testbench with chip, host and core models
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdunbar_host_bridge.h"
#include "Vdunbar_host_bridge___024root.h"
#include "verilated.h"

namespace {

// ---------------------------------------------------------------------------
// Packet rules
// ---------------------------------------------------------------------------
constexpr uint32_t FILLER = 0xDEADDEAD;
constexpr uint32_t SYNC_WORD = 0xFFFFFFFF;
constexpr int SYNC_RUN = 96;
enum Status { OK = 0, IN_RESET = 1, BAD_PACKET = 2, BAD_ADDRESS = 7 };
constexpr int OP_ECHO = 0x50;
constexpr int ECHO_MAX = 64;

struct Opcode {
    int code;
    int min_length;
    int max_length;
    int response;
};

const Opcode OPCODES[] = {
    {0x10, 81, 81, 3}, {0x20, 1, 1, 2},  {0x21, 2, 2, 1}, {0x30, 4, 4, 1},
    {0x31, 17, 17, 1}, {0x32, 2, 65, 1}, {0x33, 2, 2, 1}, {0x40, 2, 2, 0},
};

const Opcode *find_opcode(int code) {
    for (const auto &op : OPCODES)
        if (op.code == code) return &op;
    return nullptr;
}

uint32_t payload_word(uint32_t serial, int index) { return serial * 2654435761u + uint32_t(index) * 40503u; }

uint32_t header(int opcode, int status, int length) {
    return (uint32_t(opcode) << 24) | (uint32_t(status) << 16) | uint32_t(length);
}

// ---------------------------------------------------------------------------
// Host side: requests sent and the answers they allow
// ---------------------------------------------------------------------------
enum class Kind { Good, Bad, Sync };

struct Request {
    Kind kind;
    int opcode;
    uint32_t serial;
    int response;       // words of a complete OK answer
    bool reset_window;  // a core reset may have taken its answer
    std::vector<uint32_t> answer = {};  // exact answer of a request that the bridge answers
};

struct Bench;
using Check = std::function<void(Bench &)>;
using AnswerCheck = std::function<void(Bench &, const Request &, int status)>;

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vdunbar_host_bridge> dut;
    std::mt19937 random;
    std::string name;
    int errors = 0;

    // Clocks in picoseconds
    double host_period = 10000.0;
    double core_period = 20000.0;
    double now = 0.0;
    double next_host = 0.0;
    double next_core = 0.0;
    bool host_running = true;
    bool host_level = false;
    bool core_level = false;
    uint64_t host_cycles = 0;
    uint64_t core_cycles = 0;

    // Chip model
    std::deque<uint32_t> chip_in;    // host to FPGA, not yet read
    std::deque<uint32_t> chip_out;   // FPGA to host, not yet delivered
    bool chip_driving = false;
    bool txe_n = true;
    bool rxf_n = true;
    int txe_hold = 0;
    int rxf_hold = 0;
    double txe_block = 0.05;
    double rxf_block = 0.05;
    double deliver_rate = 0.8;
    bool chip_in_reset = false;
    int chip_resets = 0;
    bool txe_forced_high = false;

    // Host model
    std::deque<Request> outstanding;
    std::deque<uint32_t> host_words;
    uint32_t next_serial = 1;
    uint64_t answers = 0, ok_answers = 0, in_reset_answers = 0, padded_answers = 0, bad_answers = 0, sync_answers = 0;
    bool reset_window = false;
    uint64_t window_end = 0;
    bool awaiting_sync = true;
    AnswerCheck on_answer;

    // Core model
    bool core_reset = false;
    bool bridge_reset = true;
    std::vector<uint32_t> packet;
    int packet_length = -1;
    std::deque<std::pair<uint32_t, bool>> core_out;
    std::deque<uint64_t> core_due;
    double core_ready_rate = 0.9;
    double core_valid_rate = 0.9;
    bool stall_after_header = false;
    int response_position = 0;
    int drain_limit = 0;
    int drain_wait = 0;
    int packet_limit = 0;
    int packet_open = 0;
    int longest_packet = 0;
    uint64_t core_packets = 0;

    // Shell register model, by address bits 4:0, with a random delay of up
    // to shell_delay_max host cycles before shell_done
    struct ShellRegister {
        uint32_t value;
        bool read_only;
    };
    std::map<uint32_t, ShellRegister> shell_registers = {
        {0x00, {0x00010003, true}}, {0x01, {0x00000005, true}}, {0x08, {0, false}},
        {0x09, {0, false}},         {0x0A, {0x01000000, false}}, {0x0B, {1, false}},
        {0x18, {18, false}},
    };
    std::map<uint32_t, ShellRegister> shell_expected = shell_registers;
    int shell_delay_max = 0;
    int shell_wait = -1;
    uint32_t shell_access[3] = {};
    uint64_t shell_accesses = 0, exact_answers = 0;

    // Link observation
    bool link_was_up = false;
    int link_drops = 0;
    int link_rises = 0;
    double last_drop_time = 0.0;

    // Pin trace, written on every change when +dump=FILE is given
    FILE *dump = nullptr;
    std::string dump_last;

    explicit Bench(const std::string &test_name, uint32_t seed)
        : context(new VerilatedContext), random(seed), name(test_name) {
        dut.reset(new Vdunbar_host_bridge(context.get(), "bridge"));
        dut->host_rst_n = 0;
        dut->host_locked = 1;
        dut->bridge_rst_n = 0;
        dut->core_rst_n = 0;
        dut->pin_rxf_n = 1;
        dut->pin_txe_n = 1;
        dut->pin_data_in = 0;
        dut->req_ready = 0;
        dut->rsp_valid = 0;
        dut->rsp_data = 0;
        dut->rsp_last = 0;
        dut->link_fault = 0;
        dut->shell_done = 0;
        dut->shell_read_data = 0;
        dut->shell_bad_address = 0;
        dut->eval();
    }

    void fail(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        if (errors < 10) {
            va_list args;
            va_start(args, format);
            std::fprintf(stderr, "%s: %.3f us: ", name.c_str(), now / 1e6);
            std::vfprintf(stderr, format, args);
            std::fputc('\n', stderr);
            va_end(args);
        }
        errors++;
    }

    bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(random) < probability; }
    int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }

    // -----------------------------------------------------------------------
    // Host requests
    // -----------------------------------------------------------------------
    void send_words(const std::vector<uint32_t> &words) {
        for (uint32_t word : words) chip_in.push_back(word);
    }

    void send_good(int opcode_index) {
        const Opcode &op = OPCODES[opcode_index];
        int length = pick(op.min_length, op.max_length);
        // A register request's serial is its address, so serials skip the shell page
        if ((next_serial >> 5) == 8) next_serial = 0x120;
        uint32_t serial = next_serial++;
        std::vector<uint32_t> words{header(op.code, 0, length), serial};
        int response = op.response;
        if (op.code == 0x40) {
            int count = pick(1, 256);
            words.push_back(uint32_t(count));
            response = 1 + count;
        }
        while (int(words.size()) < length + 1) words.push_back(payload_word(serial, int(words.size())));
        outstanding.push_back({Kind::Good, op.code, serial, response, reset_window});
        send_words(words);
    }

    void send_random_good() { send_good(pick(0, int(sizeof(OPCODES) / sizeof(OPCODES[0])) - 1)); }

    void send_bad() {
        int opcode, length;
        if (chance(0.2)) {
            int count = chance(0.5) ? 0 : pick(257, 0xFFFF);
            send_words({header(0x40, 0, 2), next_serial++, uint32_t(count)});
            outstanding.push_back({Kind::Bad, 0x40, 0, 1, reset_window});
            return;
        }
        if (chance(0.5)) {
            do opcode = pick(0, 0xFE);
            while (find_opcode(opcode) || opcode == 0x7F || opcode == OP_ECHO);
            length = pick(0, 40);
        } else {
            const Opcode &op = OPCODES[pick(0, int(sizeof(OPCODES) / sizeof(OPCODES[0])) - 1)];
            opcode = op.code;
            length = chance(0.5) ? op.max_length + pick(1, 3) : op.min_length - 1;
        }
        std::vector<uint32_t> words{header(opcode, 0, length)};
        for (int index = 0; index < length; index++) words.push_back(payload_word(0x5A5A, index) | 1u);
        outstanding.push_back({Kind::Bad, opcode, 0, 1, reset_window});
        send_words(words);
    }

    void send_echo(int length) {
        std::vector<uint32_t> words{header(OP_ECHO, 0, length)};
        std::vector<uint32_t> answer{header(OP_ECHO, OK, length)};
        for (int index = 0; index < length; index++) {
            uint32_t word = chance(0.1) ? SYNC_WORD : uint32_t(random());
            words.push_back(word);
            answer.push_back(word);
        }
        outstanding.push_back({Kind::Good, OP_ECHO, 0, length + 1, reset_window, answer});
        send_words(words);
    }

    void send_bad_echo() {
        int length = chance(0.3) ? 0 : pick(ECHO_MAX + 1, 100);
        std::vector<uint32_t> words{header(OP_ECHO, 0, length)};
        for (int index = 0; index < length; index++) words.push_back(payload_word(0x5A5A, index) | 1u);
        outstanding.push_back({Kind::Bad, OP_ECHO, 0, 1, reset_window});
        send_words(words);
    }

    // Shell page addresses are answered by the model as the earlier requests
    // left it. Others go to the core, which answers with the address.
    void send_register(bool write, uint32_t address, uint32_t data) {
        int opcode = write ? 0x21 : 0x20;
        std::vector<uint32_t> words{header(opcode, 0, write ? 2 : 1), address};
        if (write) words.push_back(data);
        if ((address >> 5) != 8) {
            outstanding.push_back({Kind::Good, opcode, address, write ? 1 : 2, reset_window});
            send_words(words);
            return;
        }
        std::vector<uint32_t> answer;
        auto found = shell_expected.find(address & 31);
        if (found == shell_expected.end()) {
            answer = write ? std::vector<uint32_t>{header(opcode, BAD_ADDRESS, 0)}
                           : std::vector<uint32_t>{header(opcode, BAD_ADDRESS, 1), 0};
        } else if (write) {
            answer = {header(opcode, OK, 0)};
            if (!found->second.read_only) found->second.value = data;
        } else {
            answer = {header(opcode, OK, 1), found->second.value};
        }
        outstanding.push_back({Kind::Good, opcode, address, int(answer.size()), reset_window, answer});
        send_words(words);
    }

    void send_sync(int junk) {
        std::vector<uint32_t> words;
        for (int index = 0; index < junk; index++) words.push_back(payload_word(77, index) & 0x7FFFFFFF);
        for (int index = 0; index < SYNC_RUN; index++) words.push_back(SYNC_WORD);
        words.push_back(header(0x7F, 0, 0));
        outstanding.push_back({Kind::Sync, 0x7F, 0, 1, false});
        send_words(words);
        awaiting_sync = true;
    }

    // -----------------------------------------------------------------------
    // Host answers, checked word by word in request order
    // -----------------------------------------------------------------------
    void check_answers() {
        while (!host_words.empty()) {
            if (outstanding.empty()) {
                fail("answer word %08x with no request outstanding", host_words.front());
                host_words.pop_front();
                continue;
            }
            const Request &request = outstanding.front();
            uint32_t word = host_words.front();
            int status = (word >> 16) & 0xFF;
            int length = word & 0xFFFF;
            int opcode = word >> 24;
            int needed = 1;
            if (status == OK && request.kind == Kind::Good) needed = request.response;
            if (status == IN_RESET && request.opcode == 0x40) needed = request.response;
            if (!request.answer.empty()) needed = int(request.answer.size());
            if (int(host_words.size()) < needed) return;

            if (opcode != request.opcode) {
                fail("answer opcode %02x, expected %02x (serial %u)", opcode, request.opcode, request.serial);
            } else if (length != needed - 1) {
                fail("answer length %d, expected %d", length, needed - 1);
            } else if (!request.answer.empty()) {
                for (int index = 0; index < needed; index++)
                    if (host_words[index] != request.answer[index])
                        fail("answer word %d is %08x, expected %08x (opcode %02x, address %03x)", index,
                             host_words[index], request.answer[index], request.opcode, request.serial);
                exact_answers++;
            } else if (request.kind == Kind::Bad) {
                if (status != BAD_PACKET) fail("bad header answered with status %d", status);
                bad_answers++;
            } else if (request.kind == Kind::Sync) {
                if (status != OK) fail("SYNC answered with status %d", status);
                sync_answers++;
            } else if (status == IN_RESET) {
                if (!request.reset_window) fail("IN_RESET outside a core reset (serial %u)", request.serial);
                for (int index = 1; index < needed; index++)
                    if (host_words[index] != FILLER) fail("IN_RESET filler word %d is %08x", index, host_words[index]);
                in_reset_answers++;
            } else if (status == OK) {
                // Only a streamed trace answer may be cut after its header
                bool filling = false;
                for (int index = 1; index < needed; index++) {
                    uint32_t expected = index == 1 ? request.serial : payload_word(request.serial, index);
                    if (!filling && host_words[index] == FILLER && request.reset_window && request.opcode == 0x40)
                        filling = true;
                    if (filling && host_words[index] != FILLER)
                        fail("word %d after filler is %08x", index, host_words[index]);
                    if (!filling && host_words[index] != expected)
                        fail("answer word %d is %08x, expected %08x (opcode %02x, serial %u)", index,
                             host_words[index], expected, request.opcode, request.serial);
                }
                if (filling) padded_answers++;
                ok_answers++;
            } else {
                fail("unexpected status %d for serial %u", status, request.serial);
            }
            if (awaiting_sync && request.kind != Kind::Sync) fail("answer before the SYNC answer");
            if (request.kind == Kind::Sync) awaiting_sync = false;
            if (on_answer) on_answer(*this, request, status);
            answers++;
            host_words.erase(host_words.begin(), host_words.begin() + needed);
            outstanding.pop_front();
        }
    }

    // -----------------------------------------------------------------------
    // Chip model, one host clock edge
    // -----------------------------------------------------------------------
    // The chip's reset pin acts without its clock
    void chip_reset_pin() {
        bool chip_reset_now = !dut->pin_reset_n;
        if (chip_reset_now) {
            if (!chip_in_reset) chip_resets++;
            chip_in.clear();
            chip_out.clear();
            chip_driving = false;
        }
        chip_in_reset = chip_reset_now;
    }

    void chip_edge() {
        chip_reset_pin();

        // Transfers at this edge, from the values before it
        bool fpga_driving = (dut->pin_data_t & 0xFFFFFFFFu) != 0xFFFFFFFFu;
        if (fpga_driving && chip_driving) fail("both sides drive the data bus");
        if (fpga_driving && dut->pin_data_t != 0) fail("data bus partly driven");
        if (!dut->pin_wr_n) {
            if (!fpga_driving) fail("write strobe without driven data");
            if (!txe_n && !chip_in_reset) chip_out.push_back(dut->pin_data_out);
        }
        if (!dut->pin_rd_n && !rxf_n && chip_driving && !chip_in_reset) chip_in.pop_front();
        if (!dut->pin_rd_n && dut->pin_oe_n) fail("read strobe without output enable");
        chip_driving = !dut->pin_oe_n && !chip_in_reset;

        // Delivery to the host
        if (!chip_out.empty() && chance(deliver_rate)) {
            host_words.push_back(chip_out.front());
            chip_out.pop_front();
        }
    }

    void chip_outputs() {
        // TXE_N stays high for at least two cycles once it rises
        bool was_high = txe_n;
        if (txe_hold > 0) {
            txe_hold--;
            txe_n = true;
        } else if (txe_forced_high || chip_in_reset || chip_out.size() >= 64 || chance(txe_block)) {
            txe_n = true;
            if (!was_high) txe_hold = 1 + pick(0, 6);
        } else {
            txe_n = false;
        }
        if (rxf_hold > 0) {
            rxf_hold--;
            rxf_n = true;
        } else if (chance(rxf_block)) {
            rxf_hold = pick(0, 5);
            rxf_n = true;
        } else {
            rxf_n = chip_in.empty() || chip_in_reset;
        }
        dut->pin_txe_n = txe_n;
        dut->pin_rxf_n = rxf_n;
        dut->pin_data_in = chip_driving && !chip_in.empty() ? chip_in.front() : uint32_t(random());
    }

    // -----------------------------------------------------------------------
    // Core model, one core clock edge
    // -----------------------------------------------------------------------
    void core_edge() {
        chip_reset_pin();
        if (core_reset || bridge_reset) {
            if (dut->req_valid && core_reset) fail("request offered to a core in reset");
            if (dut->rsp_ready && core_reset) fail("response port ready while the core is in reset");
            packet.clear();
            packet_length = -1;
            core_out.clear();
            core_due.clear();
            response_position = 0;
            drain_wait = 0;
            packet_open = 0;
            return;
        }

        // Request words
        if (dut->req_valid && dut->req_ready) {
            uint32_t word = dut->req_data;
            if (dut->req_first) {
                if (!packet.empty()) fail("req_first inside a packet");
                packet.clear();
                const Opcode *op = find_opcode(int(word >> 24));
                int length = int(word & 0xFFFF);
                if (!op || length < op->min_length || length > op->max_length)
                    fail("malformed header %08x reached the core", word);
                packet_length = length;
            } else if (packet.empty()) {
                fail("word %08x without req_first", word);
            }
            packet.push_back(word);
            bool last = int(packet.size()) == packet_length + 1;
            if (bool(dut->req_last) != last) fail("req_last is %d at word %zu", int(dut->req_last), packet.size());
            if (last) {
                const Opcode *op = find_opcode(int(packet[0] >> 24));
                uint32_t serial = packet.size() > 1 ? packet[1] : 0;
                int response = op ? op->response : 1;
                if (op && op->code == 0x40) response = 1 + int(packet[2]);
                core_out.push_back({header(int(packet[0] >> 24), OK, response - 1), response == 1});
                for (int index = 1; index < response; index++)
                    core_out.push_back({index == 1 ? serial : payload_word(serial, index), index == response - 1});
                core_due.push_back(core_cycles + uint64_t(pick(2, 40)));
                packet.clear();
                core_packets++;
            }
        }

        // Response words
        if (dut->rsp_valid && dut->rsp_ready) {
            bool last = core_out.front().second;
            core_out.pop_front();
            response_position = last ? 0 : response_position + 1;
            if (last) core_due.pop_front();
        }
        bool waiting = !core_out.empty() && !core_due.empty() && core_due.front() <= core_cycles;
        drain_wait = waiting && !dut->rsp_ready ? drain_wait + 1 : 0;
        packet_open = packet.empty() ? 0 : packet_open + 1;
        longest_packet = std::max(longest_packet, packet_open);

        // Link loss drops queued results
        if (!dut->link_up) {
            core_out.clear();
            core_due.clear();
            response_position = 0;
            packet.clear();
            packet_length = -1;
            packet_open = 0;
        }
    }

    void core_outputs() {
        bool due = !core_out.empty() && !core_due.empty() && core_due.front() <= core_cycles;
        bool stalled = stall_after_header && response_position > 0;
        dut->rsp_valid = due && !stalled && chance(core_valid_rate) && !core_reset && dut->link_up;
        dut->rsp_data = due ? core_out.front().first : 0;
        dut->rsp_last = due ? core_out.front().second : 0;
        dut->req_ready = !core_reset && chance(core_ready_rate);
        dut->link_fault = (drain_limit > 0 && drain_wait >= drain_limit) ||
                          (packet_limit > 0 && packet_open >= packet_limit);
    }

    // -----------------------------------------------------------------------
    // Time
    // -----------------------------------------------------------------------
    void step() {
        double host_edge = host_running ? next_host : 1e300;
        now = std::min(host_edge, next_core);
        bool host_now = host_running && next_host <= now;
        bool core_now = next_core <= now;
        context->time(uint64_t(now));

        if (host_now && !host_level) chip_edge();
        if (core_now && !core_level) core_edge();
        if (host_now) {
            host_level = !host_level;
            dut->host_clk = host_level;
            dut->host_pin_clk = host_level;
            next_host += host_period / 2;
        }
        if (core_now) {
            core_level = !core_level;
            dut->core_clk = core_level;
            next_core += core_period / 2;
        }
        dut->eval();
        if (host_now && host_level) {
            host_cycles++;
            chip_outputs();
            shell_edge();
        }
        if (core_now && core_level) {
            core_cycles++;
            core_outputs();
            observe_link();
        }
        dut->eval();
        if (dump) dump_pins();
    }

    void dump_pins() {
        char line[160];
        std::snprintf(line, sizeof line, "%08x %08x %x %x %d%d%d%d %d %08x %d%d %d %d %d\n", dut->pin_data_out,
                      dut->pin_data_t, dut->pin_be_out, dut->pin_be_t, int(dut->pin_rd_n), int(dut->pin_wr_n),
                      int(dut->pin_oe_n), int(dut->pin_reset_n), int(dut->req_valid), dut->req_data,
                      int(dut->req_first), int(dut->req_last), int(dut->rsp_ready), int(dut->link_up),
                      int(dut->rootp->dunbar_host_bridge__DOT__stream__DOT__list_full));
        if (dump_last == line) return;
        dump_last = line;
        std::fprintf(dump, "%s %.0f %s", name.c_str(), now, line);
    }

    // Shell port, one host clock edge. The access must stay unchanged until
    // shell_done, and the read data and bad address are random outside it.
    void shell_edge() {
        bool link_held = dut->rootp->dunbar_host_bridge__DOT__link_down;
        dut->shell_done = 0;
        dut->shell_read_data = uint32_t(random());
        dut->shell_bad_address = chance(0.5);
        uint32_t access[3] = {uint32_t(dut->shell_write), uint32_t(dut->shell_address), dut->shell_write_data};
        if (!dut->shell_valid) {
            if (shell_wait >= 0 && !link_held) fail("shell_valid fell before shell_done");
            shell_wait = -1;
            return;
        }
        if (shell_wait == -2) fail("shell_valid held after shell_done");
        if (shell_wait < 0) {
            shell_wait = pick(0, shell_delay_max);
            std::memcpy(shell_access, access, sizeof access);
        } else if (std::memcmp(shell_access, access, sizeof access) != 0) {
            fail("shell access changed before shell_done");
        }
        if (shell_wait-- > 0) return;

        auto found = shell_registers.find(access[1]);
        bool listed = found != shell_registers.end();
        dut->shell_done = 1;
        dut->shell_bad_address = !listed;
        if (listed) {
            dut->shell_read_data = found->second.value;
            if (access[0] && !found->second.read_only) found->second.value = access[2];
        }
        shell_accesses++;
        shell_wait = -2;
    }

    // A loss is the host domain being put in reset, which a core reset never does
    void observe_link() {
        bool up = !dut->rootp->dunbar_host_bridge__DOT__link_down;
        if (up && !link_was_up) link_rises++;
        if (!up && link_was_up) {
            link_drops++;
            last_drop_time = now;
        }
        link_was_up = up;
        if (reset_window && !core_reset && core_cycles >= window_end) reset_window = false;
    }

    void run_for(double picoseconds, const Check &each = nullptr) {
        double end = now + picoseconds;
        while (now < end) {
            step();
            if (each) each(*this);
            check_answers();
        }
    }

    void run_until(const std::function<bool(Bench &)> &done, double limit, const char *what) {
        double end = now + limit;
        while (!done(*this)) {
            if (now >= end) {
                fail("timed out waiting for %s", what);
                return;
            }
            step();
            check_answers();
        }
    }

    void start() {
        run_for(200000);
        dut->host_rst_n = 1;
        dut->bridge_rst_n = 1;
        dut->core_rst_n = 1;
        bridge_reset = false;
        run_until([](Bench &bench) { return bool(bench.dut->link_up); }, 200e6, "link up");
        send_sync(pick(0, 20));
    }

    void core_reset_pulse(int cycles) {
        for (auto &request : outstanding) request.reset_window = true;
        reset_window = true;
        core_reset = true;
        dut->core_rst_n = 0;
        dut->eval();
        run_for(cycles * core_period);
        core_reset = false;
        dut->core_rst_n = 1;
        window_end = core_cycles + 200;
    }

    void drain(double limit) {
        run_until([](Bench &bench) { return bench.outstanding.empty() && bench.host_words.empty(); }, limit,
                  "every answer");
    }

    void keep_busy(int queue_words) {
        while (int(chip_in.size()) < queue_words) {
            if (chance(0.03))
                send_bad();
            else
                send_random_good();
        }
    }
};

// ---------------------------------------------------------------------------
// Tests
// ---------------------------------------------------------------------------
int test_stream(Bench &bench) {
    bench.txe_block = 0.15;
    bench.rxf_block = 0.2;
    bench.core_ready_rate = 0.7;
    bench.start();
    for (int round = 0; round < 1500; round++) {
        bench.send_random_good();
        bench.run_for(bench.pick(0, 3) * bench.host_period);
    }
    bench.drain(5e9);
    if (bench.answers < 1500) bench.fail("only %llu answers", (unsigned long long)bench.answers);
    if (bench.link_drops) bench.fail("link dropped %d times", bench.link_drops);
    return bench.errors;
}

int test_headers(Bench &bench) {
    bench.start();
    for (int round = 0; round < 600; round++) {
        if (round % 3 == 0)
            bench.send_bad();
        else
            bench.send_random_good();
        // Idle fill between packets is dropped without an answer
        if (bench.chance(0.2)) bench.send_words(std::vector<uint32_t>(bench.pick(1, 120), SYNC_WORD));
        bench.run_for(bench.pick(0, 2) * bench.host_period);
    }
    bench.drain(5e9);
    if (bench.bad_answers < 150) bench.fail("only %llu BAD_PACKET answers", (unsigned long long)bench.bad_answers);
    return bench.errors;
}

int test_core_reset(Bench &bench) {
    auto *root = bench.dut->rootp;
    bench.txe_block = 0.3;
    bench.start();

    // Mid-response: a long trace answer is being forwarded
    for (int round = 0; round < 20; round++) bench.send_good(7);
    bench.run_until([root](Bench &) { return root->dunbar_host_bridge__DOT__stream__DOT__answer == 5 &&
                                             root->dunbar_host_bridge__DOT__stream__DOT__streamed > 5; },
                    50e6, "a response in flight");
    bench.core_reset_pulse(300);
    bench.drain(5e9);

    // Mid-packet: a pose is being passed to the core
    bench.txe_block = 0.05;
    for (int round = 0; round < 30; round++) bench.send_good(0);
    bench.run_until([root](Bench &) { return root->dunbar_host_bridge__DOT__stream__DOT__parse == 2 &&
                                             root->dunbar_host_bridge__DOT__stream__DOT__to_core; },
                    50e6, "a packet in flight");
    bench.core_reset_pulse(250);
    bench.drain(5e9);

    // A request that arrives as the reset ends
    bench.run_for(1e6);
    bench.reset_window = true;
    bench.core_reset = true;
    bench.dut->core_rst_n = 0;
    bench.run_for(100 * bench.core_period);
    bench.send_good(1);
    bench.core_reset = false;
    bench.dut->core_rst_n = 1;
    bench.window_end = bench.core_cycles + 200;
    bench.drain(2e9);

    // Random resets under load
    for (int round = 0; round < 6; round++) {
        bench.keep_busy(300);
        bench.run_for(bench.pick(1000, 20000) * bench.host_period, [](Bench &b) { b.keep_busy(100); });
        bench.core_reset_pulse(bench.pick(3, 400));
    }
    bench.drain(10e9);
    if (bench.in_reset_answers == 0) bench.fail("no IN_RESET answer was seen");
    if (bench.padded_answers == 0) bench.fail("no padded answer was seen");
    if (bench.link_drops) bench.fail("a core reset dropped the link");
    std::printf("%s: %llu answers, %llu in reset, %llu padded\n", bench.name.c_str(),
                (unsigned long long)bench.answers, (unsigned long long)bench.in_reset_answers,
                (unsigned long long)bench.padded_answers);
    return bench.errors;
}

// A core reset that meets a pose or register answer partly across the
// crossing must give a complete IN_RESET or a complete OK answer
int test_core_reset_cut(Bench &bench) {
    bench.start();
    bench.drain(2e9);
    const int pose = 0, reg_read = 1;

    auto reset_when = [&bench](int opcode_index, const std::function<bool(Bench &)> &across, const char *what) {
        bench.send_good(opcode_index);
        bench.run_until(across, 50e6, what);
        bench.run_for(bench.pick(10, 60) * bench.core_period);
        bench.core_reset_pulse(bench.pick(3, 100));
        bench.stall_after_header = false;
        bench.txe_forced_high = false;
        bench.drain(2e9);
    };

    for (int opcode_index : {pose, reg_read}) {
        for (int round = 0; round < 8; round++) {
            // Header across, the rest held in the core
            uint64_t in_reset_before = bench.in_reset_answers;
            bench.stall_after_header = true;
            reset_when(opcode_index, [](Bench &b) { return b.response_position > 0; }, "a header across");
            if (bench.in_reset_answers != in_reset_before + 1)
                bench.fail("answer cut after its header was not IN_RESET (opcode index %d)", opcode_index);

            // Every word across, the chip taking none
            uint64_t ok_before = bench.ok_answers;
            uint64_t packets_before = bench.core_packets;
            bench.txe_forced_high = true;
            reset_when(opcode_index, [packets_before](Bench &b) {
                return b.core_packets > packets_before && b.core_out.empty();
            }, "a whole answer across");
            if (bench.ok_answers != ok_before + 1)
                bench.fail("answer wholly across was not OK (opcode index %d)", opcode_index);
        }
    }
    if (bench.padded_answers) bench.fail("%llu answers padded", (unsigned long long)bench.padded_answers);
    return bench.errors;
}

int test_watchdog(Bench &bench, double host_period) {
    bench.host_period = host_period;
    bench.next_host = host_period / 4;
    bench.start();
    int drops_after_up = bench.link_drops;
    bench.run_for(2e9, [](Bench &b) {
        if (b.chip_in.size() < 20 && b.chance(0.01)) b.send_random_good();
    });
    bench.drain(2e9);
    if (bench.link_drops != drops_after_up) bench.fail("false link loss, %d drops", bench.link_drops);
    return bench.errors;
}

// The loss is timed from the cut, and the link may come back only after
// 1,024 steady host cycles, with the chip reset and nothing sent before the sync
int lose_and_recover(Bench &bench, const char *cut_name, double bound,
                     const std::function<void(Bench &)> &cut, const std::function<void(Bench &)> &restore) {
    bench.start();
    bench.run_for(50e6, [](Bench &b) { b.keep_busy(50); });

    double cut_time = bench.now;
    cut(bench);
    int drops = bench.link_drops;
    bench.run_until([drops](Bench &b) { return b.link_drops > drops; }, 20e6, "link loss");
    double detect = (bench.last_drop_time - cut_time) / bench.core_period;
    if (detect > bound) bench.fail("loss seen after %.1f core cycles", detect);
    std::printf("%s: loss seen %.1f core cycles after the %s\n", bench.name.c_str(), detect, cut_name);

    // The host purges what it held and resynchronizes
    bench.run_for(20e6);
    bench.outstanding.clear();
    bench.host_words.clear();
    bench.chip_in.clear();
    restore(bench);
    double restart = bench.now;
    bench.run_until([](Bench &b) { return bool(b.dut->link_up); }, 100e6, "link up after restart");
    double cycles = (bench.now - restart) / bench.host_period;
    if (cycles < 1024) bench.fail("link up after only %.0f host cycles", cycles);
    if (bench.chip_resets < 2) bench.fail("chip reset was not pulsed");
    bench.run_for(1e6);
    if (!bench.host_words.empty()) bench.fail("%zu words came out before the sync", bench.host_words.size());
    bench.send_sync(37);
    for (int round = 0; round < 200; round++) bench.send_random_good();
    bench.drain(5e9);
    return bench.errors;
}

int test_clock_stop(Bench &bench) {
    return lose_and_recover(
        bench, "clock stopped", 72, [](Bench &b) { b.host_running = false; },
        [](Bench &b) {
            b.next_host = b.now + b.host_period / 2;
            b.host_running = true;
        });
}

// The host PLL drops its lock while the pin clock runs on, and the lock
// synchronizer adds a core cycle to the loss
int test_lock_loss(Bench &bench) {
    return lose_and_recover(
        bench, "lock fell", 73, [](Bench &b) { b.dut->host_locked = 0; },
        [](Bench &b) { b.dut->host_locked = 1; });
}

// The host PLL loses lock in mid-transfer while host_clk runs on. From the
// fourth host edge after the fall until the link is back no strobe may be
// low, the loss must be declared at once, and the link may return only after
// 4,096 host cycles of unbroken lock. A short return of the lock restarts the
// count. Words wait in the chip throughout, so RXF_N invites a read.
constexpr uint64_t LOCK_STROBE_EDGE = 4;
constexpr uint64_t LOCK_HOLD_CYCLES = 4096;

// Two host and two core synchronizer flops and the link state, each with a
// cycle of phase
constexpr double LOCK_LOSS_CYCLES = 10;

int lock_strobes(Bench &bench, const Check &traffic, const std::function<bool(Bench &)> &in_burst,
                 const char *burst) {
    bench.start();
    bench.run_for(20e6, traffic);
    bench.run_until([&](Bench &b) {
        traffic(b);
        return in_burst(b);
    }, 1e6, burst);

    uint64_t fall_edge = bench.host_cycles;
    double fall_time = bench.now;
    int drops = bench.link_drops;
    int rises = bench.link_rises;
    uint64_t rise_edge = 0;
    uint64_t last_read = 0, last_write = 0;
    bool strobed = false, early = false;
    bench.dut->host_locked = 0;

    // Steps until done, or for the time alone without a name, checking the
    // pins after every edge
    auto run_watching = [&](const std::function<bool()> &done, double limit, const char *what) {
        double end = bench.now + limit;
        while (!done()) {
            if (bench.now >= end) {
                if (what) bench.fail("timed out waiting for %s", what);
                return false;
            }
            bench.step();
            bench.check_answers();
            if (!bench.chip_in_reset && bench.chip_in.size() < 8)
                for (int index = 0; index < 8; index++) bench.chip_in.push_back(payload_word(99, index) & 0x7FFFFFFF);
            bool back = bench.link_rises > rises;
            if (!back && !bench.dut->pin_rd_n) last_read = bench.host_cycles - fall_edge;
            if (!back && !bench.dut->pin_wr_n) last_write = bench.host_cycles - fall_edge;
            if (back && rise_edge == 0 && !early) {
                early = true;
                bench.fail("link back %llu host cycles after the lock fell, before its final return",
                           (unsigned long long)(bench.host_cycles - fall_edge));
            }
            if (!back && !strobed && bench.host_cycles >= fall_edge + LOCK_STROBE_EDGE &&
                (!bench.dut->pin_rd_n || !bench.dut->pin_wr_n || !bench.dut->pin_oe_n)) {
                strobed = true;
                bench.fail("strobe low %llu host edges after the lock fell (RD_N %d, WR_N %d, OE_N %d)",
                           (unsigned long long)(bench.host_cycles - fall_edge), int(bench.dut->pin_rd_n),
                           int(bench.dut->pin_wr_n), int(bench.dut->pin_oe_n));
            }
        }
        return true;
    };

    // Loss at once, then the host gives up what it had sent
    run_watching([&] { return bench.link_drops > drops; }, 5e6, "link loss");
    double detect = (bench.last_drop_time - fall_time) / bench.core_period;
    std::printf("%s: loss seen %.1f core cycles after the lock fell, RD_N last low at edge %llu, WR_N at %llu\n",
                bench.name.c_str(), detect, (unsigned long long)last_read, (unsigned long long)last_write);
    if (detect > LOCK_LOSS_CYCLES) bench.fail("loss seen %.1f core cycles after the lock fell", detect);
    run_watching([] { return false; }, bench.pick(2000, 10000) * 1e3, nullptr);
    bench.outstanding.clear();
    bench.host_words.clear();

    // Short return of the lock, lost again, then steady
    bench.dut->host_locked = 1;
    uint64_t short_hold = uint64_t(bench.pick(500, int(LOCK_HOLD_CYCLES) - 500));
    uint64_t short_rise = bench.host_cycles;
    run_watching([&] { return bench.host_cycles >= short_rise + short_hold; }, 100e6, "the short return");
    bench.dut->host_locked = 0;
    run_watching([] { return false; }, bench.pick(20, 200) * bench.host_period, nullptr);
    bench.dut->host_locked = 1;
    rise_edge = bench.host_cycles;
    run_watching([&] { return bench.link_rises > rises; }, 200e6, "link back after the lock returned");
    uint64_t held = bench.host_cycles - rise_edge;
    std::printf("%s: link back %llu host cycles after the lock returned, short return %llu\n", bench.name.c_str(),
                (unsigned long long)held, (unsigned long long)short_hold);
    if (held < LOCK_HOLD_CYCLES) bench.fail("link back after only %llu host cycles of lock", (unsigned long long)held);

    // Resynchronization and traffic
    bench.run_until([](Bench &b) { return bool(b.dut->link_up); }, 10e6, "link_up");
    bench.run_for(1e6);
    if (!bench.host_words.empty()) bench.fail("%zu words came out before the sync", bench.host_words.size());
    if (bench.chip_resets < 2) bench.fail("chip reset was not pulsed");
    bench.send_sync(23);
    for (int round = 0; round < 200; round++) bench.send_random_good();
    bench.drain(5e9);
    return bench.errors;
}

int test_lock_strobes(Bench &bench) {
    return lock_strobes(
        bench, [](Bench &b) { b.keep_busy(50); }, [](Bench &b) { return !b.dut->pin_rd_n && !b.rxf_n; },
        "a read burst");
}

int test_drain_timeout(Bench &bench) {
    bench.start();
    bench.drain(2e9);
    bench.drain_limit = 3000;

    // The chip stops taking words, so results back up into the core
    bench.txe_forced_high = true;
    int drops = bench.link_drops;
    bench.run_until([drops](Bench &b) {
        if (b.chip_in.size() < 10) b.send_good(7);
        return b.link_drops > drops;
    }, 2e9, "drain timeout");
    bench.txe_forced_high = false;

    // The host gives up on what it sent and resynchronizes
    bench.run_until([](Bench &b) { return !b.dut->link_up; }, 1e6, "link_up to fall");
    bench.run_until([](Bench &b) { return bool(b.dut->link_up); }, 200e6, "link up after the timeout");
    bench.run_for(1e6);
    if (!bench.host_words.empty()) bench.fail("%zu words came out before the sync", bench.host_words.size());
    bench.outstanding.clear();
    bench.host_words.clear();
    bench.send_sync(81);
    for (int round = 0; round < 300; round++) bench.send_random_good();
    bench.drain(5e9);
    if (bench.chip_resets < 2) bench.fail("chip reset was not pulsed");
    return bench.errors;
}

// ECHO among core traffic, with bad lengths, a core reset, and the host not
// reading while the ring fills
int test_echo(Bench &bench) {
    auto *root = bench.dut->rootp;
    int ring_most = 0, read_in_reset = 0;
    auto watch = [&](Bench &b) {
        ring_most = std::max(ring_most, int(root->dunbar_host_bridge__DOT__stream__DOT__ring_used));
        if (b.core_reset && root->dunbar_host_bridge__DOT__stream__DOT__ring_read) read_in_reset++;
    };
    bench.start();
    auto mixed = [&bench](int rounds) {
        for (int round = 0; round < rounds; round++) {
            if (bench.chance(0.4))
                bench.send_echo(bench.chance(0.2) ? ECHO_MAX : bench.pick(1, ECHO_MAX));
            else if (bench.chance(0.05))
                bench.send_bad_echo();
            else
                bench.send_random_good();
            bench.run_for(bench.pick(0, 3) * bench.host_period);
        }
    };
    mixed(400);
    bench.drain(5e9);

    // Echoes still queued in the chip are answered during the reset
    for (int round = 0; round < 40; round++) bench.send_echo(bench.pick(1, ECHO_MAX));
    bench.run_for(200 * bench.host_period);
    bench.reset_window = true;
    bench.core_reset = true;
    bench.dut->core_rst_n = 0;
    bench.run_for(2000 * bench.core_period, watch);
    bench.core_reset = false;
    bench.dut->core_rst_n = 1;
    bench.window_end = bench.core_cycles + 200;
    bench.drain(5e9);

    bench.txe_forced_high = true;
    for (int round = 0; round < 40; round++) bench.send_echo(ECHO_MAX);
    mixed(100);
    bench.run_for(200e6, watch);
    bench.txe_forced_high = false;
    bench.drain(5e9);
    if (bench.exact_answers < 250) bench.fail("only %llu echo answers", (unsigned long long)bench.exact_answers);
    if (ring_most < 512 - ECHO_MAX) bench.fail("ring filled only to %d words", ring_most);
    if (read_in_reset == 0) bench.fail("no echo answered during the core reset");
    if (bench.link_drops) bench.fail("link dropped %d times", bench.link_drops);
    std::printf("%s: %llu echo answers, ring filled to %d words, %d ring reads in the core reset\n",
                bench.name.c_str(), (unsigned long long)bench.exact_answers, ring_most, read_in_reset);
    return bench.errors;
}

// Shell page reads and writes among core traffic and core register requests
// next to the page, with shell delays, and a core reset
int test_shell(Bench &bench) {
    bench.start();
    auto mixed = [&bench](int rounds) {
        for (int round = 0; round < rounds; round++) {
            if (bench.chance(0.4)) {
                uint32_t address = 0x100 + uint32_t(bench.pick(0, 31));
                bench.send_register(bench.chance(0.5), address, uint32_t(bench.random()));
            } else if (bench.chance(0.1)) {
                bench.send_register(bench.chance(0.5), bench.chance(0.5) ? 0x0FF : 0x120, uint32_t(bench.random()));
            } else {
                bench.send_random_good();
            }
            bench.run_for(bench.pick(0, 3) * bench.host_period);
        }
    };
    mixed(300);
    bench.drain(5e9);
    bench.shell_delay_max = 20;
    mixed(300);
    bench.drain(5e9);

    // Shell requests still queued in the chip are carried out during the reset
    uint64_t before = 0;
    for (int round = 0; round < 60; round++) bench.send_register(round % 2, 0x108 + uint32_t(round % 4), uint32_t(round));
    bench.run_for(100 * bench.host_period);
    bench.reset_window = true;
    bench.core_reset = true;
    bench.dut->core_rst_n = 0;
    before = bench.shell_accesses;
    bench.run_for(2000 * bench.core_period);
    uint64_t in_reset = bench.shell_accesses - before;
    bench.core_reset = false;
    bench.dut->core_rst_n = 1;
    bench.window_end = bench.core_cycles + 200;
    bench.drain(5e9);
    if (bench.shell_accesses < 200) bench.fail("only %llu shell accesses", (unsigned long long)bench.shell_accesses);
    if (in_reset == 0) bench.fail("no shell access during the core reset");
    if (bench.link_drops) bench.fail("link dropped %d times", bench.link_drops);
    std::printf("%s: %llu shell accesses, %llu in the core reset\n", bench.name.c_str(),
                (unsigned long long)bench.shell_accesses, (unsigned long long)in_reset);
    return bench.errors;
}

// Case files use the bench's own types, so they are read into this file
// rather than compiled on their own
#include "bridge_flow_cases.cpp"
#include "bridge_order_cases.cpp"

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const char *only = argc > 1 && argv[1][0] != '+' ? argv[1] : nullptr;
    struct Case {
        const char *name;
        std::function<int(Bench &)> run;
    };
    std::vector<Case> cases = {
        {"stream", test_stream},
        {"headers", test_headers},
        {"core_reset", test_core_reset},
        {"watchdog_exact", [](Bench &b) { return test_watchdog(b, 10000.0); }},
        {"watchdog_fast", [](Bench &b) { return test_watchdog(b, 10000.0 * (1 - 100e-6)); }},
        {"watchdog_slow", [](Bench &b) { return test_watchdog(b, 10000.0 * (1 + 100e-6)); }},
        {"clock_stop", test_clock_stop},
        {"drain_timeout", test_drain_timeout},
        {"core_reset_cut", test_core_reset_cut},
        {"lock_loss", test_lock_loss},
        {"lock_strobes", test_lock_strobes},
        {"echo", test_echo},
        {"shell", test_shell},
        {"c1_reader_pause", test_c1_reader_pause},
        {"list_full_in_flush", test_list_full_in_flush},
        {"core_reset_in_flush", test_core_reset_in_flush},
        {"host_lock_loss_write_burst", test_host_lock_loss_write_burst},
        {"echo_order", test_echo_order},
        {"echo_room", test_echo_room},
        {"shell_order", test_shell_order},
    };
    const char *dump_option = Verilated::commandArgsPlusMatch("dump=");
    FILE *dump = dump_option[0] ? std::fopen(dump_option + 6, "w") : nullptr;
    int passed = 0, failed = 0;
    uint32_t seed = 1;
    for (const auto &test : cases) {
        seed++;
        if (only && std::strcmp(only, test.name) != 0) continue;
        Bench bench(test.name, seed);
        bench.dump = dump;
        int errors = test.run(bench);
        bench.dut->final();
        std::printf("%s: %s (%d errors, %llu answers)\n", test.name, errors ? "FAIL" : "PASS", errors,
                    (unsigned long long)bench.answers);
        (errors ? failed : passed)++;
    }
    if (dump) std::fclose(dump);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
