// Frame parser
#include "shun_model.h"

namespace shun {
namespace {

constexpr uint16_t kEthertypeIpv4 = 0x0800;
constexpr uint16_t kEthertypeIpv6 = 0x86DD;
constexpr int kMaxTags = 2;

bool vlan_tpid(uint16_t ethertype) { return ethertype == 0x8100 || ethertype == 0x88A8 || ethertype == 0x9100; }

uint64_t big_endian(const uint8_t* bytes, int count) {
  uint64_t value = 0;
  for (int i = 0; i < count; ++i) value = (value << 8) | bytes[i];
  return value;
}

}  // namespace

bool parse_frame(const uint8_t* bytes, size_t length, Key* key) {
  // Walk the tags
  size_t position = 12;
  int tags = 0;
  uint16_t ethertype = 0;
  for (;;) {
    if (length < position + 2) return false;
    ethertype = static_cast<uint16_t>(big_endian(bytes + position, 2));
    if (!vlan_tpid(ethertype)) break;
    if (tags == kMaxTags) return false;
    ++tags;
    position += 4;
  }
  size_t network = position + 2;

  // Take the source address
  if (ethertype == kEthertypeIpv4) {
    if (length < network + 16) return false;
    *key = ipv4_key(static_cast<uint32_t>(big_endian(bytes + network + 12, 4)));
    return true;
  }
  if (ethertype == kEthertypeIpv6) {
    if (length < network + 16) return false;
    *key = ipv6_key(big_endian(bytes + network + 8, 8));
    return true;
  }
  return false;
}

}  // namespace shun
