// Tables and operations
#include <algorithm>
#include <limits>

#include "shun_model.h"

namespace shun {
namespace {

struct Aborted {};

constexpr uint64_t kLaneSaturated = 0x1FF;

}  // namespace

const char* status_name(int status) {
  switch (status) {
    case kInserted: return "INSERTED";
    case kRefreshed: return "REFRESHED";
    case kDeleted: return "DELETED";
    case kAbsent: return "ABSENT";
    case kTableFull: return "TABLE_FULL";
    case kTtlRejected: return "TTL_REJECTED";
    case kBadOpcode: return "BAD_OPCODE";
    case kRebuilt: return "REBUILT";
    case kCleared: return "CLEARED";
    case kAborted: return "ABORTED";
    default: return "UNKNOWN";
  }
}

uint64_t filter_parity_fill(uint64_t word) {
  word &= kWordMask;
  for (int lane = 0; lane < 4; ++lane) {
    uint64_t parity_bit = 1ULL << (9 * lane + 8);
    word &= ~parity_bit;
    if (!parity64((word >> (9 * lane)) & 0xFF)) word |= parity_bit;
  }
  return word;
}

uint64_t entry_word0(const Entry& entry) {
  return (static_cast<uint64_t>(entry.valid) << 35) | (entry.tag >> 11);
}

// Clear valid and flip tag bit 34 so the entry's 72-bit parity stays odd and a
// single flipped valid bit can never bring the entry back
uint64_t invalid_word0(uint64_t word0) {
  return (word0 & ((1ULL << 34) - 1)) | (~word0 & (1ULL << 34));
}

uint64_t entry_word1(const Entry& entry) {
  return ((entry.tag & 0x7FF) << 25) | (static_cast<uint64_t>(entry.expiry & kSecondMask) << 1) |
         static_cast<uint64_t>(entry.parity);
}

Entry entry_unpack(uint64_t word0, uint64_t word1) {
  Entry entry;
  entry.valid = (word0 >> 35) & 1;
  entry.tag = ((word0 & ((1ULL << 35) - 1)) << 11) | ((word1 >> 25) & 0x7FF);
  entry.expiry = static_cast<uint32_t>((word1 >> 1) & kSecondMask);
  entry.parity = word1 & 1;
  return entry;
}

Entry entry_make(uint64_t tag, uint32_t expiry) {
  Entry entry;
  entry.valid = true;
  entry.tag = tag & ((1ULL << kTagBits) - 1);
  entry.expiry = expiry & kSecondMask;
  entry.parity = !(parity64(entry.tag) ^ parity64(entry.expiry) ^ true);
  return entry;
}

Model::Model() {
  for (auto& bank : banks_) bank.assign(kBankWords, 0);
  reset();
}

void Model::reset() {
  for (auto& bank : banks_) {
    std::fill(bank.begin(), bank.begin() + kBucketBase, kFilterWordEmpty);
    for (uint32_t address = kBucketBase; address < kBankWords; ++address)
      bank[address] = (address & 1) ? kEntryWord1Empty : kEntryWord0Empty;
  }
  trace_.clear();
  trace_truncated_ = false;
  stats_ = OperationStats();
  counters_ = ModelCounters();
  op_journal_.clear();
  undo_.clear();
  undo_enabled_ = false;
}

void Model::set_move_limit(int limit) { move_limit_ = std::max(0, std::min(limit, kMoveLimitMax)); }

void Model::set_word(int bank, uint32_t address, uint64_t value) {
  uint64_t& slot = banks_[bank & 1][address & (kBankWords - 1)];
  if (undo_enabled_) undo_.push_back({bank & 1, address & (kBankWords - 1), slot});
  slot = value & kWordMask;
}

// Access program

void Model::record(AccessKind kind, int bank, uint32_t address, uint64_t data) {
  timer_.step(kind, bank);
  if (!trace_enabled_) return;
  if (trace_.size() >= kTraceLimit) {
    trace_truncated_ = true;
    return;
  }
  trace_.push_back({kind, bank, address, data});
}

void Model::step() {
  if (budget_ < 0) return;
  if (budget_ == 0) throw Aborted();
  --budget_;
}

uint64_t Model::read(int bank, uint32_t address) {
  step();
  ++stats_.reads[bank];
  last_read_mark_[bank] = op_journal_.size();
  uint64_t value = banks_[bank][address];
  record(AccessKind::kRead, bank, address, value);
  return value;
}

void Model::write(int bank, uint32_t address, uint64_t value) {
  step();
  ++stats_.writes[bank];
  uint64_t& slot = banks_[bank][address];
  if (journal_enabled_) op_journal_.push_back({bank, address, slot});
  if (undo_enabled_) undo_.push_back({bank, address, slot});
  slot = value & kWordMask;
  record(AccessKind::kWrite, bank, address, slot);
}

// A fence is a read of address 0 whose data is dropped; its return shows that every earlier write of the bank is done
void Model::fence(int bank) {
  step();
  ++stats_.fences[bank];
  last_read_mark_[bank] = op_journal_.size();
  record(AccessKind::kFence, bank, 0, banks_[bank][0]);
}

void Model::wait() {
  step();
  ++stats_.waits;
  for (int bank = 0; bank < kBankCount; ++bank) covered_[bank] = std::max(covered_[bank], last_read_mark_[bank]);
  record(AccessKind::kWait, 0, 0, 0);
}

void Model::drain() {
  ++stats_.drains;
  record(AccessKind::kDrain, 0, 0, 0);
}

int Model::drop_unfenced_writes(int bank, int count) {
  int dropped = 0;
  for (size_t i = op_journal_.size(); i > covered_[bank] && dropped < count; --i) {
    const JournalEntry& entry = op_journal_[i - 1];
    if (entry.bank != bank) continue;
    banks_[bank][entry.address] = entry.old_value;
    ++dropped;
  }
  return dropped;
}

void Model::checkpoint() {
  undo_.clear();
  undo_enabled_ = true;
}

void Model::rollback() {
  for (size_t i = undo_.size(); i > 0; --i) banks_[undo_[i - 1].bank][undo_[i - 1].address] = undo_[i - 1].old_value;
  undo_.clear();
  undo_enabled_ = false;
}

std::vector<uint32_t> Model::written_since_checkpoint() const {
  std::vector<uint32_t> result;
  for (const JournalEntry& entry : undo_) result.push_back((static_cast<uint32_t>(entry.bank) << 22) | entry.address);
  std::sort(result.begin(), result.end());
  result.erase(std::unique(result.begin(), result.end()), result.end());
  return result;
}

// Building blocks

void Model::read_bucket(int bank, uint32_t bucket, SlotView view[2]) {
  for (int slot = 0; slot < 2; ++slot) {
    view[slot].word0 = read(bank, entry_address(bucket, slot, 0));
    view[slot].word1 = read(bank, entry_address(bucket, slot, 1));
    view[slot].entry = entry_unpack(view[slot].word0, view[slot].word1);
    view[slot].parity_ok = entry_parity_ok(view[slot].word0, view[slot].word1);
  }
}

uint64_t Model::adjust_counter(uint64_t word, int counter, int delta) {
  // Saturate every lane with bad parity, because its true counts are unknown
  for (int lane = 0; lane < 4; ++lane) {
    if (lane_parity_ok(word, lane)) continue;
    word |= kLaneSaturated << (9 * lane);
    ++stats_.filter_parity_errors;
    ++counters_.filter_parity_errors;
  }

  int value = counter_get(word, counter);
  if (delta > 0 && value < kCounterMax) {
    ++value;
  } else if (delta < 0 && value != kCounterMax) {
    if (value == 0)
      ++counters_.counter_underflows;
    else
      --value;
  }
  int shift = counter_shift(counter);
  word = (word & ~(15ULL << shift)) | (static_cast<uint64_t>(value) << shift);
  return filter_parity_fill(word);
}

void Model::update_counters(const Key& key, int delta) {
  uint32_t hash[kFilterCount];
  uint32_t address[kFilterCount];
  uint64_t value[kFilterCount];
  for (int index = 0; index < kFilterCount; ++index) {
    hash[index] = filter_hash(index, key);
    address[index] = filter_address(index, hash[index] >> 3);
    value[index] = read(filter_bank(index), address[index]);
  }
  wait();
  for (int index = 0; index < kFilterCount; ++index)
    write(filter_bank(index), address[index], adjust_counter(value[index], hash[index] & 7, delta));
}

// Retire the expired occupant of `slot` as an aging delete of its key would, with the slot's own bucket
// already read: every expired copy goes, and the key is uncounted once no valid copy is left. The counter
// reads come after the invalidations in both banks, so they also fence them.
void Model::retire(const Slot& slot, const SlotView bucket[2], uint32_t now) {
  ++stats_.retired;
  const uint64_t tag = bucket[slot.slot].entry.tag;
  const Key occupant = key_from_entry(slot.bank, slot.bucket, tag);
  const int other_bank = 1 - slot.bank;
  const uint32_t other_bucket = bucket_index(other_bank, occupant);
  SlotView other[2];
  read_bucket(other_bank, other_bucket, other);
  wait();

  auto copy = [&](const SlotView& view) { return view.entry.valid && view.parity_ok && view.entry.tag == tag; };
  bool kept = false;
  write(slot.bank, entry_address(slot.bucket, slot.slot, 0), invalid_word0(bucket[slot.slot].word0));
  const SlotView& neighbour = bucket[slot.slot ^ 1];
  if (copy(neighbour)) {
    if (expiry_live(neighbour.entry.expiry, now))
      kept = true;
    else
      write(slot.bank, entry_address(slot.bucket, slot.slot ^ 1, 0), invalid_word0(neighbour.word0));
  }
  for (int index = 0; index < 2; ++index) {
    if (!copy(other[index])) continue;
    if (expiry_live(other[index].entry.expiry, now))
      kept = true;
    else
      write(other_bank, entry_address(other_bucket, index, 0), invalid_word0(other[index].word0));
  }
  if (!kept) update_counters(occupant, -1);
}

// Invalidate a free slot that still holds a valid word 0, so that no lookup sees its word 0 with a new word 1
void Model::vacate(const Slot& slot, const SlotView& view) {
  if (!view.entry.valid) return;
  if (!view.parity_ok) {
    ++stats_.entry_parity_errors;
    ++counters_.entry_parity_errors;
  }
  write(slot.bank, entry_address(slot.bucket, slot.slot, 0), invalid_word0(view.word0));
}

// Operations

Completion Model::apply(const Operation& operation, Source source) {
  trace_.clear();
  trace_truncated_ = false;
  stats_ = OperationStats();
  timer_.start();
  aborted_ = false;
  op_journal_.clear();
  for (int bank = 0; bank < kBankCount; ++bank) covered_[bank] = last_read_mark_[bank] = 0;
  budget_ = pending_budget_;
  pending_budget_ = -1;

  uint32_t now = operation.now & kSecondMask;
  Completion completion;
  try {
    switch (operation.opcode) {
      case kOpInsert: completion = insert(operation.key, operation.ttl, now); break;
      case kOpDelete: completion = remove(operation.key, now, false); break;
      case kOpRebuild: completion = rebuild(); break;
      case kOpClear: completion = clear(); break;
      case kOpAgeDelete:
        if (source == Source::kScanner)
          completion = remove(operation.key, now, true);
        else
          completion = {kBadOpcode, 0};
        break;
      default: completion = {kBadOpcode, 0}; break;
    }
  } catch (const Aborted&) {
    aborted_ = true;
    completion = {kAborted, 0};
  }
  budget_ = -1;
  return completion;
}

Completion Model::insert(const Key& key, uint32_t ttl, uint32_t now) {
  if (ttl < 1 || ttl > kTtlMax) return {kTtlRejected, 0};
  const uint64_t tag = key_tag(key);
  const Entry fresh = entry_make(tag, (now + ttl) & kSecondMask);
  const uint32_t home[kBankCount] = {bucket_index(0, key), bucket_index(1, key)};
  auto home_slot = [&](int i) { return Slot{i >> 1, home[i >> 1], i & 1}; };

  // Read both candidate buckets
  SlotView view[4];
  read_bucket(0, home[0], view);
  read_bucket(1, home[1], view + 2);
  wait();

  // Refresh every copy of a present key
  uint32_t copies = 0;
  bool written[kBankCount] = {false, false};
  for (int i = 0; i < 4; ++i) {
    if (!view[i].entry.valid || !view[i].parity_ok || view[i].entry.tag != tag) continue;
    write(i >> 1, entry_address(home[i >> 1], i & 1, 1), entry_word1(fresh));
    written[i >> 1] = true;
    ++copies;
  }
  if (copies > 0) {
    for (int bank = 0; bank < kBankCount; ++bank)
      if (written[bank]) fence(bank);
    wait();
    drain();
    return {kRefreshed, copies};
  }

  // Take a free slot, else an expired one
  int target = -1;
  for (int i = 0; i < 4 && target < 0; ++i)
    if (free_slot(view[i])) target = i;
  if (target >= 0) vacate(home_slot(target), view[target]);
  for (int i = 0; i < 4 && target < 0; ++i) {
    if (!expired_slot(view[i], now)) continue;
    retire(home_slot(i), view + (i & 2), now);
    target = i;
  }

  Slot destination = target >= 0 ? home_slot(target) : Slot{0, 0, 0};
  uint32_t moves = 0;
  if (target < 0) {
    // Search breadth first from the four home slots, reading only
    struct Node {
      Slot slot;
      SlotView occupant;
      int parent;
      int depth;
    };
    std::vector<Node> nodes;
    for (int i = 0; i < 4; ++i) nodes.push_back({home_slot(i), view[i], -1, 1});
    bool found = false;
    Slot end{0, 0, 0};
    int last = -1;
    for (size_t head = 0; head < nodes.size() && !found; ++head) {
      const Node node = nodes[head];
      if (node.depth > move_limit_) break;
      const int bank = 1 - node.slot.bank;
      const uint32_t bucket = alternate_bucket(node.slot.bucket, node.occupant.entry.tag);
      SlotView candidate[2];
      read_bucket(bank, bucket, candidate);
      wait();
      ++stats_.search_reads;

      // Slots on the node's own path are never taken again
      bool on_path[2] = {false, false};
      for (int n = static_cast<int>(head); n >= 0; n = nodes[n].parent)
        if (nodes[n].slot.bank == bank && nodes[n].slot.bucket == bucket) on_path[nodes[n].slot.slot] = true;

      // A copy of the occupant, left by an interrupted move, counts as free
      int pick = -1;
      bool expired = false;
      for (int slot = 0; slot < 2 && pick < 0; ++slot) {
        const SlotView& seen = candidate[slot];
        if (!on_path[slot] && (free_slot(seen) || seen.entry.tag == node.occupant.entry.tag)) pick = slot;
      }
      for (int slot = 0; slot < 2 && pick < 0; ++slot) {
        if (on_path[slot] || !expired_slot(candidate[slot], now)) continue;
        pick = slot;
        expired = true;
      }
      if (pick >= 0) {
        end = Slot{bank, bucket, pick};
        if (expired)
          retire(end, candidate, now);
        else
          vacate(end, candidate[pick]);
        found = true;
        last = static_cast<int>(head);
        break;
      }
      if (node.depth == move_limit_) continue;
      for (int slot = 0; slot < 2; ++slot)
        if (!on_path[slot]) nodes.push_back({Slot{bank, bucket, slot}, candidate[slot], static_cast<int>(head), node.depth + 1});
    }
    if (!found) return {kTableFull, 0};

    // Move from the far end back, each copy complete and drained before its source is erased
    std::vector<int> chain;
    for (int n = last; n >= 0; n = nodes[n].parent) chain.push_back(n);
    Slot hole = end;
    for (int n : chain) {
      const SlotView& occupant = nodes[n].occupant;
      write(hole.bank, entry_address(hole.bucket, hole.slot, 1), occupant.word1);
      write(hole.bank, entry_address(hole.bucket, hole.slot, 0), occupant.word0);
      fence(hole.bank);
      wait();
      drain();
      hole = nodes[n].slot;
      write(hole.bank, entry_address(hole.bucket, hole.slot, 0), invalid_word0(occupant.word0));
      ++moves;
    }
    destination = hole;
    stats_.moves = moves;
  }

  // Count the key, then place its entry once both banks hold the counts
  update_counters(key, +1);
  fence(1 - destination.bank);
  wait();
  write(destination.bank, entry_address(destination.bucket, destination.slot, 1), entry_word1(fresh));
  write(destination.bank, entry_address(destination.bucket, destination.slot, 0), entry_word0(fresh));
  fence(destination.bank);
  wait();
  drain();
  return {kInserted, moves};
}

Completion Model::remove(const Key& key, uint32_t now, bool expired_only) {
  const uint64_t tag = key_tag(key);
  const uint32_t home[kBankCount] = {bucket_index(0, key), bucket_index(1, key)};

  SlotView view[4];
  read_bucket(0, home[0], view);
  read_bucket(1, home[1], view + 2);
  wait();

  // Invalidate matching copies
  uint32_t removed = 0;
  uint32_t kept = 0;
  for (int i = 0; i < 4; ++i) {
    if (!view[i].entry.valid || !view[i].parity_ok || view[i].entry.tag != tag) continue;
    if (expired_only && expiry_live(view[i].entry.expiry, now)) {
      ++kept;
      continue;
    }
    write(i >> 1, entry_address(home[i >> 1], i & 1, 0), invalid_word0(view[i].word0));
    ++removed;
  }
  if (removed == 0) return {kAbsent, 0};

  // Uncount the key once no copy is left
  if (kept == 0) update_counters(key, -1);
  if (!expired_only) {
    fence(0);
    fence(1);
    wait();
    drain();
  }
  return {kDeleted, removed};
}

Completion Model::rebuild() {
  for (uint32_t address = 0; address < kBucketBase; ++address) {
    write(0, address, kFilterWordEmpty);
    write(1, address, kFilterWordEmpty);
  }

  uint32_t lost = 0;
  for (uint32_t bucket = 0; bucket < kBucketCount; ++bucket) {
    SlotView view[4];
    read_bucket(0, bucket, view);
    read_bucket(1, bucket, view + 2);
    wait();
    for (int i = 0; i < 4; ++i) {
      if (!view[i].entry.valid) continue;
      if (view[i].parity_ok) {
        update_counters(key_from_entry(i >> 1, bucket, view[i].entry.tag), +1);
      } else {
        write(i >> 1, entry_address(bucket, i & 1, 0), kEntryWord0Empty);
        write(i >> 1, entry_address(bucket, i & 1, 1), kEntryWord1Empty);
        ++lost;
        ++stats_.entry_parity_errors;
        ++counters_.entry_parity_errors;
      }
    }
  }

  fence(0);
  fence(1);
  wait();
  drain();
  return {kRebuilt, std::min(lost, kDetailMask)};
}

Completion Model::clear() {
  for (uint32_t address = 0; address < kBankWords; ++address) {
    uint64_t value = address < kBucketBase ? kFilterWordEmpty : (address & 1) ? kEntryWord1Empty : kEntryWord0Empty;
    write(0, address, value);
    write(1, address, value);
  }
  fence(0);
  fence(1);
  wait();
  drain();
  return {kCleared, 0};
}

// Lookup and aging

bool Model::filter_hit(const Key& key) {
  counters_.lookup_reads += kFilterCount;
  return decide(key, 0).filter_hit;
}

LookupResult Model::lookup(const Key& key, uint32_t now) {
  LookupResult result = decide(key, now);
  counters_.lookup_reads += result.filter_hit ? kFilterCount + 8 : kFilterCount;
  return result;
}

LookupResult Model::decide(const Key& key, uint32_t now) const {
  LookupResult result;
  for (int index = 0; index < kFilterCount; ++index) {
    uint32_t hash = filter_hash(index, key);
    uint64_t word = banks_[filter_bank(index)][filter_address(index, hash >> 3)];
    int counter = hash & 7;
    if (lane_parity_ok(word, counter >> 1) && counter_get(word, counter) == 0) return result;
  }
  result.filter_hit = true;

  now &= kSecondMask;
  const uint64_t tag = key_tag(key);
  for (int bank = 0; bank < kBankCount; ++bank) {
    uint32_t bucket = bucket_index(bank, key);
    for (int slot = 0; slot < 2; ++slot) {
      uint64_t word0 = banks_[bank][entry_address(bucket, slot, 0)];
      uint64_t word1 = banks_[bank][entry_address(bucket, slot, 1)];
      Entry entry = entry_unpack(word0, word1);
      if (entry.valid && entry_parity_ok(word0, word1) && entry.tag == tag && expiry_live(entry.expiry, now))
        result.drop = true;
    }
  }
  return result;
}

int Model::scan_bucket(uint32_t bucket, uint32_t now, std::vector<Key>* expired) {
  now &= kSecondMask;
  bucket &= kBucketCount - 1;
  int found = 0;
  for (int bank = 0; bank < kBankCount; ++bank) {
    for (int slot = 0; slot < 2; ++slot) {
      uint64_t word0 = banks_[bank][entry_address(bucket, slot, 0)];
      uint64_t word1 = banks_[bank][entry_address(bucket, slot, 1)];
      counters_.scan_reads += 2;
      Entry entry = entry_unpack(word0, word1);
      if (!entry.valid || !entry_parity_ok(word0, word1) || expiry_live(entry.expiry, now)) continue;
      if (expired) expired->push_back(key_from_entry(bank, bucket, entry.tag));
      ++found;
    }
  }
  return found;
}

uint64_t Model::age_pass(uint32_t now) {
  uint64_t deleted = 0;
  std::vector<Key> expired;
  for (uint32_t bucket = 0; bucket < kBucketCount; ++bucket) {
    expired.clear();
    if (scan_bucket(bucket, now, &expired) == 0) continue;
    for (const Key& key : expired) {
      Operation operation;
      operation.opcode = kOpAgeDelete;
      operation.key = key;
      operation.now = now;
      if (apply(operation, Source::kScanner).status == kDeleted) ++deleted;
    }
  }
  return deleted;
}

// Throughput model

OperationTimer::OperationTimer(const TimingParams& params)
    : params_(params),
      per_access_(static_cast<double>(params.slot_cycles) / (params.slot_cycles - params.lookup_accesses_per_slot)) {
  start();
}

void OperationTimer::start() {
  now_ = 0;
  issue_[0] = issue_[1] = 0;
  read_return_ = 0;
  last_write_ = -std::numeric_limits<double>::infinity();
}

// Update accesses get the cycles that worst-case lookups leave; a drain ends a fixed time after the last write
void OperationTimer::step(AccessKind kind, int bank) {
  switch (kind) {
    case AccessKind::kRead:
    case AccessKind::kFence:
      issue_[bank] = std::max(issue_[bank], now_) + per_access_;
      read_return_ = std::max(read_return_, issue_[bank] + params_.round_trip);
      break;
    case AccessKind::kWrite:
      issue_[bank] = std::max(issue_[bank], now_) + per_access_;
      last_write_ = std::max(last_write_, issue_[bank]);
      break;
    case AccessKind::kWait:
      now_ = std::max({now_, read_return_, issue_[0], issue_[1]});
      break;
    case AccessKind::kDrain:
      now_ = std::max(now_, last_write_ + params_.drain);
      break;
  }
}

double OperationTimer::cycles() const { return std::max({now_, issue_[0], issue_[1]}); }

double operation_cycles(const std::vector<Access>& trace, const TimingParams& params) {
  OperationTimer timer(params);
  for (const Access& access : trace) timer.step(access.kind, access.bank);
  return timer.cycles();
}

}  // namespace shun
