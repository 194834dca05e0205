// ----------------------------------------------------------------------------
// bridge_order_cases.cpp: echo and shell answers among core answers
// ----------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Probes and helpers
// ---------------------------------------------------------------------------
constexpr int RING_WORDS    = 512;
constexpr int PARSE_HEADER  = 1;
constexpr int PARSE_BODY    = 2;
constexpr uint64_t BODY_LIMIT_CYCLES = 1000;
constexpr uint32_t SHELL_SEED = 0x10B;

int parse_state(Bench &bench) { return int(bench.dut->rootp->dunbar_host_bridge__DOT__stream__DOT__parse); }
int ring_used(Bench &bench) { return int(bench.dut->rootp->dunbar_host_bridge__DOT__stream__DOT__ring_used); }

// A core request that is never a shell access
void send_core_request(Bench &bench) {
    if (bench.chance(0.2))
        bench.send_good(TRACE_READ_INDEX);
    else
        bench.send_random_good();
}

// Shell request whose answer is given here rather than by the bench's
// shadow registers, for values that the case changes behind the bridge
void send_shell(Bench &bench, bool write, uint32_t address, uint32_t data, uint32_t read_value) {
    int opcode = write ? 0x21 : 0x20;
    std::vector<uint32_t> answer{header(opcode, OK, write ? 0 : 1)};
    if (!write) answer.push_back(read_value);
    bench.outstanding.push_back({Kind::Good, opcode, address, int(answer.size()), bench.reset_window, answer});
    std::vector<uint32_t> words{header(opcode, 0, write ? 2 : 1), address};
    if (write) words.push_back(data);
    bench.send_words(words);
}

// ---------------------------------------------------------------------------
// ECHO in list order
// ---------------------------------------------------------------------------
// Echoes among slow core answers, behind a streamed TRACE_READ that a core
// reset cuts, and queued among core requests when the core is reset, with
// the host reading during the reset. Every echo must come back OK with its
// payload in its own turn.
int test_echo_order(Bench &bench) {
    bench.start();
    bench.drain(2e9);

    // Slow core answers
    bench.core_valid_rate = 0.05;
    for (int round = 0; round < 300; round++) {
        if (bench.chance(0.5))
            bench.send_echo(bench.pick(1, ECHO_MAX));
        else
            send_core_request(bench);
        bench.run_for(bench.pick(0, 3) * bench.host_period);
    }
    bench.drain(5e9);
    bench.core_valid_rate = 0.9;

    // A streamed TRACE_READ answer cut by a core reset, echoes behind it
    uint64_t padded_before = bench.padded_answers;
    for (int round = 0; round < 8; round++) {
        uint32_t trace_serial = bench.next_serial;
        send_trace_read(bench, bench.pick(100, 256), 0);
        for (int echo = 0; echo < 3; echo++) bench.send_echo(bench.pick(1, ECHO_MAX));
        uint32_t answer_words = uint32_t(bench.pick(2, 40));
        bench.run_until([trace_serial, answer_words](Bench &b) {
            return !b.outstanding.empty() && b.outstanding.front().serial == trace_serial &&
                   b.host_words.size() >= answer_words;
        }, 50e6, "the TRACE_READ answer under way");
        bench.core_reset_pulse(bench.pick(3, 100));
        bench.drain(5e9);
    }
    if (bench.padded_answers == padded_before) bench.fail("no TRACE_READ answer was cut");

    // Core requests and echoes queued when the core is reset
    uint64_t exact_in_reset = 0;
    for (int round = 0; round < 6; round++) {
        bench.deliver_rate = 0;
        for (int request = 0; request < 24; request++) {
            if (request % 3 == 2)
                bench.send_echo(bench.pick(1, ECHO_MAX));
            else
                send_core_request(bench);
        }
        bench.run_for(20e6);
        for (auto &request : bench.outstanding) request.reset_window = true;
        bench.reset_window = true;
        bench.core_reset = true;
        bench.dut->core_rst_n = 0;
        bench.deliver_rate = 0.8;
        uint64_t exact_before = bench.exact_answers;
        bench.run_for(2000 * bench.core_period);
        exact_in_reset += bench.exact_answers - exact_before;
        bench.core_reset = false;
        bench.dut->core_rst_n = 1;
        bench.window_end = bench.core_cycles + 200;
        bench.drain(5e9);
    }
    if (exact_in_reset == 0) bench.fail("no echo answered during a core reset");
    if (bench.link_drops) bench.fail("link dropped %d times", bench.link_drops);
    std::printf("%s: %llu echo answers, %llu during core resets, %llu padded TRACE_READ answers\n",
                bench.name.c_str(), (unsigned long long)bench.exact_answers, (unsigned long long)exact_in_reset,
                (unsigned long long)(bench.padded_answers - padded_before));
    return bench.errors;
}

// ---------------------------------------------------------------------------
// ECHO and ring room
// ---------------------------------------------------------------------------
// The host stops reading while echoes, shell writes and poses arrive, so the
// ring fills. The parser must then wait before a header, never in a body, and
// with full-length echoes the ring must be the reason.
int test_echo_room(Bench &bench) {
    bench.packet_limit = PACKET_TIMEOUT_CYCLES;
    bench.start();
    bench.drain(2e9);

    uint64_t body_start = 0, longest_body = 0;
    int ring_most = 0;
    Check watch = [&](Bench &b) {
        if (parse_state(b) != PARSE_BODY) body_start = b.host_cycles;
        longest_body = std::max(longest_body, b.host_cycles - body_start);
        ring_most = std::max(ring_most, ring_used(b));
    };

    for (int round = 0; round < 24; round++) {
        bench.deliver_rate = 0;
        bool full_length = round % 3 == 0;
        for (int request = 0; request < 40; request++) {
            if (full_length) {
                bench.send_echo(ECHO_MAX);
            } else if (request % 5 == 4) {
                bench.send_good(0);
            } else if (request % 5 == 3 && round % 3 == 2) {
                bench.send_register(true, SHELL_SEED, uint32_t(bench.random()));
            } else {
                bench.send_echo(bench.pick(1, ECHO_MAX));
            }
        }
        bench.run_for(40e6, watch);

        if (bench.chip_in.empty()) bench.fail("round %d: the parser never waited", round);
        if (parse_state(bench) != PARSE_HEADER)
            bench.fail("round %d: parser waits in state %d, not before a header", round, parse_state(bench));
        if (full_length && ring_used(bench) <= RING_WORDS - ECHO_MAX)
            bench.fail("round %d: parser waits with %d ring words used", round, ring_used(bench));

        bench.deliver_rate = 0.8;
        bench.drain(5e9);
        check_flow(bench);
    }

    // The host has sent every word, so a body is read at word rate
    if (longest_body > BODY_LIMIT_CYCLES)
        bench.fail("parser stayed in a body for %llu host cycles", (unsigned long long)longest_body);
    if (ring_most > RING_WORDS) bench.fail("ring held %d words", ring_most);
    std::printf("%s: %llu echo answers, ring filled to %d words, longest body %llu host cycles\n",
                bench.name.c_str(), (unsigned long long)bench.exact_answers, ring_most,
                (unsigned long long)longest_body);
    return bench.errors;
}

// ---------------------------------------------------------------------------
// Shell accesses in list order
// ---------------------------------------------------------------------------
// A shell access must wait until every earlier answer has been sent, a read
// must carry the value at that time, and a write must be answered only after
// its shell_done. The chip takes no answers while long core answers are
// ahead, and the case changes SDRAM_TEST_SEED behind the bridge meanwhile.
int test_shell_order(Bench &bench) {
    bench.start();
    bench.drain(2e9);

    uint64_t dones = 0;
    bool done_level = false;
    Check watch = [&](Bench &b) {
        if (b.dut->shell_done && !done_level) dones++;
        done_level = b.dut->shell_done;
    };

    for (int round = 0; round < 16; round++) {
        bench.txe_forced_high = true;
        for (int request = 0; request < bench.pick(1, 3); request++) send_core_request(bench);
        bench.send_good(TRACE_READ_INDEX);

        uint32_t changed = uint32_t(bench.random());
        uint32_t written = uint32_t(bench.random());
        send_shell(bench, false, SHELL_SEED, 0, changed);
        send_shell(bench, true, SHELL_SEED, written, 0);
        send_shell(bench, false, SHELL_SEED, 0, written);
        bench.shell_expected[SHELL_SEED & 31].value = written;

        uint64_t accesses_before = bench.shell_accesses;
        bench.run_for(20e6, watch);
        if (bench.shell_accesses != accesses_before)
            bench.fail("round %d: %llu shell accesses with earlier answers unsent", round,
                       (unsigned long long)(bench.shell_accesses - accesses_before));
        bench.shell_registers[SHELL_SEED & 31].value = changed;

        bench.txe_forced_high = false;
        bench.run_until([](Bench &b) { return b.outstanding.empty() && b.host_words.empty(); }, 5e9,
                        "every answer");
    }

    // Writes with a slow shell_done, each answer counted against the dones
    bench.shell_delay_max = 300;
    int early = 0;
    uint64_t dones_needed = 0;
    bench.on_answer = [&](Bench &, const Request &request, int) {
        if (request.opcode == 0x21 && request.serial == SHELL_SEED && dones < dones_needed) early++;
    };
    for (int round = 0; round < 30; round++) {
        uint32_t written = uint32_t(bench.random());
        dones_needed = dones + 1;
        send_core_request(bench);
        send_shell(bench, true, SHELL_SEED, written, 0);
        send_shell(bench, false, SHELL_SEED, 0, written);
        bench.shell_expected[SHELL_SEED & 31].value = written;
        bench.run_until([&](Bench &b) {
            watch(b);
            return b.outstanding.empty() && b.host_words.empty();
        }, 5e9, "every answer");
    }
    if (early) bench.fail("%d writes answered before their shell_done", early);
    if (bench.link_drops) bench.fail("link dropped %d times", bench.link_drops);
    std::printf("%s: %llu shell accesses, %llu exact answers\n", bench.name.c_str(),
                (unsigned long long)dones, (unsigned long long)bench.exact_answers);
    return bench.errors;
}
