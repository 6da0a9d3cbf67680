/* Shun-list model DPI functions */
#ifndef SHUN_MODEL_DPI_H
#define SHUN_MODEL_DPI_H

/* Types follow the DPI mapping: chandle is void*, longint unsigned is unsigned long long, int is int.
   A 65-bit key is passed as key_high (bit 0 = key bit 64) and key_low (key bits 63:0). */

#ifdef __cplusplus
extern "C" {
#endif

/* Model instance */
void* shun_model_create(void);
void shun_model_destroy(void* model);
void shun_model_reset(void* model);
void shun_model_set_move_limit(void* model, int limit);
int shun_model_move_limit(void* model);

/* SRAM image */
unsigned long long shun_model_read_word(void* model, int bank, int address);
void shun_model_write_word(void* model, int bank, int address, unsigned long long value);

/* Parser */
void shun_model_frame_begin(void* model);
void shun_model_frame_byte(void* model, int value);
int shun_model_frame_end(void* model, unsigned long long* key_high, unsigned long long* key_low);
int shun_model_parse(const unsigned char* bytes, int length, unsigned long long* key_high,
                     unsigned long long* key_low);

/* Hashes */
int shun_model_filter_hash(int index, unsigned long long key_high, unsigned long long key_low);
int shun_model_bucket_hash(int bank, unsigned long long tag);
int shun_model_bucket_index(int bank, unsigned long long key_high, unsigned long long key_low);

/* Lookup decision: returns drop */
int shun_model_lookup(void* model, unsigned long long key_high, unsigned long long key_low, int now,
                      int* filter_hit);

/* Operations: return the status code */
int shun_model_apply(void* model, int opcode, unsigned long long key_high, unsigned long long key_low, int ttl,
                     int now, int* detail);
int shun_model_load_key(void* model, unsigned long long key_high, unsigned long long key_low, int ttl, int now);
int shun_model_age_delete(void* model, unsigned long long key_high, unsigned long long key_low, int now);

/* Aging scan of one bucket index: returns the number of expired entries, fetched by index */
int shun_model_scan_bucket(void* model, int bucket, int now);
int shun_model_scan_key(void* model, int index, unsigned long long* key_high, unsigned long long* key_low);

/* SRAM program of the last operation: kind 0 read, 1 write, 2 fence, 3 wait, 4 drain */
void shun_model_set_trace(void* model, int enable);
int shun_model_trace_length(void* model);
int shun_model_trace_step(void* model, int index, int* kind, int* bank, int* address, unsigned long long* data);
void shun_model_access_counts(void* model, int* reads_a, int* writes_a, int* reads_b, int* writes_b, int* moves);

/* Stop the next operation before its step `budget` (reads, writes, fences and waits count) */
void shun_model_set_step_budget(void* model, int budget);

/* Parity errors that the update engine has counted */
int shun_model_entry_parity_errors(void* model);
int shun_model_filter_parity_errors(void* model);

#ifdef __cplusplus
}
#endif

#endif
