// Statistics counters in block RAM

module counter_memory #(
  parameter int INDEX_W = 7,
  parameter int AMOUNT_W = 16,
  parameter int COUNT = 1 << INDEX_W,
  parameter bit HOLD_IN_FLIGHT = 1'b0
) (
  input  logic                core_clk,
  input  logic                core_rst,

  input  logic                visit_valid,
  output logic                visit_ready,
  input  logic [INDEX_W-1:0]  visit_index,
  input  logic [AMOUNT_W-1:0] visit_amount,

  input  logic                read_request,
  input  logic [INDEX_W-1:0]  read_index,
  output logic                read_valid,
  output logic [63:0]         read_value
);

  localparam int LAST = COUNT - 1;

  // Visits
  // Each visit and each host read runs through four stages: stage 1 addresses
  // the block RAM, stage 2 holds its output, stage 3 the fetched counter in
  // fabric and stage 4 the low half of the sum with its carry. A visit writes
  // its counter back at the end of stage 4.
  logic clearing;
  logic [INDEX_W-1:0] clear_index;
  logic host_waiting;
  logic [INDEX_W-1:0] host_index;
  logic host_conflict;
  logic host_slot;
  logic in_flight;
  logic take;

  logic stage1_valid;
  logic stage1_host;
  logic [INDEX_W-1:0] stage1_index;
  logic [AMOUNT_W-1:0] stage1_add;
  logic stage2_valid;
  logic stage2_host;
  logic [INDEX_W-1:0] stage2_index;
  logic [AMOUNT_W-1:0] stage2_add;
  logic stage3_valid;
  logic stage3_host;
  logic [INDEX_W-1:0] stage3_index;
  logic [AMOUNT_W-1:0] stage3_add;
  logic [63:0] stage3_counter;
  logic stage4_valid;
  logic [INDEX_W-1:0] stage4_index;
  logic [31:0] stage4_low;
  logic stage4_carry;
  logic [31:0] stage4_high;

  // Hold a visit back while an earlier visit of its counter is in stages 1 to
  // 3, since it would read the counter before that one's write. A source that
  // never repeats a counter within four visits leaves the check out.
  if (HOLD_IN_FLIGHT) begin : repeats
    assign in_flight = (stage1_valid && stage1_index == visit_index)
                    || (stage2_valid && stage2_index == visit_index)
                    || (stage3_valid && stage3_index == visit_index);
  end else begin : no_repeats
    assign in_flight = 1'b0;
  end

  // Hold a host read back for a cycle when it would read the counter that a
  // visit writes on the same edge, because the block RAM gives no defined data
  // for a read and a write of one address at once. A read while a visit is in
  // flight otherwise returns the value before that visit, which the read
  // latency allows.
  assign host_slot = !clearing && host_waiting && !host_conflict;
  assign visit_ready = !clearing && !host_slot && !in_flight;
  assign take = visit_valid && visit_ready;

  // Counter memory
  (* ram_style = "block", no_rw_check *) logic [63:0] counters [1 << INDEX_W];
  logic [63:0] counter_q;
  logic memory_write;
  logic [INDEX_W-1:0] memory_write_index;
  logic [63:0] memory_write_value;

  assign memory_write = clearing || stage4_valid;
  assign memory_write_index = clearing ? clear_index : stage4_index;
  assign memory_write_value = clearing ? 64'd0 : {stage4_high + 32'(stage4_carry), stage4_low};

  always_ff @(posedge core_clk) begin
    if (memory_write)
      counters[memory_write_index] <= memory_write_value;
    counter_q <= counters[stage1_index];
  end

  assign read_valid = stage3_host;
  assign read_value = stage3_counter;

  // Clear every counter after reset, then take visits and host reads
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
      host_waiting <= 1'b0;
      host_index <= '0;
      host_conflict <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_host <= 1'b0;
      stage1_index <= '0;
      stage1_add <= '0;
      stage2_valid <= 1'b0;
      stage2_host <= 1'b0;
      stage2_index <= '0;
      stage2_add <= '0;
      stage3_valid <= 1'b0;
      stage3_host <= 1'b0;
      stage3_index <= '0;
      stage3_add <= '0;
      stage3_counter <= '0;
      stage4_valid <= 1'b0;
      stage4_index <= '0;
      stage4_low <= '0;
      stage4_carry <= 1'b0;
      stage4_high <= '0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == INDEX_W'(LAST))
          clearing <= 1'b0;
      end

      // Take a host read and judge its conflict for the next cycle
      if (read_request) begin
        host_waiting <= 1'b1;
        host_index <= read_index;
      end else if (host_slot) begin
        host_waiting <= 1'b0;
      end
      host_conflict <= stage2_valid && stage2_index == (read_request ? read_index : host_index);

      // Address the block RAM
      stage1_valid <= take;
      stage1_host <= host_slot;
      stage1_index <= host_slot ? host_index : visit_index;
      stage1_add <= visit_amount;

      // Hold the block RAM output
      stage2_valid <= stage1_valid;
      stage2_host <= stage1_host;
      stage2_index <= stage1_index;
      stage2_add <= stage1_add;

      // Fetch the counter into fabric
      stage3_valid <= stage2_valid;
      stage3_host <= stage2_host;
      stage3_index <= stage2_index;
      stage3_add <= stage2_add;
      stage3_counter <= counter_q;

      // Add the low half and keep its carry
      stage4_valid <= stage3_valid;
      stage4_index <= stage3_index;
      {stage4_carry, stage4_low} <= 33'(stage3_counter[31:0]) + 33'(stage3_add);
      stage4_high <= stage3_counter[63:32];
    end
  end

endmodule
