// Register block, core clock side
//
// We serve one register request at a time from the held address and data of
// the register port, and answer with an acknowledge flop that stays high until
// the synchronized request falls. Configuration words live in pairs in the rows
// of the configuration macro, which has no write mask, so a word write reads the
// row on one access slot and writes the merged row on the next one. The
// pipeline reads the same macro on the other cycles and the sweep rewrites it
// after a core reset.

module reg_core #(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic        held_we,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  input  logic        access_slot,
  input  logic        sweep_active,
  // The sweep counts 256 rows, so every configuration row is written twice
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  sweep_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        config_read,
  input  logic [6:0]  config_row,
  output logic [63:0] config_data,
  output logic        hold,
  output logic        lost_mask,
  input  logic        count_accepted,
  input  logic        count_record,
  input  logic        count_recenter,
  input  logic [5:0]  count_evictions,
  input  logic [2:0]  count_recalls,
  input  logic        count_drop_unmatched,
  input  logic        count_drop_far,
  input  logic        count_drop_malformed,
  input  logic        count_drop_displaced,
  input  logic [5:0]  count_drop_evicted,
  input  logic        count_underflow
);

  localparam int COUNTERS = 11;
  localparam logic [7:0] REVISION = 8'h12;
  localparam logic [63:0] CONFIG_RESET_ROW = 64'd8;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    WRITE,
    DONE
  } state_t;

  state_t state;

  logic request_seen;
  logic clear;
  logic access_enable;
  logic access_clk;
  logic read_clk;
  logic keep_clk;
  logic counter_enable;
  logic counter_clk;

  logic is_config;
  logic is_info;
  logic is_control;
  logic is_counter;
  logic start;
  logic register_access;
  logic control_write;
  logic row_read;
  logic row_write;
  logic read_done;
  logic keep_load;

  logic [7:0]  revision;
  logic [3:0]  counter_index;
  logic [6:0]  access_row;
  logic [6:0]  sweep_row;
  logic [31:0] register_value;
  logic [31:0] kept_word;
  logic [63:0] merged_row;
  logic [31:0] counter_value [COUNTERS];
  logic [5:0]  increment [COUNTERS];

  logic        config_enable;
  logic        config_write;
  logic [6:0]  config_address;
  logic [63:0] config_write_data;

  bit_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  // Address decode
  assign is_config = held_addr[15:8] == 8'h10;
  assign is_info = held_addr == 16'h0000;
  assign is_control = held_addr == 16'h0001;
  assign is_counter = (held_addr[15:4] == 12'h001) & (held_addr[3:0] < 4'(COUNTERS));

  // Access steps
  assign start = (state == IDLE) & request_seen & ~sweep_active;
  assign register_access = start & ~is_config;
  assign control_write = register_access & held_we & is_control;
  assign row_read = start & is_config & access_slot;
  assign row_write = (state == WRITE) & access_slot;
  assign read_done = ((state == CAPTURE) | register_access) & ~held_we;
  assign keep_load = (state == CAPTURE) & held_we;

  assign access_enable = rst | request_seen | (state != IDLE);

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // An access once begun is always finished, even if the request falls
  // meanwhile, so that a word write never leaves half a row behind.
  always_ff @(posedge access_clk) begin
    if (rst) begin
      state    <= IDLE;
      core_ack <= 1'b0;
      clear    <= 1'b0;
      hold      <= 1'b0;
      lost_mask <= 1'b0;
    end else begin
      clear <= control_write & held_wdata[1];
      if (control_write) begin
        hold      <= held_wdata[0];
        lost_mask <= held_wdata[2];
      end
      case (state)
        IDLE: begin
          if (register_access) begin
            state    <= DONE;
            core_ack <= 1'b1;
          end else if (row_read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (held_we) begin
            state <= WRITE;
          end else begin
            state    <= DONE;
            core_ack <= 1'b1;
          end
        end
        WRITE: begin
          if (row_write) begin
            state    <= DONE;
            core_ack <= 1'b1;
          end
        end
        DONE: begin
          if (~request_seen) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Each revision bit has its own tie cell, so that a metal-only change can
  // set any bit. A constant here would be folded into the read-data logic.
  for (genvar b = 0; b < 8; b++) begin : revision_bit
    tie_cell #(
      .VALUE (REVISION[b])
    ) u_tie (
      .out (revision[b])
    );
  end

  // Register read data
  assign counter_index = held_addr[3:0];

  always_comb begin
    register_value = 32'd0;
    if (is_info) begin
      register_value = {8'd0, revision, 8'd127, 8'(WINDOW_LEVELS)};
    end
    if (is_control) begin
      register_value = {29'd0, lost_mask, 1'b0, hold};
    end
    if (is_counter) begin
      register_value = counter_value[counter_index];
    end
  end

  // Read data to the register port, no reset
  clock_gate u_read_gate (
    .clk       (access_clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == CAPTURE) begin
      core_rdata <= held_addr[0] ? config_data[63:32] : config_data[31:0];
    end else begin
      core_rdata <= register_value;
    end
  end

  // Other word of the row
  clock_gate u_keep_gate (
    .clk       (access_clk),
    .enable    (keep_load),
    .scan_en   (scan_en),
    .gated_clk (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    kept_word <= held_addr[0] ? config_data[31:0] : config_data[63:32];
  end

  assign merged_row = held_addr[0] ? {held_wdata, kept_word} : {kept_word, held_wdata};

  // Configuration macro
  assign access_row = held_addr[7:1];
  assign sweep_row = sweep_index[6:0];

  always_comb begin
    config_enable = config_read;
    config_write = 1'b0;
    config_address = config_row;
    config_write_data = merged_row;
    if (access_slot) begin
      config_enable = row_read | row_write;
      config_write = row_write;
      config_address = access_row;
    end
    if (sweep_active) begin
      config_enable = 1'b1;
      config_write = 1'b1;
      config_address = sweep_row;
      config_write_data = CONFIG_RESET_ROW;
    end
  end

  sram_128x64 u_config (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (config_enable),
    .write      (config_write),
    .address    (config_address),
    .write_data (config_write_data),
    .read_data  (config_data)
  );

  // Counter increments
  assign increment[0] = 6'(count_accepted);
  assign increment[1] = 6'(count_record);
  assign increment[2] = 6'(count_recenter);
  assign increment[3] = count_evictions;
  assign increment[4] = 6'(count_recalls);
  assign increment[5] = 6'(count_drop_unmatched);
  assign increment[6] = 6'(count_drop_far);
  assign increment[7] = 6'(count_drop_malformed);
  assign increment[8] = 6'(count_drop_displaced);
  assign increment[9] = count_drop_evicted;
  assign increment[10] = 6'(count_underflow);

  // Counters
  always_comb begin
    counter_enable = rst | clear;
    for (int k = 0; k < COUNTERS; k++) begin
      counter_enable = counter_enable | (increment[k] != 6'd0);
    end
  end

  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  for (genvar k = 0; k < COUNTERS; k++) begin : counter
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = rst | clear | (increment[k] != 6'd0);

    clock_gate u_gate (
      .clk       (counter_clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst | clear) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(increment[k]);
      end
    end

    assign counter_value[k] = value;
  end

  // Macro sharing rules of the pipeline
  always @(posedge clk) begin
    if (!rst) begin
      assert (~(config_read & access_slot));
      assert (~(config_read & sweep_active));
    end
  end

endmodule
