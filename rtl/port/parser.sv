// Source key parser

module parser
  import shun_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,

  input  logic [63:0]        bus_data,
  input  logic [7:0]         bus_ctrl,
  input  logic               bus_wr,

  output logic               parse_valid,
  output logic [SEQ_W-1:0]   parse_seq,
  output logic [EPOCH_W-1:0] parse_epoch,
  output logic               parse_has_key,
  output logic [KEY_W-1:0]   parse_key
);

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;

  function automatic logic is_vlan(input logic [15:0] ethertype);
    return ethertype == 16'h8100 || ethertype == 16'h88A8 || ethertype == 16'h9100;
  endfunction

  // Register and classify the word on the bus
  logic [63:0] word;
  logic is_metadata;
  logic is_sequence;
  logic is_trailer;
  logic is_data;
  logic is_last;
  logic [3:0] valid_bytes;
  logic [3:0] last_bytes;
  logic low_vlan;
  logic low_ipv4;
  logic low_ipv6;
  logic high_vlan;
  logic high_ipv4;
  logic high_ipv6;

  always_comb begin
    last_bytes = 4'd8;
    for (int lane = 0; lane < 8; lane++)
      if (bus_ctrl[7 - lane]) last_bytes = 4'(lane + 1);
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      word <= '0;
      is_metadata <= 1'b0;
      is_sequence <= 1'b0;
      is_trailer <= 1'b0;
      is_data <= 1'b0;
      is_last <= 1'b0;
      valid_bytes <= '0;
      low_vlan <= 1'b0;
      low_ipv4 <= 1'b0;
      low_ipv6 <= 1'b0;
      high_vlan <= 1'b0;
      high_ipv4 <= 1'b0;
      high_ipv6 <= 1'b0;
    end else begin
      word <= bus_data;
      is_metadata <= bus_wr && bus_ctrl == CTRL_METADATA;
      is_sequence <= bus_wr && bus_ctrl == CTRL_SEQUENCE;
      is_trailer <= bus_wr && bus_ctrl == CTRL_TRAILER;
      is_data <= bus_wr && !(bus_ctrl == CTRL_METADATA || bus_ctrl == CTRL_SEQUENCE
                             || bus_ctrl == CTRL_TRAILER);
      is_last <= bus_ctrl != CTRL_DATA;
      valid_bytes <= last_bytes;
      low_vlan <= is_vlan(bus_data[31:16]);
      low_ipv4 <= bus_data[31:16] == TYPE_IPV4;
      low_ipv6 <= bus_data[31:16] == TYPE_IPV6;
      high_vlan <= is_vlan(bus_data[63:48]);
      high_ipv4 <= bus_data[63:48] == TYPE_IPV4;
      high_ipv6 <= bus_data[63:48] == TYPE_IPV6;
    end
  end

  // Frame state
  logic [2:0] word_index;
  logic one_tag;
  logic planned;
  logic plan_v6;
  logic [2:0] plan_word;
  logic [3:0] plan_shift;
  logic [2:0] plan_lane;
  logic reported;
  logic [63:0] previous_word;

  // Work out where the key lies from the ethertypes in words 1 and 2
  // Word 1 holds the first ethertype in its low half. Word 2 holds the one
  // behind a tag in its high half and the one behind a second tag in its low half.
  logic set_plan;
  logic set_v6;
  logic [2:0] set_word;
  logic [3:0] set_shift;
  logic [2:0] set_lane;
  logic set_one_tag;
  logic no_key;

  always_comb begin
    set_plan = 1'b0;
    set_v6 = 1'b0;
    set_word = 3'd3;
    set_shift = 4'd10;
    set_lane = 3'd5;
    set_one_tag = 1'b0;
    no_key = 1'b0;
    if (is_data && word_index == 3'd1) begin
      if (low_vlan) begin
        set_one_tag = 1'b1;
      end else if (low_ipv4) begin
        set_plan = 1'b1;
      end else if (low_ipv6) begin
        set_plan = 1'b1;
        set_v6 = 1'b1;
        set_shift = 4'd6;
      end else begin
        no_key = 1'b1;
      end
    end else if (is_data && word_index == 3'd2 && one_tag) begin
      set_word = 3'd4;
      if (high_vlan) begin
        if (low_ipv4) begin
          set_plan = 1'b1;
        end else if (low_ipv6) begin
          set_plan = 1'b1;
          set_v6 = 1'b1;
          set_shift = 4'd6;
        end else begin
          no_key = 1'b1;
        end
      end else if (high_ipv4) begin
        set_plan = 1'b1;
        set_shift = 4'd6;
        set_lane = 3'd1;
      end else if (high_ipv6) begin
        set_plan = 1'b1;
        set_v6 = 1'b1;
        set_shift = 4'd2;
        set_lane = 3'd1;
      end else begin
        no_key = 1'b1;
      end
    end
  end

  // Take the key from the last two words once its last byte is on the bus
  // The window is padded below, because an IPv4 source can sit in its last
  // four bytes.
  logic [159:0] window;
  logic [63:0] window_bytes;
  logic key_done;
  logic [KEY_W-1:0] key;

  assign window = {previous_word, word, 32'b0};
  assign window_bytes = window[159 - 8 * plan_shift -: 64];
  assign key_done = is_data && planned && word_index == plan_word
                    && (!is_last || valid_bytes > 4'(plan_lane));
  assign key = plan_v6 ? {1'b1, window_bytes} : {1'b0, 32'b0, window_bytes[63:32]};

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      word_index <= '0;
      one_tag <= 1'b0;
      planned <= 1'b0;
      plan_v6 <= 1'b0;
      plan_word <= '0;
      plan_shift <= '0;
      plan_lane <= '0;
      reported <= 1'b1;
      previous_word <= '0;
      parse_valid <= 1'b0;
      parse_seq <= '0;
      parse_epoch <= '0;
      parse_has_key <= 1'b0;
      parse_key <= '0;
    end else begin
      parse_valid <= 1'b0;

      // Start a frame at its metadata word
      if (is_metadata) begin
        word_index <= '0;
        one_tag <= 1'b0;
        planned <= 1'b0;
        reported <= 1'b0;
      end

      if (is_sequence) begin
        parse_seq <= word[SEQ_W-1:0];
        parse_epoch <= word[16 +: EPOCH_W];
      end

      if (is_data) begin
        previous_word <= word;
        if (word_index != 3'd7) word_index <= word_index + 1'b1;
        if (set_one_tag) one_tag <= 1'b1;
        if (set_plan) begin
          planned <= 1'b1;
          plan_v6 <= set_v6;
          plan_word <= set_word;
          plan_shift <= set_shift;
          plan_lane <= set_lane;
        end
      end

      // Report once per frame, with the key or as soon as there can be none
      if (!reported && (key_done || no_key || (is_data && is_last) || is_trailer)) begin
        reported <= 1'b1;
        parse_valid <= 1'b1;
        parse_has_key <= key_done;
      end
      if (key_done) parse_key <= key;
    end
  end

endmodule
