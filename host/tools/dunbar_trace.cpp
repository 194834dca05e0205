// ----------------------------------------------------------------------------
// dunbar_trace.cpp: trace record decoder, listing and VCD
// ----------------------------------------------------------------------------
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>

#include "trace_records.h"

using namespace dunbar::tools;

namespace {

const char USAGE[] =
    "usage: dunbar-trace [--vcd FILE] [--listing FILE] [--period NS] RECORD_FILE\n"
    "\n"
    "Decodes a trace record file into a listing, one line a record (standard\n"
    "output unless --listing is given), and optionally a VCD of the grants per\n"
    "bank, lane states, bank conflicts and pose marks. Every line of the file is\n"
    "one step of --period nanoseconds (20, one core cycle at 50 MHz).\n"
    "Exit status 1 when a line is not a valid record, 2 on a usage error.\n";

int usage_error(const std::string& text) {
  std::fprintf(stderr, "dunbar-trace: %s\n%s", text.c_str(), USAGE);
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  std::string input, vcd, listing;
  long        period = 20;

  for (int i = 1; i < argc; ++i) {
    const std::string argument = argv[i];
    const bool        has_value = i + 1 < argc;
    if (argument == "--help" || argument == "-h") {
      std::fputs(USAGE, stdout);
      return 0;
    } else if (argument == "--vcd" && has_value) {
      vcd = argv[++i];
    } else if (argument == "--listing" && has_value) {
      listing = argv[++i];
    } else if (argument == "--period" && has_value) {
      char* end = nullptr;
      period    = std::strtol(argv[++i], &end, 10);
      if (*end || period <= 0) return usage_error("bad period " + std::string(argv[i]));
    } else if (argument.size() > 1 && argument[0] == '-') {
      return usage_error("unknown option " + argument);
    } else if (input.empty()) {
      input = argument;
    } else {
      return usage_error("more than one record file");
    }
  }
  if (input.empty()) return usage_error("no record file");

  try {
    const TraceFile   file  = read_trace_file(input);
    const TraceDecode trace = decode_trace(file);
    if (trace.steps.empty()) {
      std::fprintf(stderr, "dunbar-trace: %s holds no record\n", input.c_str());
      return 1;
    }

    if (listing.empty()) {
      write_listing(std::cout, trace);
    } else {
      std::ofstream out(listing);
      write_listing(out, trace);
      if (!out.flush()) throw std::runtime_error("cannot write " + listing);
    }

    if (!vcd.empty()) {
      std::ofstream out(vcd);
      write_vcd(out, trace, uint32_t(period));
      if (!out.flush()) throw std::runtime_error("cannot write " + vcd);
    }

    if (trace.errors) {
      std::fprintf(stderr, "dunbar-trace: %d of %zu lines are not valid records\n", trace.errors,
                   trace.steps.size());
      return 1;
    }
  } catch (const std::exception& error) {
    std::fprintf(stderr, "dunbar-trace: %s\n", error.what());
    return 1;
  }
  return 0;
}
