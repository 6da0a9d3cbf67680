// Pipelined ZBT SRAM model
`timescale 1ps / 1ps

module zbt_sram #(
  parameter int ADDR_W = 22,
  parameter int DATA_W = 36,
  parameter int TCO_PS = 3000,
  parameter int TDOH_PS = 1300,
  parameter int TLZ_PS = 1000,
  parameter int THZ_PS = 3000,
  parameter int TO_PART_PS = 3150,
  parameter int FROM_PART_PS = 1550,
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
  longint unsigned unknown_control_count;

  // Clear counters and fill the array at start
  initial begin
    int seed_value;
    read_count = 0;
    write_count = 0;
    undriven_write_count = 0;
    burst_count = 0;
    unknown_control_count = 0;
    if (RANDOM_INIT) begin
      seed_value = SEED;
      void'($urandom(seed_value));
      for (int i = 0; i < DEPTH; i++)
        memory[i] = DATA_W'({$urandom(), $urandom()});
    end
  end

  // Delay the pins to the part
  // TO_PART_PS and FROM_PART_PS stand for the FPGA output and input delays and
  // the board flight, which a zero-delay testbench lacks. They are transport
  // delays, so no clock or data pulse is swallowed.
  logic              part_clk;
  logic              part_cke_n;
  logic              part_ce_n;
  logic              part_we_n;
  logic              part_adv_ld_n;
  logic              part_oe_n;
  logic [3:0]        part_bw_n;
  logic [ADDR_W-1:0] part_address;
  logic [DATA_W-1:0] part_dq;

  always @(clk) part_clk <= #(TO_PART_PS) clk;
  always @(cke_n) part_cke_n <= #(TO_PART_PS) cke_n;
  always @(ce_n) part_ce_n <= #(TO_PART_PS) ce_n;
  always @(we_n) part_we_n <= #(TO_PART_PS) we_n;
  always @(adv_ld_n) part_adv_ld_n <= #(TO_PART_PS) adv_ld_n;
  always @(oe_n) part_oe_n <= #(TO_PART_PS) oe_n;
  always @(bw_n) part_bw_n <= #(TO_PART_PS) bw_n;
  always @(address) part_address <= #(TO_PART_PS) address;
  always @(dq) part_dq <= #(TO_PART_PS) (dq ^ {DATA_W{1'b0}});

  // Accesses registered one and two edges back
  logic              previous_valid;
  logic              previous_write;
  logic [3:0]        previous_bw_n;
  logic [ADDR_W-1:0] previous_address;
  logic              older_valid;
  logic              older_write;
  logic [3:0]        older_bw_n;
  logic [ADDR_W-1:0] older_address;
  logic              older_stores;
  logic              previous_reads;

  assign older_stores = older_valid === 1'b1 && older_write === 1'b1;
  assign previous_reads = previous_valid === 1'b1 && previous_write === 1'b0;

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

  // Read the array as the device forwards
  // A write two edges back has its data on the bus at this edge and is not yet
  // in the array, so a read of its address merges it from the bus.
  function automatic logic [DATA_W-1:0] read_word();
    if (older_stores && older_address == previous_address)
      return merge(memory[previous_address], part_dq, older_bw_n);
    return memory[previous_address];
  endfunction

  // Output register and driver at the part
  logic [DATA_W-1:0] part_data;
  logic              part_enable;

  initial part_enable = 1'b0;

  // Run one clock of the pipeline
  always @(posedge part_clk) begin
    if (part_cke_n === 1'b0) begin
      if (older_stores) begin
        memory[older_address] <= merge(memory[older_address], part_dq, older_bw_n);
        write_count <= write_count + 1;
        for (int b = 0; b < 4; b++)
          if (!older_bw_n[b] && ^part_dq[b * BYTE_W +: BYTE_W] === 1'bx) begin
            undriven_write_count <= undriven_write_count + 1;
            $error("zbt_sram: write of an undriven byte at %h", older_address);
          end
      end

      if (previous_reads) begin
        read_count <= read_count + 1;
        part_enable <= #(TLZ_PS) 1'b1;
        part_data <= #(TDOH_PS) {DATA_W{1'bx}};
        part_data <= #(TCO_PS) read_word();
      end else begin
        part_enable <= #(THZ_PS) 1'b0;
      end

      older_valid <= previous_valid;
      older_write <= previous_write;
      older_bw_n <= previous_bw_n;
      older_address <= previous_address;
      previous_valid <= part_adv_ld_n === 1'b0 && part_ce_n === 1'b0;
      previous_write <= part_we_n === 1'b0;
      previous_bw_n <= part_bw_n;
      previous_address <= part_address;

      if (part_adv_ld_n === 1'b1) begin
        burst_count <= burst_count + 1;
        $error("zbt_sram: burst continue (ADV/LD# high) is not modelled");
      end else if (^{part_adv_ld_n, part_ce_n} === 1'bx ||
                   (part_ce_n === 1'b0 &&
                    (^{part_we_n, part_address} === 1'bx || (part_we_n === 1'b0 && ^part_bw_n === 1'bx)))) begin
        unknown_control_count <= unknown_control_count + 1;
        $warning("zbt_sram: unknown CE#, ADV/LD#, or address or control of an access");
      end
    end
  end

  // Drive the bus back to the FPGA
  // OE# acts at once, without the register, as on the device.
  logic              part_drive;
  logic              bus_drive;
  logic [DATA_W-1:0] bus_data;

  assign part_drive = part_enable && part_oe_n === 1'b0;

  initial bus_drive = 1'b0;
  always @(part_drive) bus_drive <= #(FROM_PART_PS) part_drive;
  always @(part_data) bus_data <= #(FROM_PART_PS) part_data;

  assign dq = bus_drive ? bus_data : {DATA_W{1'bz}};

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
