// ----------------------------------------------------------------------------
// trace_steps.h: trace register, readback and capture steps
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <vector>

#include "scenario.h"

namespace trace_steps {

struct Status {
  int  state   = 0;
  bool wrapped = false;
  bool reading = false;
  int  source  = 0;
};

// Poses over a solid block of allocated bricks
struct Workload {
  vcc::Frame            frame = default_frame();
  uint32_t              sequence = 0;
  std::vector<uint32_t> sent;
};

// The capture as offered: start marker first, end marker last
struct Capture {
  bool   complete = false;
  size_t trigger  = 0;      // offer of the trigger record
  bool   triggered = false;
  uint64_t records = 0;
  uint64_t after_trigger = 0;
};

// Registers outside the model
uint32_t read_register(Context& ctx, uint32_t address);
void     send_write_register(Context& ctx, uint32_t address, uint32_t value);
void     write_register(Context& ctx, uint32_t address, uint32_t value);
Status   read_status(Context& ctx);
bool     wait_state(Context& ctx, int state, double timeout_us);

// TRACE_READ answers
vcc::Response filled(uint8_t status, uint32_t count);
vcc::Response from_buffer(uint32_t first, uint32_t count, int* unknown = nullptr);
void          send_trace_read(Context& ctx, uint32_t first, uint32_t count, Expectation expectation);
void          read_back(Context& ctx, uint32_t first, uint32_t count);

// Capture
bool     wait_trace_up(Context& ctx, double timeout_us);
void     start_with_trace(Context& ctx, Workload& work);
void     send_poses(Context& ctx, Workload& work, int count);
void     arm(Context& ctx, uint32_t control, uint32_t post_count);
Capture  view_capture(Context& ctx);
Capture  check_stopped(Context& ctx, int source, bool post_check, uint32_t post_count);
uint32_t random_between(Context& ctx, uint32_t lo, uint32_t hi);

}  // namespace trace_steps
