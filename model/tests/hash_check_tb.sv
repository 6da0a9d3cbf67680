// Hash package against model vectors

module hash_check_tb;
  import shun_hash_pkg::*;

  logic [64:0] key;
  logic [22:0] filter [4];
  logic [18:0] bucket [2];
  logic [18:0] index;
  string path;
  int fd;
  int fields;
  int passed;
  int failed;
  int lines;

  initial begin
    passed = 0;
    failed = 0;
    lines = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "hash_check: no +vectors= file");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "hash_check: cannot open %s", path);

    // Compare every hash of every line
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h\n", key, filter[0], filter[1], filter[2], filter[3],
                       bucket[0], bucket[1]);
      if (fields != 7) begin
        if (!$feof(fd) || fields > 0) begin
          failed++;
          $display("hash_check: unparsed line after %0d lines", lines);
        end
        break;
      end
      lines++;
      for (int i = 0; i < 4; i++) begin
        if (filter_hash(i, key) === filter[i]) passed++;
        else begin
          failed++;
          if (failed < 10) $display("  FAIL filter %0d of %h: rtl %h model %h", i, key, filter_hash(i, key), filter[i]);
        end
      end
      for (int b = 0; b < 2; b++) begin
        index = key[18:0] ^ bucket_hash(b, key[64:19]);
        if (index === bucket[b]) passed++;
        else begin
          failed++;
          if (failed < 10) $display("  FAIL bucket %0d of %h: rtl %h model %h", b, key, index, bucket[b]);
        end
      end
      if (lines % 500 == 0) $display("hash_check: %0d keys", lines);
    end
    $fclose(fd);
    if (lines == 0) failed++;
    $display("hash_check: %0d keys", lines);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "hash_check: mismatches");
    $finish;
  end
endmodule
