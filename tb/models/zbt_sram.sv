// Pipelined ZBT SRAM model
`timescale 1ps / 1ps

module zbt_sram #(
  parameter int ADDR_W = 22,
  parameter int DATA_W = 36,
  parameter int TCO_PS = 3500,
  parameter bit RANDOM_INIT = 1'b0,
  parameter int SEED = 1
) (
  input  logic              clk,
  input  logic              cke_n,
  input  logic              ce_n,
  input  logic              we_n,
  input  logic              adv_ld_n,
  input  logic              oe_n,
  input  logic [3:0]        bw_n,
  input  logic [ADDR_W-1:0] address,
  inout  wire  [DATA_W-1:0] dq
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int BYTE_W = DATA_W / 4;

  logic [DATA_W-1:0] memory [DEPTH];

  longint unsigned read_count;
  longint unsigned write_count;
  longint unsigned undriven_write_count;
  longint unsigned burst_count;

  // Accesses registered one and two edges back
  logic              previous_valid;
  logic              previous_write;
  logic [3:0]        previous_bw_n;
  logic [ADDR_W-1:0] previous_address;
  logic              older_valid;
  logic              older_write;
  logic [3:0]        older_bw_n;
  logic [ADDR_W-1:0] older_address;

  logic [DATA_W-1:0] drive_data;
  logic              drive_enable;

  // Clear counters and fill the array at start
  initial begin
    read_count = 0;
    write_count = 0;
    undriven_write_count = 0;
    burst_count = 0;
    previous_valid = 1'b0;
    older_valid = 1'b0;
    drive_enable = 1'b0;
    if (RANDOM_INIT) begin
      void'($urandom(SEED));
      for (int i = 0; i < DEPTH; i++)
        memory[i] = DATA_W'({$urandom(), $urandom()});
    end
  end

  // Merge enabled bytes of the bus into a word
  function automatic logic [DATA_W-1:0] merge(input logic [DATA_W-1:0] word, input logic [DATA_W-1:0] bus,
                                              input logic [3:0] enable_n);
    logic [DATA_W-1:0] result;
    result = word;
    for (int b = 0; b < 4; b++)
      if (!enable_n[b])
        result[b * BYTE_W +: BYTE_W] = bus[b * BYTE_W +: BYTE_W];
    return result;
  endfunction

  // Run one clock of the pipeline
  // A read that follows a write to the same address by one cycle gets the
  // write's data from the bus at this edge, as the device forwards it. A write
  // two cycles back is already in the array.
  logic [DATA_W-1:0] bus;
  logic              older_stores;
  logic              previous_reads;

  assign bus = dq ^ {DATA_W{1'b0}};
  assign older_stores = older_valid === 1'b1 && older_write === 1'b1;
  assign previous_reads = previous_valid === 1'b1 && previous_write === 1'b0;

  function automatic logic [DATA_W-1:0] read_word();
    if (older_stores && older_address == previous_address)
      return merge(memory[previous_address], bus, older_bw_n);
    return memory[previous_address];
  endfunction

  always @(posedge clk) begin
    if (cke_n === 1'b0) begin
      if (older_stores) begin
        memory[older_address] <= merge(memory[older_address], bus, older_bw_n);
        write_count <= write_count + 1;
        for (int b = 0; b < 4; b++)
          if (!older_bw_n[b] && $isunknown(bus[b * BYTE_W +: BYTE_W])) begin
            undriven_write_count <= undriven_write_count + 1;
            $error("zbt_sram: write of an undriven byte at %h", older_address);
          end
      end

      if (previous_reads)
        read_count <= read_count + 1;
      drive_data <= #(TCO_PS) read_word();
      drive_enable <= #(TCO_PS) previous_reads;

      older_valid <= previous_valid;
      older_write <= previous_write;
      older_bw_n <= previous_bw_n;
      older_address <= previous_address;
      previous_valid <= adv_ld_n === 1'b0 && ce_n === 1'b0;
      previous_write <= we_n === 1'b0;
      previous_bw_n <= bw_n;
      previous_address <= address;

      if (adv_ld_n === 1'b1) begin
        burst_count <= burst_count + 1;
        $error("zbt_sram: burst continue (ADV/LD# high) is not modelled");
      end else if ($isunknown({adv_ld_n, ce_n})) begin
        $error("zbt_sram: unknown CE# or ADV/LD#");
      end else if (ce_n === 1'b0 && ($isunknown({we_n, address}) || (we_n === 1'b0 && $isunknown(bw_n)))) begin
        $error("zbt_sram: unknown address or control at an access");
      end
    end
  end

  // Drive the bus
  assign dq = (drive_enable && oe_n === 1'b0) ? drive_data : {DATA_W{1'bz}};

  // Reach the array from the testbench
  function automatic logic [DATA_W-1:0] backdoor_read(input logic [ADDR_W-1:0] word_address);
    return memory[word_address];
  endfunction

  task automatic backdoor_write(input logic [ADDR_W-1:0] word_address, input logic [DATA_W-1:0] data);
    memory[word_address] = data;
  endtask

  task automatic backdoor_load(input string path);
    $readmemh(path, memory);
  endtask

  task automatic backdoor_fill(input logic [DATA_W-1:0] data);
    for (int i = 0; i < DEPTH; i++)
      memory[i] = data;
  endtask

endmodule
