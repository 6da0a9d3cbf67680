// Model unit tests
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "hash_matrices.h"
#include "shun_model.h"
#include "shun_model_dpi.h"

using namespace shun;

namespace {

int g_check_failures = 0;

void report_failure(const char* file, int line, const std::string& text) {
  ++g_check_failures;
  if (g_check_failures <= 20) std::printf("    %s:%d: %s\n", file, line, text.c_str());
}

#define CHECK(condition)                                                           \
  do {                                                                             \
    if (!(condition)) report_failure(__FILE__, __LINE__, "CHECK(" #condition ")"); \
  } while (0)

std::string describe(const std::string& value) { return "\"" + value + "\""; }
std::string describe(bool value) { return value ? "true" : "false"; }
template <typename T>
std::string describe(T value) {
  return std::to_string(value);
}

#define CHECK_EQ(actual, expected)                                                                     \
  do {                                                                                                 \
    auto actual_value = (actual);                                                                      \
    auto expected_value = (expected);                                                                  \
    if (!(actual_value == expected_value))                                                             \
      report_failure(__FILE__, __LINE__,                                                               \
                     std::string(#actual " == " #expected ": got ") + describe(actual_value) +     \
                         ", expected " + describe(expected_value));                                    \
  } while (0)

// Fixed pseudo-random stream
struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ULL;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
  }
  Key key() { return Key{next() & 1, next()}; }
};

Model& shared_model() {
  static Model model;
  return model;
}

// Return the shared model in its power-up state
Model& fresh_model() {
  Model& model = shared_model();
  model.reset();
  model.set_trace(true);
  model.set_write_journal(false);
  model.set_move_limit(kDefaultMoveLimit);
  return model;
}

Completion run(Model& model, int opcode, const Key& key, uint32_t ttl, uint32_t now) {
  Operation operation;
  operation.opcode = opcode;
  operation.key = key;
  operation.ttl = ttl;
  operation.now = now;
  return model.apply(operation);
}

Completion age_delete(Model& model, const Key& key, uint32_t now) {
  Operation operation;
  operation.opcode = kOpAgeDelete;
  operation.key = key;
  operation.now = now;
  return model.apply(operation, Source::kScanner);
}

uint64_t counter_address(const Key& key, int index, int* counter) {
  uint32_t hash = filter_hash(index, key);
  *counter = hash & 7;
  return filter_address(index, hash >> 3);
}

int counter_value(const Model& model, const Key& key, int index) {
  int counter;
  uint32_t address = static_cast<uint32_t>(counter_address(key, index, &counter));
  return counter_get(model.word(filter_bank(index), address), counter);
}

// Write an entry and count its key by backdoor
void load_entry(Model& model, int bank, uint32_t bucket, int slot, const Key& key, uint32_t expiry) {
  Entry entry = entry_make(key_tag(key), expiry);
  model.set_word(bank, entry_address(bucket, slot, 1), entry_word1(entry));
  model.set_word(bank, entry_address(bucket, slot, 0), entry_word0(entry));
  for (int index = 0; index < kFilterCount; ++index) {
    int counter;
    uint32_t address = static_cast<uint32_t>(counter_address(key, index, &counter));
    uint64_t word = model.word(filter_bank(index), address);
    int value = std::min(counter_get(word, counter) + 1, kCounterMax);
    int shift = counter_shift(counter);
    word = (word & ~(15ULL << shift)) | (static_cast<uint64_t>(value) << shift);
    model.set_word(filter_bank(index), address, filter_parity_fill(word));
  }
}

// Where the live copies of a key sit, as bank * 4 + bucket-local slot
std::vector<int> copies_of(const Model& model, const Key& key) {
  std::vector<int> result;
  for (int bank = 0; bank < kBankCount; ++bank) {
    uint32_t bucket = bucket_index(bank, key);
    for (int slot = 0; slot < 2; ++slot) {
      uint64_t word0 = model.word(bank, entry_address(bucket, slot, 0));
      uint64_t word1 = model.word(bank, entry_address(bucket, slot, 1));
      Entry entry = entry_unpack(word0, word1);
      if (entry.valid && entry_parity_ok(word0, word1) && entry.tag == key_tag(key)) result.push_back(bank * 2 + slot);
    }
  }
  return result;
}

std::string trace_text(const std::vector<Access>& trace) {
  std::string text;
  for (const Access& access : trace) {
    switch (access.kind) {
      case AccessKind::kRead: text += access.bank ? "r" : "R"; break;
      case AccessKind::kWrite: text += access.bank ? "w" : "W"; break;
      case AccessKind::kFence: text += access.bank ? "f" : "F"; break;
      case AccessKind::kWait: text += "."; break;
      case AccessKind::kDrain: text += "D"; break;
    }
  }
  return text;
}

// Find a tag whose two buckets differ by `difference`, so that a key can share a bucket pair
uint64_t tag_with_difference(Random& random, uint32_t difference) {
  for (;;) {
    uint64_t tag = random.next() & ((1ULL << kTagBits) - 1);
    if ((bucket_hash(0, tag) ^ bucket_hash(1, tag)) == difference) return tag;
  }
}

Key key_with_bank_a_bucket(uint32_t bucket, uint64_t tag) { return key_from_entry(0, bucket, tag); }

// Tests

void test_hash_golden() {
  // Values computed from the generator's matrices in Python
  struct Golden {
    uint64_t high;
    uint64_t low;
    uint32_t filter[4];
    uint32_t bucket[2];
  };
  const Golden golden[] = {
      {0x0ULL, 0x0000000000000000ULL, {0x000000, 0x000000, 0x000000, 0x000000}, {0x00000, 0x00000}},
      {0x0ULL, 0x0000000000000001ULL, {0x7e0f5b, 0x47e82f, 0x3db61c, 0x06a023}, {0x00000, 0x00000}},
      {0x1ULL, 0x0000000000000000ULL, {0x0c700c, 0x1ff971, 0x4b6c12, 0x46bf6b}, {0x65203, 0x02eb8}},
      {0x0ULL, 0x00000000c0a80001ULL, {0x5f10d5, 0x1fcca2, 0x7c5e32, 0x052982}, {0x24984, 0x72ebd}},
      {0x1ULL, 0x20010db800000001ULL, {0x23fc47, 0x05e012, 0x0d476d, 0x04e6b3}, {0x5bb82, 0x21d96}},
      {0x1ULL, 0xffffffffffffffffULL, {0x1023f5, 0x5f1c1f, 0x65f814, 0x56ef47}, {0x36efb, 0x5c10d}},
      {0x0ULL, 0x0000000a000000ffULL, {0x03855d, 0x56d2ab, 0x34bdc2, 0x14799b}, {0x5dd7c, 0x5f8c5}},
  };
  for (const Golden& entry : golden) {
    Key key{entry.high, entry.low};
    for (int index = 0; index < 4; ++index) CHECK_EQ(filter_hash(index, key), entry.filter[index]);
    for (int bank = 0; bank < 2; ++bank) CHECK_EQ(bucket_hash(bank, key_tag(key)), entry.bucket[bank]);
  }
}

void test_hash_against_matrices() {
  // Recompute column by column from the generated masks
  Random random(11);
  for (int trial = 0; trial < 20000; ++trial) {
    Key key = random.key();
    if (trial % 4 == 1) key = ipv4_key(static_cast<uint32_t>(random.next()));
    for (int index = 0; index < 4; ++index) {
      uint32_t expected = 0;
      for (int bit = 0; bit < 65; ++bit) {
        bool set = bit < 64 ? (key.low >> bit) & 1 : key.high & 1;
        if (!set) continue;
        for (int out = 0; out < 23; ++out) {
          bool column = bit < 64 ? (kFilterMaskLow[index][out] >> bit) & 1 : kFilterMaskHigh[index][out] & 1;
          if (column) expected ^= 1u << out;
        }
      }
      CHECK_EQ(filter_hash(index, key), expected);
    }
    uint64_t tag = key_tag(key);
    for (int bank = 0; bank < 2; ++bank) {
      uint32_t expected = 0;
      for (int bit = 0; bit < kTagBits; ++bit) {
        if (!((tag >> bit) & 1)) continue;
        for (int out = 0; out < 19; ++out)
          if ((kBucketMask[bank][out] >> bit) & 1) expected ^= 1u << out;
      }
      CHECK_EQ(bucket_hash(bank, tag), expected);
      CHECK_EQ(bucket_index(bank, key), key_low(key) ^ expected);
    }
  }
}

void test_key_parts() {
  Random random(12);
  for (int trial = 0; trial < 1000; ++trial) {
    Key key = random.key();
    CHECK(key_from_parts(key_tag(key), key_low(key)) == key);
    for (int bank = 0; bank < 2; ++bank) CHECK(key_from_entry(bank, bucket_index(bank, key), key_tag(key)) == key);
    CHECK_EQ(alternate_bucket(bucket_index(0, key), key_tag(key)), bucket_index(1, key));
  }
  CHECK_EQ(key_tag(Key{1, 0}), 1ULL << 45);
  CHECK_EQ(key_tag(Key{0, 1ULL << 19}), 1ULL);
}

void test_word_formats() {
  CHECK_EQ(filter_parity_fill(0), kFilterWordEmpty);
  for (int lane = 0; lane < 4; ++lane) CHECK(lane_parity_ok(kFilterWordEmpty, lane));
  CHECK_EQ(counter_shift(0), 0);
  CHECK_EQ(counter_shift(1), 4);
  CHECK_EQ(counter_shift(7), 31);
  CHECK_EQ(filter_address(0, 5), 5u);
  CHECK_EQ(filter_address(1, 5), 0x100005u);
  CHECK_EQ(filter_address(3, 0xFFFFF), 0x1FFFFFu);
  CHECK_EQ(entry_address(0, 0, 0), 0x200000u);
  CHECK_EQ(entry_address(0x7FFFF, 1, 1), 0x3FFFFFu);
  CHECK_EQ(entry_address(1, 1, 0), 0x200006u);

  Entry entry = entry_make(0x2ABCDEF01234ULL, 0x123456);
  uint64_t word0 = entry_word0(entry);
  uint64_t word1 = entry_word1(entry);
  CHECK_EQ(word0 >> 35, 1ULL);
  CHECK_EQ(word0 & ((1ULL << 35) - 1), 0x2ABCDEF01234ULL >> 11);
  CHECK_EQ(word1 >> 25, 0x2ABCDEF01234ULL & 0x7FF);
  CHECK_EQ((word1 >> 1) & 0xFFFFFF, 0x123456ULL);
  CHECK(entry_parity_ok(word0, word1));
  CHECK(!entry_parity_ok(word0, word1 ^ 2));
  Entry back = entry_unpack(word0, word1);
  CHECK(back.valid && back.tag == entry.tag && back.expiry == entry.expiry && back.parity == entry.parity);
}

std::vector<uint8_t> make_frame(const std::vector<uint16_t>& tpids, uint16_t ethertype, size_t length) {
  std::vector<uint8_t> frame(length, 0);
  for (size_t i = 0; i < length; ++i) frame[i] = static_cast<uint8_t>(0x40 + i);
  size_t position = 12;
  auto put16 = [&](uint16_t value) {
    if (position < length) frame[position] = value >> 8;
    if (position + 1 < length) frame[position + 1] = value & 0xFF;
    position += 2;
  };
  for (uint16_t tpid : tpids) {
    put16(tpid);
    put16(0x0123);
  }
  put16(ethertype);
  return frame;
}

bool parse(const std::vector<uint8_t>& frame, Key* key) { return parse_frame(frame.data(), frame.size(), key); }

void test_parser() {
  Key key;

  // Untagged IPv4: source address at bytes 26..29
  std::vector<uint8_t> frame = make_frame({}, 0x0800, 64);
  CHECK(parse(frame, &key));
  CHECK(key == ipv4_key(0x5A5B5C5D));

  // Untagged IPv6: upper half of the source address at bytes 22..29
  frame = make_frame({}, 0x86DD, 78);
  CHECK(parse(frame, &key));
  CHECK(key == ipv6_key(0x565758595A5B5C5DULL));

  // One tag of each kind
  for (uint16_t tpid : {0x8100, 0x88A8, 0x9100}) {
    frame = make_frame({tpid}, 0x0800, 64);
    CHECK(parse(frame, &key));
    CHECK(key == ipv4_key(0x5E5F6061));
    frame = make_frame({tpid}, 0x86DD, 82);
    CHECK(parse(frame, &key));
    CHECK(key == ipv6_key(0x5A5B5C5D5E5F6061ULL));
  }

  // Two tags in any order
  frame = make_frame({0x88A8, 0x8100}, 0x0800, 64);
  CHECK(parse(frame, &key));
  CHECK(key == ipv4_key(0x62636465));
  frame = make_frame({0x8100, 0x9100}, 0x86DD, 90);
  CHECK(parse(frame, &key));
  CHECK(key == ipv6_key(0x5E5F606162636465ULL));

  // Third tag
  frame = make_frame({0x88A8, 0x8100, 0x8100}, 0x0800, 80);
  CHECK(!parse(frame, &key));

  // Other ethertypes
  frame = make_frame({}, 0x0806, 64);
  CHECK(!parse(frame, &key));
  frame = make_frame({0x8100}, 0x88CC, 64);
  CHECK(!parse(frame, &key));

  // Shortest frames that hold the field, and one byte less
  const struct {
    std::vector<uint16_t> tpids;
    uint16_t ethertype;
    size_t minimum;
  } limits[] = {
      {{}, 0x0800, 30}, {{0x8100}, 0x0800, 34}, {{0x88A8, 0x8100}, 0x0800, 38},
      {{}, 0x86DD, 30}, {{0x9100}, 0x86DD, 34}, {{0x88A8, 0x9100}, 0x86DD, 38},
  };
  for (const auto& limit : limits) {
    frame = make_frame(limit.tpids, limit.ethertype, limit.minimum);
    CHECK(parse(frame, &key));
    frame = make_frame(limit.tpids, limit.ethertype, limit.minimum - 1);
    CHECK(!parse(frame, &key));
  }

  // Cut inside the ethertype or a tag
  frame = make_frame({}, 0x0800, 13);
  CHECK(!parse(frame, &key));
  frame = make_frame({0x8100}, 0x0800, 17);
  CHECK(!parse(frame, &key));
  CHECK(!parse_frame(frame.data(), 0, &key));
}

void test_insert_program() {
  Model& model = fresh_model();
  Key key = ipv4_key(0xC0A80001);
  Completion completion = run(model, kOpInsert, key, 100, 1000);
  CHECK_EQ(completion.status, kInserted);
  CHECK_EQ(completion.detail, 0u);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.RRrr.WWwwf.WWF.D"));

  // Check every address and data word
  const std::vector<Access>& trace = model.trace();
  uint32_t home[2] = {bucket_index(0, key), bucket_index(1, key)};
  for (int i = 0; i < 8; ++i)
    CHECK_EQ(trace[i].address, entry_address(home[i / 4], (i / 2) & 1, i & 1));
  for (int index = 0; index < 4; ++index) {
    int counter;
    uint32_t address = static_cast<uint32_t>(counter_address(key, index, &counter));
    CHECK_EQ(trace[9 + index].address, address);
    CHECK_EQ(trace[9 + index].bank, filter_bank(index));
    CHECK_EQ(trace[14 + index].address, address);
    CHECK_EQ(trace[14 + index].data, filter_parity_fill(kFilterWordEmpty | (1ULL << counter_shift(counter))));
  }
  Entry entry = entry_make(key_tag(key), 1100);
  CHECK_EQ(trace[20].address, entry_address(home[0], 0, 1));
  CHECK_EQ(trace[20].data, entry_word1(entry));
  CHECK_EQ(trace[21].address, entry_address(home[0], 0, 0));
  CHECK_EQ(trace[21].data, entry_word0(entry));

  const OperationStats& stats = model.last_stats();
  CHECK_EQ(stats.reads[0], 6ULL);
  CHECK_EQ(stats.reads[1], 6ULL);
  CHECK_EQ(stats.writes[0], 4ULL);
  CHECK_EQ(stats.writes[1], 2ULL);
  CHECK_EQ(stats.fences[0] + stats.fences[1], 2ULL);

  // Timing: 8 reads, 4 reads, 4 writes with a bank B fence, 2 writes, drain of 63 after the last write
  TimingParams params;
  double cycles = operation_cycles(model.trace(), params);
  double step = 15.0 / 9.0;
  double expected = 4 * step + 24 + 2 * step + 24 + 2 * step + step + 24 + 2 * step + 63;
  CHECK(std::fabs(cycles - expected) < 1e-6);
  CHECK(std::fabs(model.last_cycles() - expected) < 1e-6);
}

void test_refresh_and_delete_programs() {
  Model& model = fresh_model();
  Key key = ipv6_key(0x20010DB8AAAA0001ULL);
  CHECK_EQ(run(model, kOpInsert, key, 10, 5).status, kInserted);

  Completion completion = run(model, kOpInsert, key, 20, 6);
  CHECK_EQ(completion.status, kRefreshed);
  CHECK_EQ(completion.detail, 1u);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.WF.D"));
  Entry entry = entry_make(key_tag(key), 26);
  CHECK_EQ(model.trace()[9].data, entry_word1(entry));
  CHECK(model.lookup(key, 25).drop);
  CHECK(!model.lookup(key, 26).drop);

  completion = run(model, kOpDelete, key, 0, 7);
  CHECK_EQ(completion.status, kDeleted);
  CHECK_EQ(completion.detail, 1u);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.WRRrr.WWwwFf.D"));
  CHECK_EQ(model.trace()[9].data >> 35, 0ULL);
  CHECK(!model.lookup(key, 7).drop);
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, key, index), 0);

  completion = run(model, kOpDelete, key, 0, 8);
  CHECK_EQ(completion.status, kAbsent);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr."));

  // Aging delete has no fence and no drain
  CHECK_EQ(run(model, kOpInsert, key, 3, 10).status, kInserted);
  CHECK_EQ(age_delete(model, key, 12).status, kAbsent);
  CHECK_EQ(age_delete(model, key, 13).status, kDeleted);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.WRRrr.WWww"));
}

void test_operation_statuses() {
  Model& model = fresh_model();
  Random random(21);
  std::vector<Key> keys;
  for (int i = 0; i < 200; ++i) keys.push_back(random.key());
  for (const Key& key : keys) CHECK_EQ(run(model, kOpInsert, key, 300, 50).status, kInserted);
  for (const Key& key : keys) CHECK(model.lookup(key, 51).drop);
  for (const Key& key : keys) CHECK_EQ(run(model, kOpInsert, key, 300, 60).status, kRefreshed);
  for (size_t i = 0; i < keys.size(); i += 2) CHECK_EQ(run(model, kOpDelete, keys[i], 0, 61).status, kDeleted);
  for (size_t i = 0; i < keys.size(); ++i) CHECK_EQ(model.lookup(keys[i], 62).drop, i % 2 == 1);
  for (size_t i = 0; i < keys.size(); i += 2) CHECK_EQ(run(model, kOpDelete, keys[i], 0, 63).status, kAbsent);

  // Bad opcodes change nothing and touch nothing
  for (int opcode : {0, 6, 7, 15}) {
    Completion completion = run(model, opcode, keys[1], 10, 64);
    CHECK_EQ(completion.status, kBadOpcode);
    CHECK(model.trace().empty());
  }
  CHECK_EQ(run(model, kOpAgeDelete, keys[1], 0, 100000).status, kBadOpcode);
  CHECK(model.lookup(keys[1], 65).drop);

  Completion completion = run(model, kOpClear, Key{}, 0, 70);
  CHECK_EQ(completion.status, kCleared);
  for (const Key& key : keys) CHECK(!model.filter_hit(key));
  for (uint32_t address = 0; address < kBankWords; address += 4093)
    for (int bank = 0; bank < 2; ++bank)
      CHECK_EQ(model.word(bank, address),
               address < kBucketBase ? kFilterWordEmpty : (address & 1) ? kEntryWord1Empty : kEntryWord0Empty);
  CHECK_EQ(model.last_stats().writes[0], static_cast<uint64_t>(kBankWords));

  completion = run(model, kOpRebuild, Key{}, 0, 71);
  CHECK_EQ(completion.status, kRebuilt);
  CHECK_EQ(completion.detail, 0u);
}

void test_ttl_rules() {
  Model& model = fresh_model();
  Key key = ipv4_key(0x0A000001);
  for (uint32_t ttl : {0u, kTtlMax + 1, 1u << 23, (1u << 24) - 1, 1u << 24, 0xFFFFFFFFu}) {
    Completion completion = run(model, kOpInsert, key, ttl, 10);
    CHECK_EQ(completion.status, kTtlRejected);
    CHECK(model.trace().empty());
    CHECK_EQ(model.last_stats().accesses(), 0ULL);
  }
  CHECK(!model.filter_hit(key));
  CHECK(copies_of(model, key).empty());

  CHECK_EQ(run(model, kOpInsert, key, 1, 10).status, kInserted);
  CHECK(model.lookup(key, 10).drop);
  CHECK(!model.lookup(key, 11).drop);
  CHECK_EQ(run(model, kOpInsert, key, kTtlMax, 10).status, kRefreshed);
  CHECK(model.lookup(key, 10 + kTtlMax - 1).drop);
  CHECK(!model.lookup(key, 10 + kTtlMax).drop);
  // Half a wrap before: expiry - now is negative
  CHECK(!model.lookup(key, (10 + kTtlMax + 2) & kSecondMask).drop);
}

void test_second_wrap() {
  Model& model = fresh_model();
  Key key = ipv4_key(0xC6336401);
  uint32_t now = (1u << 24) - 3;
  CHECK_EQ(run(model, kOpInsert, key, 10, now).status, kInserted);
  Entry entry = entry_unpack(model.word(0, entry_address(bucket_index(0, key), 0, 0)),
                             model.word(0, entry_address(bucket_index(0, key), 0, 1)));
  CHECK_EQ(entry.expiry, 7u);
  for (uint32_t second : {now, (1u << 24) - 1, 0u, 3u, 6u}) CHECK(model.lookup(key, second).drop);
  for (uint32_t second : {7u, 8u, 100u}) CHECK(!model.lookup(key, second).drop);

  // Aging across the wrap
  std::vector<Key> expired;
  CHECK_EQ(model.scan_bucket(bucket_index(0, key), 2, &expired), 0);
  CHECK_EQ(age_delete(model, key, 2).status, kAbsent);
  CHECK_EQ(model.scan_bucket(bucket_index(0, key), 7, &expired), 1);
  CHECK(expired.size() == 1 && expired[0] == key);
  CHECK_EQ(age_delete(model, key, 7).status, kDeleted);
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, key, index), 0);

  // A refresh that straddles the wrap
  CHECK_EQ(run(model, kOpInsert, key, 5, (1u << 24) - 1).status, kInserted);
  CHECK_EQ(run(model, kOpInsert, key, 100, 2).status, kRefreshed);
  CHECK(model.lookup(key, 101).drop);
  CHECK(!model.lookup(key, 102).drop);
}

void test_counter_saturation() {
  Model& model = fresh_model();
  Key key = ipv4_key(0x0B0B0B0B);
  int counter;
  uint32_t address = static_cast<uint32_t>(counter_address(key, 0, &counter));
  uint64_t word = kFilterWordEmpty | (14ULL << counter_shift(counter));
  model.set_word(0, address, filter_parity_fill(word));

  CHECK_EQ(run(model, kOpInsert, key, 50, 1).status, kInserted);
  CHECK_EQ(counter_value(model, key, 0), 15);
  CHECK_EQ(counter_value(model, key, 1), 1);
  CHECK_EQ(run(model, kOpDelete, key, 0, 2).status, kDeleted);
  CHECK_EQ(counter_value(model, key, 0), 15);
  CHECK_EQ(counter_value(model, key, 1), 0);
  CHECK_EQ(model.counters().filter_parity_errors, 0ULL);
}

void test_filter_parity_on_update() {
  Model& model = fresh_model();
  Key key = ipv4_key(0x0C0C0C0C);
  int counter;
  uint32_t address = static_cast<uint32_t>(counter_address(key, 2, &counter));
  int lane = counter >> 1;
  int other_lane = (lane + 1) & 3;
  uint64_t word = kFilterWordEmpty ^ (1ULL << (9 * lane + 8)) ^ (1ULL << (9 * other_lane + 2));
  model.set_word(filter_bank(2), address, word);

  // A lookup treats the bad lane as nonzero
  int neighbour = counter ^ 1;
  CHECK(!lane_parity_ok(model.word(1, address), lane));
  CHECK(!model.filter_hit(key));

  CHECK_EQ(run(model, kOpInsert, key, 50, 1).status, kInserted);
  uint64_t fixed = model.word(1, address);
  for (int check = 0; check < 4; ++check) CHECK(lane_parity_ok(fixed, check));
  CHECK_EQ(counter_get(fixed, counter), 15);
  CHECK_EQ(counter_get(fixed, neighbour), 15);
  CHECK_EQ(counter_get(fixed, 2 * other_lane), 15);
  CHECK_EQ(counter_get(fixed, 2 * other_lane + 1), 15);
  CHECK_EQ(model.counters().filter_parity_errors, 2ULL);
  CHECK_EQ(model.last_stats().filter_parity_errors, 2u);
  CHECK(model.lookup(key, 2).drop);

  // The saturated lane stays at 15 after the delete
  CHECK_EQ(run(model, kOpDelete, key, 0, 3).status, kDeleted);
  CHECK_EQ(counter_get(model.word(1, address), counter), 15);
  CHECK_EQ(counter_value(model, key, 0), 0);

  // A delete that meets a bad lane saturates it as well
  CHECK_EQ(run(model, kOpInsert, key, 50, 4).status, kInserted);
  uint32_t address0 = static_cast<uint32_t>(counter_address(key, 0, &counter));
  model.set_word(0, address0, model.word(0, address0) ^ (1ULL << (9 * (counter >> 1))));
  CHECK(model.filter_hit(key));
  CHECK_EQ(run(model, kOpDelete, key, 0, 5).status, kDeleted);
  CHECK_EQ(counter_get(model.word(0, address0), counter), 15);
  CHECK_EQ(model.counters().filter_parity_errors, 3ULL);
}

void test_entry_parity() {
  Model& model = fresh_model();
  Key key = ipv6_key(0x2A00145000000001ULL);
  CHECK_EQ(run(model, kOpInsert, key, 100, 1).status, kInserted);
  uint32_t bucket = bucket_index(0, key);
  uint32_t address1 = entry_address(bucket, 0, 1);
  model.set_word(0, address1, model.word(0, address1) ^ (1ULL << 7));

  // No match, not present to a delete, reused by an insert
  CHECK(model.filter_hit(key));
  CHECK(!model.lookup(key, 2).drop);
  std::vector<Key> expired;
  CHECK_EQ(model.scan_bucket(bucket, 1000, &expired), 0);
  CHECK_EQ(run(model, kOpDelete, key, 0, 2).status, kAbsent);
  CHECK_EQ(run(model, kOpInsert, key, 100, 3).status, kInserted);
  CHECK_EQ(model.last_stats().entry_parity_errors, 1u);
  CHECK_EQ(model.counters().entry_parity_errors, 1ULL);
  CHECK(copies_of(model, key) == std::vector<int>{0});
  CHECK(model.lookup(key, 4).drop);
  // The lost entry's counts stay, an over-count
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, key, index), 2);
}

// A deleted entry keeps odd 72-bit parity, so a flipped valid bit cannot revive it
void test_invalid_entry_parity() {
  Model& model = fresh_model();
  Key key = ipv6_key(0x2A00145000000002ULL);
  CHECK_EQ(run(model, kOpInsert, key, 100, 1).status, kInserted);
  uint32_t bucket = bucket_index(0, key);
  uint64_t word0_before = model.word(0, entry_address(bucket, 0, 0));
  CHECK_EQ(run(model, kOpDelete, key, 0, 2).status, kDeleted);
  uint64_t word0 = model.word(0, entry_address(bucket, 0, 0));
  uint64_t word1 = model.word(0, entry_address(bucket, 0, 1));
  CHECK_EQ(word0 >> 35, 0ULL);
  CHECK_EQ(word0, invalid_word0(word0_before));
  CHECK(entry_parity_ok(word0, word1));
  CHECK(!entry_parity_ok(word0 | (1ULL << 35), word1));
  CHECK(!model.lookup(key, 3).drop);
}

// Sum of all counters of both banks
uint64_t counter_total(const Model& model) {
  uint64_t total = 0;
  for (int bank = 0; bank < 2; ++bank)
    for (uint32_t address = 0; address < kBucketBase; ++address)
      for (int counter = 0; counter < 8; ++counter) total += counter_get(model.word(bank, address), counter);
  return total;
}

// Fill a new key's four home slots, the first with an expired key that has a second copy in its other bucket
struct RetireCase {
  Key key;
  Key occupant;
  std::vector<Key> live;
  uint32_t copy_bucket;
};

RetireCase build_retire_case(Model& model, Random& random, uint32_t now, uint32_t copy_expiry) {
  RetireCase result;
  result.key = random.key();
  uint32_t home[2] = {bucket_index(0, result.key), bucket_index(1, result.key)};
  for (int i = 0; i < 4; ++i) {
    Key resident = key_from_entry(i >> 1, home[i >> 1], random.next() & ((1ULL << kTagBits) - 1));
    load_entry(model, i >> 1, home[i >> 1], i & 1, resident, i == 0 ? now : now + 100);
    if (i == 0)
      result.occupant = resident;
    else
      result.live.push_back(resident);
  }
  result.copy_bucket = bucket_index(1, result.occupant);
  Entry copy = entry_make(key_tag(result.occupant), copy_expiry);
  model.set_word(1, entry_address(result.copy_bucket, 0, 1), entry_word1(copy));
  model.set_word(1, entry_address(result.copy_bucket, 0, 0), entry_word0(copy));
  return result;
}

void test_retire() {
  Random random(91);
  const uint32_t now = 300;

  // Both copies expired: both go and the key is uncounted once
  Model& model = fresh_model();
  RetireCase retire_case = build_retire_case(model, random, now, now - 1);
  Completion completion = run(model, kOpInsert, retire_case.key, 20, now);
  CHECK_EQ(completion.status, kInserted);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.rrrr.WwRRrr.WWwwRRrr.WWwwf.WWF.D"));
  CHECK_EQ(model.last_stats().retired, 1u);
  CHECK(copies_of(model, retire_case.occupant).empty());
  CHECK_EQ(model.word(1, entry_address(retire_case.copy_bucket, 0, 0)) >> 35, 0ULL);
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, retire_case.occupant, index), 0);
  CHECK(copies_of(model, retire_case.key) == std::vector<int>{0});
  CHECK_EQ(counter_total(model), 16ULL);

  // A live copy stays, and so do the key's counts
  fresh_model();
  retire_case = build_retire_case(model, random, now, now + 50);
  CHECK_EQ(run(model, kOpInsert, retire_case.key, 20, now).status, kInserted);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.rrrr.WRRrr.WWwwf.WWF.D"));
  CHECK(copies_of(model, retire_case.occupant) == std::vector<int>{2});
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, retire_case.occupant, index), 1);
  CHECK(model.lookup(retire_case.occupant, now + 1).drop);

  // A free slot that holds a valid entry with bad parity is invalidated before it is filled
  fresh_model();
  Key key = random.key();
  uint32_t home = bucket_index(0, key);
  Entry broken = entry_make(0x123456789ULL, 999);
  model.set_word(0, entry_address(home, 0, 1), entry_word1(broken) ^ 2);
  model.set_word(0, entry_address(home, 0, 0), entry_word0(broken));
  CHECK_EQ(run(model, kOpInsert, key, 20, now).status, kInserted);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.WRRrr.WWwwf.WWF.D"));
  CHECK_EQ(model.trace()[9].address, entry_address(home, 0, 0));
  CHECK_EQ(model.trace()[9].data >> 35, 0ULL);
  CHECK_EQ(model.last_stats().entry_parity_errors, 1u);
}

void test_age_race() {
  Model& model = fresh_model();
  Key key = ipv4_key(0x0D0D0D0D);
  CHECK_EQ(run(model, kOpInsert, key, 5, 100).status, kInserted);
  std::vector<Key> expired;
  CHECK_EQ(model.scan_bucket(bucket_index(0, key), 104, &expired), 0);
  CHECK_EQ(model.scan_bucket(bucket_index(0, key), 105, &expired), 1);
  CHECK(expired[0] == key);

  // The host refreshes the key before the queued aging delete runs
  CHECK_EQ(run(model, kOpInsert, key, 50, 105).status, kRefreshed);
  Completion completion = age_delete(model, key, 105);
  CHECK_EQ(completion.status, kAbsent);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr."));
  CHECK(model.lookup(key, 106).drop);
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, key, index), 1);

  // Without the refresh the entry goes
  CHECK_EQ(age_delete(model, key, 155).status, kDeleted);
  CHECK(!model.lookup(key, 155).drop);
  for (int index = 0; index < 4; ++index) CHECK_EQ(counter_value(model, key, index), 0);
}

void test_age_pass() {
  Model& model = fresh_model();
  Random random(31);
  std::vector<Key> keys;
  for (int i = 0; i < 300; ++i) {
    keys.push_back(random.key());
    CHECK_EQ(run(model, kOpInsert, keys.back(), 1 + i % 3, 1000).status, kInserted);
  }
  CHECK_EQ(model.age_pass(1001), 100ULL);
  CHECK_EQ(model.age_pass(1002), 100ULL);
  CHECK_EQ(model.age_pass(1002), 0ULL);
  for (int i = 0; i < 300; ++i) CHECK_EQ(model.lookup(keys[i], 1002).drop, i % 3 == 2);
  for (int i = 0; i < 300; ++i) CHECK_EQ(copies_of(model, keys[i]).size(), static_cast<size_t>(i % 3 == 2));
  CHECK_EQ(model.age_pass(1003), 100ULL);
  for (uint32_t address = 0; address < kBucketBase; ++address) {
    CHECK_EQ(model.word(0, address), kFilterWordEmpty);
    CHECK_EQ(model.word(1, address), kFilterWordEmpty);
    if (g_check_failures > 0) break;
  }
}

void test_rebuild() {
  Model& model = fresh_model();
  Random random(41);
  std::vector<Key> keys;
  for (int i = 0; i < 2000; ++i) {
    keys.push_back(random.key());
    CHECK_EQ(run(model, kOpInsert, keys.back(), 1000, 10).status, kInserted);
  }
  std::vector<uint64_t> expected[2];
  for (int bank = 0; bank < 2; ++bank) expected[bank].assign(kBucketBase, 0);
  for (int bank = 0; bank < 2; ++bank)
    for (uint32_t address = 0; address < kBucketBase; ++address) expected[bank][address] = model.word(bank, address);

  // Spoil counters in every way, and one entry's parity
  int counter;
  uint32_t address = static_cast<uint32_t>(counter_address(keys[0], 0, &counter));
  model.set_word(0, address, kFilterWordEmpty);
  address = static_cast<uint32_t>(counter_address(keys[1], 3, &counter));
  model.set_word(1, address, filter_parity_fill(0xFFFFFFFFFULL));
  model.set_word(0, 12345, 0);
  Key lost = keys[2];
  std::vector<int> where = copies_of(model, lost);
  CHECK_EQ(where.size(), 1u);
  int lost_bank = where[0] >> 1;
  uint32_t lost_address = entry_address(bucket_index(lost_bank, lost), where[0] & 1, 1);
  model.set_word(lost_bank, lost_address, model.word(lost_bank, lost_address) ^ 1);

  Completion completion = run(model, kOpRebuild, Key{}, 0, 20);
  CHECK_EQ(completion.status, kRebuilt);
  CHECK_EQ(completion.detail, 1u);
  CHECK(!model.lookup(lost, 21).drop);
  CHECK_EQ(model.word(lost_bank, entry_address(bucket_index(lost_bank, lost), where[0] & 1, 0)) >> 35, 0ULL);
  for (size_t i = 3; i < keys.size(); ++i) CHECK(model.lookup(keys[i], 21).drop);
  CHECK_EQ(counter_total(model), 4ULL * (keys.size() - 1));

  // The recount equals the image built by the inserts, less the lost key
  CHECK_EQ(run(model, kOpInsert, lost, 1000, 10).status, kInserted);
  size_t differences = 0;
  for (int bank = 0; bank < 2; ++bank)
    for (uint32_t check = 0; check < kBucketBase; ++check) differences += model.word(bank, check) != expected[bank][check];
  CHECK_EQ(differences, 0u);

  // A second rebuild changes nothing
  uint64_t total = counter_total(model);
  CHECK_EQ(run(model, kOpRebuild, Key{}, 0, 22).detail, 0u);
  CHECK_EQ(counter_total(model), total);
}

// Fill every bucket that an insert of a new key searches before its first node at depth `length`
struct Chain {
  Key key;
  std::vector<Key> residents;
};

Chain build_chain(Model& model, Random& random, int length, uint32_t now, bool end_expired) {
  struct Node {
    int bank;
    Key occupant;
    int depth;
  };
  auto fresh_key = [&](int bank, uint32_t bucket) {
    return key_from_entry(bank, bucket, random.next() & ((1ULL << kTagBits) - 1));
  };
  Chain chain;
  chain.key = random.key();
  uint32_t home[2] = {bucket_index(0, chain.key), bucket_index(1, chain.key)};
  std::set<std::pair<int, uint32_t>> used = {{0, home[0]}, {1, home[1]}};
  std::vector<Node> nodes;
  for (int i = 0; i < 4; ++i) {
    Key occupant = fresh_key(i >> 1, home[i >> 1]);
    load_entry(model, i >> 1, home[i >> 1], i & 1, occupant, now + 1000);
    chain.residents.push_back(occupant);
    nodes.push_back({i >> 1, occupant, 1});
  }
  for (size_t head = 0; head < nodes.size(); ++head) {
    const Node node = nodes[head];
    int bank = 1 - node.bank;
    uint32_t bucket = bucket_index(bank, node.occupant);
    if (!used.insert({bank, bucket}).second) {
      model.reset();
      return build_chain(model, random, length, now, end_expired);
    }
    if (node.depth == length) {
      if (end_expired) {
        load_entry(model, bank, bucket, 0, fresh_key(bank, bucket), now);
        Key live = fresh_key(bank, bucket);
        load_entry(model, bank, bucket, 1, live, now + 1000);
        chain.residents.push_back(live);
      }
      break;
    }
    for (int slot = 0; slot < 2; ++slot) {
      Key occupant = fresh_key(bank, bucket);
      load_entry(model, bank, bucket, slot, occupant, now + 1000);
      chain.residents.push_back(occupant);
      nodes.push_back({bank, occupant, node.depth + 1});
    }
  }
  return chain;
}

uint32_t search_reads_for(int length) { return 4 * ((1u << (length - 1)) - 1) + 1; }

void test_cuckoo_chain() {
  Random random(51);
  for (int length : {1, 2, 3, 5}) {
    for (bool end_expired : {false, true}) {
      Model& model = fresh_model();
      Chain chain = build_chain(model, random, length, 500, end_expired);
      Completion completion = run(model, kOpInsert, chain.key, 60, 500);
      CHECK_EQ(completion.status, kInserted);
      CHECK_EQ(completion.detail, static_cast<uint32_t>(length));
      CHECK_EQ(model.last_stats().moves, static_cast<uint32_t>(length));
      CHECK_EQ(model.last_stats().search_reads, search_reads_for(length));
      CHECK_EQ(model.last_stats().retired, end_expired ? 1u : 0u);
      CHECK_EQ(model.last_stats().drains, static_cast<uint64_t>(length + 1));
      CHECK(model.lookup(chain.key, 501).drop);
      for (const Key& resident : chain.residents) {
        CHECK(model.lookup(resident, 501).drop);
        CHECK_EQ(copies_of(model, resident).size(), 1u);
      }
      uint64_t keys = chain.residents.size() + 1;
      CHECK_EQ(counter_total(model), 4 * keys);
    }
  }

  // One move: the program of a relocation, always from A0 first
  Model& model = fresh_model();
  Chain chain = build_chain(model, random, 1, 500, false);
  CHECK_EQ(run(model, kOpInsert, chain.key, 60, 500).status, kInserted);
  CHECK_EQ(trace_text(model.trace()), std::string("RRRRrrrr.rrrr.wwf.DWRRrr.WWwwf.WWF.D"));
  const std::vector<Access>& trace = model.trace();
  uint32_t home = bucket_index(0, chain.key);
  CHECK_EQ(trace[19].address, entry_address(home, 0, 0));
  CHECK_EQ(trace[19].data >> 35, 0ULL);
  CHECK_EQ(trace[14].data, model.word(1, trace[14].address));
}

void test_table_full() {
  Random random(61);

  // A chain one level deeper than the limit leaves the table untouched
  Model& model = fresh_model();
  Chain chain = build_chain(model, random, kDefaultMoveLimit + 1, 500, false);
  model.checkpoint();
  Completion completion = run(model, kOpInsert, chain.key, 60, 500);
  CHECK_EQ(completion.status, kTableFull);
  CHECK_EQ(model.last_stats().search_reads, search_reads_for(kDefaultMoveLimit + 1) - 1);
  CHECK_EQ(model.last_stats().writes[0] + model.last_stats().writes[1], 0ULL);
  CHECK(model.written_since_checkpoint().empty());
  CHECK(!model.lookup(chain.key, 501).drop);
  model.set_move_limit(kDefaultMoveLimit + 1);
  completion = run(model, kOpInsert, chain.key, 60, 500);
  CHECK_EQ(completion.status, kInserted);
  CHECK_EQ(completion.detail, static_cast<uint32_t>(kDefaultMoveLimit + 1));
  for (const Key& resident : chain.residents) CHECK(model.lookup(resident, 501).drop);
  model.rollback();

  // Five keys on one bucket pair: each root's branches end once their path holds all four slots, after 7 reads
  fresh_model();
  Key key = random.key();
  uint32_t home[2] = {bucket_index(0, key), bucket_index(1, key)};
  std::vector<Key> residents;
  for (int i = 0; i < 4; ++i) {
    Key resident = key_with_bank_a_bucket(home[0], tag_with_difference(random, home[0] ^ home[1]));
    CHECK_EQ(bucket_index(1, resident), home[1]);
    residents.push_back(resident);
    CHECK_EQ(run(model, kOpInsert, resident, 100, 10).status, kInserted);
  }
  completion = run(model, kOpInsert, key, 100, 10);
  CHECK_EQ(completion.status, kTableFull);
  CHECK_EQ(model.last_stats().search_reads, 28u);
  for (const Key& resident : residents) CHECK(model.lookup(resident, 11).drop);

  // Once one of them expires its slot is taken
  CHECK_EQ(run(model, kOpInsert, residents[2], 1, 10).status, kRefreshed);
  completion = run(model, kOpInsert, key, 100, 11);
  CHECK_EQ(completion.status, kInserted);
  CHECK(model.lookup(key, 12).drop);
  CHECK(!model.lookup(residents[2], 12).drop);
  CHECK_EQ(counter_total(model), 16ULL);
}

// Crash an operation at every step, lose unfenced writes, replay it, and check what must hold
struct Scenario {
  std::string name;
  std::function<void(Model&)> build;
  Operation operation;
  Source source;
  std::vector<Key> keys;
  std::vector<Key> must_stay;
  bool target_present_after;
};

struct CounterPosition {
  int bank;
  uint32_t address;
  int counter;
  bool operator<(const CounterPosition& other) const {
    return std::tie(bank, address, counter) < std::tie(other.bank, other.address, other.counter);
  }
};

std::string check_invariants(const Model& model, const Scenario& scenario, uint32_t now, bool exact) {
  // Every valid entry in the touched buckets belongs to a known key
  std::set<std::pair<int, uint32_t>> buckets;
  for (const Key& key : scenario.keys)
    for (int bank = 0; bank < 2; ++bank) buckets.insert({bank, bucket_index(bank, key)});
  std::map<CounterPosition, int> truth;
  std::set<std::pair<uint64_t, uint64_t>> present;
  for (const auto& bucket : buckets) {
    for (int slot = 0; slot < 2; ++slot) {
      uint64_t word0 = model.word(bucket.first, entry_address(bucket.second, slot, 0));
      uint64_t word1 = model.word(bucket.first, entry_address(bucket.second, slot, 1));
      Entry entry = entry_unpack(word0, word1);
      if (!entry.valid || !entry_parity_ok(word0, word1)) continue;
      Key key = key_from_entry(bucket.first, bucket.second, entry.tag);
      if (std::find(scenario.keys.begin(), scenario.keys.end(), key) == scenario.keys.end())
        return "unknown entry in bank " + std::to_string(bucket.first);
      present.insert({key.high, key.low});
    }
  }
  for (const auto& item : present) {
    Key key{item.first, item.second};
    for (int index = 0; index < 4; ++index) {
      int counter;
      uint32_t address = static_cast<uint32_t>(counter_address(key, index, &counter));
      ++truth[{filter_bank(index), address, counter}];
    }
  }
  for (const Key& key : scenario.keys) {
    for (int index = 0; index < 4; ++index) {
      int counter;
      uint32_t address = static_cast<uint32_t>(counter_address(key, index, &counter));
      CounterPosition position{filter_bank(index), address, counter};
      int value = counter_get(model.word(position.bank, address), counter);
      int expected = truth.count(position) ? truth[position] : 0;
      if (value < expected) return "under-count";
      if (exact && value != expected) return "over-count without a crash";
    }
  }

  for (const Key& key : scenario.must_stay) {
    if (!model.decide(key, now).drop) return "lost a key";
    if (copies_of(model, key).size() > 1) return "a key left with two copies";
  }
  if (copies_of(model, scenario.operation.key).size() > 1) return "target key left with two copies";
  bool target = model.decide(scenario.operation.key, now).drop;
  if (target != scenario.target_present_after) return "target key in the wrong state";
  return "";
}

int program_steps(const std::vector<Access>& trace) {
  int steps = 0;
  for (const Access& access : trace) steps += access.kind != AccessKind::kDrain;
  return steps;
}

void run_replay_scenario(const Scenario& scenario) {
  Model& model = fresh_model();
  model.set_trace(true);
  scenario.build(model);
  uint32_t now = scenario.operation.now;

  model.checkpoint();
  Completion full = model.apply(scenario.operation, scenario.source);
  int steps = program_steps(model.trace());
  std::string problem = check_invariants(model, scenario, now, true);
  if (!problem.empty()) report_failure(__FILE__, __LINE__, scenario.name + " without a crash: " + problem);
  model.rollback();

  // Loss cases: none, all unfenced writes of A, of B, of both, the newest one of A, of B
  const int losses[][2] = {{0, 0}, {1000, 0}, {0, 1000}, {1000, 1000}, {1, 0}, {0, 1}};
  int cases = 0;
  model.set_write_journal(true);
  for (int crash = 0; crash < steps; ++crash) {
    for (const auto& loss : losses) {
      model.checkpoint();
      uint64_t underflows = model.counters().counter_underflows;
      model.set_step_budget(crash);
      Completion partial = model.apply(scenario.operation, scenario.source);
      if (partial.status != kAborted) report_failure(__FILE__, __LINE__, scenario.name + ": crash did not stop it");
      model.drop_unfenced_writes(0, loss[0]);
      model.drop_unfenced_writes(1, loss[1]);
      Completion replay = model.apply(scenario.operation, scenario.source);
      if (replay.status != full.status && !(full.status == kInserted && replay.status == kRefreshed) &&
          !(full.status == kDeleted && replay.status == kAbsent))
        report_failure(__FILE__, __LINE__,
                       scenario.name + ": replay status " + status_name(replay.status) + " after crash at step " +
                           std::to_string(crash));
      problem = check_invariants(model, scenario, now, false);
      if (problem.empty() && model.counters().counter_underflows != underflows) problem = "counter decremented below zero";
      if (!problem.empty())
        report_failure(__FILE__, __LINE__,
                       scenario.name + ": " + problem + " after crash at step " + std::to_string(crash) +
                           " losing " + std::to_string(loss[0]) + "/" + std::to_string(loss[1]));
      model.rollback();
      ++cases;
    }
  }
  model.set_write_journal(false);
  std::printf("    %s: %d steps, %d crash cases\n", scenario.name.c_str(), steps, cases);
}

void test_replay_after_crash() {
  Random random(71);
  const uint32_t now = 2000;

  {
    Scenario scenario;
    scenario.name = "insert into a free slot";
    Key other = random.key();
    Key key = random.key();
    scenario.build = [=](Model& model) { run(model, kOpInsert, other, 100, now); };
    scenario.operation = {kOpInsert, key, 60, now};
    scenario.source = Source::kHost;
    scenario.keys = {other, key};
    scenario.must_stay = {other};
    scenario.target_present_after = true;
    run_replay_scenario(scenario);
  }
  {
    Scenario scenario;
    scenario.name = "refresh";
    Key key = random.key();
    scenario.build = [=](Model& model) { run(model, kOpInsert, key, 10, now - 5); };
    scenario.operation = {kOpInsert, key, 60, now};
    scenario.source = Source::kHost;
    scenario.keys = {key};
    scenario.target_present_after = true;
    run_replay_scenario(scenario);
  }
  {
    Scenario scenario;
    scenario.name = "insert over an expired entry";
    Key key = random.key();
    uint32_t home[2] = {bucket_index(0, key), bucket_index(1, key)};
    std::vector<Key> residents;
    for (int i = 0; i < 4; ++i)
      residents.push_back(key_from_entry(i >> 1, home[i >> 1], random.next() & ((1ULL << kTagBits) - 1)));
    scenario.build = [=](Model& model) {
      for (int i = 0; i < 4; ++i) load_entry(model, i >> 1, home[i >> 1], i & 1, residents[i], i == 2 ? now : now + 50);
    };
    scenario.operation = {kOpInsert, key, 60, now};
    scenario.source = Source::kHost;
    scenario.keys = residents;
    scenario.keys.push_back(key);
    scenario.must_stay = {residents[0], residents[1], residents[3]};
    scenario.target_present_after = true;
    run_replay_scenario(scenario);
  }
  {
    Scenario scenario;
    scenario.name = "insert over an expired entry with a second copy";
    Model& scratch = fresh_model();
    RetireCase retire_case = build_retire_case(scratch, random, now, now - 2);
    std::vector<std::pair<uint32_t, uint64_t>> image[2];
    for (int bank = 0; bank < 2; ++bank)
      for (uint32_t address = 0; address < kBankWords; ++address) {
        uint64_t empty = address < kBucketBase ? kFilterWordEmpty : (address & 1) ? kEntryWord1Empty : kEntryWord0Empty;
        if (scratch.word(bank, address) != empty) image[bank].push_back({address, scratch.word(bank, address)});
      }
    scenario.build = [=](Model& model) {
      for (int bank = 0; bank < 2; ++bank)
        for (const auto& word : image[bank]) model.set_word(bank, word.first, word.second);
    };
    scenario.operation = {kOpInsert, retire_case.key, 60, now};
    scenario.source = Source::kHost;
    scenario.keys = retire_case.live;
    scenario.must_stay = retire_case.live;
    scenario.keys.push_back(retire_case.occupant);
    scenario.keys.push_back(retire_case.key);
    scenario.target_present_after = true;
    run_replay_scenario(scenario);
  }
  for (bool end_expired : {false, true}) {
    Scenario scenario;
    scenario.name = end_expired ? "insert with three moves onto an expired entry" : "insert with three moves";
    Model& scratch = fresh_model();
    Chain chain = build_chain(scratch, random, 3, now, end_expired);
    std::vector<std::pair<uint32_t, uint64_t>> image[2];
    for (int bank = 0; bank < 2; ++bank)
      for (uint32_t address = kBucketBase; address < kBankWords; ++address)
        if (scratch.word(bank, address) != ((address & 1) ? kEntryWord1Empty : kEntryWord0Empty))
          image[bank].push_back({address, scratch.word(bank, address)});
    for (int bank = 0; bank < 2; ++bank)
      for (uint32_t address = 0; address < kBucketBase; ++address)
        if (scratch.word(bank, address) != kFilterWordEmpty) image[bank].push_back({address, scratch.word(bank, address)});
    scenario.build = [=](Model& model) {
      for (int bank = 0; bank < 2; ++bank)
        for (const auto& word : image[bank]) model.set_word(bank, word.first, word.second);
    };
    scenario.operation = {kOpInsert, chain.key, 60, now};
    scenario.source = Source::kHost;
    scenario.keys = chain.residents;
    scenario.must_stay = chain.residents;
    scenario.keys.push_back(chain.key);
    if (end_expired) {
      // The expired key is found from the image
      for (int bank = 0; bank < 2; ++bank) {
        for (const auto& word : image[bank]) {
          if (word.first < kBucketBase || (word.first & 1)) continue;
          uint32_t bucket = (word.first - kBucketBase) >> 2;
          Entry entry = entry_unpack(word.second, scratch.word(bank, word.first + 1));
          Key key = key_from_entry(bank, bucket, entry.tag);
          if (std::find(scenario.keys.begin(), scenario.keys.end(), key) == scenario.keys.end())
            scenario.keys.push_back(key);
        }
      }
    }
    scenario.target_present_after = true;
    run_replay_scenario(scenario);
  }
  {
    Scenario scenario;
    scenario.name = "delete of a key with two copies";
    Key key = random.key();
    Key other = random.key();
    scenario.build = [=](Model& model) {
      run(model, kOpInsert, other, 100, now);
      Entry entry = entry_make(key_tag(key), now + 30);
      for (int bank = 0; bank < 2; ++bank) {
        uint32_t bucket = bucket_index(bank, key);
        model.set_word(bank, entry_address(bucket, 1, 1), entry_word1(entry));
        model.set_word(bank, entry_address(bucket, 1, 0), entry_word0(entry));
      }
      load_entry(model, 0, bucket_index(0, key), 1, key, now + 30);
    };
    scenario.operation = {kOpDelete, key, 0, now};
    scenario.source = Source::kHost;
    scenario.keys = {key, other};
    scenario.must_stay = {other};
    scenario.target_present_after = false;
    run_replay_scenario(scenario);
  }
  {
    Scenario scenario;
    scenario.name = "aging delete";
    Key key = random.key();
    Key other = random.key();
    scenario.build = [=](Model& model) {
      run(model, kOpInsert, other, 100, now);
      run(model, kOpInsert, key, 5, now - 5);
    };
    scenario.operation = {kOpAgeDelete, key, 0, now};
    scenario.source = Source::kScanner;
    scenario.keys = {key, other};
    scenario.must_stay = {other};
    scenario.target_present_after = false;
    run_replay_scenario(scenario);
  }
}

void test_dpi() {
  void* handle = shun_model_create();
  unsigned long long high = 0;
  unsigned long long low = 0;

  // Parser, byte by byte and whole
  std::vector<uint8_t> frame = make_frame({0x8100}, 0x86DD, 82);
  shun_model_frame_begin(handle);
  for (uint8_t byte : frame) shun_model_frame_byte(handle, byte);
  CHECK_EQ(shun_model_frame_end(handle, &high, &low), 1);
  CHECK_EQ(high, 1ULL);
  CHECK_EQ(low, 0x5A5B5C5D5E5F6061ULL);
  frame = make_frame({}, 0x0806, 64);
  CHECK_EQ(shun_model_parse(frame.data(), static_cast<int>(frame.size()), &high, &low), 0);

  // Hashes
  Key key{1, 0x20010DB800000001ULL};
  CHECK_EQ(shun_model_filter_hash(2, key.high, key.low), 0x0d476d);
  CHECK_EQ(shun_model_bucket_hash(1, key_tag(key)), 0x21d96);
  CHECK_EQ(shun_model_bucket_index(0, key.high, key.low), static_cast<int>(bucket_index(0, key)));

  // Operations, lookup and the SRAM image
  int detail = -1;
  int filter = -1;
  CHECK_EQ(shun_model_apply(handle, kOpInsert, key.high, key.low, 30, 100, &detail), kInserted);
  CHECK_EQ(detail, 0);
  CHECK_EQ(shun_model_trace_length(handle), 25);
  int kind, bank, address;
  unsigned long long data;
  CHECK_EQ(shun_model_trace_step(handle, 21, &kind, &bank, &address, &data), 1);
  CHECK_EQ(kind, 1);
  CHECK_EQ(address, static_cast<int>(entry_address(bucket_index(0, key), 0, 0)));
  CHECK_EQ(shun_model_read_word(handle, bank, address), data);
  int reads_a, writes_a, reads_b, writes_b, moves;
  shun_model_access_counts(handle, &reads_a, &writes_a, &reads_b, &writes_b, &moves);
  CHECK(reads_a == 7 && writes_a == 4 && reads_b == 7 && writes_b == 2 && moves == 0);
  CHECK_EQ(shun_model_lookup(handle, key.high, key.low, 129, &filter), 1);
  CHECK_EQ(filter, 1);
  CHECK_EQ(shun_model_lookup(handle, key.high, key.low, 130, &filter), 0);
  CHECK_EQ(shun_model_load_key(handle, 0, 0xC0000201ULL, 5, 100), kInserted);
  CHECK_EQ(shun_model_apply(handle, kOpInsert, 0, 0xC0000202ULL, 0, 100, &detail), kTtlRejected);
  CHECK_EQ(shun_model_apply(handle, kOpAgeDelete, 0, 0xC0000201ULL, 0, 200, &detail), kBadOpcode);

  // Aging
  int bucket = shun_model_bucket_index(0, 0, 0xC0000201ULL);
  CHECK_EQ(shun_model_scan_bucket(handle, bucket, 105), 1);
  CHECK_EQ(shun_model_scan_key(handle, 0, &high, &low), 1);
  CHECK(high == 0 && low == 0xC0000201ULL);
  CHECK_EQ(shun_model_scan_key(handle, 1, &high, &low), 0);
  CHECK_EQ(shun_model_age_delete(handle, high, low, 105), kDeleted);

  // Backdoor write and a crash
  shun_model_write_word(handle, 1, 7, 0xFFFFFFFFFFULL);
  CHECK_EQ(shun_model_read_word(handle, 1, 7), 0xFFFFFFFFFULL);
  shun_model_set_step_budget(handle, 3);
  CHECK_EQ(shun_model_apply(handle, kOpDelete, key.high, key.low, 0, 101, &detail), kAborted);
  CHECK_EQ(shun_model_apply(handle, kOpDelete, key.high, key.low, 0, 101, &detail), kDeleted);
  CHECK_EQ(shun_model_entry_parity_errors(handle), 0);
  CHECK_EQ(shun_model_filter_parity_errors(handle), 0);

  shun_model_set_move_limit(handle, 200);
  CHECK_EQ(shun_model_move_limit(handle), kMoveLimitMax);
  shun_model_set_move_limit(handle, kDefaultMoveLimit);
  shun_model_reset(handle);
  CHECK_EQ(shun_model_read_word(handle, 1, 7), kFilterWordEmpty);
  CHECK_EQ(shun_model_lookup(handle, key.high, key.low, 101, &filter), 0);
  shun_model_destroy(handle);
}

void test_random_operations() {
  // Random operations checked against a plain map of live keys
  Model& model = fresh_model();
  model.set_trace(false);
  Random random(81);
  std::vector<Key> pool;
  for (int i = 0; i < 4000; ++i) pool.push_back(random.key());
  std::map<std::pair<uint64_t, uint64_t>, uint32_t> expiry;
  uint32_t now = (1u << 24) - 200;
  for (int round = 0; round < 60000; ++round) {
    if (round % 300 == 0) {
      now = (now + 1) & kSecondMask;
      model.age_pass(now);
    }
    const Key& key = pool[random.next() % pool.size()];
    auto item = std::make_pair(key.high, key.low);
    if (random.next() % 3) {
      uint32_t ttl = 1 + random.next() % 40;
      Completion completion = run(model, kOpInsert, key, ttl, now);
      CHECK(completion.status == kInserted || completion.status == kRefreshed);
      expiry[item] = (now + ttl) & kSecondMask;
    } else {
      run(model, kOpDelete, key, 0, now);
      expiry.erase(item);
    }
  }
  size_t wrong = 0;
  for (const Key& key : pool) {
    auto found = expiry.find({key.high, key.low});
    bool live = found != expiry.end() && expiry_live(found->second, now);
    wrong += model.lookup(key, now).drop != live;
  }
  CHECK_EQ(wrong, 0u);
  CHECK_EQ(model.counters().counter_underflows, 0ULL);
}

}  // namespace

int main() {
  const struct {
    const char* name;
    void (*function)();
  } tests[] = {
      {"hash golden values", test_hash_golden},
      {"hash against generated matrices", test_hash_against_matrices},
      {"key tag and bucket round trip", test_key_parts},
      {"word formats", test_word_formats},
      {"parser", test_parser},
      {"insert program", test_insert_program},
      {"refresh, delete and aging programs", test_refresh_and_delete_programs},
      {"operation statuses", test_operation_statuses},
      {"TTL rules", test_ttl_rules},
      {"second counter wrap", test_second_wrap},
      {"counter saturation", test_counter_saturation},
      {"filter parity on update", test_filter_parity_on_update},
      {"entry parity", test_entry_parity},
      {"invalidated entry parity", test_invalid_entry_parity},
      {"retire of an expired occupant", test_retire},
      {"aging delete after refresh", test_age_race},
      {"aging pass", test_age_pass},
      {"rebuild recount", test_rebuild},
      {"cuckoo chains", test_cuckoo_chain},
      {"table full", test_table_full},
      {"replay after a crash", test_replay_after_crash},
      {"DPI functions", test_dpi},
      {"random operations", test_random_operations},
  };
  int passed = 0;
  int failed = 0;
  for (const auto& test : tests) {
    std::printf("test %-40s ...\n", test.name);
    std::fflush(stdout);
    g_check_failures = 0;
    test.function();
    if (g_check_failures == 0) {
      ++passed;
      std::printf("  pass\n");
    } else {
      ++failed;
      std::printf("  FAIL (%d checks)\n", g_check_failures);
    }
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
