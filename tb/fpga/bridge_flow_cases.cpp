// ----------------------------------------------------------------------------
// bridge_flow_cases.cpp: full request list, flushes and lock falls
// ----------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Limits and helpers
// ---------------------------------------------------------------------------
constexpr int PACKET_TIMEOUT_CYCLES = 50000;
constexpr int DRAIN_TIMEOUT_CYCLES  = 500000;
constexpr int LIST_PLACES           = 32;
constexpr int CHIP_WORDS            = 64;
constexpr int TRACE_READ_INDEX      = 7;
constexpr int REG_WRITE_INDEX       = 2;

// A started packet reaches the core at word rate, within a few hundred core
// cycles. The bound is kept far below PACKET_TIMEOUT so that a packet held
// open by a full list is named before the timeout drops the link.
constexpr int OPEN_PACKET_LIMIT = 1000;

// One-word answers from the core (REG_WRITE, LOAD_BEGIN, MAP_COMMIT) and
// from the bridge (bad headers). A core entry overwritten by another core
// entry would not show in the answers, so the two kinds are mixed.
void send_one_word_request(Bench &bench) {
    constexpr int indexes[] = {2, 3, 6};
    if (bench.chance(0.3))
        bench.send_bad();
    else
        bench.send_good(indexes[bench.pick(0, 2)]);
}

bool trace_header(uint32_t word) { return (word >> 24) == 0x40; }

// Packets on the core port stay short and the link stays up
void check_flow(Bench &bench) {
    if (bench.longest_packet > OPEN_PACKET_LIMIT)
        bench.fail("a packet stayed open at the core for %d core cycles", bench.longest_packet);
    if (bench.link_drops) bench.fail("link dropped %d times", bench.link_drops);
}

// TRACE_READ sent in two parts, so that the count word can trail the header
void send_trace_read(Bench &bench, int count, double count_delay) {
    uint32_t serial = bench.next_serial++;
    bench.outstanding.push_back({Kind::Good, 0x40, serial, 1 + count, bench.reset_window});
    bench.send_words({header(0x40, 0, 2), serial});
    if (count_delay > 0) bench.run_for(count_delay);
    bench.send_words({uint32_t(count)});
}

// ---------------------------------------------------------------------------
// Reading pause with the list full
// ---------------------------------------------------------------------------
// The host stops reading for twice PACKET_TIMEOUT. The list fills, the
// parser must stop at a packet boundary, and every answer must come in order
// once reading resumes.
int test_c1_reader_pause(Bench &bench) {
    bench.packet_limit = PACKET_TIMEOUT_CYCLES;
    bench.drain_limit = DRAIN_TIMEOUT_CYCLES;
    bench.start();
    bench.drain(2e9);

    const double pause = 2.0 * PACKET_TIMEOUT_CYCLES * bench.core_period;
    for (int round = 0; round < 4; round++) {
        bench.deliver_rate = 0;
        uint64_t packets_before = bench.core_packets;

        // Three lists' worth of requests, all at once or spread over the pause
        for (int request = 0; request < 3 * LIST_PLACES; request++) {
            if (round == 1)
                bench.send_good(0);
            else
                bench.send_random_good();
            if (round == 3) bench.run_for(bench.pick(0, 200) * bench.host_period);
        }
        bench.run_for(pause / 2);
        uint64_t packets_half = bench.core_packets;
        size_t waiting_half = bench.chip_in.size();
        bench.run_for(pause / 2);

        if (bench.chip_in.empty()) bench.fail("round %d: the list never filled", round);
        if (bench.core_packets != packets_half || bench.chip_in.size() != waiting_half)
            bench.fail("round %d: the parser moved in the second half of the pause", round);
        std::printf("%s: round %d, %llu of %d requests passed to the core during the pause, %zu words held\n",
                    bench.name.c_str(), round, (unsigned long long)(bench.core_packets - packets_before),
                    3 * LIST_PLACES, bench.chip_in.size());

        bench.deliver_rate = 0.8;
        bench.drain(5e9);
        check_flow(bench);
        if (bench.errors) break;
    }
    std::printf("%s: longest open packet %d core cycles\n", bench.name.c_str(), bench.longest_packet);
    return bench.errors;
}

// ---------------------------------------------------------------------------
// List filling during a TRACE_READ flush
// ---------------------------------------------------------------------------
// With the host not reading, the first CHIP_WORDS one-word answers fill the
// chip and the rest stay in the list. The number of requests ahead of the
// TRACE_READ sweeps the list's occupancy across its limit at the flush, and
// the count word follows the header at once in most rounds, so that the
// last entries pushed are not yet counted. A slow core varies the timing at
// the core port, and some rounds resume reading a few cycles after the
// TRACE_READ header reaches the core, which frees places during the flush.
int test_list_full_in_flush(Bench &bench) {
    bench.packet_limit = PACKET_TIMEOUT_CYCLES;
    bench.start();
    bench.drain(2e9);

    int occupancy_seen[LIST_PLACES + 8] = {};
    for (int round = 0; round < 48; round++) {
        bench.deliver_rate = 0;
        bench.core_ready_rate = round % 2 ? 0.25 : 0.9;
        int ahead = CHIP_WORDS + LIST_PLACES - 12 + round % 16;
        for (int request = 0; request < ahead; request++) send_one_word_request(bench);
        bench.run_for(30e6);

        // Requests ahead whose answer the chip has not taken, when the
        // TRACE_READ header is offered to the core
        int held = -1;
        int resume_delay = round % 4 == 3 ? bench.pick(0, 6) : -1;
        uint64_t resume_at = 0;
        Check watch = [&](Bench &b) {
            if (held < 0 && b.dut->req_valid && b.dut->req_first && trace_header(b.dut->req_data)) {
                held = ahead - int(b.chip_out.size());
                resume_at = b.core_cycles + uint64_t(resume_delay);
            }
            if (held >= 0 && resume_delay >= 0 && b.core_cycles >= resume_at) b.deliver_rate = 0.8;
        };
        send_trace_read(bench, bench.pick(1, 4), round % 3 ? 0.0 : bench.pick(1, 8) * bench.host_period);
        for (int request = 0; request < 8; request++) send_one_word_request(bench);
        bench.run_for(40e6, watch);
        if (held >= 0) occupancy_seen[std::min(std::max(held, 0), LIST_PLACES + 7)]++;

        bench.deliver_rate = 0.8;
        bench.core_ready_rate = 0.9;
        bench.drain(5e9);
        check_flow(bench);
    }

    std::printf("%s: answers owed at the TRACE_READ header:", bench.name.c_str());
    for (int count = 0; count < LIST_PLACES + 8; count++)
        if (occupancy_seen[count]) std::printf(" %d x%d", count, occupancy_seen[count]);
    std::printf("\n");
    return bench.errors;
}

// ---------------------------------------------------------------------------
// Core reset during a TRACE_READ flush
// ---------------------------------------------------------------------------
// Requests of exactly the given number of words, from poses, REG_WRITEs and
// REG_READs
void send_words_of_requests(Bench &bench, int words) {
    while (words >= 82 + 5) {
        bench.send_good(0);
        words -= 82;
    }
    for (int reads = words % 3 == 1 ? 2 : words % 3; reads > 0; reads--) {
        bench.send_good(1);
        words -= 2;
    }
    for (; words > 0; words -= 3) bench.send_good(REG_WRITE_INDEX);
}

// Two ways of holding a flush. A core that takes nothing fills the request
// FIFO, so that the held words wait in the host domain with none, one or two
// of them across. Or the words are across and wait at the core port. The
// held request is a TRACE_READ, or a REG_READ or REG_WRITE outside the shell
// page, which are held for their address. It must be answered IN_RESET at
// its listed length, and the core must see no remainder of it after the
// reset.
int test_core_reset_in_flush(Bench &bench) {
    bench.start();
    bench.drain(2e9);

    uint32_t held_serial = 0;
    int held_opcode = 0, held_status = -1;
    bench.on_answer = [&](Bench &, const Request &request, int status) {
        if (request.serial == held_serial && request.opcode == held_opcode) held_status = status;
    };

    const int fifo_words = 512;
    const struct {
        int index;
        int rounds;
    } kinds[] = {{TRACE_READ_INDEX, 48}, {1, 24}, {REG_WRITE_INDEX, 24}};
    for (const auto &kind : kinds) {
        const Opcode &op = OPCODES[kind.index];
        for (int round = 0; round < kind.rounds; round++) {
            bool in_fifo = round < kind.rounds / 2;
            size_t across = size_t(round % (op.min_length + 1));
            uint64_t packets_before = bench.core_packets;
            if (in_fifo) {
                bench.core_ready_rate = 0.0;
                send_words_of_requests(bench, fifo_words - 3 + round % 12);
            } else {
                bench.send_random_good();
                bench.run_until([packets_before](Bench &b) { return b.core_packets > packets_before; }, 50e6,
                                "the request ahead");
                bench.core_ready_rate = across == 0 ? 0.0 : 0.3;
            }
            if (op.code == 0x40)
                send_trace_read(bench, bench.pick(1, 8), bench.pick(0, 4) * bench.host_period);
            else
                bench.send_good(kind.index);
            held_serial = bench.outstanding.back().serial;
            held_opcode = op.code;
            held_status = -1;

            auto held_header = [&op](uint32_t word) { return int(word >> 24) == op.code; };
            if (in_fifo) {
                bench.run_until([](Bench &b) { return b.chip_in.empty(); }, 50e6, "every word read");
                bench.run_for(bench.pick(20, 60) * bench.host_period);
                bench.send_random_good();
            } else if (across == 0) {
                bench.send_random_good();
                bench.run_until([&](Bench &b) {
                    return b.dut->req_valid && b.dut->req_first && held_header(b.dut->req_data);
                }, 50e6, "the held header offered");
            } else {
                bench.send_random_good();
                bench.run_until([&](Bench &b) { return b.packet.size() == across && held_header(b.packet[0]); },
                                50e6, "the flush under way");
            }

            // The ready drawn at the last core edge would let one more word in
            bench.core_ready_rate = 0.0;
            bench.dut->req_ready = 0;
            bench.run_for(bench.pick(0, 5) * bench.core_period);
            bench.core_reset_pulse(bench.pick(3, 100));
            bench.core_ready_rate = 0.9;
            bench.drain(2e9);

            if (held_status != IN_RESET)
                bench.fail("round %d: opcode %02x cut in its flush answered with status %d", round, op.code,
                           held_status);
        }
    }
    if (bench.link_drops) bench.fail("a core reset dropped the link");
    std::printf("%s: %llu answers, %llu in reset\n", bench.name.c_str(), (unsigned long long)bench.answers,
                (unsigned long long)bench.in_reset_answers);
    return bench.errors;
}

// ---------------------------------------------------------------------------
// Host lock loss in a write burst
// ---------------------------------------------------------------------------
// Long TRACE_READ answers keep the bridge writing. The lock falls early in
// a burst, with the chip still taking words, so that WR_N would stay low
// past the bar if nothing stopped it.
int test_host_lock_loss_write_burst(Bench &bench) {
    bench.txe_block = 0.01;
    return lock_strobes(
        bench,
        [](Bench &b) {
            while (b.chip_in.size() < 20) b.send_good(TRACE_READ_INDEX);
        },
        [](Bench &b) { return !b.dut->pin_wr_n && !b.txe_n && b.chip_out.size() < CHIP_WORDS / 2; },
        "a write burst");
}
