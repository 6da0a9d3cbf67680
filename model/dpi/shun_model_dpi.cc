// Model DPI functions
#include "shun_model_dpi.h"

#include <vector>

#include "shun_model.h"

namespace {

struct Context {
  shun::Model model;
  std::vector<uint8_t> frame;
  std::vector<shun::Key> scanned;
};

Context* context(void* handle) { return static_cast<Context*>(handle); }

shun::Key make_key(unsigned long long high, unsigned long long low) { return shun::Key{high & 1, low}; }

uint32_t second(int now) { return static_cast<uint32_t>(now) & shun::kSecondMask; }

}  // namespace

extern "C" {

void* shun_model_create(void) { return new Context(); }

void shun_model_destroy(void* model) { delete context(model); }

void shun_model_reset(void* model) {
  context(model)->model.reset();
  context(model)->frame.clear();
  context(model)->scanned.clear();
}

void shun_model_set_move_limit(void* model, int limit) { context(model)->model.set_move_limit(limit); }

int shun_model_move_limit(void* model) { return context(model)->model.move_limit(); }

unsigned long long shun_model_read_word(void* model, int bank, int address) {
  return context(model)->model.word(bank, static_cast<uint32_t>(address));
}

void shun_model_write_word(void* model, int bank, int address, unsigned long long value) {
  context(model)->model.set_word(bank, static_cast<uint32_t>(address), value);
}

void shun_model_frame_begin(void* model) { context(model)->frame.clear(); }

void shun_model_frame_byte(void* model, int value) { context(model)->frame.push_back(static_cast<uint8_t>(value)); }

int shun_model_frame_end(void* model, unsigned long long* key_high, unsigned long long* key_low) {
  const std::vector<uint8_t>& frame = context(model)->frame;
  return shun_model_parse(frame.data(), static_cast<int>(frame.size()), key_high, key_low);
}

int shun_model_parse(const unsigned char* bytes, int length, unsigned long long* key_high,
                     unsigned long long* key_low) {
  shun::Key key;
  bool has_key = length > 0 && shun::parse_frame(bytes, static_cast<size_t>(length), &key);
  *key_high = has_key ? key.high : 0;
  *key_low = has_key ? key.low : 0;
  return has_key ? 1 : 0;
}

int shun_model_filter_hash(int index, unsigned long long key_high, unsigned long long key_low) {
  return static_cast<int>(shun::filter_hash(index & 3, make_key(key_high, key_low)));
}

int shun_model_bucket_hash(int bank, unsigned long long tag) {
  return static_cast<int>(shun::bucket_hash(bank & 1, tag & ((1ULL << shun::kTagBits) - 1)));
}

int shun_model_bucket_index(int bank, unsigned long long key_high, unsigned long long key_low) {
  return static_cast<int>(shun::bucket_index(bank & 1, make_key(key_high, key_low)));
}

int shun_model_lookup(void* model, unsigned long long key_high, unsigned long long key_low, int now,
                      int* filter_hit) {
  shun::LookupResult result = context(model)->model.lookup(make_key(key_high, key_low), second(now));
  if (filter_hit) *filter_hit = result.filter_hit ? 1 : 0;
  return result.drop ? 1 : 0;
}

int shun_model_apply(void* model, int opcode, unsigned long long key_high, unsigned long long key_low, int ttl,
                     int now, int* detail) {
  shun::Operation operation;
  operation.opcode = opcode;
  operation.key = make_key(key_high, key_low);
  operation.ttl = static_cast<uint32_t>(ttl);
  operation.now = second(now);
  shun::Completion completion = context(model)->model.apply(operation);
  if (detail) *detail = static_cast<int>(completion.detail);
  return completion.status;
}

int shun_model_load_key(void* model, unsigned long long key_high, unsigned long long key_low, int ttl, int now) {
  shun::Model& instance = context(model)->model;
  shun::Operation operation;
  operation.opcode = shun::kOpInsert;
  operation.key = make_key(key_high, key_low);
  operation.ttl = static_cast<uint32_t>(ttl);
  operation.now = second(now);
  return instance.apply(operation).status;
}

int shun_model_age_delete(void* model, unsigned long long key_high, unsigned long long key_low, int now) {
  shun::Operation operation;
  operation.opcode = shun::kOpAgeDelete;
  operation.key = make_key(key_high, key_low);
  operation.now = second(now);
  return context(model)->model.apply(operation, shun::Source::kScanner).status;
}

int shun_model_scan_bucket(void* model, int bucket, int now) {
  Context* instance = context(model);
  instance->scanned.clear();
  return instance->model.scan_bucket(static_cast<uint32_t>(bucket), second(now), &instance->scanned);
}

int shun_model_scan_key(void* model, int index, unsigned long long* key_high, unsigned long long* key_low) {
  const std::vector<shun::Key>& scanned = context(model)->scanned;
  if (index < 0 || static_cast<size_t>(index) >= scanned.size()) return 0;
  *key_high = scanned[index].high;
  *key_low = scanned[index].low;
  return 1;
}

void shun_model_set_trace(void* model, int enable) { context(model)->model.set_trace(enable != 0); }

int shun_model_trace_length(void* model) { return static_cast<int>(context(model)->model.trace().size()); }

int shun_model_trace_step(void* model, int index, int* kind, int* bank, int* address, unsigned long long* data) {
  const std::vector<shun::Access>& trace = context(model)->model.trace();
  if (index < 0 || static_cast<size_t>(index) >= trace.size()) return 0;
  const shun::Access& access = trace[index];
  *kind = static_cast<int>(access.kind);
  *bank = access.bank;
  *address = static_cast<int>(access.address);
  *data = access.data;
  return 1;
}

void shun_model_access_counts(void* model, int* reads_a, int* writes_a, int* reads_b, int* writes_b, int* moves) {
  const shun::OperationStats& stats = context(model)->model.last_stats();
  *reads_a = static_cast<int>(stats.reads[0] + stats.fences[0]);
  *writes_a = static_cast<int>(stats.writes[0]);
  *reads_b = static_cast<int>(stats.reads[1] + stats.fences[1]);
  *writes_b = static_cast<int>(stats.writes[1]);
  *moves = static_cast<int>(stats.moves);
}

void shun_model_set_step_budget(void* model, int budget) { context(model)->model.set_step_budget(budget); }

int shun_model_entry_parity_errors(void* model) {
  return static_cast<int>(context(model)->model.counters().entry_parity_errors);
}

int shun_model_filter_parity_errors(void* model) {
  return static_cast<int>(context(model)->model.counters().filter_parity_errors);
}

}  // extern "C"
