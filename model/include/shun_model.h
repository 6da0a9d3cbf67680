// Shun-list reference model
#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace shun {

// Widths and formats of shun_pkg
constexpr int kKeyBits = 65;
constexpr int kTagBits = 46;
constexpr int kLowBits = 19;
constexpr int kBankCount = 2;
constexpr int kFilterCount = 4;
constexpr int kFilterHashBits = 23;
constexpr uint32_t kBankWords = 1u << 22;
constexpr uint32_t kFilterWords = 1u << 20;
constexpr uint32_t kBucketBase = 0x200000;
constexpr uint32_t kBucketCount = 1u << 19;
constexpr uint64_t kWordMask = (1ULL << 36) - 1;
constexpr uint64_t kFilterWordEmpty = 0x804020100ULL;
constexpr uint64_t kEntryWord0Empty = 1;
constexpr uint64_t kEntryWord1Empty = 0;
constexpr uint32_t kSecondMask = (1u << 24) - 1;
constexpr uint32_t kTtlMax = (1u << 23) - 2;
constexpr uint32_t kDetailMask = (1u << 24) - 1;
constexpr int kCounterMax = 15;
// Search depth of an insert, which is also its largest number of moves
constexpr int kMoveLimitMax = 7;
constexpr int kDefaultMoveLimit = 5;
constexpr size_t kTraceLimit = size_t(1) << 20;

enum Opcode : int {
  kOpNop = 0,
  kOpInsert = 1,
  kOpDelete = 2,
  kOpRebuild = 3,
  kOpClear = 4,
  kOpAgeDelete = 5,
};

enum Status : int {
  kInserted = 0,
  kRefreshed = 1,
  kDeleted = 2,
  kAbsent = 3,
  kTableFull = 4,
  kTtlRejected = 5,
  kBadOpcode = 6,
  kRebuilt = 7,
  kCleared = 8,
  // Model only, never sent by the RTL: the access budget ran out
  kAborted = 15,
};

const char* status_name(int status);

// Key bit 64 is high bit 0, key bits 63:0 are low
struct Key {
  uint64_t high = 0;
  uint64_t low = 0;
  bool operator==(const Key& other) const { return high == other.high && low == other.low; }
  bool operator!=(const Key& other) const { return !(*this == other); }
};

inline Key ipv4_key(uint32_t address) { return Key{0, address}; }
inline Key ipv6_key(uint64_t prefix) { return Key{1, prefix}; }
inline uint64_t key_tag(const Key& key) { return ((key.high & 1) << 45) | (key.low >> 19); }
inline uint32_t key_low(const Key& key) { return static_cast<uint32_t>(key.low & 0x7FFFF); }
inline Key key_from_parts(uint64_t tag, uint32_t low) {
  return Key{(tag >> 45) & 1, ((tag & ((1ULL << 45) - 1)) << 19) | (low & 0x7FFFF)};
}

// H3 hashes of shun_hash_pkg
uint32_t filter_hash(int index, const Key& key);
uint32_t bucket_hash(int bank, uint64_t tag);
uint32_t bucket_index(int bank, const Key& key);
inline uint32_t alternate_bucket(uint32_t bucket, uint64_t tag) {
  return bucket ^ bucket_hash(0, tag) ^ bucket_hash(1, tag);
}
// Key of an entry with `tag` found in `bucket` of `bank`
inline Key key_from_entry(int bank, uint32_t bucket, uint64_t tag) {
  return key_from_parts(tag, bucket ^ bucket_hash(bank, tag));
}

// Parser: frame bytes from the destination address on, FCS included
bool parse_frame(const uint8_t* bytes, size_t length, Key* key);

// SRAM addresses and word formats
inline int filter_bank(int index) { return index >> 1; }
inline uint32_t filter_address(int index, uint32_t word) {
  return (static_cast<uint32_t>(index & 1) << 20) | (word & (kFilterWords - 1));
}
inline uint32_t entry_address(uint32_t bucket, int slot, int word) {
  return kBucketBase | ((bucket & (kBucketCount - 1)) << 2) | (static_cast<uint32_t>(slot & 1) << 1) |
         static_cast<uint32_t>(word & 1);
}
inline int counter_shift(int counter) { return 9 * (counter >> 1) + 4 * (counter & 1); }
inline int counter_get(uint64_t word, int counter) { return static_cast<int>((word >> counter_shift(counter)) & 15); }
inline bool parity64(uint64_t value) { return __builtin_parityll(value) != 0; }
inline bool lane_parity_ok(uint64_t word, int lane) { return parity64((word >> (9 * lane)) & 0x1FF); }
uint64_t filter_parity_fill(uint64_t word);

struct Entry {
  bool valid = false;
  uint64_t tag = 0;
  uint32_t expiry = 0;
  bool parity = false;
};

uint64_t entry_word0(const Entry& entry);
uint64_t invalid_word0(uint64_t word0);
uint64_t entry_word1(const Entry& entry);
Entry entry_unpack(uint64_t word0, uint64_t word1);
Entry entry_make(uint64_t tag, uint32_t expiry);
inline bool entry_parity_ok(uint64_t word0, uint64_t word1) { return parity64(word0 ^ word1); }
inline bool expiry_live(uint32_t expiry, uint32_t now) {
  uint32_t difference = (expiry - now) & kSecondMask;
  return difference != 0 && difference < (1u << 23);
}

// Operations
struct Operation {
  int opcode = kOpNop;
  Key key;
  uint32_t ttl = 0;
  uint32_t now = 0;
};

struct Completion {
  int status = kBadOpcode;
  uint32_t detail = 0;
};

enum class Source { kHost, kScanner };

struct LookupResult {
  bool filter_hit = false;
  bool drop = false;
};

// One step of an operation's SRAM program
enum class AccessKind { kRead, kWrite, kFence, kWait, kDrain };

struct Access {
  AccessKind kind;
  int bank;
  uint32_t address;
  uint64_t data;
};

struct OperationStats {
  uint64_t reads[kBankCount] = {0, 0};
  uint64_t writes[kBankCount] = {0, 0};
  uint64_t fences[kBankCount] = {0, 0};
  uint64_t waits = 0;
  uint64_t drains = 0;
  uint32_t search_reads = 0;
  uint32_t moves = 0;
  uint32_t retired = 0;
  uint32_t entry_parity_errors = 0;
  uint32_t filter_parity_errors = 0;
  uint64_t accesses() const {
    return reads[0] + reads[1] + writes[0] + writes[1] + fences[0] + fences[1];
  }
};

// Update throughput model
struct TimingParams {
  double lookup_mhz = 90.0;
  int slot_cycles = 15;
  int lookup_accesses_per_slot = 6;
  int round_trip = 24;
  int drain = 63;
};

// Lookup-clock cycles of one operation's program, fed one step at a time
class OperationTimer {
 public:
  explicit OperationTimer(const TimingParams& params = TimingParams());
  void start();
  void step(AccessKind kind, int bank);
  double cycles() const;

 private:
  TimingParams params_;
  double per_access_;
  double now_;
  double issue_[kBankCount];
  double read_return_;
  double last_write_;
};

double operation_cycles(const std::vector<Access>& trace, const TimingParams& params);

struct ModelCounters {
  uint64_t entry_parity_errors = 0;
  uint64_t filter_parity_errors = 0;
  uint64_t counter_underflows = 0;
  uint64_t lookup_reads = 0;
  uint64_t scan_reads = 0;
};

class Model {
 public:
  Model();

  // Power-up state: every filter word empty, every entry word zero
  void reset();

  void set_move_limit(int limit);
  int move_limit() const { return move_limit_; }

  // Backdoor access, neither traced nor counted
  uint64_t word(int bank, uint32_t address) const { return banks_[bank & 1][address & (kBankWords - 1)]; }
  void set_word(int bank, uint32_t address, uint64_t value);

  // Lookup decision at second `now`; decide() leaves the read counts alone
  LookupResult lookup(const Key& key, uint32_t now);
  LookupResult decide(const Key& key, uint32_t now) const;
  bool filter_hit(const Key& key);

  Completion apply(const Operation& operation, Source source = Source::kHost);

  // Aging scan of one bucket index in both banks
  int scan_bucket(uint32_t bucket, uint32_t now, std::vector<Key>* expired);
  // Full scan pass with an AGE_DELETE for every expired entry seen
  uint64_t age_pass(uint32_t now);

  // Statistics and trace of the last operation
  void set_trace(bool enable) { trace_enabled_ = enable; }
  const std::vector<Access>& trace() const { return trace_; }
  // The trace keeps the first kTraceLimit steps of an operation
  bool trace_truncated() const { return trace_truncated_; }
  const OperationStats& last_stats() const { return stats_; }
  const ModelCounters& counters() const { return counters_; }
  // Cycles of the last operation under the throughput model
  void set_timing(const TimingParams& params) { timer_ = OperationTimer(params); }
  double last_cycles() const { return timer_.cycles(); }

  // Partial execution, for replay tests: the next operation stops before its step `budget`
  void set_step_budget(int64_t budget) { pending_budget_ = budget; }
  bool last_aborted() const { return aborted_; }
  // Keep each operation's writes so that drop_unfenced_writes can undo them
  void set_write_journal(bool enable) { journal_enabled_ = enable; }
  // Lose up to `count` of the newest writes of `bank` not yet covered by a returned read
  int drop_unfenced_writes(int bank, int count);

  // Undo log of backdoor-visible state, for tests
  void checkpoint();
  void rollback();
  // Addresses written since the checkpoint, as bank << 22 | address
  std::vector<uint32_t> written_since_checkpoint() const;

 private:
  struct Slot {
    int bank;
    uint32_t bucket;
    int slot;
    bool operator==(const Slot& other) const {
      return bank == other.bank && bucket == other.bucket && slot == other.slot;
    }
  };
  struct SlotView {
    uint64_t word0;
    uint64_t word1;
    Entry entry;
    bool parity_ok;
  };
  struct JournalEntry {
    int bank;
    uint32_t address;
    uint64_t old_value;
  };

  uint64_t read(int bank, uint32_t address);
  void write(int bank, uint32_t address, uint64_t value);
  void fence(int bank);
  void wait();
  void drain();
  void step();
  void record(AccessKind kind, int bank, uint32_t address, uint64_t data);

  void read_bucket(int bank, uint32_t bucket, SlotView view[2]);
  void update_counters(const Key& key, int delta);
  uint64_t adjust_counter(uint64_t word, int counter, int delta);
  void retire(const Slot& slot, const SlotView bucket[2], uint32_t now);
  void vacate(const Slot& slot, const SlotView& view);
  bool free_slot(const SlotView& view) const { return !view.entry.valid || !view.parity_ok; }
  bool expired_slot(const SlotView& view, uint32_t now) const {
    return view.entry.valid && view.parity_ok && !expiry_live(view.entry.expiry, now);
  }

  Completion insert(const Key& key, uint32_t ttl, uint32_t now);
  Completion remove(const Key& key, uint32_t now, bool expired_only);
  Completion rebuild();
  Completion clear();

  std::vector<uint64_t> banks_[kBankCount];
  int move_limit_ = kDefaultMoveLimit;

  bool trace_enabled_ = true;
  bool trace_truncated_ = false;
  std::vector<Access> trace_;
  OperationStats stats_;
  ModelCounters counters_;
  OperationTimer timer_;

  bool journal_enabled_ = false;
  int64_t pending_budget_ = -1;
  int64_t budget_ = -1;
  bool aborted_ = false;
  std::vector<JournalEntry> op_journal_;
  size_t covered_[kBankCount] = {0, 0};
  size_t last_read_mark_[kBankCount] = {0, 0};

  bool undo_enabled_ = false;
  std::vector<JournalEntry> undo_;
};

}  // namespace shun
