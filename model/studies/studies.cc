// Full-size model studies
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "shun_model.h"

using namespace shun;

namespace {

constexpr uint32_t kLongTtl = 1000000;
constexpr uint32_t kStartSecond = 1000;
constexpr size_t kTableKeys = 1500000;
constexpr uint64_t kCleanMinimum = 10000000;
constexpr uint32_t kCleanBase = 0x80000000u;

// Bijective 32-bit mixer, so that keys drawn from disjoint index ranges never meet
uint32_t mix32(uint32_t x) {
  x ^= x >> 16;
  x *= 0x7FEB352Du;
  x ^= x >> 15;
  x *= 0x846CA68Bu;
  x ^= x >> 16;
  return x;
}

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
};

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[1024];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

std::string with_commas(uint64_t value) {
  std::string digits = std::to_string(value);
  std::string result;
  for (size_t i = 0; i < digits.size(); ++i) {
    if (i > 0 && (digits.size() - i) % 3 == 0) result += ',';
    result += digits[i];
  }
  return result;
}

Completion run(Model& model, int opcode, const Key& key, uint32_t ttl, uint32_t now,
               Source source = Source::kHost) {
  Operation operation;
  operation.opcode = opcode;
  operation.key = key;
  operation.ttl = ttl;
  operation.now = now;
  return model.apply(operation, source);
}

// Per-kind record of operations
struct Profile {
  uint64_t count = 0;
  uint64_t reads[2] = {0, 0};
  uint64_t writes[2] = {0, 0};
  uint64_t waits = 0;
  uint64_t drains = 0;
  double cycles = 0;
  double max_cycles = 0;
  uint64_t max_accesses = 0;
  std::vector<float> samples;

  void add(const Model& model) {
    const OperationStats& stats = model.last_stats();
    ++count;
    for (int bank = 0; bank < 2; ++bank) {
      reads[bank] += stats.reads[bank] + stats.fences[bank];
      writes[bank] += stats.writes[bank];
    }
    waits += stats.waits;
    drains += stats.drains;
    double time = model.last_cycles();
    cycles += time;
    max_cycles = std::max(max_cycles, time);
    max_accesses = std::max(max_accesses, stats.accesses());
    if (samples.size() < 4000000) samples.push_back(static_cast<float>(time));
  }
  void merge(const Profile& other) {
    count += other.count;
    for (int bank = 0; bank < 2; ++bank) {
      reads[bank] += other.reads[bank];
      writes[bank] += other.writes[bank];
    }
    waits += other.waits;
    drains += other.drains;
    cycles += other.cycles;
    max_cycles = std::max(max_cycles, other.max_cycles);
    max_accesses = std::max(max_accesses, other.max_accesses);
    samples.insert(samples.end(), other.samples.begin(), other.samples.end());
  }
  double mean(uint64_t total) const { return count ? static_cast<double>(total) / count : 0; }
  double mean_cycles() const { return count ? cycles / count : 0; }
  double percentile(double fraction) {
    if (samples.empty()) return 0;
    size_t index = std::min(samples.size() - 1, static_cast<size_t>(fraction * samples.size()));
    std::nth_element(samples.begin(), samples.begin() + index, samples.end());
    return samples[index];
  }
};

struct Histogram {
  std::vector<uint64_t> counts;
  void add(size_t value) {
    if (counts.size() <= value) counts.resize(value + 1, 0);
    ++counts[value];
  }
  uint64_t total() const {
    uint64_t sum = 0;
    for (uint64_t count : counts) sum += count;
    return sum;
  }
  size_t max() const { return counts.empty() ? 0 : counts.size() - 1; }
  void merge(const Histogram& other) {
    for (size_t value = 0; value < other.counts.size(); ++value)
      for (uint64_t i = 0; i < other.counts[value]; ++i) add(value);
  }
};

// Classify an operation for the throughput table
std::string insert_kind(const Model& model, int status) {
  const OperationStats& stats = model.last_stats();
  if (status == kRefreshed) return "INSERT, refresh";
  if (status == kTableFull) return "INSERT, table full";
  if (stats.moves > 0) return "INSERT, with moves";
  if (stats.retired > 0) return "INSERT, over an expired entry";
  return "INSERT, free slot";
}

struct Workload {
  std::string name;
  std::vector<Key> keys;
  std::function<void(const std::function<void(const Key&)>&)> clean;
};

// Workloads

std::vector<Key> random_ipv4(uint32_t first, size_t count) {
  std::vector<Key> keys;
  keys.reserve(count);
  for (size_t i = 0; i < count; ++i) keys.push_back(ipv4_key(mix32(first + static_cast<uint32_t>(i))));
  return keys;
}

// /16 prefixes of the form 4r + 1, so that the two neighbours of each are never chosen
struct ClusterLayout {
  std::vector<uint32_t> prefixes;
  std::vector<bool> inserted;
  std::vector<Key> keys;
  std::string description;

  ClusterLayout() {
    Random random(0xC1u);
    std::set<uint32_t> chosen;
    while (chosen.size() < 72) chosen.insert(4 * static_cast<uint32_t>(random.next() % 16384) + 1);
    prefixes.assign(chosen.begin(), chosen.end());
    for (size_t i = prefixes.size(); i > 1; --i) std::swap(prefixes[i - 1], prefixes[random.next() % i]);
    inserted.assign(prefixes.size() << 16, false);

    auto add = [&](size_t block, uint32_t low16) {
      if (keys.size() >= kTableKeys || inserted[(block << 16) | low16]) return;
      inserted[(block << 16) | low16] = true;
      keys.push_back(ipv4_key((prefixes[block] << 16) | low16));
    };
    auto pick_slash24 = [&](int count) {
      std::vector<uint32_t> all(256);
      for (uint32_t i = 0; i < 256; ++i) all[i] = i;
      for (size_t i = 255; i > 0; --i) std::swap(all[i], all[random.next() % (i + 1)]);
      all.resize(count);
      std::sort(all.begin(), all.end());
      return all;
    };
    // Whole /16s, lower halves of /16s, whole /24s, lower halves of /24s
    for (size_t block = 0; block < 8; ++block)
      for (uint32_t low = 0; low < 65536; ++low) add(block, low);
    for (size_t block = 8; block < 16; ++block)
      for (uint32_t low = 0; low < 32768; ++low) add(block, low);
    for (size_t block = 16; block < 48; ++block)
      for (uint32_t third : pick_slash24(64))
        for (uint32_t low = 0; low < 256; ++low) add(block, (third << 8) | low);
    for (size_t block = 48; block < 72; ++block)
      for (uint32_t third : pick_slash24(62))
        for (uint32_t low = 0; low < 128; ++low) add(block, (third << 8) | low);
    description =
        "8 whole /16s, the lower halves of 8 /16s, 64 whole /24s in each of 32 /16s and the lower halves of up to "
        "62 /24s in each of 24 /16s";
  }

  // Every address of the 72 /16s not inserted, then all of both neighbouring /16s
  void clean(const std::function<void(const Key&)>& visit, int stride) const {
    uint64_t index = 0;
    for (size_t block = 0; block < prefixes.size(); ++block)
      for (uint32_t low = 0; low < 65536; ++low)
        if (!inserted[(block << 16) | low] && index++ % stride == 0) visit(ipv4_key((prefixes[block] << 16) | low));
    for (uint32_t prefix : prefixes)
      for (uint32_t neighbour : {prefix - 1, prefix + 1})
        for (uint32_t low = 0; low < 65536; ++low)
          if (index++ % stride == 0) visit(ipv4_key((neighbour << 16) | low));
  }
};

// /48 sites of the form 4r + 1 with their /64 subnets
struct SiteLayout {
  std::vector<uint64_t> full_sites;
  std::vector<uint64_t> partial_sites;
  std::vector<Key> keys;
  static constexpr uint32_t kPartialSubnets = 190;
  static constexpr uint32_t kCleanSubnets = 7400;

  SiteLayout() {
    Random random(0x6E5u);
    std::set<uint64_t> chosen;
    auto draw = [&]() {
      for (;;) {
        uint64_t site = ((random.next() & ((1ULL << 46) - 1)) << 2) | 1;
        if (chosen.insert(site).second) return site;
      }
    };
    for (int i = 0; i < 20; ++i) full_sites.push_back(draw());
    for (int i = 0; i < 1000; ++i) partial_sites.push_back(draw());
    for (uint64_t site : full_sites)
      for (uint32_t subnet = 0; subnet < 65536; ++subnet) keys.push_back(ipv6_key((site << 16) | subnet));
    for (uint64_t site : partial_sites)
      for (uint32_t subnet = 0; subnet < kPartialSubnets && keys.size() < kTableKeys; ++subnet)
        keys.push_back(ipv6_key((site << 16) | subnet));
  }

  // Both neighbouring sites of every full site, then unused subnets of the partial sites
  void clean(const std::function<void(const Key&)>& visit, int stride) const {
    uint64_t index = 0;
    for (uint64_t site : full_sites)
      for (uint64_t neighbour : {site - 1, site + 1})
        for (uint32_t subnet = 0; subnet < 65536; ++subnet)
          if (index++ % stride == 0) visit(ipv6_key((neighbour << 16) | subnet));
    for (uint64_t site : partial_sites)
      for (uint32_t subnet = kPartialSubnets; subnet < kPartialSubnets + kCleanSubnets; ++subnet)
        if (index++ % stride == 0) visit(ipv6_key((site << 16) | subnet));
  }
};

// Filter statistics

struct FilterFill {
  double nonzero[kFilterCount] = {0, 0, 0, 0};
  uint64_t saturated = 0;
  int max_counter = 0;
};

FilterFill filter_fill(const Model& model) {
  FilterFill fill;
  for (int index = 0; index < kFilterCount; ++index) {
    uint64_t nonzero = 0;
    for (uint32_t word = 0; word < kFilterWords; ++word) {
      uint64_t value = model.word(filter_bank(index), filter_address(index, word));
      for (int counter = 0; counter < 8; ++counter) {
        int count = counter_get(value, counter);
        nonzero += count != 0;
        fill.saturated += count == kCounterMax;
        fill.max_counter = std::max(fill.max_counter, count);
      }
    }
    fill.nonzero[index] = static_cast<double>(nonzero) / (8.0 * kFilterWords);
  }
  return fill;
}

struct Occupancy {
  uint64_t valid = 0;
  uint64_t live = 0;
  uint64_t expired = 0;
};

Occupancy occupancy(const Model& model, uint32_t now) {
  Occupancy result;
  for (int bank = 0; bank < kBankCount; ++bank) {
    for (uint32_t address = kBucketBase; address < kBankWords; address += 2) {
      uint64_t word0 = model.word(bank, address);
      if (!(word0 >> 35)) continue;
      uint64_t word1 = model.word(bank, address + 1);
      ++result.valid;
      Entry entry = entry_unpack(word0, word1);
      if (expiry_live(entry.expiry, now))
        ++result.live;
      else
        ++result.expired;
    }
  }
  return result;
}

struct CleanResult {
  uint64_t tested = 0;
  uint64_t filter_hits = 0;
  uint64_t skipped_present = 0;
};

CleanResult measure_clean(Model& model, uint32_t now,
                          const std::function<void(const std::function<void(const Key&)>&)>& clean) {
  CleanResult result;
  clean([&](const Key& key) {
    LookupResult decision = model.decide(key, now);
    if (decision.drop) {
      ++result.skipped_present;
      return;
    }
    ++result.tested;
    result.filter_hits += decision.filter_hit;
  });
  return result;
}

// Report

struct Report {
  std::string text;
  void line(const std::string& value = "") { text += value + "\n"; }
};

double ideal_false_positive(double keys) {
  double fill = 1.0 - std::exp(-keys / (8.0 * kFilterWords));
  return std::pow(fill, 4);
}

struct FillRun {
  uint64_t failures = 0;
  Histogram moves;
  std::map<std::string, Profile> profiles;
};

FillRun fill_table(Model& model, const std::vector<Key>& keys, uint32_t now) {
  FillRun run_result;
  for (const Key& key : keys) {
    Completion completion = run(model, kOpInsert, key, kLongTtl, now);
    if (completion.status == kTableFull) ++run_result.failures;
    if (completion.status == kInserted) run_result.moves.add(completion.detail);
    run_result.profiles[insert_kind(model, completion.status)].add(model);
  }
  return run_result;
}

}  // namespace

int main(int argc, char** argv) {
  const char* out_path = nullptr;
  bool quick = false;
  TimingParams timing;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--out") && i + 1 < argc) {
      out_path = argv[++i];
    } else if (!std::strcmp(argv[i], "--quick")) {
      quick = true;
    } else if (!std::strcmp(argv[i], "--round-trip") && i + 1 < argc) {
      timing.round_trip = std::atoi(argv[++i]);
    } else if (!std::strcmp(argv[i], "--drain") && i + 1 < argc) {
      timing.drain = std::atoi(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: studies [--out FILE] [--quick] [--round-trip CYCLES] [--drain CYCLES]\n");
      return 2;
    }
  }
  if (timing.round_trip <= 0 || timing.drain <= 0) {
    std::fprintf(stderr, "studies: round trip and drain must be positive\n");
    return 2;
  }
  const auto start = std::chrono::steady_clock::now();
  const double cycles_per_second = timing.lookup_mhz * 1e6;
  bool bars_met = true;
  std::vector<std::string> misses;

  Model model;
  model.set_trace(false);
  model.set_timing(timing);
  std::map<std::string, Profile> profiles;
  Histogram fill_moves;

  // False-positive rate at 1.5 million keys
  std::printf("studies: building workloads\n");
  std::fflush(stdout);
  ClusterLayout clusters;
  SiteLayout sites;
  std::vector<Workload> workloads;
  {
    Workload workload;
    workload.name = "random IPv4";
    workload.keys = random_ipv4(0, kTableKeys);
    workload.clean = [](const std::function<void(const Key&)>& visit) {
      for (uint32_t i = 0; i < kCleanMinimum; ++i) visit(ipv4_key(mix32(kCleanBase + i)));
    };
    workloads.push_back(workload);
  }
  {
    Workload workload;
    workload.name = "clustered IPv4";
    workload.keys = clusters.keys;
    workload.clean = [&clusters](const std::function<void(const Key&)>& visit) { clusters.clean(visit, 1); };
    workloads.push_back(workload);
  }
  {
    Workload workload;
    workload.name = "IPv6 /64 in /48 sites";
    workload.keys = sites.keys;
    workload.clean = [&sites](const std::function<void(const Key&)>& visit) { sites.clean(visit, 1); };
    workloads.push_back(workload);
  }
  {
    Workload workload;
    workload.name = "mix";
    workload.keys = random_ipv4(0, kTableKeys / 3);
    for (size_t i = 0; i < clusters.keys.size(); i += 3) workload.keys.push_back(clusters.keys[i]);
    for (size_t i = 0; i < sites.keys.size() && workload.keys.size() < kTableKeys; i += 3)
      workload.keys.push_back(sites.keys[i]);
    workload.clean = [&clusters, &sites](const std::function<void(const Key&)>& visit) {
      for (uint32_t i = 0; i < 3600000; ++i) visit(ipv4_key(mix32(kCleanBase + i)));
      clusters.clean(visit, 4);
      sites.clean(visit, 3);
    };
    workloads.push_back(workload);
  }

  struct WorkloadResult {
    std::string name;
    size_t keys;
    uint64_t failures;
    CleanResult clean;
    FilterFill fill;
    size_t max_moves;
    double seconds;
  };
  std::vector<WorkloadResult> workload_results;
  for (Workload& workload : workloads) {
    if (quick) workload.keys.resize(std::min(workload.keys.size(), kTableKeys / 10));
    auto begin = std::chrono::steady_clock::now();
    model.reset();
    std::printf("studies: %s, inserting %zu keys\n", workload.name.c_str(), workload.keys.size());
    std::fflush(stdout);
    FillRun filled = fill_table(model, workload.keys, kStartSecond);
    for (auto& item : filled.profiles) profiles[item.first].merge(item.second);
    if (workload.name == "random IPv4") fill_moves = filled.moves;
    std::printf("studies: %s, testing clean keys\n", workload.name.c_str());
    std::fflush(stdout);
    CleanResult clean = measure_clean(model, kStartSecond + 1, workload.clean);
    WorkloadResult result{workload.name, workload.keys.size(), filled.failures, clean, filter_fill(model),
                          filled.moves.max(), seconds_since(begin)};
    workload_results.push_back(result);
    double rate = clean.tested ? static_cast<double>(clean.filter_hits) / clean.tested : 1.0;
    std::printf("studies: %s: %llu of %llu clean keys hit the filter (%.4f%%), %llu inserts failed\n",
                workload.name.c_str(), static_cast<unsigned long long>(clean.filter_hits),
                static_cast<unsigned long long>(clean.tested), 100 * rate,
                static_cast<unsigned long long>(filled.failures));
    std::fflush(stdout);
    if (rate > 0.01) misses.push_back(workload.name + " false-positive rate above 1%");
    if (!quick && clean.tested < kCleanMinimum) misses.push_back(workload.name + " tested fewer than 10 million clean keys");
    if (filled.failures > 0) misses.push_back(workload.name + " had failed inserts at 1.5 million keys");
  }

  // Refresh and delete costs on a table of 1.5 million random keys, then rebuild and clear
  std::printf("studies: refresh, delete, rebuild and clear at 1.5 million keys\n");
  std::fflush(stdout);
  double rebuild_cycles = 0;
  double clear_cycles = 0;
  OperationStats rebuild_stats;
  {
    model.reset();
    std::vector<Key> keys = random_ipv4(0, quick ? kTableKeys / 10 : kTableKeys);
    fill_table(model, keys, kStartSecond);
    for (size_t i = 0; i < keys.size(); i += 15) {
      run(model, kOpInsert, keys[i], kLongTtl, kStartSecond + 1);
      profiles["INSERT, refresh"].add(model);
    }
    for (size_t i = 7; i < keys.size(); i += 15) {
      run(model, kOpDelete, keys[i], 0, kStartSecond + 1);
      profiles["DELETE, present"].add(model);
      run(model, kOpDelete, keys[i], 0, kStartSecond + 1);
      profiles["DELETE, absent"].add(model);
    }
    run(model, kOpRebuild, Key{}, 0, kStartSecond + 2);
    rebuild_cycles = model.last_cycles();
    rebuild_stats = model.last_stats();
    run(model, kOpClear, Key{}, 0, kStartSecond + 2);
    clear_cycles = model.last_cycles();
  }

  // First failed insert against the move limit
  std::printf("studies: load at the first failed insert\n");
  std::fflush(stdout);
  struct LimitResult {
    int limit;
    std::string keys;
    uint64_t first_failure;
    size_t max_moves;
  };
  std::vector<LimitResult> limit_results;
  const int limits[] = {3, 4, 5, 6, 7};
  for (int limit : limits) {
    for (int kind = 0; kind < 2; ++kind) {
      if (quick && limit != kDefaultMoveLimit) continue;
      model.reset();
      model.set_move_limit(limit);
      Random random(0xF1F0u + kind);
      uint64_t inserted = 0;
      size_t max_moves = 0;
      for (uint32_t i = 0; i < (1u << 22); ++i) {
        Key key = kind == 0 ? ipv4_key(mix32(i)) : Key{random.next() & 1, random.next()};
        Completion completion = run(model, kOpInsert, key, kLongTtl, kStartSecond);
        if (completion.status == kTableFull) break;
        ++inserted;
        max_moves = std::max<size_t>(max_moves, completion.detail);
      }
      limit_results.push_back({limit, kind == 0 ? "random IPv4" : "random 65-bit", inserted, max_moves});
      std::printf("studies: move limit %d, %s: first failure after %llu keys (%.1f%% load)\n", limit,
                  kind == 0 ? "random IPv4" : "random 65-bit", static_cast<unsigned long long>(inserted),
                  100.0 * inserted / (4.0 * kBucketCount));
      std::fflush(stdout);
    }
  }
  model.set_move_limit(kDefaultMoveLimit);

  // Churn: 100,000 new keys a second at a 15 s TTL, the scan interleaved with the inserts
  const int churn_rate = quick ? 10000 : 100000;
  const uint32_t churn_ttl = 15;
  const int warm_seconds = 15;
  const int measured_seconds = quick ? 10 : 60;
  const uint32_t churn_start = (1u << 24) - 30;
  std::printf("studies: churn of %d keys a second for %d s\n", churn_rate, warm_seconds + measured_seconds);
  std::fflush(stdout);
  model.reset();
  model.set_write_journal(true);
  Histogram churn_moves;
  uint64_t churn_failures = 0;
  uint64_t churn_inserts = 0;
  uint64_t churn_age_deletes = 0;
  uint64_t churn_age_absent = 0;
  uint64_t churn_crashes = 0;
  uint64_t churn_operations = 0;
  uint64_t max_valid = 0;
  uint64_t max_expired = 0;
  uint64_t min_live = ~0ULL;
  uint64_t max_live = 0;
  double max_busy = 0;
  double total_busy = 0;
  double max_sample_rate = 0;
  uint64_t max_second_accesses[2] = {0, 0};
  std::map<std::string, Profile> churn_profiles;
  uint32_t clean_next = 0;
  std::vector<Key> expired_keys;
  uint64_t key_index = 0;
  Random crash_random(0xC4A5u);
  const uint32_t sample_keys = quick ? 5000 : 50000;
  Occupancy churn_final;
  CleanResult churn_clean;
  uint32_t churn_end = 0;

  // Every thousandth operation stops at a random step, loses unfenced writes of one bank and runs again
  auto apply_churn = [&](int opcode, const Key& key, uint32_t ttl, uint32_t now, Source source) {
    if (++churn_operations % 1000 == 0) {
      model.set_step_budget(static_cast<int64_t>(crash_random.next() % 40));
      if (run(model, opcode, key, ttl, now, source).status == kAborted) {
        ++churn_crashes;
        int loss = static_cast<int>(crash_random.next() % 3);
        model.drop_unfenced_writes(static_cast<int>(crash_random.next() & 1), loss == 2 ? 1000 : loss);
      }
    }
    return run(model, opcode, key, ttl, now, source);
  };

  for (int second = 0; second < warm_seconds + measured_seconds; ++second) {
    const uint32_t now = (churn_start + second) & kSecondMask;
    const bool measured = second >= warm_seconds;
    const bool last = second == warm_seconds + measured_seconds - 1;
    double busy = 0;
    uint64_t accesses[2] = {0, 0};
    uint32_t scan_next = 0;
    auto account = [&](const std::string& kind) {
      busy += model.last_cycles();
      for (int bank = 0; bank < 2; ++bank)
        accesses[bank] += model.last_stats().reads[bank] + model.last_stats().writes[bank] + model.last_stats().fences[bank];
      if (measured) churn_profiles[kind].add(model);
    };
    auto scan_to = [&](uint32_t target) {
      for (; scan_next < target; ++scan_next) {
        expired_keys.clear();
        accesses[0] += 4;
        accesses[1] += 4;
        if (model.scan_bucket(scan_next, now, &expired_keys) == 0) continue;
        for (const Key& key : expired_keys) {
          Completion completion = apply_churn(kOpAgeDelete, key, 0, now, Source::kScanner);
          if (completion.status == kDeleted)
            ++churn_age_deletes;
          else
            ++churn_age_absent;
          account("AGE_DELETE");
        }
      }
    };
    for (int i = 0; i < churn_rate; ++i) {
      Key key = ipv4_key(mix32(static_cast<uint32_t>(key_index++)));
      Completion completion = apply_churn(kOpInsert, key, churn_ttl, now, Source::kHost);
      ++churn_inserts;
      if (completion.status == kTableFull) ++churn_failures;
      if (completion.status == kInserted && measured) churn_moves.add(completion.detail);
      account(insert_kind(model, completion.status));
      scan_to(static_cast<uint32_t>((static_cast<uint64_t>(i + 1) * kBucketCount) / churn_rate));

      // Sample the table four times a second, before the scan has reached every expired entry
      if ((i + 1) % (churn_rate / 4) == churn_rate / 8 && measured) {
        Occupancy sample = occupancy(model, now);
        max_valid = std::max(max_valid, sample.valid);
        max_expired = std::max(max_expired, sample.expired);
        min_live = std::min(min_live, sample.live);
        max_live = std::max(max_live, sample.live);
        uint64_t hits = 0;
        for (uint32_t k = 0; k < sample_keys; ++k)
          hits += model.decide(ipv4_key(mix32(kCleanBase + clean_next++)), now).filter_hit;
        max_sample_rate = std::max(max_sample_rate, static_cast<double>(hits) / sample_keys);
      }

      // End the run halfway through its last second, with expired entries still resident
      if (last && i + 1 == churn_rate / 2) {
        churn_end = now;
        churn_final = occupancy(model, now);
        churn_clean = measure_clean(model, now, [&](const std::function<void(const Key&)>& visit) {
          for (uint32_t k = 0; k < (quick ? kCleanMinimum / 10 : kCleanMinimum); ++k)
            visit(ipv4_key(mix32(kCleanBase + 0x10000000u + k)));
        });
        break;
      }
    }
    if (last) break;
    scan_to(kBucketCount);
    if (measured) {
      total_busy += busy;
      max_busy = std::max(max_busy, busy);
      for (int bank = 0; bank < 2; ++bank) max_second_accesses[bank] = std::max(max_second_accesses[bank], accesses[bank]);
    }
    std::printf("studies: churn second %d (now %u): %.1f%% engine busy\n", second, now, 100 * busy / cycles_per_second);
    std::fflush(stdout);
  }
  model.set_write_journal(false);

  // Counts above what the valid entries need: replays and parity repairs only add
  uint64_t counter_sum = 0;
  for (int bank = 0; bank < 2; ++bank)
    for (uint32_t address = 0; address < kBucketBase; ++address)
      for (int counter = 0; counter < 8; ++counter) counter_sum += counter_get(model.word(bank, address), counter);
  const int64_t counter_excess = static_cast<int64_t>(counter_sum) - 4 * static_cast<int64_t>(churn_final.valid);
  if (counter_excess < 0) misses.push_back("churn left fewer counts than valid entries");
  if (model.counters().counter_underflows > 0) misses.push_back("churn decremented a counter below zero");
  FilterFill churn_fill = filter_fill(model);
  double churn_rate_final = static_cast<double>(churn_clean.filter_hits) / churn_clean.tested;
  if (churn_failures > 0) misses.push_back("churn had failed inserts");
  if (churn_rate_final > 0.01 || max_sample_rate > 0.01) misses.push_back("churn false-positive rate above 1%");
  for (auto& item : churn_profiles) profiles["churn " + item.first].merge(item.second);

  // Sustained update throughput
  double churn_ops = 0;
  double churn_cycles = 0;
  for (auto& item : churn_profiles) {
    churn_ops += item.second.count;
    churn_cycles += item.second.cycles;
  }
  const double churn_mean = churn_cycles / churn_ops;
  const double sustained = cycles_per_second / churn_mean;
  if (sustained < 100000) misses.push_back("sustained update throughput below 100,000 a second");
  if (max_busy > cycles_per_second) misses.push_back("churn needs more engine time than a second holds");
  bars_met = misses.empty();

  // Write the record
  Report report;
  report.line("Generated by model/studies/studies.cc through `make studies`; do not edit by hand.");
  report.line();
  report.line("# Model studies");
  report.line();
  report.line(format("Every figure below comes from one run of the model at full geometry (2 x 4M words of 36 bits, "
                     "move limit %d, fixed seeds%s). The run took %.0f s on one core.",
                     kDefaultMoveLimit, quick ? ", reduced sizes from --quick" : "", seconds_since(start)));
  report.line(bars_met ? "Every bar was met." : "Bars missed:");
  for (const std::string& miss : misses) report.line("- " + miss);
  report.line();

  report.line("## False-positive rate at 1.5 million keys");
  report.line();
  report.line("A clean key is one with no live entry; the table lists how many reached the exact table (all four "
              "counters nonzero). The bar is 1%. The ideal rate of a partitioned filter with this fill is the product of the "
              "four partitions' nonzero fractions.");
  report.line();
  report.line("| Workload | Keys | Failed inserts | Clean keys tested | Filter hits | Rate | Product of fills | Max counter | Longest chain |");
  report.line("|---|---|---|---|---|---|---|---|---|");
  for (const WorkloadResult& result : workload_results) {
    double product = 1;
    for (double fill : result.fill.nonzero) product *= fill;
    report.line(format("| %s | %s | %llu | %s | %s | %.4f%% | %.4f%% | %d | %zu |", result.name.c_str(),
                       with_commas(result.keys).c_str(), static_cast<unsigned long long>(result.failures),
                       with_commas(result.clean.tested).c_str(), with_commas(result.clean.filter_hits).c_str(),
                       100.0 * result.clean.filter_hits / std::max<uint64_t>(1, result.clean.tested), 100 * product,
                       result.fill.max_counter, result.max_moves));
  }
  report.line();
  report.line(format("With uniform hashing the rate at 1.5 million keys would be %.4f%%. The clustered workload is %s. "
                     "Its clean keys are every other address of those 72 /16s and all of both neighbouring /16s. The "
                     "IPv6 workload holds 20 whole /48 sites and the first %u /64s of up to 1,000 more; its clean keys "
                     "are all /64s of both neighbouring sites of each whole site and 7,400 unused /64s of each other "
                     "site. The mix takes a third of each. Candidates that turned out to be inserted keys were skipped: "
                     "%llu in the mix, none elsewhere.",
                     100 * ideal_false_positive(kTableKeys), clusters.description.c_str(), SiteLayout::kPartialSubnets,
                     static_cast<unsigned long long>(workload_results.back().clean.skipped_present)));
  report.line();

  report.line("## Insert success and the move limit");
  report.line();
  report.line("Keys are inserted into an empty table until the first TABLE_FULL. The table holds 2,097,152 entries.");
  report.line();
  report.line("| Move limit | Keys | Inserted before the first failure | Load | Longest chain |");
  report.line("|---|---|---|---|---|");
  for (const LimitResult& result : limit_results)
    report.line(format("| %d | %s | %s | %.1f%% | %zu |", result.limit, result.keys.c_str(),
                       with_commas(result.first_failure).c_str(), 100.0 * result.first_failure / (4.0 * kBucketCount),
                       result.max_moves));
  report.line();

  report.line("## Relocation chains");
  report.line();
  report.line("Moves per successful insert while 1.5 million random IPv4 keys are inserted into an empty table, and "
              "over the measured seconds of the churn run.");
  report.line();
  report.line("| Moves | Filling to 1.5 million | Churn |");
  report.line("|---|---|---|");
  size_t rows = std::max(fill_moves.counts.size(), churn_moves.counts.size());
  for (size_t moves = 0; moves < rows; ++moves) {
    uint64_t fill_count = moves < fill_moves.counts.size() ? fill_moves.counts[moves] : 0;
    uint64_t churn_count = moves < churn_moves.counts.size() ? churn_moves.counts[moves] : 0;
    if (fill_count == 0 && churn_count == 0) continue;
    report.line(format("| %zu | %s (%.4f%%) | %s (%.4f%%) |", moves, with_commas(fill_count).c_str(),
                       100.0 * fill_count / std::max<uint64_t>(1, fill_moves.total()), with_commas(churn_count).c_str(),
                       100.0 * churn_count / std::max<uint64_t>(1, churn_moves.total())));
  }
  report.line();

  report.line("## Churn");
  report.line();
  report.line(format("%s new random IPv4 keys a second with a TTL of %u s, the aging scan spread over each second "
                     "between the inserts, %d s to fill and %d s measured, the last of them cut at its half. The run "
                     "starts at second %u, so the second counter wraps during it. Occupancy and the false-positive "
                     "rate are sampled four times a second, at its first, third, fifth and seventh eighth. "
                     "Every thousandth operation (inserts and aging deletes) is stopped before a random step among its "
                     "first 40, loses none, one or all of the writes of one bank that no read had covered yet, and is "
                     "run again, as after a lookup-side reset.",
                     with_commas(churn_rate).c_str(), churn_ttl, warm_seconds, measured_seconds, churn_start));
  report.line();
  report.line("| Figure | Value |");
  report.line("|---|---|");
  report.line(format("| Inserts | %s |", with_commas(churn_inserts).c_str()));
  report.line(format("| Failed inserts | %llu |", static_cast<unsigned long long>(churn_failures)));
  report.line(format("| Aging deletes that removed an entry | %s |", with_commas(churn_age_deletes).c_str()));
  report.line(format("| Aging deletes that found nothing to remove | %s |", with_commas(churn_age_absent).c_str()));
  report.line(format("| Live entries, least and most | %s to %s |", with_commas(min_live).c_str(), with_commas(max_live).c_str()));
  report.line(format("| Expired entries awaiting the scan, most | %s |", with_commas(max_expired).c_str()));
  report.line(format("| Valid entries, most (occupancy) | %s (%.1f%%) |", with_commas(max_valid).c_str(),
                     100.0 * max_valid / (4.0 * kBucketCount)));
  report.line(format("| Valid entries at the end (second %u, halfway) | %s, %s of them expired |", churn_end,
                     with_commas(churn_final.valid).c_str(), with_commas(churn_final.expired).c_str()));
  report.line(format("| False-positive rate at the end, expired entries counted | %.4f%% of %s clean keys |",
                     100 * churn_rate_final, with_commas(churn_clean.tested).c_str()));
  report.line(format("| False-positive rate, worst quarter-second sample | %.4f%% of %s clean keys |", 100 * max_sample_rate,
                     with_commas(sample_keys).c_str()));
  report.line(format("| Operations crashed and replayed | %s of %s |", with_commas(churn_crashes).c_str(),
                     with_commas(churn_operations).c_str()));
  report.line(format("| Counts above four per valid entry at the end | %s%s |", counter_excess < 0 ? "-" : "",
                     with_commas(static_cast<uint64_t>(std::llabs(counter_excess))).c_str()));
  report.line(format("| Largest counter at the end | %d |", churn_fill.max_counter));
  report.line();

  report.line("## SRAM accesses and update throughput");
  report.line();
  report.line(format("Cycles are lookup_clk cycles at %.0f MHz. Each bank scheduler issues one access a cycle, and "
                     "lookups take their worst case of %d accesses per bank in every %d-cycle slot, so an update access "
                     "costs %.2f cycles. A read returns %d cycles after issue and a drain ends %d cycles after the "
                     "operation's last write was placed (by default two read round trips and one slot, for the "
                     "lookups issued before it to decide). Both figures are assumptions, to be replaced by the RTL's "
                     "own through the --round-trip and --drain options. Accesses count reads, writes and fence reads per bank. The aging scan is not in these "
                     "times. It takes 2,097,152 reads a bank every second, from what the lookups and updates leave.",
                     timing.lookup_mhz, timing.lookup_accesses_per_slot, timing.slot_cycles,
                     static_cast<double>(timing.slot_cycles) / (timing.slot_cycles - timing.lookup_accesses_per_slot),
                     timing.round_trip, timing.drain));
  report.line();
  report.line("| Operation | Count | Bank A reads | Bank A writes | Bank B reads | Bank B writes | Most accesses | Drains | Mean cycles | 99th percentile | Max cycles | Operations a second at the mean |");
  report.line("|---|---|---|---|---|---|---|---|---|---|---|---|");
  for (auto& item : profiles) {
    Profile& profile = item.second;
    if (profile.count == 0) continue;
    report.line(format("| %s | %s | %.2f | %.2f | %.2f | %.2f | %llu | %.2f | %.1f | %.1f | %.1f | %s |", item.first.c_str(),
                       with_commas(profile.count).c_str(), profile.mean(profile.reads[0]),
                       profile.mean(profile.writes[0]), profile.mean(profile.reads[1]), profile.mean(profile.writes[1]),
                       static_cast<unsigned long long>(profile.max_accesses), profile.mean(profile.drains),
                       profile.mean_cycles(), profile.percentile(0.99), profile.max_cycles,
                       with_commas(static_cast<uint64_t>(cycles_per_second / profile.mean_cycles())).c_str()));
  }
  report.line();
  report.line(format("REBUILD at 1.5 million keys takes %s cycles (%.1f ms) with %s reads and %s writes in bank A. "
                     "CLEAR takes %s cycles (%.1f ms).",
                     with_commas(static_cast<uint64_t>(rebuild_cycles)).c_str(), 1e3 * rebuild_cycles / cycles_per_second,
                     with_commas(rebuild_stats.reads[0] + rebuild_stats.fences[0]).c_str(),
                     with_commas(rebuild_stats.writes[0]).c_str(), with_commas(static_cast<uint64_t>(clear_cycles)).c_str(),
                     1e3 * clear_cycles / cycles_per_second));
  report.line();
  report.line(format("Under the churn the engine runs %s operations a second (inserts and aging deletes) with a mean "
                     "of %.1f cycles each, so it sustains %s operations a second against the bar of 100,000. It is busy "
                     "%.1f%% of the measured time and %.1f%% of the busiest second. The busiest second placed %s update "
                     "and scan accesses in bank A and %s in bank B, against %s that the lookups leave each bank.",
                     with_commas(static_cast<uint64_t>(churn_ops / (measured_seconds - 0.5))).c_str(), churn_mean, with_commas(static_cast<uint64_t>(sustained)).c_str(),
                     100 * total_busy / (cycles_per_second * (measured_seconds - 1)), 100 * max_busy / cycles_per_second,
                     with_commas(max_second_accesses[0]).c_str(), with_commas(max_second_accesses[1]).c_str(),
                     with_commas(static_cast<uint64_t>(cycles_per_second * (timing.slot_cycles - timing.lookup_accesses_per_slot) /
                                                       timing.slot_cycles))
                         .c_str()));

  if (out_path) {
    FILE* file = std::fopen(out_path, "w");
    if (!file) {
      std::fprintf(stderr, "studies: cannot write %s\n", out_path);
      return 1;
    }
    std::fputs(report.text.c_str(), file);
    std::fclose(file);
    std::printf("studies: wrote %s\n", out_path);
  } else {
    std::fputs(report.text.c_str(), stdout);
  }
  std::printf("studies: %s in %.0f s\n", bars_met ? "every bar met" : "bars missed", seconds_since(start));
  return bars_met ? 0 : 1;
}
