// Update engine formats

package update_pkg;
  import shun_pkg::*;

  // Access groups that one issuer places in program order
  typedef enum logic [2:0] {
    ACCESS_READ,
    ACCESS_BUCKET,
    ACCESS_WRITE,
    ACCESS_FILL,
    ACCESS_EMPTY,
    ACCESS_SWEEP_FILTER,
    ACCESS_SWEEP_ALL
  } access_kind_t;

  // Read destinations, carried in id[5:2]; id[1:0] is the word within the group
  localparam logic [3:0] TO_HOME = 4'd0;
  localparam logic [3:0] TO_CANDIDATE = 4'd1;
  localparam logic [3:0] TO_OTHER = 4'd2;
  localparam logic [3:0] TO_FILTER = 4'd3;
  localparam logic [3:0] TO_FENCE = 4'd4;
  localparam logic [3:0] TO_SCAN = 4'd5;

  localparam int ID_W = 6;

  // Expired entry seen by the aging scanner; the engine rebuilds its key
  typedef struct packed {
    logic bank;
    logic [BUCKET_W-1:0] bucket;
    logic [TAG_W-1:0] tag;
  } aging_entry_t;

  // Node of the breadth-first search
  localparam int NODE_INDEX_W = 7;
  localparam logic [NODE_INDEX_W-1:0] NO_PARENT = '1;

  typedef struct packed {
    logic [2:0] depth;
    logic [NODE_INDEX_W-1:0] parent;
    logic bank;
    logic [BUCKET_W-1:0] bucket;
    logic slot;
    logic [SRAM_DATA_W-1:0] word0;
    logic [SRAM_DATA_W-1:0] word1;
  } node_t;

  function automatic logic [TAG_W-1:0] word_tag(input logic [SRAM_DATA_W-1:0] word0,
                                                input logic [SRAM_DATA_W-1:0] word1);
    return {word0[34:0], word1[35:25]};
  endfunction

endpackage
