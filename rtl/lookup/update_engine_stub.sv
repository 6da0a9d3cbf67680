// Update engine stand-in

// It places nothing and answers every operation with BAD_OPCODE, so that
// lookup_side elaborates before the update engine exists.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module update_engine
  import shun_pkg::*;
#(
  parameter int SCAN_INTERVAL = 128,
  parameter int SCAN_BUCKETS = 1 << BUCKET_W
) (
  input  logic                                   lookup_clk,
  input  logic                                   lookup_rst,

  input  logic                                   op_valid,
  output logic                                   op_ready,
  input  operation_t                             op,
  output logic                                   done_valid,
  output completion_t                            done,

  output logic [BANK_COUNT-1:0]                  update_valid,
  input  logic [BANK_COUNT-1:0]                  update_ready,
  output logic [BANK_COUNT-1:0]                  update_write,
  output logic [BANK_COUNT-1:0][SRAM_ADDR_W-1:0] update_address,
  output logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] update_data,
  output logic [BANK_COUNT-1:0][5:0]             update_id,
  output logic [BANK_COUNT-1:0]                  update_lock,
  input  logic [BANK_COUNT-1:0]                  update_ret_valid,
  input  logic [BANK_COUNT-1:0][5:0]             update_ret_id,
  input  logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] update_ret_data,
  input  logic [BANK_COUNT-1:0]                  update_write_placed,

  output logic [BANK_COUNT-1:0]                  scan_valid,
  input  logic [BANK_COUNT-1:0]                  scan_ready,
  output logic [BANK_COUNT-1:0]                  scan_write,
  output logic [BANK_COUNT-1:0][SRAM_ADDR_W-1:0] scan_address,
  output logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] scan_data,
  output logic [BANK_COUNT-1:0][5:0]             scan_id,
  output logic [BANK_COUNT-1:0]                  scan_lock,
  input  logic [BANK_COUNT-1:0]                  scan_ret_valid,
  input  logic [BANK_COUNT-1:0][5:0]             scan_ret_id,
  input  logic [BANK_COUNT-1:0][SRAM_DATA_W-1:0] scan_ret_data,

  input  logic [7:0]                             issue_count,
  input  logic [7:0]                             oldest_undecided,
  input  logic [SECOND_W-1:0]                    second,
  input  logic                                   second_valid,
  input  logic                                   enforcing,

  output logic                                   busy,
  output logic                                   cleared,
  output logic                                   rebuild_running,
  output logic                                   stat_inserted,
  output logic                                   stat_refreshed,
  output logic                                   stat_deleted,
  output logic                                   stat_absent,
  output logic                                   stat_table_full,
  output logic                                   stat_ttl_rejected,
  output logic                                   stat_bad_opcode,
  output logic                                   stat_age_deleted,
  output logic                                   stat_moved,
  output logic [2:0]                             stat_filter_parity,
  output logic                                   stat_entry_lost,
  output logic                                   stat_underflow,
  output logic                                   scan_pass_done,
  output logic                                   scan_late_start
);
/* verilator lint_on UNUSEDPARAM */

  // Answer each operation once
  always_ff @(posedge lookup_clk or posedge lookup_rst) begin
    if (lookup_rst)
      done_valid <= 1'b0;
    else
      done_valid <= op_valid && op_ready;
  end

  always_ff @(posedge lookup_clk)
    if (op_valid) begin
      done.host_tag <= op.host_tag;
      done.status <= ST_BAD_OPCODE;
      done.detail <= '0;
    end

  assign op_ready = op_valid && !done_valid;

  assign update_valid = '0;
  assign update_write = '0;
  assign update_address = '0;
  assign update_data = '0;
  assign update_id = '0;
  assign update_lock = '0;
  assign scan_valid = '0;
  assign scan_write = '0;
  assign scan_address = '0;
  assign scan_data = '0;
  assign scan_id = '0;
  assign scan_lock = '0;

  assign busy = 1'b0;
  assign cleared = 1'b1;
  assign rebuild_running = 1'b0;
  assign stat_inserted = 1'b0;
  assign stat_refreshed = 1'b0;
  assign stat_deleted = 1'b0;
  assign stat_absent = 1'b0;
  assign stat_table_full = 1'b0;
  assign stat_ttl_rejected = 1'b0;
  assign stat_bad_opcode = done_valid;
  assign stat_age_deleted = 1'b0;
  assign stat_moved = 1'b0;
  assign stat_filter_parity = '0;
  assign stat_entry_lost = 1'b0;
  assign stat_underflow = 1'b0;
  assign scan_pass_done = 1'b0;
  assign scan_late_start = 1'b0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
