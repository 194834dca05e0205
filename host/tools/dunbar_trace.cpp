// ----------------------------------------------------------------------------
// dunbar_trace.cpp: trace record decoder, listing and VCD
// ----------------------------------------------------------------------------
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <optional>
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
    const TraceHeader header = read_trace_header(input);
    if (header.lines == 0) {
      std::fprintf(stderr, "dunbar-trace: %s holds no record\n", input.c_str());
      return 1;
    }

    std::ofstream listing_file, vcd_file;
    if (!listing.empty()) listing_file.open(listing);
    if (!vcd.empty()) vcd_file.open(vcd);
    std::ostream& listing_out = listing.empty() ? std::cout : listing_file;

    // One pass, one line at a time
    TraceDecoder             decoder(header);
    TraceLines               lines(input);
    ListingWriter            listing_writer(listing_out, header, decoder.notes());
    std::optional<VcdWriter> vcd_writer;
    if (!vcd.empty()) vcd_writer.emplace(vcd_file, header, uint32_t(period));
    TraceLine line;
    while (lines.next(line)) {
      const TraceStep step = decoder.decode(line);
      listing_writer.write(step);
      if (vcd_writer) vcd_writer->write(step);
    }
    if (vcd_writer) vcd_writer->finish();

    if (!listing_out.flush()) throw std::runtime_error("cannot write " + (listing.empty() ? "the listing" : listing));
    if (!vcd.empty() && !vcd_file.flush()) throw std::runtime_error("cannot write " + vcd);
    if (decoder.errors()) {
      std::fprintf(stderr, "dunbar-trace: %d of %llu lines are not valid records\n", decoder.errors(),
                   static_cast<unsigned long long>(header.lines));
      return 1;
    }
  } catch (const std::exception& error) {
    std::fprintf(stderr, "dunbar-trace: %s\n", error.what());
    return 1;
  }
  return 0;
}
