// Four-state check of the control outputs after both resets and the sweep

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.2412;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int SWEEP_LIMIT = 400;
  localparam int UPDATES = 24;
  localparam int ACK_LIMIT = 100;
  localparam int DRAIN_CYCLES = 200;
  localparam int ERROR_PRINTS = 10;
  localparam real WATCHDOG_NS = 20000.0;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  logic rec_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire upd_ready;
  wire rec_valid;
  wire [255:0] rec_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  asana_book dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_data  (upd_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  // Monitors
  // Outputs are sampled at each edge of their own clock, before the edge
  // changes them. reg_rdata is judged only on reads, because after a port
  // reset it stays undefined through writes until the first read.
  bit checking = 1'b0;
  bit reading = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int records = 0;
  int reads = 0;

  task automatic unknown(input string name, input int bits_unknown);
    if (bits_unknown != 0) begin
      if (errors < ERROR_PRINTS) $display("UNKNOWN %s at %0.3f ns", name, $realtime);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      core_samples++;
      unknown("upd_ready", $isunknown(upd_ready));
      unknown("rec_valid", $isunknown(rec_valid));
      unknown("scan_out[7:0]", $isunknown(scan_out[7:0]));
      if (rec_valid === 1'b1) unknown("rec_data", $isunknown(rec_data));
      if (rec_valid === 1'b1 && rec_ready === 1'b1) records++;
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      unknown("reg_ack", $isunknown(reg_ack));
      unknown("scan_out[8]", $isunknown(scan_out[8]));
      if (reg_ack === 1'b1 && reading) unknown("reg_rdata", $isunknown(reg_rdata));
    end
  end

  // Update and register traffic
  task automatic send_update(input int series, input int side, input int price);
    @(negedge clk);
    upd_data = '0;
    upd_data[6:0] = 7'(series);
    upd_data[7] = 1'(side);
    upd_data[39:16] = 24'(price);
    upd_data[63:40] = 24'd5;
    upd_data[71:64] = 8'd1;
    upd_data[87:72] = 16'(price);
    upd_valid = 1'b1;
    do @(posedge clk); while (upd_ready !== 1'b1);
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reading = !write;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("UNKNOWN reg_ack never rose for address %h", address);
      errors++;
    end
    if (!write) reads++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    reading = 1'b0;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("UNKNOWN watchdog at %0.0f ns", $realtime);
    $display("FOUR_STATE FAIL");
    $finish;
  end

  initial begin
    int cycles;

    // Both resets at once, longer than the minimum
    #(RESET_NS);
    rst_n = 1'b1;
    #(REG_PERIOD_NS / 3);
    reg_rst_n = 1'b1;

    // Sweep
    cycles = 0;
    while (upd_ready !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    $display("FIGURE four_state_sweep_cycles %0d", cycles);
    if (upd_ready !== 1'b1) begin
      $display("UNKNOWN upd_ready is %b after %0d cycles", upd_ready, cycles);
      errors++;
    end
    checking = 1'b1;

    // Traffic, with the record port stalled for part of it
    fork
      begin
        for (int i = 0; i < UPDATES; i++) send_update(i % 4, (i / 4) % 2, 1000 + 3 * i);
      end
      begin
        repeat (20) @(negedge clk);
        rec_ready = 1'b1;
        repeat (30) @(negedge clk);
        rec_ready = 1'b0;
        repeat (10) @(negedge clk);
        rec_ready = 1'b1;
      end
      begin
        access(1'b0, 16'h0000, 32'd0);
        access(1'b1, 16'h1002, 32'h0000_0006);
        access(1'b0, 16'h1002, 32'd0);
        access(1'b0, 16'h0010, 32'd0);
      end
    join
    repeat (DRAIN_CYCLES) @(negedge clk);

    // Verdict
    $display("FIGURE four_state_core_samples %0d", core_samples);
    $display("FIGURE four_state_reg_samples %0d", reg_samples);
    $display("FIGURE four_state_records %0d of %0d", records, UPDATES);
    $display("FIGURE four_state_reads %0d", reads);
    $display("FIGURE four_state_unknowns %0d", errors);
    if (records != UPDATES) $display("MISSING only %0d of %0d records arrived", records, UPDATES);
    if (errors == 0 && records == UPDATES && reads == 3) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
