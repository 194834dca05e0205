// ----------------------------------------------------------------------------
// trace_cases.cpp: capture, readback, decoding and the program
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "support.h"

namespace dunbar::host::test {

namespace {

constexpr uint32_t MARK_TYPE      = 7;
constexpr uint32_t POST_COUNT     = 400;
constexpr uint32_t RECORDS_BEFORE = 100;
constexpr uint32_t READ_COUNT     = 256;

// Header comments give the first record number and TRACE_TRIGGER_ADDR as read
void write_record_file(const std::string& path, uint32_t first, uint32_t trigger, const std::vector<uint32_t>& records) {
  std::ofstream file(path);
  char line[64];
  std::snprintf(line, sizeof line, "# first %06x\n# trigger %08x\n", first, trigger);
  file << line;
  for (uint32_t record : records) {
    std::snprintf(line, sizeof line, "%08x\n", record);
    file << line;
  }
}

// Listing and VCD must both be written, and nothing in the output may
// report an error
void decode_records(Case& test, const std::string& records, size_t count, const std::string& stem) {
  std::string listing = test.scratch(stem + ".txt"), vcd = test.scratch(stem + ".vcd"), log = test.scratch(stem + ".log");
  std::remove(listing.c_str());
  std::remove(vcd.c_str());
  std::string command = test.tool("HOST_TEST_TRACE") + " " + records + " --listing " + listing + " --vcd " + vcd;
  int code = run_command(command, log);
  std::string output = read_text(log);
  test.check(code == 0, "dunbar-trace exited with " + std::to_string(code) + ": " + output.substr(0, 300));

  std::string text = read_text(listing), waves = read_text(vcd);
  test.check(!text.empty(), "dunbar-trace wrote no listing");
  test.check(waves.find("$enddefinitions") != std::string::npos, "dunbar-trace wrote no VCD header");
  std::istringstream lines(output + text);
  for (std::string line; std::getline(lines, line);) {
    std::string lower = line;
    for (char& c : lower) c = char(std::tolower(static_cast<unsigned char>(c)));
    test.check(lower.find("error") == std::string::npos, "decoder line: " + line);
  }

  // One listing line a record, a pose mark among them and the trigger marked
  std::istringstream listed(text);
  size_t rows = 0, marks = 0, triggers = 0;
  for (std::string line; std::getline(listed, line);) {
    if (line.empty() || line[0] == '#') continue;
    rows++;
    marks += line.find("mark") != std::string::npos;
    triggers += line.find("trigger") != std::string::npos;
  }
  test.check(rows == count, "listing has " + std::to_string(rows) + " record lines for " + std::to_string(count) + " records");
  test.check(marks > 0, "listing shows no pose mark");
  test.check(triggers == 1, "listing marks " + std::to_string(triggers) + " trigger records");
  test.note("decoded " + records + ": " + std::to_string(rows) + " listing lines, VCD of " + std::to_string(waves.size()) + " bytes");
}

void case_trace_capture(Case& test) {
  SimTransport& sim = test.sim();
  Session       session(sim);
  GrazeScene    scene = graze_scene(48);
  Reference     reference;
  session.load_map(scene.image);
  uint8_t number = session_map_number(session);
  reference.load_map(scene.image, number);

  // Pattern source on mark records alone, so the first pose dispatched fires it
  TraceSetup  setup{(1u << 4) | (1u << 8), MARK_TYPE, 0x7, 0, POST_COUNT};
  TraceStatus armed = arm_capture(test, session, sim, setup);
  test.check(armed.state == 1, "capture not armed, TRACE_STATUS " + hex(armed.raw));

  std::array<uint16_t, 8> margins;
  margins.fill(uint16_t(vcc::MARGIN_RESET));
  auto poses = graze_poses(test, scene.image, scene.voxels, margins, 16);
  check_results(test, reference, number, poses, session.check_poses(poses), "RTL with capture");

  TraceStatus stopped = wait_for_stop(test, session, sim);
  test.check(stopped.state == 3 && stopped.trigger_valid,
             "capture did not stop with a trigger, TRACE_STATUS " + hex(stopped.raw));
  test.check((stopped.raw >> 4 & 0xF) == 1, "TRACE_STATUS sources " + hex(stopped.raw >> 4 & 0xF) + ", expected pattern");
  if (stopped.state != 3 || !stopped.trigger_valid) return;

  uint32_t trigger = stopped.trigger_address;
  uint32_t first   = trigger >= RECORDS_BEFORE ? trigger - RECORDS_BEFORE : 0;
  uint32_t count   = std::min(READ_COUNT, stopped.write_address - first);
  auto     records = session.trace_read(first, count);
  compare_records(test, records, sim.expected_trace_records(first, count), first);
  if (trigger - first < records.size())
    test.check((records[trigger - first] & 7) == MARK_TYPE,
               "trigger record " + hex(records[trigger - first]) + " is not a mark record");

  std::string file = test.scratch("capture.records");
  write_record_file(file, first, (1u << 31) | trigger, records);
  decode_records(test, file, records.size(), "capture");
}

// The model transport gives no trace contents and never moves TRACE_STATUS,
// so a readback must be refused rather than waited for
void case_trace_model(Case& test) {
  ModelTransport model;
  Session        session(model);
  test.check(!model.trace_contents(), "model transport claims trace contents");
  session.trace_arm({(1u << 7), 0, 0, 0, 16});
  session.trace_fire();
  TraceStatus status = session.trace_status();
  test.check(status.state == 0 && !status.trigger_valid, "model TRACE_STATUS " + hex(status.raw) + ", expected idle");
  test.check(trace_read_refused(session, 0, 16), "trace_read accepted on the model transport");
}

}  // namespace

std::vector<CaseInfo> trace_cases() {
  return {{"trace_capture", "pattern trigger, readback, decoding and the trace probe", case_trace_capture},
          {"trace_model", "capture requests on the model transport", case_trace_model}};
}

}  // namespace dunbar::host::test
