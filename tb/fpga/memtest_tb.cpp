// ----------------------------------------------------------------------------
// memtest_tb.cpp: SDRAM side memory test against the SDRAM chip model
// ----------------------------------------------------------------------------
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vdunbar_trace.h"
#include "sdram_chip.h"
#include "verilated.h"

namespace {

// ---------------------------------------------------------------------------
// Registers and fields
// ---------------------------------------------------------------------------
constexpr int kControl      = 0x08;
constexpr int kStart        = 0x09;
constexpr int kCount        = 0x0A;
constexpr int kSeed         = 0x0B;
constexpr int kStatus       = 0x0C;
constexpr int kMask         = 0x0D;
constexpr int kErrors       = 0x0E;
constexpr int kFirstAddress = 0x0F;
constexpr int kExpected     = 0x10;
constexpr int kRead         = 0x11;
constexpr int kWriteCycles  = 0x12;
constexpr int kReadCycles   = 0x13;

constexpr uint32_t kRunning = 1u << 0;
constexpr uint32_t kDone    = 1u << 1;
constexpr uint32_t kFailed  = 1u << 2;
constexpr uint32_t kAborted = 1u << 3;
constexpr uint32_t kRefused = 1u << 4;

constexpr uint32_t pass_field(uint32_t pass) { return pass << 5; }

constexpr int      kAddress = 0, kRandom = 1, kWalking = 2;
constexpr uint32_t kTaps    = 0x80200003u;
constexpr uint32_t kWords   = 1u << 24;

// ---------------------------------------------------------------------------
// Clocks and timing
// ---------------------------------------------------------------------------
constexpr uint64_t kSdramHalfPs = 3750;     // 133.33 MHz
constexpr uint64_t kCoreHalfPs  = 10000;    // 50 MHz
constexpr uint64_t kCoreSkewPs  = 1100;

// A shell access is one sdram_clock pulse, and the shell's handshake keeps
// accesses at least this far apart
constexpr int kAccessGap = 8;

// Core cycles from test_running to trace_up low, through its synchronizer
constexpr uint64_t kTraceUpLag = 3;

// Power-up wait of 26,800 cycles and the initialization steps
constexpr int kInitCycles = 28000;

// Overheads allowed on top of one cycle a word: a row change of one bank
// (tRAS wait, tRP, tRCD and the queue's restart) per row, a refresh (tRP,
// tRFC and a reopened row) per 960 cycles, and the pipeline at each end
constexpr int kRowCycles     = 16;
constexpr int kRefreshCycles = 24;
constexpr int kPassCycles    = 16;

// Reference pattern, word by word from the first address
struct Reference {
    int      pattern;
    uint32_t address;
    uint32_t lfsr;

    Reference(int pattern_, uint32_t first, uint32_t seed, uint32_t taps)
        : pattern(pattern_), address(first), lfsr(seed == 0 ? 1 : seed), taps_(taps) {}

    uint32_t word() const {
        if (pattern == kRandom) return lfsr;
        if (pattern == kWalking) return 1u << (address % 32);
        return ((address & 0xFF) << 24) | (address & 0xFFFFFF);
    }

    void step() {
        address = (address + 1) & 0xFFFFFF;
        lfsr    = (lfsr >> 1) ^ ((lfsr & 1) ? taps_ : 0);
    }

  private:
    uint32_t taps_;
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vdunbar_trace> dut;
    sdram::Chip chip;
    uint32_t taps = kTaps;
    int failures = 0;
    std::string name;

    uint64_t now_ps = 0;
    uint64_t next_sdram_ps = kSdramHalfPs;
    uint64_t next_core_ps = kCoreSkewPs;
    uint64_t sdram_cycles = 0;

    // Bus faults applied between the pins and the chip
    int stuck_bit = -1;
    bool stuck_level = false;

    // SDRAM reset and the chip's view of it
    bool sdram_in_reset = false;
    uint64_t sdram_reset_ps = 0;

    // Core-side streams
    std::deque<uint64_t> captures;
    std::deque<uint64_t> reads;
    bool take_records = true;
    uint64_t records_taken = 0;
    uint64_t snapshots = 0;
    uint64_t last_snapshot = 0;

    // Handshakes seen while a test ran, after the two to three core cycles
    // that trace_up takes to fall
    uint64_t running_cycles = 0;
    uint64_t up_while_running = 0;
    uint64_t ready_while_running = 0;

    Bench(int argc, char** argv) : context(new VerilatedContext) {
        context->commandArgs(argc, argv);
        context->randReset(2);
        dut.reset(new Vdunbar_trace(context.get()));
        dut->core_clk = 0;
        dut->sdram_clk = 0;
        dut->core_rst_n = 0;
        dut->sdram_rst_n = 0;
        dut->capture_valid = 0;
        dut->read_valid = 0;
        dut->record_ready = 1;
        dut->test_access = 0;
        dut->test_write = 0;
        dut->test_address = 0;
        dut->test_write_data = 0;
        dut->pin_dq_in = 0;
        dut->eval();
    }

    void fail(const char* format, ...) {
        char text[512];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("FAIL %s: %s\n", name.c_str(), text);
        ++failures;
    }

    void expect(uint32_t seen, uint32_t wanted, const char* what) {
        if (seen != wanted) fail("%s 0x%08X, expected 0x%08X", what, seen, wanted);
    }

    // -----------------------------------------------------------------------
    // Time
    // -----------------------------------------------------------------------
    void chip_edge() {
        sdram::Pins pins;
        pins.cke = dut->pin_cke;
        pins.cs_n = dut->pin_cs_n;
        pins.ras_n = dut->pin_ras_n;
        pins.cas_n = dut->pin_cas_n;
        pins.we_n = dut->pin_we_n;
        pins.ba = dut->pin_ba;
        pins.a = dut->pin_a;
        pins.dqm = dut->pin_dqm;
        pins.dq = bus();
        chip.hold_inactive(sdram_in_reset && now_ps > sdram_reset_ps + 200000);
        chip.edge(pins, now_ps / 1000.0);
        dut->pin_dq_in = bus();
    }

    // Byte lanes take the chip's data where it drives them, else the FPGA's
    uint32_t bus() const {
        uint32_t value = 0;
        for (int lane = 0; lane < 4; ++lane) {
            uint32_t byte = 0xFFu << (8 * lane);
            bool fpga = ((dut->pin_dq_t & byte) == 0);
            if (chip.drive() >> lane & 1)
                value |= chip.dq() & byte;
            else if (fpga)
                value |= dut->pin_dq_out & byte;
        }
        if (stuck_bit >= 0) value = stuck_level ? value | (1u << stuck_bit) : value & ~(1u << stuck_bit);
        return value;
    }

    void core_edge() {
        bool capture_taken = dut->capture_valid && dut->capture_ready;
        bool read_taken = dut->read_valid && dut->read_ready;
        bool record_taken = dut->record_valid && dut->record_ready;
        bool snapshot = dut->snapshot_valid;
        dut->core_clk = 1;
        dut->eval();
        if (capture_taken) captures.pop_front();
        if (read_taken) reads.pop_front();
        if (record_taken) ++records_taken;
        if (snapshot) {
            ++snapshots;
            last_snapshot = dut->snapshot;
        }
        bool up = dut->trace_up;
        dut->capture_valid = up && !captures.empty();
        if (!captures.empty()) dut->capture_entry = captures.front();
        dut->read_valid = up && !reads.empty();
        if (!reads.empty()) dut->read_command = reads.front();
        dut->record_ready = take_records;
        dut->eval();
        running_cycles = dut->test_running ? running_cycles + 1 : 0;
        if (running_cycles > kTraceUpLag) {
            up_while_running += dut->trace_up;
            ready_while_running += dut->capture_ready || dut->read_ready;
        }
    }

    void tick() {
        if (next_sdram_ps <= next_core_ps) {
            now_ps = next_sdram_ps;
            next_sdram_ps += kSdramHalfPs;
            context->time(now_ps);
            dut->sdram_clk = !dut->sdram_clk;
            if (dut->sdram_clk) ++sdram_cycles;
            dut->eval();
            if (!dut->sdram_clk) {
                chip_edge();
                dut->eval();
            }
        } else {
            now_ps = next_core_ps;
            next_core_ps += kCoreHalfPs;
            context->time(now_ps);
            if (!dut->core_clk) {
                core_edge();
            } else {
                dut->core_clk = 0;
                dut->eval();
            }
        }
    }

    // Runs to just after the next rising edge of sdram_clk
    void sdram_cycle() {
        uint64_t start = sdram_cycles;
        while (sdram_cycles == start) tick();
    }

    void run(int cycles) {
        for (int cycle = 0; cycle < cycles; ++cycle) sdram_cycle();
    }

    bool run_until(const std::function<bool()>& done, int cycles) {
        for (int cycle = 0; cycle < cycles; ++cycle) {
            if (done()) return true;
            sdram_cycle();
        }
        return done();
    }

    // -----------------------------------------------------------------------
    // Shell register port
    // -----------------------------------------------------------------------
    uint32_t access(bool write, int address, uint32_t data) {
        dut->test_access = 1;
        dut->test_write = write;
        dut->test_address = address;
        dut->test_write_data = data;
        sdram_cycle();
        dut->test_access = 0;
        dut->test_write = 0;
        uint32_t value = dut->test_read_data;
        run(kAccessGap);
        return value;
    }

    uint32_t read(int address) { return access(false, address, 0); }
    void write(int address, uint32_t data) { access(true, address, data); }

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    void sdram_reset(bool asserted) {
        sdram_in_reset = asserted;
        sdram_reset_ps = now_ps;
        dut->sdram_rst_n = !asserted;
        dut->eval();
        if (!asserted) {
            chip.restart(now_ps / 1000.0);
            chip.hold_inactive(false);
        }
    }

    void core_reset(bool asserted) {
        dut->core_rst_n = !asserted;
        dut->eval();
    }

    bool wait_up() {
        return run_until([this] { return bool(dut->trace_up); }, kInitCycles + 200);
    }

    // -----------------------------------------------------------------------
    // Memory test steps
    // -----------------------------------------------------------------------
    void configure(uint32_t first, uint32_t count, uint32_t seed) {
        write(kStart, first);
        write(kCount, count);
        write(kSeed, seed);
    }

    uint32_t wait_end(int cycles) {
        uint32_t status = read(kStatus);
        for (int waited = 0; (status & kRunning) && waited < cycles; waited += 64) {
            run(64);
            status = read(kStatus);
        }
        if (status & kRunning) fail("test still running after %d cycles", cycles);
        return status;
    }

    int pass_bound(uint32_t count) const {
        uint32_t rows = count / 512 + 2;
        uint32_t refreshes = (count + rows * kRowCycles) / 960 + 1;
        return int(count + rows * kRowCycles + refreshes * kRefreshCycles + kPassCycles);
    }

    // Words as the chip holds them, against the reference
    void check_contents(int pattern, uint32_t first, uint32_t count, uint32_t seed) {
        Reference reference(pattern, first, seed, taps);
        int wrong = 0;
        for (uint32_t word = 0; word < count; ++word, reference.step()) {
            uint32_t address = reference.address;
            uint32_t value = 0;
            if (!chip.peek(address >> 9 & 3, address >> 11, address & 511, &value)) value = ~reference.word();
            if (value != reference.word() && wrong++ < 3)
                fail("SDRAM word at 0x%06X holds 0x%08X, pattern 0x%08X", address, value, reference.word());
        }
    }

    void check_chip() {
        for (const std::string& text : chip.violations) fail("%s", text.c_str());
        chip.violations.clear();
        chip.violation_count = 0;
    }
};

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------
using Case = std::function<void(Bench&)>;

void power_up(Bench& bench) {
    bench.run(20);
    bench.sdram_reset(false);
    bench.run(10);
    bench.core_reset(false);
    if (!bench.wait_up()) bench.fail("trace_up not high after initialization");
    bench.expect(bench.dut->sdram_initialized, 1, "sdram_initialized");
    bench.expect(bench.read(kControl), 0, "SDRAM_TEST_CONTROL");
    bench.expect(bench.read(kStart), 0, "SDRAM_TEST_START");
    bench.expect(bench.read(kCount), kWords, "SDRAM_TEST_COUNT");
    bench.expect(bench.read(kSeed), 1, "SDRAM_TEST_SEED");
    bench.expect(bench.read(kStatus), 0, "SDRAM_TEST_STATUS");
}

// A capture of a few records, so that the test must clear what it shows
void capture(Bench& bench, int records) {
    bench.captures.push_back(uint64_t(1) << 34 | 1);
    for (int record = 0; record < records; ++record) bench.captures.push_back(uint64_t(1) << 32 | (0x1000u + record));
    bench.captures.push_back(uint64_t(1) << 35 | 1);
    if (!bench.run_until([&] { return bench.captures.empty(); }, 2000)) bench.fail("capture entries not taken");
    bench.run(200);
}

void run_pattern(Bench& bench, int pattern, uint32_t first, uint32_t count, uint32_t seed) {
    bench.configure(first, count, seed);
    uint64_t refreshes = bench.chip.refreshes;
    bench.up_while_running = 0;
    bench.ready_while_running = 0;
    bench.write(kControl, pattern);
    uint32_t status = bench.read(kStatus);
    if (!(status & kRunning)) bench.fail("status 0x%02X after the start, not running", status);
    status = bench.wait_end(4 * bench.pass_bound(count) + 2000);
    bench.expect(status, kDone | pass_field(2), "SDRAM_TEST_STATUS");
    bench.expect(bench.read(kErrors), 0, "SDRAM_TEST_ERRORS");
    bench.expect(bench.read(kMask), 0, "SDRAM_TEST_MASK");
    bench.expect(bench.read(kFirstAddress), 0, "SDRAM_TEST_FIRST_ADDRESS");
    uint32_t write_cycles = bench.read(kWriteCycles);
    uint32_t read_cycles = bench.read(kReadCycles);
    int bound = bench.pass_bound(count);
    if (write_cycles < count || int(write_cycles) > bound)
        bench.fail("write pass took %u cycles for %u words, bound %d", write_cycles, count, bound);
    if (read_cycles < count || int(read_cycles) > bound)
        bench.fail("read pass took %u cycles for %u words, bound %d", read_cycles, count, bound);
    if (bench.up_while_running) bench.fail("trace_up high in %llu core cycles of the test", (unsigned long long)bench.up_while_running);
    if (bench.ready_while_running) bench.fail("capture_ready or read_ready high during the test");
    bench.check_contents(pattern, first, count, seed);
    std::printf("     pattern %d, 0x%06X + %u words: write pass %u cycles (%.4f words a cycle, %.1f MB/s), "
                "read pass %u cycles (%.4f), refreshes %llu\n",
                pattern, first, count, write_cycles, double(count) / write_cycles,
                4.0 * count / (write_cycles * kSdramHalfPs * 2e-6), read_cycles, double(count) / read_cycles,
                (unsigned long long)(bench.chip.refreshes - refreshes));
}

void patterns(Bench& bench) {
    capture(bench, 12);
    uint64_t shown = bench.snapshots;
    if ((bench.last_snapshot & 0xFFFFFF) != 12) bench.fail("capture snapshot write address %llu, expected 12",
                                                          (unsigned long long)(bench.last_snapshot & 0xFFFFFF));

    // Ranges cross rows and banks and start off a row boundary
    run_pattern(bench, kAddress, 0x0003F0, 1100, 0);
    if (!bench.wait_up()) bench.fail("trace_up not back after the test");
    bench.run(400);
    if (bench.snapshots == shown || bench.last_snapshot != 0)
        bench.fail("no snapshot of a cleared capture after the test (last 0x%014llX)",
                   (unsigned long long)bench.last_snapshot);

    run_pattern(bench, kRandom, 0x012345, 1500, 0x2468ACE1u);
    run_pattern(bench, kRandom, 0x000000, 600, 0);
    run_pattern(bench, kWalking, 0x00FE13, 700, 0);
    run_pattern(bench, kAddress, kWords - 256, 256, 0);
    bench.check_chip();
}

// A stuck DQ line stores and returns the stuck level
void stuck_line(Bench& bench) {
    bench.stuck_bit = 13;
    bench.stuck_level = true;
    bench.configure(0x001FF0, 64, 0);
    bench.write(kControl, kAddress);
    uint32_t status = bench.wait_end(4000);
    bench.stuck_bit = -1;
    bench.expect(status, kDone | kFailed | pass_field(2), "SDRAM_TEST_STATUS");
    bench.expect(bench.read(kMask), 1u << 13, "SDRAM_TEST_MASK");
    bench.expect(bench.read(kErrors), 16, "SDRAM_TEST_ERRORS");
    bench.expect(bench.read(kFirstAddress), 0x80001FF0u, "SDRAM_TEST_FIRST_ADDRESS");
    bench.expect(bench.read(kExpected), 0xF0001FF0u, "SDRAM_TEST_EXPECTED");
    bench.expect(bench.read(kRead), 0xF0003FF0u, "SDRAM_TEST_READ");
}

void refusals(Bench& bench) {
    // Bad pattern and ranges leave the last results in place
    uint32_t before = bench.read(kStatus);
    uint32_t mask = bench.read(kMask);
    uint32_t cycles = bench.read(kWriteCycles);
    struct Bad { uint32_t pattern, first, count; const char* what; };
    const Bad bad[] = {{3, 0, 16, "pattern 3"},
                       {kAddress, 0, 0, "count 0"},
                       {kAddress, kWords - 256, 257, "range past the end"},
                       {kAddress, 0, kWords + 1, "count above 2^24"}};
    for (const Bad& start : bad) {
        bench.configure(start.first, start.count, 1);
        bench.write(kControl, start.pattern);
        uint32_t status = bench.read(kStatus);
        if (status != (before | kRefused)) bench.fail("%s: status 0x%02X, expected 0x%02X", start.what, status, before | kRefused);
        bench.expect(bench.read(kControl), start.pattern, "SDRAM_TEST_CONTROL read back");
    }
    bench.expect(bench.read(kMask), mask, "SDRAM_TEST_MASK after refusals");
    bench.expect(bench.read(kWriteCycles), cycles, "SDRAM_TEST_WRITE_CYCLES after refusals");

    // A TRACE_READ whose records the core has not taken
    bench.take_records = false;
    bench.reads.push_back(uint64_t(16) << 24 | 0x0003F0);
    bench.run(300);
    bench.configure(0, 256, 1);
    bench.write(kControl, kAddress);
    bench.expect(bench.read(kStatus), before | kRefused, "SDRAM_TEST_STATUS with a read in progress");
    bench.take_records = true;
    if (!bench.run_until([&] { return bench.records_taken >= 16; }, 2000)) bench.fail("records of the read not taken");
    bench.run(40);
    bench.write(kControl, kAddress);
    uint32_t status = bench.read(kStatus);
    if (!(status & kRunning)) bench.fail("status 0x%02X after the read ended, not running", status);

    // A start while running is refused and the test runs on
    bench.write(kControl, kWalking);
    status = bench.read(kStatus);
    if ((status & (kRunning | kRefused)) != (kRunning | kRefused)) bench.fail("status 0x%02X after a start while running", status);
    status = bench.wait_end(4000);
    bench.expect(status, kDone | kRefused | pass_field(2), "SDRAM_TEST_STATUS of the test that ran on");
    bench.check_contents(kAddress, 0, 256, 1);

    // An open capture
    bench.captures.push_back(uint64_t(1) << 34 | 2);
    bench.captures.push_back(uint64_t(1) << 32 | 0x55);
    bench.run(100);
    bench.write(kControl, kAddress);
    bench.expect(bench.read(kStatus), kDone | kRefused | pass_field(2), "SDRAM_TEST_STATUS with a capture open");
    bench.captures.push_back(uint64_t(1) << 35 | 2);
    bench.run(200);
    bench.write(kControl, kAddress);
    status = bench.wait_end(4000);
    bench.expect(status, kDone | pass_field(2), "SDRAM_TEST_STATUS after the capture ended");
    bench.check_chip();
}

void abort_sdram_reset(Bench& bench) {
    bench.configure(0x100000, 200000, 7);
    bench.write(kControl, kRandom);
    bench.run(3000);
    bench.sdram_reset(true);
    bench.run(100);
    bench.sdram_reset(false);
    bench.run(10);
    bench.expect(bench.read(kStatus), kAborted | pass_field(1), "SDRAM_TEST_STATUS after an SDRAM reset");
    bench.expect(bench.dut->test_running, 0, "test_running");
    if (!bench.wait_up()) bench.fail("trace_up not back after the SDRAM reset");
    run_pattern(bench, kWalking, 0x000100, 300, 0);
    bench.check_chip();
}

void abort_trace_reset(Bench& bench) {
    bench.configure(0x200000, 3000, 7);
    bench.write(kControl, kRandom);
    if (!bench.run_until([&] { return (bench.read(kStatus) & pass_field(3)) == pass_field(2); }, 20000))
        bench.fail("read pass not reached");
    bench.run(500);
    bench.core_reset(true);
    bench.run(40);
    bench.expect(bench.read(kStatus), kAborted | pass_field(2), "SDRAM_TEST_STATUS after a core reset");
    bench.write(kControl, kRandom);
    bench.expect(bench.read(kStatus), kAborted | kRefused | pass_field(2), "SDRAM_TEST_STATUS of a start in the core reset");
    bench.core_reset(false);

    // Starts from the release on, refused until the trace reset has ended
    uint32_t status = 0;
    int starts = 0;
    while (!(status & kRunning) && starts < 20) {
        bench.write(kControl, kRandom);
        status = bench.read(kStatus);
        ++starts;
    }
    if (!(status & kRunning)) bench.fail("no start taken after the core reset");
    std::printf("     start %d after the core reset taken\n", starts);
    status = bench.wait_end(20000);
    bench.expect(status, kDone | pass_field(2), "SDRAM_TEST_STATUS of the first test after the core reset");
    bench.check_contents(kRandom, 0x200000, 3000, 7);
    if (!bench.wait_up()) bench.fail("trace_up not back after the core reset");
    run_pattern(bench, kRandom, 0x200000, 3000, 7);
    bench.check_chip();
}

// The whole SDRAM, for the write pass's sustained bandwidth
void full_range(Bench& bench) {
    run_pattern(bench, kRandom, 0, kWords, 0x5EED5EEDu);
    bench.check_chip();
}

}  // namespace

int main(int argc, char** argv) {
    Bench bench(argc, argv);
    std::vector<std::pair<const char*, Case>> cases = {
        {"power_up", power_up},
        {"patterns", patterns},
        {"stuck_line", stuck_line},
        {"refusals", refusals},
        {"abort_sdram_reset", abort_sdram_reset},
        {"abort_trace_reset", abort_trace_reset},
    };

    // --plant-taps makes the bench's own pattern wrong, which must fail.
    // --full adds a test of the whole SDRAM.
    for (int index = 1; index < argc; ++index) {
        if (std::strcmp(argv[index], "--plant-taps") == 0) bench.taps = 0x80200005u;
        if (std::strcmp(argv[index], "--full") == 0) cases.push_back({"full_range", full_range});
    }

    int failed = 0;
    for (auto& [name, run] : cases) {
        bench.name = name;
        int before = bench.failures;
        run(bench);
        if (bench.context->gotError()) bench.fail("RTL error");
        bool passed = bench.failures == before;
        failed += !passed;
        std::printf("%s %s\n", passed ? "PASS" : "FAIL", name);
        if (bench.context->gotError()) break;
    }
    std::printf("%zu passed, %d failed\n", cases.size() - failed, failed);
    return failed ? 1 : 0;
}
