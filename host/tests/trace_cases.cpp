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
void decode_records(Case& test, const std::string& records, size_t count, bool marks_expected, const std::string& stem) {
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
  test.check(marks > 0 || !marks_expected, "listing shows no pose mark");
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
  decode_records(test, file, records.size(), true, "capture");
}

// ----------------------------------------------------------------------------
// Command-line program on the RTL transport
// ----------------------------------------------------------------------------

std::string hex_digits(uint32_t word) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", word);
  return text;
}

std::vector<std::string> data_lines(const std::string& path) {
  std::vector<std::string> lines;
  std::istringstream text(read_text(path));
  for (std::string line; std::getline(text, line);) {
    size_t comment = line.find('#');
    if (comment != std::string::npos) line.resize(comment);
    if (line.find_first_not_of(" \t\r") != std::string::npos) lines.push_back(line);
  }
  return lines;
}

std::vector<uint32_t> hex_words(const std::string& line) {
  std::istringstream    fields(line);
  std::vector<uint32_t> words;
  for (std::string field; fields >> field;) words.push_back(uint32_t(std::stoul(field, nullptr, 16)));
  return words;
}

std::vector<PoseRecords> read_pose_file(const std::string& path) {
  std::vector<PoseRecords> poses;
  for (const std::string& line : data_lines(path)) {
    std::vector<uint32_t> words = hex_words(line);
    if (words.size() != 80) throw std::runtime_error(path + ": a pose line of " + std::to_string(words.size()) + " words");
    PoseRecords pose;
    std::copy(words.begin(), words.end(), pose.begin());
    poses.push_back(pose);
  }
  return poses;
}

std::vector<PoseResult> read_result_file(const std::string& path) {
  std::vector<PoseResult> results;
  for (const std::string& line : data_lines(path)) {
    std::vector<uint32_t> words = hex_words(line);
    if (words.size() != 2) throw std::runtime_error(path + ": result line '" + line + "'");
    results.push_back({words[0], words[1]});
  }
  return results;
}

struct RecordFile {
  uint32_t              first   = 0;
  uint32_t              trigger = 0;
  std::vector<uint32_t> records;
};

RecordFile read_record_file(const std::string& path) {
  RecordFile file;
  std::istringstream text(read_text(path));
  for (std::string line; std::getline(text, line);) {
    std::istringstream fields(line);
    std::string        key, value;
    if (line.rfind("#", 0) == 0) {
      fields.ignore(1);
      if (fields >> key >> value && key == "first") file.first = uint32_t(std::stoul(value, nullptr, 16));
      if (key == "trigger") file.trigger = uint32_t(std::stoul(value, nullptr, 16));
    } else if (fields >> value) {
      file.records.push_back(uint32_t(std::stoul(value, nullptr, 16)));
    }
  }
  return file;
}

constexpr uint32_t PROGRAM_POST  = 100;
constexpr uint32_t PROGRAM_COUNT = 256;
constexpr size_t   PROGRAM_POSES = 32;
constexpr size_t   PROGRAM_EXTRA = 8;

// No pipe latency, as in two_transports, for the rate map's load
void case_program(Case& test) {
  test.server_options = {"--latency-us", "0"};
  std::string model    = test.tool("HOST_TEST_MODEL");
  std::string map_file = test.scratch("rate.map"), pose_file = test.scratch("rate.poses");
  std::string results_file = test.scratch("results.txt"), records_file = test.scratch("capture.records");
  std::string log = test.scratch("program.log");
  test.check(run_command(model + " map-file 2024 " + map_file, log) == 0, "vcc_model map-file failed: " + read_text(log));
  test.check(run_command(model + " pose-file 2024 " + std::to_string(PROGRAM_POSES) + " " + pose_file, log) == 0,
             "vcc_model pose-file failed: " + read_text(log));
  if (test.failures()) return;

  // Poses of the test's own with oversize and outside boxes follow the
  // workload's, so that the results file carries error bits
  std::ofstream poses_out(pose_file, std::ios::app);
  for (const PoseRecords& pose : random_poses(test, read_map_file(map_file), PROGRAM_EXTRA)) {
    for (uint32_t word : pose) poses_out << hex_digits(word) << ' ';
    poses_out << '\n';
  }
  poses_out.close();

  // Map, margins, poses, then a register-triggered capture with the
  // trigger inside the last records read
  std::array<uint16_t, 8> margins;
  margins.fill(uint16_t(vcc::MARGIN_RESET));
  margins[1] = 0x200;
  margins[4] = 0x080;
  margins[6] = 0x800;
  std::string command = test.tool("HOST_TEST_HOST") + " --connect " + test.server().socket_path() +
                        " --margin 1=0x200 --margin 4=0x080 margin 6 0x800 margins" + " map " + map_file +
                        " poses " + pose_file + " " + results_file + " trace arm control=0x180 post=" +
                        std::to_string(PROGRAM_POST) + " wait 20 trace fire trace read " + records_file +
                        " count=" + std::to_string(PROGRAM_COUNT) + " stats";
  int code = run_command(command, log);
  test.check(code == 0, "dunbar-host exited with " + std::to_string(code) + ": " + read_text(log).substr(0, 400));
  if (code != 0) return;

  // The program's map is still current when the library connects, so
  // STATUS gives its number
  SessionOptions options;
  for (int link = 0; link < 8; ++link) options.margins[link] = margins[link];
  Session session(test.sim(), options);
  uint8_t number = session_map_number(session);

  // Results against the model
  std::vector<PoseRecords> poses   = read_pose_file(pose_file);
  std::vector<PoseResult>  results = read_result_file(results_file);
  test.check(poses.size() == PROGRAM_POSES + PROGRAM_EXTRA, "pose file holds " + std::to_string(poses.size()) + " poses");
  MapImage  image = read_map_file(map_file);
  Reference reference;
  for (int link = 0; link < 8; ++link) reference.set_margin(link, margins[link]);
  reference.load_map(image, number);
  std::vector<uint32_t> dontcare = check_results(test, reference, number, poses, results, "program");

  // Records against the trace probe, and decoded
  RecordFile records = read_record_file(records_file);
  test.check(records.records.size() == PROGRAM_COUNT, "record file holds " + std::to_string(records.records.size()) +
                                                          " records");
  test.check(records.trigger >> 31, "record file gives no valid trigger address");
  compare_records(test, records.records, test.sim().expected_trace_records(records.first, uint32_t(records.records.size())),
                  records.first);
  decode_records(test, records_file, records.records.size(), false, "program");

  // The library on the same server must give the file's results, apart
  // from the map number, which each session chooses
  session.load_map(image);
  std::vector<PoseResult> own = session.check_poses(poses);
  test.check(own.size() == results.size(), "library gave " + std::to_string(own.size()) + " results, the program " +
                                               std::to_string(results.size()));
  int differ = 0;
  for (size_t index = 0; index < std::min({own.size(), results.size(), dontcare.size()}); ++index)
    if (own[index].sequence != results[index].sequence ||
        ((own[index].word ^ results[index].word) & ~dontcare[index] & 0xFF00FFFFu))
      differ++;
  test.check(differ == 0, std::to_string(differ) + " results of the program differ from the library's");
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
          {"trace_model", "capture requests on the model transport", case_trace_model},
          {"program", "dunbar-host and dunbar-trace end to end on the RTL transport", case_program}};
}

}  // namespace dunbar::host::test
