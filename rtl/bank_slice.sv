// One bank of the window store
//
// Four 64x256 macros hold the bank rows, and the top two row-address bits pick
// the macro. The row register takes the macro row at the end of S2, or keeps
// its contents when the update ahead had the same series and side, takes
// merged levels in S3 and during a re-center, and is written back whole. The
// modify stage gets its level in S2 from the macro row, and the publisher reads
// its candidates from the row register.

module bank_slice
  import asana_book_pkg::*;
#(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          region_enable,
  input  logic                          read_enable,
  input  logic [7:0]                    read_row,
  input  logic                          load_enable,
  input  logic                          forward,
  input  logic                          merge_enable,
  input  logic [2:0]                    merge_index,
  input  level_t                        merge_level,
  input  logic                          write_enable,
  input  logic [7:0]                    write_row,
  input  logic [2:0]                    select_index,
  output level_t                        select_level,
  input  logic [CANDIDATES-1:0][2:0]    candidate_index,
  output level_t [CANDIDATES-1:0]       candidate_level
);

  localparam int LEVELS = WINDOW_LEVELS / BANKS;

  logic                        region_clk;
  logic                        row_load;
  logic                        row_write;
  logic                        dirty;
  logic [5:0]                  address;
  logic [DEPTHS-1:0][255:0]    read_data;
  level_t [BANK_LEVELS-1:0]    macro_row;
  level_t [BANK_LEVELS-1:0]    row;

  // Region gate
  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_enable),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // Macros
  assign row_write = write_enable & dirty;
  assign address = write_enable ? write_row[5:0] : read_row[5:0];

  for (genvar d = 0; d < DEPTHS; d++) begin : depth
    logic selected;

    assign selected = (read_enable & (read_row[7:6] == 2'(d))) | (row_write & (write_row[7:6] == 2'(d)));

    sram_64x256 u_sram (
      .clk        (region_clk),
      .scan_en    (scan_en),
      .enable     (selected),
      .write      (row_write),
      .address    (address),
      .write_data (row),
      .read_data  (read_data[d])
    );
  end

  // Bank read mux, by the row address of the update in S2
  assign macro_row = read_data[read_row[7:6]];
  assign row_load = load_enable & ~forward;

  // Row register, one gated group per level
  for (genvar i = 0; i < BANK_LEVELS; i++) begin : level
    if (i < LEVELS) begin : used
      logic level_clk;
      logic level_merge;
      level_t held;

      assign level_merge = merge_enable & (merge_index == 3'(i));

      clock_gate u_gate (
        .clk       (region_clk),
        .enable    (row_load | level_merge),
        .scan_en   (scan_en),
        .gated_clk (level_clk)
      );

      always_ff @(posedge level_clk) begin
        if (row_load) begin
          held <= macro_row[i];
        end else begin
          held <= merge_level;
        end
      end

      assign row[i] = held;
    end else begin : unused
      assign row[i] = '0;
    end
  end

  // Write-back flag
  always_ff @(posedge region_clk) begin
    if (load_enable) begin
      dirty <= 1'b0;
    end else if (merge_enable) begin
      dirty <= 1'b1;
    end
  end

  // Level selects
  assign select_level = macro_row[select_index];

  for (genvar k = 0; k < CANDIDATES; k++) begin : candidate
    assign candidate_level[k] = row[candidate_index[k]];
  end

endmodule
