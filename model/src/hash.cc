// H3 hashes
#include <array>

#include "hash_matrices.h"
#include "shun_model.h"

namespace shun {
namespace {

// The hashes are linear over GF(2), so each is the XOR of one table entry per key byte
struct HashTables {
  // Byte 8 holds key bit 64 only
  uint32_t filter[9][256][kFilterCount];
  uint32_t bucket[6][256][kBankCount];

  HashTables() {
    for (int position = 0; position < 9; ++position) {
      for (int value = 0; value < 256; ++value) {
        uint64_t low = position < 8 ? static_cast<uint64_t>(value) << (8 * position) : 0;
        uint64_t high = position == 8 ? static_cast<uint64_t>(value & 1) : 0;
        for (int index = 0; index < kFilterCount; ++index) {
          uint32_t result = 0;
          for (int bit = 0; bit < kFilterHashBits; ++bit) {
            bool one = parity64(low & kFilterMaskLow[index][bit]) ^ parity64(high & kFilterMaskHigh[index][bit]);
            result |= static_cast<uint32_t>(one) << bit;
          }
          filter[position][value][index] = result;
        }
      }
    }
    for (int position = 0; position < 6; ++position) {
      for (int value = 0; value < 256; ++value) {
        uint64_t tag = static_cast<uint64_t>(value) << (8 * position);
        for (int bank = 0; bank < kBankCount; ++bank) {
          uint32_t result = 0;
          for (int bit = 0; bit < kLowBits; ++bit)
            result |= static_cast<uint32_t>(parity64(tag & kBucketMask[bank][bit])) << bit;
          bucket[position][value][bank] = result;
        }
      }
    }
  }
};

const HashTables& tables() {
  static const HashTables instance;
  return instance;
}

}  // namespace

uint32_t filter_hash(int index, const Key& key) {
  const HashTables& t = tables();
  uint32_t result = t.filter[8][key.high & 1][index];
  for (int position = 0; position < 8; ++position)
    result ^= t.filter[position][(key.low >> (8 * position)) & 0xFF][index];
  return result;
}

uint32_t bucket_hash(int bank, uint64_t tag) {
  const HashTables& t = tables();
  uint32_t result = 0;
  for (int position = 0; position < 6; ++position)
    result ^= t.bucket[position][(tag >> (8 * position)) & 0xFF][bank];
  return result;
}

uint32_t bucket_index(int bank, const Key& key) {
  return key_low(key) ^ bucket_hash(bank, key_tag(key));
}

}  // namespace shun
