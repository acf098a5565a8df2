// Scan shift through every chain of the gate-level netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 50000;
  localparam int MISMATCH_PRINTS = 5;
  localparam real PERIOD_NS = 10.0;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire upd_ready;
  wire rec_valid;
  wire [255:0] rec_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  asana_book dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (1'b0),
    .upd_ready (upd_ready),
    .upd_data  (128'd0),
    .rec_valid (rec_valid),
    .rec_ready (1'b0),
    .rec_data  (rec_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain description
  int cycles;
  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  string pattern_file;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];

  initial begin
    string name;
    int value;
    int total;
    logic expected;
    bit ok;

    ok = $value$plusargs("cycles=%d", cycles) && $value$plusargs("patterns=%s", pattern_file);
    for (int i = 0; i < CHAINS; i++) begin
      // Icarus takes a plain variable only
      $sformat(name, "length%0d=%%d", i);
      ok = ok && $value$plusargs(name, value);
      length[i] = value;
      $sformat(name, "parity%0d=%%d", i);
      ok = ok && $value$plusargs(name, value);
      parity[i] = value;
      checked[i] = 0;
      mismatches[i] = 0;
    end
    if (!ok || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL (plusargs missing or too many cycles)");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // Shift with both clocks at 100 MHz
    // A bit applied before edge n leaves a chain of length L after edge n+L-1,
    // so scan_out is compared a quarter period after each edge.
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      #(PERIOD_NS / 2);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD_NS / 4);
      for (int i = 0; i < CHAINS; i++) begin
        if (k + 1 >= length[i]) begin
          expected = pattern[k + 1 - length[i]][i] ^ parity[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < MISMATCH_PRINTS)
              $display("MISMATCH chain %0d edge %0d scan_out %b expected %b", i, k + 1, scan_out[i], expected);
            mismatches[i]++;
          end
        end
      end
      #(PERIOD_NS / 4);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    // Verdict
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("FIGURE scan_chain_%0d bits %0d mismatches %0d", i, checked[i], mismatches[i]);
      total += mismatches[i];
      if (checked[i] < length[i]) begin
        $display("MISMATCH chain %0d compared only %0d bits", i, checked[i]);
        total++;
      end
    end
    $display("FIGURE scan_mismatches %0d", total);
    if (total == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
