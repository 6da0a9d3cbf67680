// Key report check

// Included into a port_rx testbench module that has core_clk's edge count in edge_now, the
// bytes of the frame on the stream bus in bus_bytes, the stream bus (out_wr, out_ctrl,
// out_data), the key report (keyed_valid, keyed_seq) and the task fail. The bench pushes the
// edge and sequence number of each report it expects into key_due_edge and key_due_seq.

  int key_due_edge [$];
  logic [SEQ_W-1:0] key_due_seq [$];
  int key_word_edge = -100;
  int key_reports = 0;
  int key_to_sequence_min = 1000;

  // Find the last byte of the source field among the bytes seen so far, or -1 while there is no key
  function automatic int bus_key_end(input int count);
    int offset;
    int tags;
    logic [15:0] ethertype;
    offset = 12;
    tags = 0;
    forever begin
      if (offset + 1 >= count) return -1;
      ethertype = {bus_bytes[offset], bus_bytes[offset + 1]};
      if (ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100) begin
        tags++;
        if (tags > 2) return -1;
        offset += 4;
      end else if (ethertype == 16'h0800 || ethertype == 16'h86DD) begin
        return offset + 17 < count ? offset + 17 : -1;
      end else begin
        return -1;
      end
    end
  endfunction

  // Match the report of this edge against the one due, and keep it off sequence headers
  task automatic check_key_report;
    if (key_due_edge.size() != 0 && key_due_edge[0] == edge_now) begin
      if (keyed_valid !== 1'b1)
        fail($sformatf("no key report for frame %0d two cycles after the word that ends its key",
                       key_due_seq[0]));
      else if (keyed_seq !== key_due_seq[0])
        fail($sformatf("key report for frame %0d, expected frame %0d", keyed_seq, key_due_seq[0]));
      void'(key_due_edge.pop_front());
      void'(key_due_seq.pop_front());
    end else if (keyed_valid !== 1'b0) begin
      fail($sformatf("key report for frame %0d with no key ended two cycles before", keyed_seq));
    end
    if (keyed_valid === 1'b1) key_reports++;
    if (keyed_valid === 1'b1 && out_wr === 1'b1 && out_ctrl == CTRL_SEQUENCE)
      fail($sformatf("key report for frame %0d beside the sequence header of frame %0d", keyed_seq,
                     out_data[SEQ_W-1:0]));
  endtask
