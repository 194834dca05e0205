// ----------------------------------------------------------------------------
// secded.cpp: SECDED encode and decode for bricks and nodes
// ----------------------------------------------------------------------------
#include "secded_tables.h"
#include "vcc_model.h"

namespace vcc {

namespace {

int parity(uint64_t value) { return __builtin_parityll(value); }

// Syndrome to data bit, -1 for none
template <int N, int DATA>
std::array<int, (1 << N)> syndrome_table(const uint8_t (&columns)[DATA]) {
  std::array<int, (1 << N)> table;
  table.fill(-1);
  for (int bit = 0; bit < DATA; ++bit) table[columns[bit]] = bit;
  return table;
}

const auto syndrome72 = syndrome_table<8, 64>(SECDED72_COL);
const auto syndrome36 = syndrome_table<7, 29>(SECDED36_COL);

Decoded correct(uint64_t data, unsigned syndrome, int data_bit) {
  Decoded out;
  out.data = data;
  if (syndrome == 0) return out;

  if (data_bit >= 0) {
    out.data ^= uint64_t(1) << data_bit;
    out.status = Ecc::corrected;
  } else if (__builtin_popcount(syndrome) == 1) {
    out.status = Ecc::corrected;
  } else {
    out.status = Ecc::uncorrectable;
  }
  return out;
}

}  // namespace

uint8_t secded72_check(uint64_t data) {
  uint8_t check = 0;
  for (int row = 0; row < SECDED72_CHECK; ++row)
    check |= parity(data & SECDED72_ROW[row]) << row;
  return check;
}

uint8_t secded36_check(uint32_t payload) {
  uint8_t check = 0;
  for (int row = 0; row < SECDED36_CHECK; ++row)
    check |= parity(payload & SECDED36_ROW[row]) << row;
  return check;
}

Decoded secded72_decode(uint64_t data, uint8_t check) {
  unsigned syndrome = check ^ secded72_check(data);
  return correct(data, syndrome, syndrome72[syndrome]);
}

uint64_t node_encode(uint32_t payload) {
  payload &= 0x1FFFFFFFu;
  return uint64_t(payload) | (uint64_t(secded36_check(payload)) << 29);
}

Decoded node_decode(uint64_t stored) {
  uint32_t payload = stored & 0x1FFFFFFFu;
  unsigned syndrome = ((stored >> 29) & 0x7F) ^ secded36_check(payload);
  return correct(payload, syndrome, syndrome36[syndrome]);
}

}  // namespace vcc
