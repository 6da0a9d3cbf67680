// DPI functions called from SystemVerilog

module dpi_top;
  import shun_model_dpi_pkg::*;

  chandle model;
  longint unsigned key_high;
  longint unsigned key_low;
  longint unsigned data;
  int has_key;
  int detail;
  int filter_hit;
  int kind;
  int bank;
  int address;
  int counts[5];
  int passed;
  int failed;

  task automatic expect_equal(input string name, input longint unsigned actual, input longint unsigned expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s: got %0h, expected %0h", name, actual, expected);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    model = shun_model_create();
    shun_model_reset(model);
    shun_model_set_move_limit(model, 5);
    expect_equal("move limit", 64'(shun_model_move_limit(model)), 5);

    // Parse an untagged IPv4 frame from 192.168.0.1
    $display("dpi: parser");
    shun_model_frame_begin(model);
    for (int i = 0; i < 64; i++) begin
      case (i)
        12: shun_model_frame_byte(model, 32'h08);
        13: shun_model_frame_byte(model, 32'h00);
        26: shun_model_frame_byte(model, 32'hC0);
        27: shun_model_frame_byte(model, 32'hA8);
        28: shun_model_frame_byte(model, 32'h00);
        29: shun_model_frame_byte(model, 32'h01);
        default: shun_model_frame_byte(model, i);
      endcase
    end
    has_key = shun_model_frame_end(model, key_high, key_low);
    expect_equal("has_key", 64'(has_key), 1);
    expect_equal("key high", key_high, 0);
    expect_equal("key low", key_low, 64'hC0A80001);

    // Hashes, against values from the generator's matrices
    $display("dpi: hashes");
    expect_equal("filter hash 0", 64'(shun_model_filter_hash(0, key_high, key_low)), 64'h5F10D5);
    expect_equal("filter hash 3", 64'(shun_model_filter_hash(3, key_high, key_low)), 64'h052982);
    expect_equal("bucket hash B", 64'(shun_model_bucket_hash(1, key_low >> 19)), 64'h72EBD);

    // Insert, look up, and read the entry back
    $display("dpi: operations");
    expect_equal("insert", 64'(shun_model_apply(model, 1, key_high, key_low, 10, 100, detail)), 0);
    expect_equal("insert detail", 64'(detail), 0);
    expect_equal("drop", 64'(shun_model_lookup(model, key_high, key_low, 109, filter_hit)), 1);
    expect_equal("filter hit", 64'(filter_hit), 1);
    expect_equal("expired", 64'(shun_model_lookup(model, key_high, key_low, 110, filter_hit)), 0);
    shun_model_set_trace(model, 1);
    expect_equal("trace length", 64'(shun_model_trace_length(model)), 25);
    expect_equal("trace step", 64'(shun_model_trace_step(model, 21, kind, bank, address, data)), 1);
    expect_equal("step kind", 64'(kind), 1);
    expect_equal("entry word 0", shun_model_read_word(model, bank, address), data);
    expect_equal("entry address", 64'(address), 64'(32'h200000 + 4 * shun_model_bucket_index(0, key_high, key_low)));
    shun_model_access_counts(model, counts[0], counts[1], counts[2], counts[3], counts[4]);
    expect_equal("bank A reads", 64'(counts[0]), 7);
    expect_equal("bank B writes", 64'(counts[3]), 2);
    expect_equal("load key", 64'(shun_model_load_key(model, 0, 64'hC0000201, 5, 100)), 0);
    expect_equal("TTL rejected", 64'(shun_model_apply(model, 1, 0, 64'hC0000202, 0, 100, detail)), 5);

    // Age one key out
    $display("dpi: aging");
    expect_equal("scan", 64'(shun_model_scan_bucket(model, shun_model_bucket_index(0, 0, 64'hC0000201), 105)), 1);
    expect_equal("scan key", 64'(shun_model_scan_key(model, 0, key_high, key_low)), 1);
    expect_equal("scanned key", key_low, 64'hC0000201);
    expect_equal("age delete", 64'(shun_model_age_delete(model, key_high, key_low, 105)), 2);

    // Backdoor word, crash and replay
    shun_model_write_word(model, 1, 7, 64'hF_FFFF_FFFF);
    expect_equal("backdoor", shun_model_read_word(model, 1, 7), 64'hF_FFFF_FFFF);
    shun_model_set_step_budget(model, 3);
    expect_equal("crash", 64'(shun_model_apply(model, 2, 0, 64'hC0A80001, 0, 101, detail)), 15);
    expect_equal("replay", 64'(shun_model_apply(model, 2, 0, 64'hC0A80001, 0, 101, detail)), 2);
    expect_equal("entry parity errors", 64'(shun_model_entry_parity_errors(model)), 0);
    expect_equal("filter parity errors", 64'(shun_model_filter_parity_errors(model)), 0);
    shun_model_destroy(model);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dpi: failures");
    $finish;
  end
endmodule
