// Hash vectors for the RTL package check
#include <cstdio>
#include <cstdlib>

#include "shun_model.h"

using namespace shun;

namespace {

uint64_t g_state = 0x5EED0001ULL;

uint64_t next() {
  g_state += 0x9E3779B97F4A7C15ULL;
  uint64_t z = g_state;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
  return z ^ (z >> 31);
}

void print(const Key& key) {
  std::printf("%01llx%016llx %06x %06x %06x %06x %05x %05x\n", static_cast<unsigned long long>(key.high & 1),
              static_cast<unsigned long long>(key.low), filter_hash(0, key), filter_hash(1, key), filter_hash(2, key),
              filter_hash(3, key), bucket_index(0, key), bucket_index(1, key));
}

}  // namespace

int main(int argc, char** argv) {
  int count = argc > 1 ? std::atoi(argv[1]) : 2000;

  // Zero, single bits and all ones
  print(Key{0, 0});
  print(Key{1, ~0ULL});
  print(Key{1, 0});
  for (int bit = 0; bit < 64; ++bit) print(Key{0, 1ULL << bit});

  // IPv4, IPv6 and random keys
  for (int i = 0; i < count; ++i) {
    switch (i % 3) {
      case 0: print(ipv4_key(static_cast<uint32_t>(next()))); break;
      case 1: print(ipv6_key(next())); break;
      default: print(Key{next() & 1, next()}); break;
    }
  }
  return 0;
}
