// ----------------------------------------------------------------------------
// trace_registers.h: trace register addresses and fields
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>

namespace trace_registers {

// Addresses
constexpr uint32_t kTraceControl     = 0x020;
constexpr uint32_t kTraceStatus      = 0x021;
constexpr uint32_t kTracePattern     = 0x022;
constexpr uint32_t kTraceMask        = 0x023;
constexpr uint32_t kTraceSequence    = 0x024;
constexpr uint32_t kTracePostCount   = 0x025;
constexpr uint32_t kTraceTriggerAddr = 0x026;
constexpr uint32_t kTraceWriteAddr   = 0x027;
constexpr uint32_t kTraceDropped     = 0x028;

// TRACE_CONTROL
constexpr uint32_t kArm             = 1u << 0;
constexpr uint32_t kStop            = 1u << 1;
constexpr uint32_t kFire            = 1u << 2;
constexpr uint32_t kEnablePattern   = 1u << 4;
constexpr uint32_t kEnableSequence  = 1u << 5;
constexpr uint32_t kEnablePin       = 1u << 6;
constexpr uint32_t kEnableRegister  = 1u << 7;
constexpr uint32_t kPoseMarks       = 1u << 8;

// TRACE_STATUS states and trigger sources
constexpr int kIdle    = 0;
constexpr int kArmed   = 1;
constexpr int kStopped = 3;

constexpr int kSourcePattern  = 1;
constexpr int kSourceSequence = 2;
constexpr int kSourcePin      = 4;
constexpr int kSourceRegister = 8;

// TRACE_TRIGGER_ADDR
constexpr uint32_t kAddressMask    = (1u << 24) - 1;
constexpr uint32_t kValid          = 1u << 31;
constexpr uint32_t kTriggerDropped = 1u << 30;

}  // namespace trace_registers
