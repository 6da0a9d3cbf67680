// Model DPI imports

package shun_model_dpi_pkg;

  // Model instance
  import "DPI-C" function chandle shun_model_create();
  import "DPI-C" function void shun_model_destroy(input chandle model);
  import "DPI-C" function void shun_model_reset(input chandle model);
  import "DPI-C" function void shun_model_set_move_limit(input chandle model, input int limit);
  import "DPI-C" function int shun_model_move_limit(input chandle model);

  // SRAM image
  import "DPI-C" function longint unsigned shun_model_read_word(input chandle model, input int bank,
                                                                input int address);
  import "DPI-C" function void shun_model_write_word(input chandle model, input int bank, input int address,
                                                     input longint unsigned value);

  // Parser, one byte at a time
  import "DPI-C" function void shun_model_frame_begin(input chandle model);
  import "DPI-C" function void shun_model_frame_byte(input chandle model, input int value);
  import "DPI-C" function int shun_model_frame_end(input chandle model, output longint unsigned key_high,
                                                   output longint unsigned key_low);

  // Hashes
  import "DPI-C" function int shun_model_filter_hash(input int index, input longint unsigned key_high,
                                                     input longint unsigned key_low);
  import "DPI-C" function int shun_model_bucket_hash(input int bank, input longint unsigned tag);
  import "DPI-C" function int shun_model_bucket_index(input int bank, input longint unsigned key_high,
                                                      input longint unsigned key_low);

  // Lookup decision, returns drop
  import "DPI-C" function int shun_model_lookup(input chandle model, input longint unsigned key_high,
                                                input longint unsigned key_low, input int now,
                                                output int filter_hit);

  // Operations, return the status code
  import "DPI-C" function int shun_model_apply(input chandle model, input int opcode,
                                               input longint unsigned key_high, input longint unsigned key_low,
                                               input int ttl, input int now, output int detail);
  import "DPI-C" function int shun_model_load_key(input chandle model, input longint unsigned key_high,
                                                  input longint unsigned key_low, input int ttl, input int now);
  import "DPI-C" function int shun_model_age_delete(input chandle model, input longint unsigned key_high,
                                                    input longint unsigned key_low, input int now);

  // Aging scan
  import "DPI-C" function int shun_model_scan_bucket(input chandle model, input int bucket, input int now);
  import "DPI-C" function int shun_model_scan_key(input chandle model, input int index,
                                                  output longint unsigned key_high,
                                                  output longint unsigned key_low);

  // SRAM program of the last operation: kind 0 read, 1 write, 2 fence, 3 wait, 4 drain
  import "DPI-C" function void shun_model_set_trace(input chandle model, input int enable);
  import "DPI-C" function int shun_model_trace_length(input chandle model);
  import "DPI-C" function int shun_model_trace_step(input chandle model, input int index, output int kind,
                                                    output int bank, output int address,
                                                    output longint unsigned data);
  import "DPI-C" function void shun_model_access_counts(input chandle model, output int reads_a,
                                                        output int writes_a, output int reads_b,
                                                        output int writes_b, output int moves);
  import "DPI-C" function void shun_model_set_step_budget(input chandle model, input int budget);

  // Parity errors counted by the update engine
  import "DPI-C" function int shun_model_entry_parity_errors(input chandle model);
  import "DPI-C" function int shun_model_filter_parity_errors(input chandle model);

endpackage
