// Types, codes and ring arithmetic shared by the book core

package asana_book_pkg;

  // Update word as held in the ingress register
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0]  count_delta;
    logic [23:0] size_delta;
    logic [23:0] price;
    logic [1:0]  op;
    logic        side;
    logic [6:0]  series;
  } update_t;

  // One level of a bank row
  typedef struct packed {
    logic [7:0]  count;
    logic [23:0] size;
  } level_t;

  // Pool entry, laid out like a record level
  typedef struct packed {
    logic [7:0]  count;
    logic [23:0] size;
    logic [23:0] price;
  } entry_t;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MODIFY = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  localparam logic [1:0] RESULT_APPLIED = 2'd0;
  localparam logic [1:0] RESULT_UNMATCHED = 2'd1;
  localparam logic [1:0] RESULT_FAR = 2'd2;
  localparam logic [1:0] RESULT_MALFORMED = 2'd3;

  localparam int BANKS = 4;
  localparam int DEPTHS = 4;
  localparam int BANK_LEVELS = 8;
  localparam int POOL_SLOTS = 4;
  localparam int CANDIDATES = 5;
  localparam int RECORD_LEVELS = 4;
  localparam int PRICE_TOP = 1 << 24;

  // Physical slot of a logical offset, (head + offset) mod levels
  function automatic logic [4:0] ring_slot(input logic [4:0] head, input logic [4:0] offset, input int levels);
    logic [5:0] sum;
    sum = {1'b0, head} + {1'b0, offset};
    if (sum >= 6'(levels)) begin
      sum = sum - 6'(levels);
    end
    return sum[4:0];
  endfunction

  // Bank of a physical slot, slot / (levels / 4)
  function automatic logic [1:0] slot_bank(input logic [4:0] slot, input int levels);
    logic [1:0] bank;
    bank = slot[4:3];
    if (levels != 32) begin
      bank = 2'd0;
      for (int s = 0; s < levels; s++) begin
        if (slot == 5'(s)) begin
          bank = 2'(s / (levels / 4));
        end
      end
    end
    return bank;
  endfunction

  // Level of a physical slot within its bank row, slot mod (levels / 4)
  function automatic logic [2:0] slot_index(input logic [4:0] slot, input int levels);
    logic [2:0] index;
    index = slot[2:0];
    if (levels != 32) begin
      index = 3'd0;
      for (int s = 0; s < levels; s++) begin
        if (slot == 5'(s)) begin
          index = 3'(s % (levels / 4));
        end
      end
    end
    return index;
  endfunction

endpackage
