// ----------------------------------------------------------------------------
// host_tests.cpp: host library test command line
// ----------------------------------------------------------------------------
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <string>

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
  std::string list, name;
  uint64_t    seed = 1;
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    if (option == "--list" && index + 1 < argc)
      list = argv[++index];
    else if (option == "--case" && index + 1 < argc)
      name = argv[++index];
    else if (option == "--seed" && index + 1 < argc)
      seed = std::strtoull(argv[++index], nullptr, 0);
    else
      return usage();
  }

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
