// ----------------------------------------------------------------------------
// host_tests.cpp: host library test command line
// ----------------------------------------------------------------------------
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <string>

#include "case_options.h"
#include "support.h"

using namespace dunbar::host::test;

namespace {

std::vector<CaseInfo> all_cases() {
  std::vector<CaseInfo> cases;
  for (auto group : {session_cases, recovery_cases, trace_cases, stream_cases, rate_cases})
    for (CaseInfo& info : group()) cases.push_back(info);
  return cases;
}

int usage() {
  std::fprintf(stderr, "usage: host_tests --list SUITE | --case NAME [--seed N]\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  case_runner::CaseOptions options;
  if (!case_runner::parse_case_options(argc, argv, {}, options)) return usage();
  const std::string& list = options.list;
  const std::string& name = options.name;
  const uint64_t     seed = options.seed;

  if (!list.empty()) {
    for (const CaseInfo& info : all_cases()) std::printf("%s %s %d\n", info.name, info.suite, info.seeds);
    return 0;
  }

  const CaseInfo* found = nullptr;
  std::vector<CaseInfo> cases = all_cases();
  for (const CaseInfo& info : cases)
    if (name == info.name) found = &info;
  if (!found) return usage();

  auto start = std::chrono::steady_clock::now();
  Case test(found->name, seed);
  try {
    found->run(test);
  } catch (const std::exception& error) {
    test.check(false, std::string("exception: ") + error.what());
  }
  test.finish();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

  for (const std::string& text : test.notes) std::printf("  %s\n", text.c_str());
  if (test.failures()) {
    std::printf("FAIL %s (%s) seed %llu, %d checks failed, first: %s\n", found->name, found->covers,
                static_cast<unsigned long long>(seed), test.failures(), test.first_failure().c_str());
    return 1;
  }
  std::printf("PASS %s (%s) seed %llu in %.1f s\n", found->name, found->covers,
              static_cast<unsigned long long>(seed), seconds);
  return 0;
}
