// ----------------------------------------------------------------------------
// tb_main.cpp: top-level testbench command line
// ----------------------------------------------------------------------------
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <set>
#include <string>

#include "case_options.h"
#include "scenario.h"
#include "sim_server.h"
#include "verilated.h"

namespace {

int usage() {
  std::fprintf(stderr,
               "usage: Vtb_top --list SUITE | --case NAME | --serve SOCKET [--latency-us N] [--receive-words N]\n"
               "               [--bridge-fault F] [--sdram-fault F] [--sdram-corner early|late]\n"
               "               [--sdram-part assumed|slower] [--sdram-mode normal|sweep] [--seed N] [--wave FILE]\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  case_runner::CaseOptions options;
  const std::set<std::string> extra = {"--serve",        "--wave",         "--latency-us",  "--receive-words",
                                       "--bridge-fault", "--sdram-fault",  "--sdram-corner", "--sdram-part",
                                       "--sdram-mode"};
  if (!case_runner::parse_case_options(argc, argv, extra, options, "+verilator")) return usage();
  const std::string& list = options.list;
  const std::string& name = options.name;
  const uint64_t     seed = options.seed;
  std::string        wave = options.values["--wave"];
  std::string        socket_path = options.values["--serve"];

  ServeOptions serving;
  serving.bridge_fault = options.values["--bridge-fault"];
  serving.sdram_fault  = options.values["--sdram-fault"];
  for (const auto& [option, value] : {std::pair<const char*, std::string*>{"--sdram-corner", &serving.sdram_corner},
                                      {"--sdram-part", &serving.sdram_part},
                                      {"--sdram-mode", &serving.sdram_mode}})
    if (options.values.count(option)) *value = options.values[option];
  if (options.values.count("--latency-us")) {
    const std::string& text = options.values["--latency-us"];
    char*              end  = nullptr;
    serving.latency_us      = std::strtod(text.c_str(), &end);
    if (text.empty() || *end) return usage();
  }
  if (options.values.count("--receive-words")) {
    const std::string& text = options.values["--receive-words"];
    char*              end  = nullptr;
    serving.receive_words   = std::strtoul(text.c_str(), &end, 0);
    if (text.empty() || *end) return usage();
  }
  Verilated::commandArgs(argc, argv);

  if (!list.empty()) {
    for (const CaseInfo& info : all_cases())
      if (list == "all" || list == info.suite) std::printf("%s %s %d\n", info.name, info.suite, info.seeds);
    return 0;
  }

  if (!socket_path.empty()) {
    try {
      return serve(socket_path, seed, wave, serving);
    } catch (const std::exception& error) {
      std::printf("sim server: %s\n", error.what());
      return 1;
    }
  }

  const CaseInfo* found = nullptr;
  for (const CaseInfo& info : all_cases())
    if (name == info.name) found = &info;
  if (!found) return usage();

  if (!found->run) {
    std::printf("NOT BUILT %s (%s): %s\n", found->name, found->covers, found->unbuilt_reason);
    return 3;
  }

  // One coverage file a case, so that cases can run side by side
  if (const char* folder = std::getenv("TB_COVERAGE_DIR"))
    Verilated::defaultContextp()->coverageFilename(std::string(folder) + "/" + found->name + ".dat");

  Context ctx(found->name, seed);
  ctx.config.wave_file = wave;
  auto start = std::chrono::steady_clock::now();
  try {
    found->run(ctx);
    ctx.finish();
  } catch (const std::exception& error) {
    ctx.fail(std::string("exception: ") + error.what());
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

  for (const std::string& text : ctx.notes) std::printf("  %s\n", text.c_str());
  double simulated_us = ctx.started() ? ctx.harness().now_ns() / 1000 : 0;
  if (ctx.failures().any()) {
    std::printf("FAIL %s (%s) seed %llu, %d checks failed, first: %s\n", found->name, found->covers,
                static_cast<unsigned long long>(seed), ctx.failures().count(),
                ctx.failures().first().c_str());
    return 1;
  }
  std::printf("PASS %s (%s) seed %llu, %.0f us simulated in %.1f s, %llu responses checked\n",
              found->name, found->covers, static_cast<unsigned long long>(seed), simulated_us, seconds,
              static_cast<unsigned long long>(ctx.started() ? ctx.host().responses_checked : 0));
  return 0;
}
