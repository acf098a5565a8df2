// Self-checking top-level testbench of asana_book

`timescale 1ns / 1ps

module asana_book_tb;
  import book_model_pkg::*;

  // Limits and timing
  // Outputs are sampled just before each edge. A port goes low at the second edge
  // after its reset input falls, so a transfer can still complete there and none
  // may complete from the third sampled edge on.
  localparam int CLOSE_EDGE = 3;
  localparam int SWEEP_ROWS = 256;
  localparam int SWEEP_LIMIT = SWEEP_ROWS + 48;
  localparam int LATENCY_LIMIT = 9;
  localparam int STALL_LIMIT = 8;
  localparam int REPLAY_LIMIT = 14;
  localparam int QUIET_EDGES = 16;
  localparam int ACK_LIMIT = 120;
  localparam int RELEASE_LIMIT = 30;
  localparam int RECORD_LIMIT = 400;
  localparam int HYPOTHESIS_LIMIT = 64;
  localparam int ERROR_LIMIT = 20;
  localparam real RESET_NS = 80.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_DRIVE_NS = 2.0;
  localparam int FIFO_WAIT = 32;
  localparam logic [31:0] CONFIG0_RESET = 32'd8;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [127:0] upd_data = '0;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [255:0] rec_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  asana_book dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data (upd_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data (rec_data),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run settings
  real period_ns = 1.2412;
  real drive_ns = 0.35;
  string test_name = "workload";
  int seed = 1;
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  realtime watchdog_ns = 20000.0;

  // Figures
  int worst_latency = 0;
  int latency_samples = 0;
  int worst_stall = 0;
  int stall_samples = 0;
  int worst_replay = 0;
  int replay_samples = 0;
  int interval_checks = 0;
  int accepted_total = 0;
  int records_total = 0;
  int branches = 0;

  event core_sampled;
  event reg_sampled;

  // Random numbers
  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(longint'(random32()) % (longint'(high) - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns * 0.3;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Register clock, started at an odd offset to clk
  initial begin
    #3.37;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Model state and configuration
  // A headroom write may race an update of its series, and the update may use
  // either value. The model then forks, and records and counter reads prune the
  // forks that do not match.

  book_model hypothesis[$];
  counter_log port_counts = new();

  logic [31:0] config_value[256];
  logic [31:0] config_other[256];
  bit config_open[256];
  bit pending_write = 1'b0;
  int pending_word = 0;
  logic [31:0] pending_value = '0;

  control_register control = new();
  bit hold_on = 1'b0;
  bit hold_possible = 1'b0;

  function automatic realtime counter_lag();
    return 40.0 * period_ns;
  endfunction

  function automatic void config_reset();
    for (int w = 0; w < 256; w++) begin
      config_value[w] = w[0] ? 32'd0 : CONFIG0_RESET;
      config_open[w] = 1'b0;
      config_other[w] = '0;
    end
  endfunction

  function automatic void headroom_options(int series, ref int options[$]);
    int word;
    int value;
    word = 2 * series;
    options.delete();
    options.push_back(int'(config_value[word][4:0]));
    if (config_open[word]) begin
      value = int'(config_other[word][4:0]);
      if (value != options[0]) options.push_back(value);
    end
    if (pending_write && pending_word == word) begin
      value = int'(pending_value[4:0]);
      if (!(value inside {options})) options.push_back(value);
    end
  endfunction

  function automatic int pending_records();
    if (hypothesis.size() == 0) return 0;
    return hypothesis[0].expected.size();
  endfunction

  // Accepted updates in this reset epoch

  typedef struct {
    longint accept_edge;
    longint valid_low;
    longint ready_low;
    longint hold_last;
    longint show_edge;
    longint ready_low_at_show;
    longint issue_edge;
    int row;
    int kind;
    bit seen;
    bit recentered;
    bit lost;
    bit masked;
  } accepted_t;

  accepted_t accepted[$];
  int record_head = 0;

  // Records kept for a directed case
  typedef struct {
    logic [255:0] data;
    longint accept_edge;
    longint show_edge;
    longint take_edge;
  } outcome_t;

  bit collecting = 1'b0;
  outcome_t outcomes[$];

  // Back-to-back pairs on one row
  int pair_seen[3][3];
  int accepts_after_recenter = 0;
  int displaced_pairs = 0;

  // Records with lost set
  int lost_records = 0;
  int lost_displaced = 0;
  int lost_recentered = 0;
  int lost_waited = 0;
  int recentered_whole = 0;
  int info_reads = 0;

  // LOST_MASK around CONTROL writes
  // A write changes the mask at one clk edge after its request and before its
  // acknowledge, both kept here as core edge numbers. A record formed at or
  // before the request edge has the value from before the write, one formed
  // after the acknowledge edge the new one, and one in between either. Values
  // are kept as sets, bit v for LOST_MASK = v.
  localparam longint OPEN_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint request_edge;
    longint acknowledge_edge;
    bit [1:0] values_before;
    bit [1:0] values_after;
    bit releases;
    bit shown_new;
  } control_write_t;

  control_write_t control_writes[$];
  bit [1:0] mask_settled = 2'b01;
  bit control_unsure = 1'b0;
  logic [31:0] control_written = '0;
  bit directed_mask = 1'b0;

  // Lossy records and the LOST_MASK values they were allowed
  int lossy_single = 0;
  int lossy_double = 0;
  int lossy_double_old = 0;
  int lossy_double_new = 0;
  int latency_masked = 0;
  int stall_masked = 0;
  int interval_masked = 0;

  // Steady phase of the workload
  bit steady = 1'b0;
  longint steady_first = 0;
  longint steady_last = 0;
  int steady_count = 0;
  int steady_recenters = 0;
  int steady_valid_gaps = 0;
  realtime steady_first_time = 0.0;
  realtime steady_last_time = 0.0;

  function automatic int pair_class(int kind, bit recenter);
    if (recenter) return 2;
    if (kind == CLASS_POOL) return 1;
    if (kind == CLASS_WINDOW) return 0;
    return -1;
  endfunction

  // Core clock domain: monitor

  longint edge_count = 0;
  int reset_edges = 0;
  bit core_judged = 1'b0;
  bit sweeping = 1'b0;
  bit core_open = 1'b0;
  longint rise_edge = 0;
  int core_resets = 0;

  logic s_upd_valid = 1'b0;
  logic s_upd_ready = 1'b0;
  logic [127:0] s_upd_data = '0;
  logic s_rec_valid = 1'b0;
  logic s_rec_ready = 1'b0;
  logic [255:0] s_rec_data = '0;
  logic p_upd_ready = 1'b0;
  logic p_rec_valid = 1'b0;
  logic p_take = 1'b0;
  logic [255:0] p_rec_data = '0;

  bit accept_fired = 1'b0;
  bit showing = 1'b0;
  longint last_valid_low = 0;
  longint last_ready_low = 0;
  longint last_hold = 0;
  int record_wait = 0;

  always @(posedge clk) begin
    core_edge();
    ->core_sampled;
  end

  function automatic void core_edge();
    bit accept;
    bit take;
    edge_count++;
    accept_fired = 1'b0;
    s_upd_valid = upd_valid;
    s_upd_ready = upd_ready;
    s_upd_data = upd_data;
    s_rec_valid = rec_valid;
    s_rec_ready = rec_ready;
    s_rec_data = rec_data;

    // Reset tracking
    if (!rst_n) begin
      reset_edges++;
      core_open = 1'b0;
      sweeping = 1'b0;
      if (reset_edges == CLOSE_EDGE) begin
        reset_flush();
        core_judged = 1'b1;
      end
    end else if (reset_edges != 0) begin
      reset_edges = 0;
      rise_edge = edge_count;
      sweeping = 1'b1;
    end

    if (!s_upd_valid) last_valid_low = edge_count;
    if (!s_rec_ready) last_ready_low = edge_count;
    if (hold_possible) last_hold = edge_count;

    if (!core_judged) begin
      p_upd_ready = s_upd_ready;
      p_rec_valid = s_rec_valid;
      p_take = 1'b0;
      p_rec_data = s_rec_data;
      return;
    end

    // Closed port
    if (reset_edges >= CLOSE_EDGE) begin
      if (s_upd_ready) fail("upd_ready high while the core reset closes the port");
      if (s_rec_valid) fail("rec_valid high while the core reset closes the port");
    end
    if (sweeping) begin
      if (s_upd_ready) begin
        if (edge_count - rise_edge < SWEEP_ROWS)
          fail($sformatf("upd_ready rose %0d cycles after reset, before a 256-row sweep could end", edge_count - rise_edge));
        sweeping = 1'b0;
        core_open = 1'b1;
        open_time = $realtime;
      end else if (edge_count - rise_edge > SWEEP_LIMIT && !hold_possible) begin
        fail("upd_ready did not rise after the sweep");
        sweeping = 1'b0;
        core_open = 1'b1;
      end
    end

    // Ready at most every second cycle
    if (s_upd_ready && p_upd_ready) fail("upd_ready high in two consecutive cycles");

    // Record handshake
    if (p_rec_valid && !p_take && rst_n && reset_edges == 0) begin
      if (!s_rec_valid) fail("rec_valid fell before the record was taken");
      else if (s_rec_data != p_rec_data) fail("rec_data changed while the record waited");
    end

    take = s_rec_valid && s_rec_ready;
    accept = s_upd_valid && s_upd_ready;

    // Records
    if (s_rec_valid && reset_edges < CLOSE_EDGE) begin
      if (pending_records() == 0) fail($sformatf("record with no update outstanding: %s", record_text(s_rec_data)));
      else if (!showing) begin
        showing = 1'b1;
        accepted[record_head].show_edge = edge_count;
        accepted[record_head].ready_low_at_show = last_ready_low;
      end
    end
    if (take && pending_records() != 0) on_record(s_rec_data);
    if (take) port_counts.add(CNT_RECORDS, $realtime, 1);

    // Updates
    if (accept) begin
      if (hold_on) fail("update accepted while HOLD is set");
      on_accept(s_upd_data);
      accept_fired = 1'b1;
    end

    // Lost record watch
    if (pending_records() == 0 || take || !s_rec_ready) record_wait = 0;
    else record_wait++;
    if (record_wait > RECORD_LIMIT) begin
      fail($sformatf("no record for %0d cycles with %0d outstanding", RECORD_LIMIT, pending_records()));
      record_wait = 0;
    end

    p_upd_ready = s_upd_ready;
    p_rec_valid = s_rec_valid;
    p_take = take;
    p_rec_data = s_rec_data;
  endfunction

  function automatic void on_accept(logic [127:0] word);
    int options[$];
    book_model grown[$];
    book_model twin;
    book_model base;
    accepted_t entry;
    int row;
    bit fresh;
    realtime now;

    now = $realtime;
    row = 2 * int'(word[6:0]) + int'(word[7]);
    headroom_options(int'(word[6:0]), options);
    entry.kind = hypothesis[0].classify(word);
    foreach (hypothesis[i]) begin
      base = hypothesis[i];
      for (int k = 1; k < options.size(); k++) begin
        twin = base.copy();
        void'(twin.apply(word, options[k], now));
        foreach (twin.errors[e]) fail($sformatf("model invariant: %s", twin.errors[e]));
        twin.errors.delete();
        grown.push_back(twin);
      end
      void'(base.apply(word, options[0], now));
      foreach (base.errors[e]) fail($sformatf("model invariant: %s", base.errors[e]));
      base.errors.delete();
    end
    foreach (grown[g]) begin
      fresh = 1'b1;
      foreach (hypothesis[i]) if (fresh && hypothesis[i].same_book(grown[g])) fresh = 1'b0;
      if (fresh) begin
        hypothesis.push_back(grown[g]);
        branches++;
      end
    end
    if (hypothesis.size() > HYPOTHESIS_LIMIT) begin
      fail("too many open headroom hypotheses");
      while (hypothesis.size() > 1) void'(hypothesis.pop_back());
    end
    port_counts.add(CNT_ACCEPTED, now, 1);
    accepted_total++;

    entry.accept_edge = edge_count;
    entry.valid_low = last_valid_low;
    entry.ready_low = last_ready_low;
    entry.hold_last = last_hold;
    entry.show_edge = -1;
    entry.ready_low_at_show = 0;
    entry.row = row;
    entry.issue_edge = edge_count;
    entry.seen = 1'b0;
    entry.recentered = 1'b0;
    entry.lost = 1'b0;
    entry.masked = 1'b0;
    accepted.push_back(entry);

    if (steady) begin
      if (steady_count == 0) begin
        steady_first = edge_count;
        steady_first_time = now;
      end else if (last_valid_low >= steady_last) steady_valid_gaps++;
      steady_last = edge_count;
      steady_last_time = now;
      steady_count++;
      if (hypothesis[0].last_recentered) steady_recenters++;
    end
  endfunction

  // CONTROL writes as LOST_MASK sees them
  function automatic void control_request(logic [31:0] wdata);
    control_write_t entry;
    entry.request_edge = edge_count;
    entry.acknowledge_edge = OPEN_EDGE;
    entry.values_before = mask_settled;
    entry.values_after = wdata[2] ? 2'b10 : 2'b01;
    entry.releases = control.hold && !control_unsure && !wdata[0];
    entry.shown_new = 1'b0;
    control_writes.push_back(entry);
  endfunction

  function automatic void control_acknowledge();
    if (control_writes.size() == 0) return;
    control_writes[control_writes.size() - 1].acknowledge_edge = edge_count;
    mask_settled = control_writes[control_writes.size() - 1].values_after;
  endfunction

  // A write that lost its acknowledge to a register port reset may land, so
  // both values stay possible until the next write
  function automatic void control_abandon();
    int last;
    if (control_writes.size() == 0) return;
    last = control_writes.size() - 1;
    control_writes[last].acknowledge_edge = edge_count;
    control_writes[last].values_after |= control_writes[last].values_before;
    mask_settled = control_writes[last].values_after;
  endfunction

  // Cycles from the accept to the edge that forms the record. A replayed
  // update enters the pipeline again 6 cycles after its accept, the difference
  // between cycles 15 and 9 of a re-centering update, and an update accepted 2
  // cycles after a re-centering one enters is replayed.
  localparam int REISSUE_CYCLES = 6;

  function automatic int formation_cycles(bit recentered, bit replayed);
    if (replayed) return recentered ? 15 : 10;
    return recentered ? 9 : 4;
  endfunction

  // LOST_MASK values for a record formed at edge formed, and the write whose
  // window holds it (-1 for none)
  function automatic bit [1:0] mask_choices(longint formed, longint accept_edge, output int index);
    control_write_t entry;
    index = -1;
    for (int i = control_writes.size() - 1; i >= 0 && index < 0; i--)
      if (control_writes[i].request_edge < formed) index = i;
    if (index < 0) return control_writes.size() != 0 ? control_writes[0].values_before : mask_settled;
    entry = control_writes[index];
    if (formed > entry.acknowledge_edge) begin
      index = -1;
      return entry.values_after;
    end

    // Updates that a HOLD release lets in see the new value
    if (entry.releases && accept_edge > entry.request_edge) return entry.values_after;
    return entry.values_before | entry.values_after;
  endfunction

  function automatic void on_record(logic [255:0] data);
    book_model kept[$];
    logic [255:0] want;
    logic [255:0] candidate;
    longint waited;
    longint formed;
    longint first_formed;
    bit [1:0] choices;
    bit [1:0] first_choices;
    bit replayed;
    bit matched;
    bit new_value;
    int index;
    int first_index;
    int k;

    // Replay and formation edge
    k = record_head;
    replayed = k > 0 && accepted[k - 1].seen && accepted[k - 1].recentered &&
               accepted[k].accept_edge - accepted[k - 1].issue_edge == 2;
    accepted[k].issue_edge = accepted[k].accept_edge + (replayed ? REISSUE_CYCLES : 0);

    want = hypothesis[0].expected[0];
    first_formed = accepted[k].accept_edge + formation_cycles(want[10], replayed);
    first_choices = mask_choices(first_formed, accepted[k].accept_edge, first_index);
    foreach (hypothesis[i]) begin
      candidate = hypothesis[i].expected[0];
      formed = accepted[k].accept_edge + formation_cycles(candidate[10], replayed);
      choices = mask_choices(formed, accepted[k].accept_edge, index);
      matched = (choices[0] && data == candidate) || (choices[1] && data == mask_lost(candidate, 1'b1));
      if (matched) begin
        if (kept.size() == 0) begin
          want = candidate;
          first_formed = formed;
          first_choices = choices;
          first_index = index;
        end
        kept.push_back(hypothesis[i]);
      end
      void'(hypothesis[i].expected.pop_front());
    end
    if (data[15:12] != 4'd0) fail($sformatf("reserved record bits 15:12 are %h", data[15:12]));
    if (kept.size() == 0) begin
      if (!first_choices[0]) want = mask_lost(want, 1'b1);
      fail($sformatf("record mismatch%s\n  got  %s\n  want %s", data[11] != want[11] ? " in lost" : "",
                     record_text(data), record_text(want)));
      while (hypothesis.size() > 1) void'(hypothesis.pop_back());
    end else hypothesis = kept;
    accepted[k].masked = first_choices == 2'b10;

    // LOST_MASK of a record that lost a level
    if (kept.size() != 0 && want[11]) begin
      if (first_choices != 2'b11) lossy_single++;
      else begin
        lossy_double++;
        new_value = control_writes[first_index].values_after[1];
        if (control_writes[first_index].values_before != 2'b11 && control_writes[first_index].values_after != 2'b11) begin
          if (!data[11] == new_value) begin
            lossy_double_new++;
            control_writes[first_index].shown_new = 1'b1;
          end else begin
            lossy_double_old++;
            if (control_writes[first_index].shown_new)
              fail($sformatf("record %0d has the old LOST_MASK after an earlier record had the new one", data[31:16]));
          end
        end
        $display("NOTE lost open: sequence %0d formed at accept + %0d, CONTROL request + %0d, %s, took the %s value (LOST_MASK %0d)",
                 data[31:16], first_formed - accepted[k].accept_edge, first_formed - control_writes[first_index].request_edge,
                 control_writes[first_index].acknowledge_edge == OPEN_EDGE ? "acknowledge still to come" :
                 $sformatf("acknowledge - %0d", control_writes[first_index].acknowledge_edge - first_formed),
                 !data[11] == new_value ? "new" : "old", !data[11]);
      end
    end
    showing = 1'b0;
    records_total++;
    waited = edge_count - accepted[record_head].accept_edge;

    // Lost tally
    if (data[11]) begin
      lost_records++;
      if (data[10]) lost_recentered++;
      else lost_displaced++;
      if (waited >= FIFO_WAIT) lost_waited++;
    end else if (data[10]) recentered_whole++;

    if (collecting)
      outcomes.push_back('{data, accepted[record_head].accept_edge, accepted[record_head].show_edge, edge_count});
    accepted[record_head].seen = 1'b1;
    accepted[record_head].recentered = data[10];
    accepted[record_head].lost = data[11];
    record_head++;
  endfunction

  // Core reset takes effect
  function automatic void reset_flush();
    realtime now;
    longint low;
    longint high;
    int c;
    now = $realtime;
    evaluate_timing();
    if (txn_active && !txn_acked) begin
      txn_core_reset = 1'b1;
      txn_pre_value = '0;
      txn_pre_other = '0;
      txn_pre_low = 0;
      txn_pre_high = -1;
      if (!txn_we && txn_addr >= 16'h0010 && txn_addr <= 16'h001A) begin
        c = int'(txn_addr) - 16'h0010;
        txn_pre_low = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (hypothesis[i]) begin
          if (c < CNT_RECENTERS) port_counts.range(c, txn_t_req, now, counter_lag(), low, high);
          else hypothesis[i].counts.range(c, txn_t_req, now, counter_lag(), low, high);
          if (low < txn_pre_low) txn_pre_low = low;
          if (high > txn_pre_high) txn_pre_high = high;
        end
      end
      if (txn_addr >= 16'h1000 && txn_addr < 16'h1100) begin
        txn_pre_value = config_value[txn_addr - 16'h1000];
        txn_pre_other = config_open[txn_addr - 16'h1000] ? config_other[txn_addr - 16'h1000] :
                        config_value[txn_addr - 16'h1000];
      end
      if (txn_addr == 16'h0001) txn_pre_value = control.read();
    end
    accepted.delete();
    record_head = 0;
    showing = 1'b0;
    record_wait = 0;
    hypothesis.delete();
    begin
      book_model fresh;
      fresh = new(now);
      hypothesis.push_back(fresh);
    end
    port_counts.restart(now);
    config_reset();
    if (txn_we && txn_addr >= 16'h1000 && txn_addr < 16'h1100 &&
        ((txn_active && !txn_acked) || now - abandon_time < 400.0)) begin
      config_other[txn_addr - 16'h1000] = txn_wdata;
      config_open[txn_addr - 16'h1000] = 1'b1;
    end
    pending_write = 1'b0;
    control.core_reset();
    control_unsure = 1'b0;
    control_writes.delete();
    mask_settled = 2'b01;
    if (txn_active && !txn_acked && txn_we && txn_addr == 16'h0001) control_request(txn_wdata);
    hold_on = 1'b0;
    hold_possible = 1'b0;
    core_resets++;
  endfunction

  // Throughput, stall and latency
  function automatic void evaluate_timing();
    longint gap;
    longint stall;
    longint latency;
    int n;
    n = accepted.size();
    for (int k = 0; k < n; k++) begin
      if (!accepted[k].seen) continue;

      if (k >= 2 && accepted[k - 1].seen && accepted[k - 2].seen && !accepted[k - 1].recentered &&
          !accepted[k - 2].recentered && accepted[k].valid_low < accepted[k - 1].accept_edge &&
          accepted[k].ready_low < accepted[k - 1].accept_edge - QUIET_EDGES &&
          accepted[k].hold_last < accepted[k - 1].accept_edge - 4) begin
        gap = accepted[k].accept_edge - accepted[k - 1].accept_edge;
        interval_checks++;
        if (accepted[k].masked && accepted[k - 1].masked) interval_masked++;
        if (gap != 2)
          fail($sformatf("accept interval %0d cycles with upd_valid held and no re-center (update %0d)", gap, k));
      end

      if (accepted[k].recentered && k >= 1 && k + 2 < n && accepted[k - 1].seen && accepted[k + 1].seen &&
          accepted[k + 2].seen && !accepted[k - 1].recentered && !accepted[k + 1].recentered &&
          accepted[k + 1].valid_low < accepted[k].accept_edge &&
          accepted[k + 2].valid_low < accepted[k + 1].accept_edge &&
          accepted[k + 2].ready_low < accepted[k].accept_edge - QUIET_EDGES &&
          accepted[k + 2].hold_last < accepted[k].accept_edge - 4) begin
        stall = accepted[k + 2].accept_edge - accepted[k].accept_edge - 4;
        stall_samples++;
        if (accepted[k].masked) stall_masked++;
        if (stall > worst_stall) worst_stall = int'(stall);
        if (stall > STALL_LIMIT) fail($sformatf("re-center stall of %0d cycles", stall));
      end

      if (!accepted[k].recentered && (k == 0 || (accepted[k - 1].seen && !accepted[k - 1].recentered)) &&
          accepted[k].show_edge >= 0 && accepted[k].ready_low_at_show < accepted[k].accept_edge - QUIET_EDGES) begin
        latency = accepted[k].show_edge - accepted[k].accept_edge;
        latency_samples++;
        if (accepted[k].masked) latency_masked++;
        if (latency > worst_latency) worst_latency = int'(latency);
        if (latency > LATENCY_LIMIT) fail($sformatf("record latency of %0d cycles", latency));
      end

      // Record of the update after a re-center
      if (k >= 1 && accepted[k - 1].seen && accepted[k - 1].recentered && !accepted[k].recentered &&
          accepted[k].show_edge >= 0 && accepted[k].ready_low_at_show < accepted[k - 1].accept_edge - QUIET_EDGES) begin
        latency = accepted[k].show_edge - accepted[k].accept_edge;
        replay_samples++;
        if (latency > worst_replay) worst_replay = int'(latency);
        if (latency > REPLAY_LIMIT) fail($sformatf("record of a replayed update %0d cycles after its accept", latency));
      end
    end

    // Back-to-back pairs on one row
    for (int k = 1; k < n; k++) begin
      int first;
      int second;
      if (!accepted[k].seen || !accepted[k - 1].seen) continue;
      if (accepted[k].accept_edge - accepted[k - 1].accept_edge != 2) continue;
      if (accepted[k - 1].recentered) accepts_after_recenter++;
      if (accepted[k].row != accepted[k - 1].row) continue;
      if (accepted[k - 1].lost && !accepted[k - 1].recentered) displaced_pairs++;
      first = pair_class(accepted[k - 1].kind, accepted[k - 1].recentered);
      second = pair_class(accepted[k].kind, accepted[k].recentered);
      if (first >= 0 && second >= 0) pair_seen[first][second]++;
    end
  endfunction

  // Core clock domain: drivers

  logic [127:0] update_queue[$];
  int gap_low = 0;
  int gap_high = 0;
  int gap_left = 0;
  int generate_left = 0;
  int ready_mode = 0;
  int ready_percent = 100;

  always begin
    @(core_sampled);
    #(drive_ns);
    core_drive();
  end

  function automatic void core_drive();
    if (accept_fired) upd_valid = 1'b0;
    if (!upd_valid) begin
      if (gap_left > 0) gap_left--;
      else if (update_queue.size() != 0) begin
        upd_data = update_queue.pop_front();
        upd_valid = 1'b1;
        gap_left = pick(gap_low, gap_high);
      end else if (generate_left > 0 && hypothesis.size() != 0) begin
        upd_data = next_update();
        upd_valid = 1'b1;
        generate_left--;
        gap_left = pick(gap_low, gap_high);
      end
    end
    case (ready_mode)
      0: rec_ready = 1'b1;
      1: rec_ready = chance(ready_percent);
      default: rec_ready = 1'b0;
    endcase
  endfunction

  // Update stimulus

  localparam int KIND_ADD_IN = 0;
  localparam int KIND_MODIFY_IN = 1;
  localparam int KIND_DELETE_IN = 2;
  localparam int KIND_ADD_POOL = 3;
  localparam int KIND_MODIFY_POOL = 4;
  localparam int KIND_DELETE_POOL = 5;
  localparam int KIND_ADD_BEST = 6;
  localparam int KIND_UNMATCHED = 7;
  localparam int KIND_MALFORMED = 8;
  localparam int KINDS = 9;

  int weight[KINDS] = '{default: 0};
  int stimulus_rows[$];
  bit stimulus_safe = 1'b0;
  int size_high = 1000;
  bit full_range = 1'b0;
  int spread = 40;
  int base_low = 1000;
  int base_high = 60000;
  int burst_length = 0;
  int burst_left = 0;
  int burst_row = 0;
  int burst_reuse = 40;
  int last_price = -1;
  int sequence_number = 0;

  function automatic logic [45:0] reserved_bits();
    logic [45:0] bits;
    bits = {random32(), random32()};
    return bits;
  endfunction

  function automatic logic [127:0] update(int series, int side, int op, int price, int size_delta, int count_delta);
    sequence_number++;
    return make_update(series, side, op, price, size_delta, count_delta, sequence_number, reserved_bits());
  endfunction

  function automatic void send(int series, int side, int op, int price, int size_delta, int count_delta);
    update_queue.push_back(update(series, side, op, price, size_delta, count_delta));
  endfunction

  // Every bit length from 1 to 23 is equally likely, so stored sizes reach
  // bits 19 to 23 through sums and saturation
  function automatic int draw_size();
    int width;
    if (!full_range) return pick(1, size_high);
    width = pick(1, 23);
    return pick(1 << (width - 1), (1 << width) - 1);
  endfunction

  function automatic int draw_change(int percent_up, int low);
    if (chance(percent_up)) return draw_size();
    return -pick(1, low < (1 << 23) ? low : 1 << 23);
  endfunction

  // Half uniform over the whole field. One update carries at most 2**23 - 1 and
  // a count of 127, so a larger level is sent as an add and a modify on top, and
  // a count of 255 arrives as 254.
  function automatic int draw_full_size();
    return chance(50) ? pick(1, SIZE_MAX) : draw_size();
  endfunction

  function automatic int draw_full_count();
    return chance(50) ? pick(0, COUNT_MAX) : pick(0, 20);
  endfunction

  function automatic void send_level(int series, int side, int price, int size, int count);
    int first_size;
    int first_count;
    int rest_count;
    first_size = size < (1 << 23) ? size : (1 << 23) - 1;
    first_count = count < 127 ? count : 127;
    rest_count = count - first_count < 127 ? count - first_count : 127;
    send(series, side, OP_ADD, price, first_size, first_count);
    if (size > first_size || rest_count > 0) send(series, side, OP_MODIFY, price, size - first_size, rest_count);
  endfunction

  function automatic int weighted_kind();
    int total;
    int roll;
    total = 0;
    for (int k = 0; k < KINDS; k++) total += weight[k];
    roll = pick(0, total - 1);
    for (int k = 0; k < KINDS; k++) begin
      if (roll < weight[k]) return k;
      roll -= weight[k];
    end
    return KIND_ADD_IN;
  endfunction

  function automatic int clip_price(longint price);
    if (price < 0) return 0;
    if (price > PRICE_MAX) return PRICE_MAX;
    return int'(price);
  endfunction

  function automatic logic [127:0] next_update();
    int row;
    if (burst_length > 0) begin
      if (burst_left == 0) begin
        burst_row = stimulus_rows[pick(0, stimulus_rows.size() - 1)];
        burst_left = pick(2, burst_length);
        last_price = -1;
      end
      burst_left--;
      row = burst_row;
    end else begin
      row = stimulus_rows[pick(0, stimulus_rows.size() - 1)];
    end
    return shaped_update(row, weighted_kind());
  endfunction

  function automatic logic [127:0] shaped_update(int row, int kind);
    book_model book;
    int series;
    int side;
    int anchor;
    int count;
    int price;
    int index;
    int size;
    int op;
    int size_delta;
    int count_delta;

    book = hypothesis[0];
    series = row >> 1;
    side = row & 1;
    anchor = book.anchor[row];
    count = book.levels_in_window(row);
    size_delta = draw_size();
    count_delta = full_range ? pick(-128, 127) : pick(-2, 4);

    // Reuse of the last price makes same-level pairs
    if (last_price >= 0 && burst_length > 0 && chance(burst_reuse) && kind != KIND_MALFORMED) begin
      price = last_price;
      op = pick(0, 2);
      if (op == OP_MODIFY) size_delta = full_range ? draw_change(70, 1 << 23) : pick(-size_high / 4, size_high);
      return update(series, side, op, price, size_delta, count_delta);
    end

    if (count == 0 && kind != KIND_MALFORMED && kind != KIND_UNMATCHED) begin
      if (stimulus_safe) return update(series, side, 3, pick(0, PRICE_MAX), 0, 0);
      price = pick(base_low, base_high);
      last_price = price;
      return update(series, side, OP_ADD, price, size_delta, count_delta);
    end

    if ((kind == KIND_MODIFY_POOL || kind == KIND_DELETE_POOL) && book.levels_in_pool(row) == 0) kind = KIND_ADD_POOL;

    case (kind)
      KIND_MODIFY_IN, KIND_DELETE_IN: begin
        index = pick(0, count - 1);
        price = book.window_price(row, index);
        size = book.window_size(row, index);
        if (kind == KIND_DELETE_IN && (!stimulus_safe || count > 1)) op = OP_DELETE;
        else begin
          op = OP_MODIFY;
          if (stimulus_safe) size_delta = pick(-(size - 1), size_high / 4);
          else if (full_range) size_delta = draw_change(60, size + 3);
          else size_delta = pick(-size - 3, size_high / 4);
          count_delta = full_range ? pick(-128, 127) : pick(-3, 3);
        end
      end

      KIND_ADD_POOL: begin
        op = OP_ADD;
        if (side == 0) price = anchor - 1 - pick(0, spread);
        else price = anchor + WINDOW + pick(0, spread);
        if (price < 0 || price > PRICE_MAX) price = anchor + pick(0, WINDOW - 1);
      end

      KIND_MODIFY_POOL, KIND_DELETE_POOL: begin
        index = pick(0, book.levels_in_pool(row) - 1);
        price = book.pool_price(row, index);
        op = kind == KIND_DELETE_POOL ? OP_DELETE : OP_MODIFY;
        if (op == OP_MODIFY)
          size_delta = full_range ? draw_change(50, 1 << 23) : pick(-size_high / 4, size_high / 4);
      end

      KIND_ADD_BEST: begin
        op = OP_ADD;
        if (side == 0) price = anchor + WINDOW + pick(0, spread);
        else price = anchor - 1 - pick(0, spread);
        if (price < 0 || price > PRICE_MAX) price = anchor + pick(0, WINDOW - 1);
      end

      KIND_UNMATCHED: begin
        op = pick(1, 2);
        size_delta = pick(-size_high, size_high);
        case (pick(0, 2))
          0: price = anchor + pick(0, WINDOW - 1);
          1: price = side == 0 ? anchor + WINDOW + pick(0, spread) : anchor - 1 - pick(0, spread);
          default: price = side == 0 ? anchor - 1 - pick(0, spread) : anchor + WINDOW + pick(0, spread);
        endcase
        price = clip_price(price);
      end

      KIND_MALFORMED: begin
        price = anchor + pick(-8, WINDOW + 8);
        price = clip_price(price);
        if (chance(50)) begin
          op = 3;
          size_delta = pick(-size_high, size_high);
        end else begin
          op = OP_ADD;
          case (pick(0, 3))
            0: size_delta = 0;
            1: size_delta = -1;
            2: size_delta = -(1 << 23);
            default: size_delta = -pick(1, size_high);
          endcase
        end
      end

      default: begin
        op = OP_ADD;
        price = anchor + pick(0, WINDOW - 1);
      end
    endcase
    last_price = price;
    return update(series, side, op, price, size_delta, count_delta);
  endfunction

  function automatic void set_weights(int add_in, int modify_in, int delete_in, int add_pool, int modify_pool,
                                      int delete_pool, int add_best, int unmatched, int malformed);
    weight[KIND_ADD_IN] = add_in;
    weight[KIND_MODIFY_IN] = modify_in;
    weight[KIND_DELETE_IN] = delete_in;
    weight[KIND_ADD_POOL] = add_pool;
    weight[KIND_MODIFY_POOL] = modify_pool;
    weight[KIND_DELETE_POOL] = delete_pool;
    weight[KIND_ADD_BEST] = add_best;
    weight[KIND_UNMATCHED] = unmatched;
    weight[KIND_MALFORMED] = malformed;
  endfunction

  function automatic void use_series(int first, int last);
    stimulus_rows.delete();
    for (int s = first; s <= last; s++) begin
      stimulus_rows.push_back(2 * s);
      stimulus_rows.push_back(2 * s + 1);
    end
  endfunction

  // Register clock domain: monitor

  int reg_reset_edges = 0;
  bit reg_judged = 1'b0;
  realtime reg_reset_fall = -1.0;
  realtime reg_edge_time = 0.0;
  logic r_req = 1'b0;
  logic r_ack = 1'b0;
  logic [31:0] r_rdata = '0;
  logic q_ack = 1'b0;
  logic [31:0] q_rdata = '0;
  int ack_wait = 0;
  int release_wait = 0;
  int ack_rises = 0;

  bit txn_active = 1'b0;
  bit txn_we = 1'b0;
  bit txn_acked = 1'b0;
  logic [15:0] txn_addr = '0;
  logic [31:0] txn_wdata = '0;
  logic [31:0] txn_rdata = '0;
  realtime txn_t_req = 0.0;
  bit txn_core_reset = 1'b0;
  logic [31:0] txn_pre_value = '0;
  logic [31:0] txn_pre_other = '0;
  longint txn_pre_low = 0;
  longint txn_pre_high = 0;
  int reads_checked = 0;

  always @(posedge reg_clk) begin
    reg_edge();
    ->reg_sampled;
  end

  function automatic void reg_edge();
    bit reset_near;
    realtime previous_edge;
    previous_edge = reg_edge_time;
    reg_edge_time = $realtime;
    r_req = reg_req;
    r_ack = reg_ack;
    r_rdata = reg_rdata;

    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges == CLOSE_EDGE) reg_judged = 1'b1;
    end else reg_reset_edges = 0;
    reset_near = !reg_rst_n || reg_reset_fall > previous_edge;

    if (reg_judged) begin
      if (reg_reset_edges >= CLOSE_EDGE && r_ack) fail("reg_ack high while the register reset closes the port");

      if (r_ack && !q_ack) begin
        ack_rises++;
        if (!r_req) fail("reg_ack rose while reg_req was low");
        else if (!txn_active || txn_acked) fail("reg_ack rose with no request outstanding");
        else complete_transfer();
      end
      if (r_ack && q_ack && txn_active && !txn_we && r_rdata != q_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", q_rdata, r_rdata));
      if (!r_ack && q_ack && r_req && !reset_near) fail("reg_ack fell while reg_req was high");

      if (txn_active && !txn_acked && r_req) ack_wait++;
      else ack_wait = 0;
      if (ack_wait == ACK_LIMIT) fail($sformatf("no reg_ack for %0d cycles (address %04h)", ACK_LIMIT, txn_addr));
      if (r_ack && !r_req) release_wait++;
      else release_wait = 0;
      if (release_wait == RELEASE_LIMIT) fail("reg_ack stayed high after reg_req fell");
    end
    q_ack = r_ack;
    q_rdata = r_rdata;
  endfunction

  bit verbose = 1'b0;

  realtime ack_time = 0.0;
  realtime open_time = 0.0;

  function automatic void complete_transfer();
    ack_time = $realtime;
    if (verbose) $display("%0.3f reg %s %04h %08h", $realtime, txn_we ? "write" : "read", txn_addr,
                          txn_we ? txn_wdata : r_rdata);
    txn_acked = 1'b1;
    if (!txn_we) begin
      txn_rdata = r_rdata;
      check_read(txn_addr, r_rdata);
    end else apply_write();
  endfunction

  function automatic void check_read(logic [15:0] addr, logic [31:0] value);
    realtime now;
    longint low;
    longint high;
    book_model kept[$];
    int c;
    int w;
    bit ok;
    now = $realtime;
    reads_checked++;
    if (addr == 16'h0000) begin
      info_reads++;
      if (value != info_word())
        fail($sformatf("INFO read %08h (REVISION %02h), expected %08h", value, value[23:16], info_word()));
    end else if (addr == 16'h0001) begin
      ok = value == control.read();
      if (!ok && control_unsure && value == {29'd0, control_written[2], 1'b0, control_written[0]}) begin
        control.write(control_written);
        ok = 1'b1;
      end
      if (txn_core_reset && value == txn_pre_value) ok = 1'b1;
      if (!ok) fail($sformatf("CONTROL read %08h, expected %08h", value, control.read()));
      else if (!txn_core_reset) control_unsure = 1'b0;
    end else if (addr >= 16'h0010 && addr <= 16'h001A) begin
      c = int'(addr) - 16'h0010;
      ok = 1'b0;
      foreach (hypothesis[i]) begin
        if (c < CNT_RECENTERS) port_counts.range(c, txn_t_req, now, counter_lag(), low, high);
        else hypothesis[i].counts.range(c, txn_t_req, now, counter_lag(), low, high);
        if (value >= low && value <= high) begin
          ok = 1'b1;
          kept.push_back(hypothesis[i]);
        end
      end
      if (txn_core_reset && value >= txn_pre_low && value <= txn_pre_high) ok = 1'b1;
      if (!ok) begin
        if (c < CNT_RECENTERS) port_counts.range(c, txn_t_req, now, counter_lag(), low, high);
        else hypothesis[0].counts.range(c, txn_t_req, now, counter_lag(), low, high);
        fail($sformatf("counter %04h read %0d, expected %0d to %0d", addr, value, low, high));
      end else if (kept.size() != 0 && c >= CNT_RECENTERS && !txn_core_reset) hypothesis = kept;
    end else if (addr >= 16'h1000 && addr < 16'h1100) begin
      w = int'(addr) - 16'h1000;
      ok = value == config_value[w] || (config_open[w] && value == config_other[w]);
      if (txn_core_reset && (value == txn_pre_value || value == txn_pre_other)) ok = 1'b1;
      if (!ok)
        fail($sformatf("CONFIG%0d[%0d] read %08h, expected %08h%s", w & 1, w >> 1, value, config_value[w],
                       config_open[w] ? $sformatf(" or %08h", config_other[w]) : ""));
      else if (!txn_core_reset) begin
        config_value[w] = value;
        config_open[w] = 1'b0;
      end
    end else begin
      if (value != 0) fail($sformatf("unused address %04h read %08h", addr, value));
    end
  endfunction

  function automatic void apply_write();
    realtime now;
    int w;
    now = $realtime;
    if (txn_addr == 16'h0001) begin
      control.write(txn_wdata);
      control_unsure = 1'b0;
      control_acknowledge();
      if (txn_wdata[0]) hold_on = 1'b1;
      else begin
        hold_possible = 1'b0;
        last_hold = edge_count + 4;
      end
      if (txn_wdata[1]) begin
        port_counts.clear(txn_t_req, now);
        foreach (hypothesis[i]) hypothesis[i].counts.clear(txn_t_req, now);
      end
    end else if (txn_addr >= 16'h1000 && txn_addr < 16'h1100) begin
      w = int'(txn_addr) - 16'h1000;
      if (txn_core_reset) begin
        config_value[w] = w[0] ? 32'd0 : CONFIG0_RESET;
        config_other[w] = txn_wdata;
        config_open[w] = 1'b1;
      end else begin
        config_value[w] = txn_wdata;
        config_open[w] = 1'b0;
      end
    end
    pending_write = 1'b0;
  endfunction

  // A write that lost its acknowledge to a register reset lands whole or not at all
  realtime abandon_time = -1.0e9;

  function automatic void abandon_transfer();
    int w;
    abandon_time = $realtime;
    if (txn_we && txn_addr >= 16'h1000 && txn_addr < 16'h1100) begin
      w = int'(txn_addr) - 16'h1000;
      config_other[w] = txn_wdata;
      config_open[w] = 1'b1;
    end
    if (txn_we && txn_addr == 16'h0001) begin
      control_abandon();
      control_unsure = 1'b1;
      control_written = txn_wdata;
    end
    pending_write = 1'b0;
    txn_active = 1'b0;
  endfunction

  // Register host

  bit host_drops_on_reset = 1'b0;
  bit host_busy = 1'b0;
  int host_hold = 0;
  int host_hold_low = 0;

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit restart;
    rdata = '0;
    while (host_busy) @(reg_sampled);
    host_busy = 1'b1;
    while (r_ack || !reg_rst_n) @(reg_sampled);
    // A configuration write is announced a little before reg_req rises, because an
    // update accepted just before it can be replayed after the write lands
    if (we && addr >= 16'h1000 && addr < 16'h1100) begin
      pending_write = 1'b1;
      pending_word = int'(addr) - 16'h1000;
      pending_value = wdata;
      #(30.0);
    end
    if (we && addr == 16'h0001 && wdata[0]) hold_possible = 1'b1;
    @(reg_sampled);
    #(REG_DRIVE_NS);
    reg_addr = addr;
    reg_we = we;
    reg_wdata = wdata;
    reg_req = 1'b1;
    txn_active = 1'b1;
    txn_we = we;
    txn_addr = addr;
    txn_wdata = wdata;
    txn_acked = 1'b0;
    txn_core_reset = 1'b0;
    txn_t_req = $realtime;
    if (we && addr == 16'h0001) control_request(wdata);
    if (we && addr == 16'h0001 && !wdata[0]) hold_on = 1'b0;

    forever begin
      // Acknowledge
      forever begin
        @(reg_sampled);
        if (txn_acked) break;
        if (ack_wait >= ACK_LIMIT || errors > ERROR_LIMIT) begin
          #(REG_DRIVE_NS);
          reg_req = 1'b0;
          abandon_transfer();
          host_busy = 1'b0;
          return;
        end
        if (reg_reset_edges >= CLOSE_EDGE) begin
          if (host_drops_on_reset) begin
            #(REG_DRIVE_NS);
            reg_req = 1'b0;
            abandon_transfer();
            while (!reg_rst_n) @(reg_sampled);
            host_busy = 1'b0;
            return;
          end
          // A request still high after the reset is a new one, served afresh
          while (!reg_rst_n) @(reg_sampled);
          txn_t_req = $realtime;
        end
      end

      // The host may keep reg_req high a while after reg_ack rises
      restart = 1'b0;
      repeat (pick(host_hold_low, host_hold)) begin
        @(reg_sampled);
        if (reg_reset_edges >= CLOSE_EDGE) break;
      end
      if (reg_reset_edges >= CLOSE_EDGE && !host_drops_on_reset) begin
        while (!reg_rst_n) @(reg_sampled);
        txn_acked = 1'b0;
        txn_t_req = $realtime;
        restart = 1'b1;
      end
      if (!restart) break;
    end
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    while (!reg_rst_n) @(reg_sampled);
    forever begin
      @(reg_sampled);
      if (!r_ack || release_wait >= RELEASE_LIMIT || errors > ERROR_LIMIT) break;
    end
    txn_active = 1'b0;
    rdata = txn_rdata;
    host_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_peek(input logic [15:0] addr);
    logic [31:0] unused;
    reg_access(1'b0, addr, '0, unused);
  endtask

  task automatic read_counters();
    for (int c = 0; c < COUNTERS; c++) reg_peek(16'h0010 + 16'(c));
  endtask

  function automatic logic [15:0] config_address(int series, int word);
    return 16'h1000 + 16'(2 * series + word);
  endfunction

  task automatic write_control(bit hold, bit lost_mask);
    reg_write(16'h0001, {29'd0, lost_mask, 1'b0, hold});
  endtask

  // Sequencing helpers

  task automatic cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_open();
    while (!core_open) @(core_sampled);
  endtask

  task automatic wait_sent();
    while (update_queue.size() != 0 || generate_left != 0 || upd_valid) @(core_sampled);
  endtask

  task automatic wait_drained();
    while (pending_records() != 0) @(core_sampled);
    cycles(4);
  endtask

  task automatic quiesce();
    int saved;
    wait_sent();
    saved = ready_mode;
    ready_mode = 0;
    wait_drained();
    ready_mode = saved;
    cycles(50);
  endtask

  task automatic core_reset_pulse(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(realtime length);
    reg_rst_n = 1'b0;
    reg_reset_fall = $realtime;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // Points in time away from the edges
  task automatic align_core(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  task automatic align_reg(real offset_ns);
    @(posedge reg_clk);
    #(offset_ns);
  endtask

  // Directed cases
  // A case starts with the pipeline and the FIFO empty. Its first update is
  // taken whenever ingress is ready, and that edge is cycle 0 for the others.

  longint case_cycles[$];

  task automatic case_begin();
    quiesce();
    outcomes.delete();
    case_cycles.delete();
    collecting = 1'b1;
  endtask

  task automatic case_end();
    quiesce();
    collecting = 1'b0;
  endtask

  // Offers a word for the edge target and returns the edge that took it
  task automatic offer_at(logic [127:0] word, longint target, output longint taken);
    int waited;
    while (edge_count < target - 1) @(core_sampled);
    update_queue.push_back(word);
    taken = -1;
    waited = 0;
    while (taken < 0 && waited < RECORD_LIMIT) begin
      @(core_sampled);
      waited++;
      if (accept_fired && s_upd_data == word) taken = edge_count;
    end
    if (taken < 0) fail($sformatf("directed update %0d was never taken", word[87:72]));
  endtask

  // Each word is offered at its cycle and must be taken exactly then. A cycle
  // of -1 offers the word right behind the one before, with upd_valid held.
  task automatic play(string name, logic [127:0] words[$], int at[$]);
    longint base;
    longint taken;
    case_begin();
    base = 0;
    foreach (words[i]) begin
      if (i == 0) offer_at(words[i], edge_count + 1, taken);
      else if (at[i] < 0) offer_at(words[i], edge_count + 1, taken);
      else offer_at(words[i], base + at[i], taken);
      if (i == 0) base = taken;
      case_cycles.push_back(taken - base);
      if (i != 0 && at[i] >= 0 && taken - base != at[i])
        fail($sformatf("%s: update %0d taken at cycle %0d, offered for cycle %0d", name, i, taken - base, at[i]));
    end
    case_end();
    if (outcomes.size() != words.size())
      fail($sformatf("%s: %0d records for %0d updates", name, outcomes.size(), words.size()));
  endtask

  // Record as the interface gives it, levels listed as price, size, count
  function automatic logic [255:0] spec_record(logic [127:0] word, int result, bit recentered, bit lost,
                                               int levels[$]);
    logic [255:0] out;
    out = '0;
    out[7:0] = word[7:0];
    out[9:8] = result[1:0];
    out[10] = recentered;
    out[11] = lost;
    out[31:16] = word[87:72];
    for (int i = 0; i < levels.size() / 3; i++) begin
      out[32 + 56 * i +: 24] = levels[3 * i][23:0];
      out[56 + 56 * i +: 24] = levels[3 * i + 1][23:0];
      out[80 + 56 * i +: 8] = levels[3 * i + 2][7:0];
    end
    return out;
  endfunction

  function automatic void expect_record(string name, int index, logic [127:0] word, bit recentered, int levels[$],
                                        bit lost = 1'b0);
    logic [255:0] want;
    want = spec_record(word, RESULT_APPLIED, recentered, lost && !directed_mask, levels);
    if (index >= outcomes.size()) fail($sformatf("%s: no record %0d", name, index));
    else if (outcomes[index].data != want)
      fail($sformatf("%s: record %0d\n  got  %s\n  want %s", name, index, record_text(outcomes[index].data),
                     record_text(want)));
  endfunction

  // Result, recentered, lost and the reserved bits of one record
  function automatic void expect_flags(string name, int index, int result, bit recentered, bit lost);
    logic [7:0] want;
    logic [7:0] got;
    want = {4'd0, lost && !directed_mask, recentered, result[1:0]};
    if (index >= outcomes.size()) begin
      fail($sformatf("%s: no record %0d", name, index));
      return;
    end
    got = outcomes[index].data[15:8];
    if (got != want)
      fail($sformatf("%s: record %0d has result %0d recentered %0d lost %0d rsv %h, expected %0d %0d %0d 0", name,
                     index, got[1:0], got[2], got[3], got[7:4], result, recentered, want[3]));
  endfunction

  // Tests

  function automatic realtime test_budget(string name);
    case (name)
      "workload": return 40000.0;
      "reset_core": return 200000.0;
      "random": return 400000.0;
      default: return 100000.0;
    endcase
  endfunction

  // Deletes every level of a row, best first
  task automatic clear_row(int row);
    int price;
    wait_sent();
    while (hypothesis[0].levels_in_window(row) != 0) begin
      price = hypothesis[0].best_price(row);
      send(row >> 1, row & 1, OP_DELETE, price, 0, 0);
      wait_sent();
    end
  endtask

  // Rows that hold any level, with their best price, for probing after a reset
  function automatic void live_rows(ref int rows[$], ref int prices[$]);
    rows.delete();
    prices.delete();
    for (int r = 0; r < ROWS; r++) begin
      if (hypothesis[0].levels_in_window(r) != 0) begin
        rows.push_back(r);
        prices.push_back(hypothesis[0].best_price(r));
      end
    end
  endfunction

  // After a core reset every row must start empty: a modify of a level from
  // before the reset finds nothing, and an add followed by its delete must not
  // re-center on a stale pool
  task automatic probe_empty(int rows[$], int prices[$], int limit);
    int i;
    for (int n = 0; n < rows.size() && n < limit; n++) begin
      i = pick(0, rows.size() - 1);
      send(rows[i] >> 1, rows[i] & 1, OP_MODIFY, prices[i], 5, 0);
      send(rows[i] >> 1, rows[i] & 1, OP_ADD, prices[i], 5, 1);
      send(rows[i] >> 1, rows[i] & 1, OP_DELETE, prices[i], 0, 0);
    end
    wait_sent();
  endtask

  // Workload: one update every two cycles on many series, then an idle stretch
  task automatic test_workload();
    int base;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    real interval;
    ready_mode = 0;

    // Book build on every series, with pool levels on both sides
    for (int s = 0; s < 128; s++) begin
      base = 20000 + 300 * s;
      send(s, 0, OP_ADD, base, pick(1, 500), pick(0, 5));
      send(s, 1, OP_ADD, base + 40, pick(1, 500), pick(0, 5));
    end
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 128; s++) begin
        base = 20000 + 300 * s;
        send(s, 0, OP_ADD, base - pick(0, 23), pick(1, 500), pick(0, 5));
        send(s, 1, OP_ADD, base + 40 + pick(0, 23), pick(1, 500), pick(0, 5));
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 128; s++) begin
        base = 20000 + 300 * s;
        send(s, 0, OP_ADD, base - 24 - pick(0, 30), pick(1, 500), pick(0, 5));
        send(s, 1, OP_ADD, base + 64 + pick(0, 30), pick(1, 500), pick(0, 5));
      end
    end
    wait_sent();
    wait_drained();

    // Steady phase without re-centers
    use_series(0, 127);
    stimulus_safe = 1'b1;
    set_weights(30, 40, 8, 6, 8, 3, 0, 0, 0);
    gap_low = 0;
    gap_high = 0;
    cycles(20);
    steady = 1'b1;
    generate_left = 3000;
    wait_sent();
    steady = 1'b0;
    load_start = steady_first_time;
    load_end = steady_last_time;
    wait_drained();
    if (steady_recenters != 0) fail($sformatf("%0d re-centers in the steady phase", steady_recenters));
    if (steady_valid_gaps != 0) fail($sformatf("upd_valid fell %0d times in the steady phase", steady_valid_gaps));
    interval = steady_count > 1 ? real'(steady_last - steady_first) / real'(steady_count - 1) : 0.0;
    $display("FIGURE update_interval_cycles %0.4f", interval);
    if (steady_count < 2 || interval > 2.0) fail($sformatf("update interval %0.4f cycles", interval));

    // Idle stretch, clocks running
    cycles(20);
    idle_start = $realtime;
    cycles(3000);
    idle_end = $realtime;
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    stimulus_safe = 1'b0;
  endtask

  // Replay cases on the bid side of series 5 with headroom 8
  task automatic replay_cases();
    logic [127:0] words[$];
    longint latency;

    // Replayed add sees the re-centered side, then the stall ends in time
    repeat (2) words.push_back(update(5, 0, OP_ADD, 1000, 1, 1));
    words.push_back(update(5, 0, OP_ADD, 1001, 1, 1));
    play("replay of a first add", words, '{0, 2, -1});
    expect_record("replay of a first add", 0, words[0], 1'b1, '{1000, 1, 1});
    expect_record("replay of a first add", 1, words[1], 1'b0, '{1000, 2, 2});
    expect_record("replay of a first add", 2, words[2], 1'b0, '{1001, 1, 1, 1000, 2, 2});
    if (case_cycles.size() == 3) begin
      $display("NOTE update after a replay taken at cycle %0d", case_cycles[2]);
      if (case_cycles[2] - 4 > STALL_LIMIT)
        fail($sformatf("update after a replay taken at cycle %0d, a stall of %0d", case_cycles[2], case_cycles[2] - 4));
    end
    clear_row(10);

    // Replayed add beyond the best end re-centers again
    // Its own re-center takes it out of the bound for a plain replay, so its
    // record latency is only reported.
    words.delete();
    words.push_back(update(5, 0, OP_ADD, 1000, 1, 1));
    words.push_back(update(5, 0, OP_ADD, 1010, 1, 1));
    play("replay beyond the best end", words, '{0, 2});
    expect_record("replay beyond the best end", 0, words[0], 1'b1, '{1000, 1, 1});
    expect_record("replay beyond the best end", 1, words[1], 1'b1, '{1010, 1, 1, 1000, 1, 1});
    if (outcomes.size() == 2) begin
      latency = outcomes[1].show_edge - outcomes[1].accept_edge;
      $display("NOTE replayed update that re-centers again: record %0d cycles after its accept", latency);
    end
    clear_row(10);
  endtask

  // Re-center storms, first adds, clamps at both ends of the price range
  task automatic test_recenter();
    int headroom_list[16] = '{0, 1, 2, 7, 8, 9, 15, 16, 23, 30, 31, 4, 12, 20, 27, 3};
    int top;
    ready_mode = 0;
    replay_cases();
    recenter_loss_cases();

    // Headroom through the register port
    for (int s = 0; s < 16; s++) reg_write(config_address(s, 0), {random32()} & 32'hFFFF_FFE0 | headroom_list[s]);
    reg_write(config_address(43, 0), 32'h0000_0000);
    reg_write(config_address(44, 0), 32'hFFFF_FFFF);
    reg_write(config_address(46, 0), 32'h0000_001F);
    reg_write(config_address(47, 0), 32'hABCD_EF00);
    for (int s = 0; s < 16; s += 3) reg_peek(config_address(s, 0));

    // First adds of both sides from reset
    for (int s = 0; s < 64; s++) begin
      send(s, 0, OP_ADD, pick(100, 1 << 20), pick(1, 900), pick(0, 9));
      send(s, 1, OP_ADD, pick(100, 1 << 20), pick(1, 900), pick(0, 9));
    end
    wait_sent();

    // Storms with every headroom
    use_series(0, 15);
    stimulus_safe = 1'b0;
    set_weights(15, 10, 20, 10, 3, 3, 35, 2, 2);
    spread = 40;
    base_low = 200;
    base_high = 400000;
    generate_left = 700;
    wait_sent();
    spread = 600;
    generate_left = 250;
    wait_sent();
    base_low = 24'h80_0000;
    base_high = PRICE_MAX - 2000;
    spread = 40;
    generate_left = 300;
    wait_sent();

    // A side cleared and refilled beyond its old window
    send(40, 0, OP_ADD, 5000, 10, 1);
    send(40, 0, OP_ADD, 4990, 11, 1);
    send(40, 0, OP_ADD, 4970, 12, 1);
    send(40, 1, OP_ADD, 6000, 10, 1);
    send(40, 1, OP_ADD, 6010, 11, 1);
    send(40, 1, OP_ADD, 6040, 12, 1);
    clear_row(80);
    clear_row(81);
    send(40, 0, OP_ADD, 3000, 7, 2);
    send(40, 1, OP_ADD, 7000, 7, 2);
    send(40, 0, OP_ADD, 2990, 7, 2);
    send(40, 1, OP_ADD, 7010, 7, 2);
    clear_row(80);
    clear_row(81);
    send(40, 0, OP_ADD, 9000, 7, 2);
    send(40, 1, OP_ADD, 100, 7, 2);

    // Cheap options: the anchor clamps to 0
    send(42, 1, OP_ADD, 5, 10, 1);
    send(42, 1, OP_ADD, 40, 7, 1);
    send(42, 1, OP_ADD, 0, 3, 1);
    send(42, 1, OP_ADD, 31, 3, 1);
    send(42, 1, OP_ADD, 32, 3, 1);
    send(42, 1, OP_ADD, 2, 3, 1);
    send(42, 0, OP_ADD, 5, 10, 1);
    send(42, 0, OP_ADD, 40, 4, 1);
    send(42, 0, OP_ADD, 0, 1, 1);
    send(42, 0, OP_ADD, 16, 1, 1);
    send(42, 0, OP_DELETE, 40, 0, 0);
    send(42, 0, OP_ADD, 31, 2, 1);
    send(42, 0, OP_ADD, 32, 2, 1);
    send(43, 1, OP_ADD, 0, 5, 1);
    send(43, 0, OP_ADD, 0, 5, 1);
    send(43, 0, OP_ADD, 31, 5, 1);
    send(43, 0, OP_ADD, 32, 5, 1);
    send(43, 1, OP_ADD, 33, 5, 1);
    send(44, 1, OP_ADD, 3, 5, 1);
    send(44, 0, OP_ADD, 3, 5, 1);
    send(44, 0, OP_ADD, 34, 5, 1);
    send(44, 0, OP_ADD, 35, 5, 1);
    send(44, 1, OP_ADD, 1, 5, 1);
    wait_sent();
    clear_row(85);
    clear_row(84);

    // Top of the price range: the anchor clamps to 2**24 - W
    top = PRICE_MAX;
    send(45, 0, OP_ADD, top, 5, 1);
    send(45, 0, OP_ADD, top - 31, 5, 1);
    send(45, 0, OP_ADD, top - 32, 5, 1);
    send(45, 1, OP_ADD, top, 5, 1);
    send(45, 1, OP_ADD, top - 20, 5, 1);
    send(45, 1, OP_ADD, top - 40, 5, 1);
    send(45, 1, OP_ADD, top - 1, 5, 1);
    send(46, 0, OP_ADD, top - 3, 5, 1);
    send(46, 1, OP_ADD, top - 3, 5, 1);
    send(46, 1, OP_ADD, top, 5, 1);
    send(46, 0, OP_ADD, top - 40, 5, 1);
    send(47, 0, OP_ADD, top, 5, 1);
    send(47, 1, OP_ADD, top, 5, 1);
    send(47, 1, OP_ADD, top - 31, 5, 1);
    send(47, 1, OP_ADD, top - 32, 5, 1);
    wait_sent();
    clear_row(90);
    clear_row(91);

    // A large re-center and the record right after it
    foreach (headroom_list[i]) if (i < 6) send(48, 0, OP_ADD, 1000 - 4 * i, 10 + i, 1);
    send(48, 0, OP_ADD, 970, 3, 1);
    send(48, 0, OP_ADD, 960, 3, 1);
    send(48, 0, OP_ADD, 950, 3, 1);
    send(48, 0, OP_ADD, 940, 3, 1);
    send(48, 0, OP_ADD, 5000, 20, 2);
    send(48, 0, OP_ADD, 4999, 21, 2);
    send(48, 0, OP_MODIFY, 990, 1, 0);
    send(48, 1, OP_ADD, 9000, 10, 1);
    send(48, 1, OP_ADD, 9010, 10, 1);
    send(48, 1, OP_ADD, 9020, 10, 1);
    send(48, 1, OP_ADD, 9050, 10, 1);
    send(48, 1, OP_ADD, 9060, 10, 1);
    send(48, 1, OP_ADD, 100, 10, 1);
    send(48, 1, OP_ADD, 101, 10, 1);
    wait_sent();
    clear_row(96);
    clear_row(97);

    // New headroom values used by the next re-center
    for (int h = 0; h < 32; h += 5) begin
      reg_write(config_address(49, 0), 32'(h));
      send(49, 0, OP_ADD, 7000 + h, 3, 1);
      send(49, 0, OP_ADD, 7000 + h - 31 + (h > 0 ? h - 1 : 0), 3, 1);
      send(49, 0, OP_ADD, 7000 + h + h + 1, 3, 1);
      send(49, 1, OP_ADD, 7000 + h, 3, 1);
      send(49, 1, OP_ADD, 7000 + h - h - 1, 3, 1);
      send(49, 1, OP_ADD, 7000 + 31 - h, 3, 1);
      wait_sent();
      clear_row(98);
      clear_row(99);
    end

    // Losses with LOST_MASK set, then a storm that clears it halfway
    write_control(1'b0, 1'b1);
    directed_mask = 1'b1;
    recenter_loss_cases();
    directed_mask = 1'b0;
    use_series(0, 15);
    set_weights(15, 10, 20, 10, 3, 3, 35, 2, 2);
    base_low = 200;
    base_high = 400000;
    generate_left = 400;
    cycles(700);
    write_control(1'b0, 1'b0);
    wait_sent();

    // LOST_MASK writes around a lossy re-center and its replayed update
    quiesce();
    lost_write_sweep(1'b1, 1'b0, 28, 2);
    lost_write_sweep(1'b1, 1'b1, 28, 2);
  endtask

  // Lost levels
  // Cases run on series 5 (bid) and 6 (ask) with headroom 8 around a base
  // price. The window after the first add holds the base and 23 ticks beyond it
  // on the far side, so offsets of 24 and more from the base go to the pool, and
  // 40 ticks on the best side make an add re-center.

  function automatic int away(int side, int base, int ticks);
    return side == 0 ? base - ticks : base + ticks;
  endfunction

  function automatic int base_price(int side);
    return side == 0 ? 1000 : 2000;
  endfunction

  // One window level at the base and pool levels at the given offsets
  task automatic build_side(int series, int side, int window[$], int pool[$]);
    int base;
    base = base_price(side);
    clear_row(2 * series + side);
    send(series, side, OP_ADD, base, 10, 1);
    foreach (window[i]) send(series, side, OP_ADD, away(side, base, window[i]), 9 - i, 1);
    foreach (pool[i]) send(series, side, OP_ADD, away(side, base, pool[i]), 6 - i, 1);
    wait_sent();
  endtask

  // Pool full at 30, 40, 50 and 60 ticks, then adds, drops and removals in
  // the pool, back to back
  task automatic displacement_case(int series, int side);
    logic [127:0] words[$];
    int base;
    string name;
    name = $sformatf("displacement on side %0d", side);
    base = base_price(side);
    build_side(series, side, '{}, '{30, 40, 50, 60});
    words.push_back(update(series, side, OP_ADD, away(side, base, 35), 2, 1));
    words.push_back(update(series, side, OP_ADD, away(side, base, 70), 2, 1));
    words.push_back(update(series, side, OP_MODIFY, away(side, base, 60), 1, 0));
    words.push_back(update(series, side, OP_ADD, away(side, base, 25), 7, 1));
    words.push_back(update(series, side, OP_DELETE, away(side, base, 40), 0, 0));
    words.push_back(update(series, side, OP_ADD, away(side, base, 60), 3, 1));
    words.push_back(update(series, side, OP_MODIFY, away(side, base, 35), -2, 0));
    words.push_back(update(series, side, OP_ADD, away(side, base, 61), 1, 1));
    words.push_back(update(series, side, OP_ADD, away(side, base, 59), 1, 1));
    words.push_back(update(series, side, OP_MODIFY, away(side, base, 59), -5, 0));
    words.push_back(update(series, side, OP_ADD, away(side, base, 24), 1, 1));
    words.push_back(update(series, side, OP_ADD, away(side, base, 3), 1, 1));
    play(name, words, '{0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1});
    expect_record(name, 0, words[0], 1'b0, '{base, 10, 1, away(side, base, 30), 6, 1, away(side, base, 35), 2, 1,
                                             away(side, base, 40), 5, 1}, 1'b1);
    expect_flags(name, 1, RESULT_FAR, 1'b0, 1'b0);
    expect_flags(name, 2, RESULT_UNMATCHED, 1'b0, 1'b0);
    expect_record(name, 3, words[3], 1'b0, '{base, 10, 1, away(side, base, 25), 7, 1, away(side, base, 30), 6, 1,
                                             away(side, base, 35), 2, 1}, 1'b1);
    for (int i = 4; i < 8; i++) expect_flags(name, i, RESULT_APPLIED, 1'b0, 1'b0);
    expect_flags(name, 8, RESULT_APPLIED, 1'b0, 1'b1);
    for (int i = 9; i < 12; i++) expect_flags(name, i, RESULT_APPLIED, 1'b0, 1'b0);
    expect_record(name, 11, words[11], 1'b0, '{base, 10, 1, away(side, base, 3), 1, 1, away(side, base, 24), 1, 1,
                                               away(side, base, 25), 7, 1});
    clear_row(2 * series + side);
  endtask

  // The first update of a pair, two cycles before the second, replaces the
  // farthest pool level. Each second update gives a different record if it
  // sees the pool from before the first.
  task automatic displaced_pair(int series, int side, int kind);
    logic [127:0] words[$];
    int base;
    int first;
    string name;
    name = $sformatf("displacing pair %0d on side %0d", kind, side);
    base = base_price(side);
    first = kind == 3 ? 45 : 35;
    build_side(series, side, '{}, '{30, 40, 50, 60});
    words.push_back(update(series, side, OP_ADD, away(side, base, first), 2, 1));
    case (kind)
      0: words.push_back(update(series, side, OP_ADD, away(side, base, 36), 3, 1));
      1: words.push_back(update(series, side, OP_MODIFY, away(side, base, 35), 3, 1));
      2: words.push_back(update(series, side, OP_MODIFY, away(side, base, 60), 1, 0));
      3: words.push_back(update(series, side, OP_ADD, away(side, base, 55), 3, 1));
      4: words.push_back(update(series, side, OP_DELETE, away(side, base, 30), 0, 0));
      5: words.push_back(update(series, side, OP_ADD, away(side, base, 3), 3, 1));
      default: words.push_back(update(series, side, OP_ADD, away(side, base, -40), 3, 1));
    endcase
    play(name, words, '{0, 2});
    expect_flags(name, 0, RESULT_APPLIED, 1'b0, 1'b1);
    case (kind)
      0: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 30), 6, 1, away(side, base, 35), 2, 1,
                                                   away(side, base, 36), 3, 1}, 1'b1);
      1: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 30), 6, 1, away(side, base, 35), 5, 2,
                                                   away(side, base, 40), 5, 1});
      2: expect_flags(name, 1, RESULT_UNMATCHED, 1'b0, 1'b0);
      3: expect_flags(name, 1, RESULT_FAR, 1'b0, 1'b0);
      4: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 35), 2, 1, away(side, base, 40), 5, 1,
                                                   away(side, base, 50), 4, 1});
      5: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 3), 3, 1, away(side, base, 30), 6, 1,
                                                   away(side, base, 35), 2, 1});
      default: expect_record(name, 1, words[1], 1'b1, '{away(side, base, -40), 3, 1, base, 10, 1, away(side, base, 30),
                                                          6, 1, away(side, base, 35), 2, 1}, 1'b1);
    endcase
    clear_row(2 * series + side);
  endtask

  task automatic displacement_cases();
    for (int side = 0; side < 2; side++) displacement_case(5 + side, side);
    for (int kind = 0; kind < 7; kind++) displaced_pair(5, 0, kind);
    for (int kind = 0; kind < 7; kind += 3) displaced_pair(6, 1, kind);
  endtask

  // Re-centers that lose levels, lose none, and fall back onto the pool
  task automatic recenter_loss_case(int series, int side, int kind);
    logic [127:0] words[$];
    int base;
    int best;
    string name;
    name = $sformatf("re-center %0d on side %0d", kind, side);
    base = base_price(side);
    best = away(side, base, -40);
    case (kind)
      // Seven levels spill and three are lost, then the replayed update and a
      // displacement into the pool left by the re-center
      0: begin
        build_side(series, side, '{5, 10, 15, 20}, '{30, 40});
        words.push_back(update(series, side, OP_ADD, best, 20, 2));
        words.push_back(update(series, side, OP_MODIFY, best, 1, 0));
        words.push_back(update(series, side, OP_ADD, away(side, base, -10), 3, 1));
        play(name, words, '{0, 2, -1});
        expect_record(name, 0, words[0], 1'b1, '{best, 20, 2, base, 10, 1, away(side, base, 5), 9, 1,
                                                 away(side, base, 10), 8, 1}, 1'b1);
        expect_record(name, 1, words[1], 1'b0, '{best, 21, 2, base, 10, 1, away(side, base, 5), 9, 1,
                                                 away(side, base, 10), 8, 1});
        expect_record(name, 2, words[2], 1'b0, '{best, 21, 2, away(side, base, -10), 3, 1, base, 10, 1,
                                                 away(side, base, 5), 9, 1}, 1'b1);
      end

      // Exactly four spill and all stay
      1: begin
        build_side(series, side, '{5, 10}, '{30});
        words.push_back(update(series, side, OP_ADD, best, 20, 2));
        play(name, words, '{0});
        expect_record(name, 0, words[0], 1'b1, '{best, 20, 2, base, 10, 1, away(side, base, 5), 9, 1,
                                                 away(side, base, 10), 8, 1});
      end

      // Five spill and the farthest is lost
      2: begin
        build_side(series, side, '{5, 10}, '{30, 40});
        words.push_back(update(series, side, OP_ADD, best, 20, 2));
        play(name, words, '{0});
        expect_record(name, 0, words[0], 1'b1, '{best, 20, 2, base, 10, 1, away(side, base, 5), 9, 1,
                                                 away(side, base, 10), 8, 1}, 1'b1);
      end

      // The replayed update re-centers again and loses the farthest of the pool
      3: begin
        build_side(series, side, '{5, 10, 15, 20}, '{30, 40});
        words.push_back(update(series, side, OP_ADD, best, 20, 2));
        words.push_back(update(series, side, OP_ADD, away(side, base, -80), 5, 1));
        play(name, words, '{0, 2});
        expect_flags(name, 0, RESULT_APPLIED, 1'b1, 1'b1);
        expect_record(name, 1, words[1], 1'b1, '{away(side, base, -80), 5, 1, best, 20, 2, base, 10, 1,
                                                 away(side, base, 5), 9, 1}, 1'b1);
      end

      // A delete empties the window and the side falls back onto a full pool,
      // then an add two cycles later takes the free slot
      4: begin
        build_side(series, side, '{}, '{30, 40, 50, 60});
        words.push_back(update(series, side, OP_DELETE, base, 0, 0));
        words.push_back(update(series, side, OP_ADD, away(side, base, 65), 2, 1));
        play(name, words, '{0, 2});
        expect_record(name, 0, words[0], 1'b1, '{away(side, base, 30), 6, 1, away(side, base, 40), 5, 1,
                                                 away(side, base, 50), 4, 1, away(side, base, 60), 3, 1});
        expect_flags(name, 1, RESULT_APPLIED, 1'b0, 1'b0);
      end

      // A modify below zero empties the window and the side falls back
      default: begin
        build_side(series, side, '{}, '{30, 40});
        words.push_back(update(series, side, OP_MODIFY, base, -11, 0));
        play(name, words, '{0});
        expect_record(name, 0, words[0], 1'b1, '{away(side, base, 30), 6, 1, away(side, base, 40), 5, 1});
      end
    endcase
    clear_row(2 * series + side);
  endtask

  task automatic recenter_loss_cases();
    for (int side = 0; side < 2; side++)
      for (int kind = 0; kind < 6; kind++) recenter_loss_case(5 + side, side, kind);
  endtask

  // Re-centers that lose levels with rec_ready low. Four updates fill the
  // record FIFO and wait there well past the latency bound.
  task automatic held_loss_case(int series, int side);
    logic [127:0] words[$];
    int base;
    int best;
    int taken;
    int first;
    bit flags[4][2];
    string name;
    name = $sformatf("losses behind rec_ready low on side %0d", side);
    base = base_price(side);
    best = away(side, base, -40);
    build_side(series, side, '{5, 10, 15, 20}, '{30, 40});
    if (side == 0) begin
      words.push_back(update(series, side, OP_MODIFY, away(side, base, 5), 1, 0));
      words.push_back(update(series, side, OP_ADD, best, 20, 2));
      words.push_back(update(series, side, OP_ADD, away(side, base, -80), 5, 1));
      words.push_back(update(series, side, OP_MODIFY, away(side, base, -80), 1, 0));
      flags = '{'{0, 0}, '{1, 1}, '{1, 1}, '{0, 0}};
    end else begin
      words.push_back(update(series, side, OP_ADD, best, 20, 2));
      words.push_back(update(series, side, OP_MODIFY, away(side, base, 5), 1, 0));
      words.push_back(update(series, side, OP_ADD, away(side, base, -10), 3, 1));
      words.push_back(update(series, side, OP_DELETE, best, 0, 0));
      flags = '{'{1, 1}, '{0, 0}, '{0, 1}, '{1, 0}};
    end
    case_begin();
    ready_mode = 2;
    cycles(2);
    foreach (words[i]) update_queue.push_back(words[i]);
    taken = 0;
    repeat (150) begin
      @(core_sampled);
      if (accept_fired) taken++;
    end
    if (taken != 4) fail($sformatf("%s: %0d updates taken with rec_ready low, expected 4", name, taken));
    ready_mode = 0;
    case_end();
    if (outcomes.size() != 4) fail($sformatf("%s: %0d records for 4 updates", name, outcomes.size()));
    first = side == 0 ? 1 : 0;
    if (outcomes.size() == 4 && outcomes[first + 1].accept_edge - outcomes[first].accept_edge != 2)
      fail($sformatf("%s: update %0d taken %0d cycles after the re-center, so it was not replayed", name, first + 1,
                     outcomes[first + 1].accept_edge - outcomes[first].accept_edge));
    foreach (flags[i]) begin
      expect_flags(name, i, RESULT_APPLIED, flags[i][0], flags[i][1]);
      if (i < outcomes.size() && outcomes[i].take_edge - outcomes[i].accept_edge < 100)
        fail($sformatf("%s: record %0d taken %0d cycles after its accept, before rec_ready rose", name, i,
                       outcomes[i].take_edge - outcomes[i].accept_edge));
    end
    if (side == 0)
      expect_record(name, 2, words[2], 1'b1, '{away(side, base, -80), 5, 1, best, 20, 2, base, 10, 1,
                                               away(side, base, 5), 10, 1}, 1'b1);
    else
      expect_record(name, 3, words[3], 1'b1, '{away(side, base, -10), 3, 1, base, 10, 1, away(side, base, 5), 10, 1,
                                               away(side, base, 10), 8, 1});
    clear_row(2 * series + side);
  endtask

  // INFO with every bit, before and after a write to it
  task automatic info_case();
    logic [31:0] seen;
    for (int pass = 0; pass < 2; pass++) begin
      reg_access(1'b0, 16'h0000, '0, seen);
      if (seen[23:16] != REVISION) fail($sformatf("INFO REVISION %02h, expected %02h", seen[23:16], REVISION));
      if (seen != info_word()) fail($sformatf("INFO %08h, expected %08h", seen, info_word()));
      reg_write(16'h0000, ~info_word());
    end
  endtask

  // Pool on every row. Row r holds one window level and r mod 5 pool levels, so
  // neighbouring rows of a used-map group always differ, and prices, sizes and
  // counts cover their full range. Each later pass visits the rows in another
  // order.
  task automatic pool_sweep();
    int base[ROWS];
    int order[ROWS];
    int anchor;
    int price;
    int levels;
    int row;
    full_range = 1'b1;
    for (int r = 0; r < ROWS; r++) clear_row(r);

    // Fill
    for (int r = 0; r < ROWS; r++) begin
      base[r] = pick(64, PRICE_MAX - 64);
      send_level(r >> 1, r & 1, base[r], draw_full_size(), draw_full_count());
      wait_sent();
      anchor = hypothesis[0].anchor[r];
      levels = r % 5;
      for (int i = 0; i < levels; i++) begin
        price = r[1] ? i : levels - 1 - i;
        price = r[0] ? anchor + WINDOW + 3 * price : anchor - 1 - 3 * price;
        send_level(r >> 1, r & 1, price, draw_full_size(), draw_full_count());
      end
    end
    wait_sent();

    // Probe the window, modify a pool level, fall back, clear
    for (int pass = 0; pass < 4; pass++) begin
      for (int r = 0; r < ROWS; r++) order[r] = (r * (2 * pass + 3) + 7 * pass) % ROWS;
      for (int i = 0; i < ROWS; i++) begin
        row = order[i];
        levels = hypothesis[0].levels_in_pool(row);
        case (pass)
          0: send(row >> 1, row & 1, OP_MODIFY, base[row], draw_size(), pick(-8, 8));
          1: if (levels != 0)
            send(row >> 1, row & 1, OP_MODIFY, hypothesis[0].pool_price(row, pick(0, levels - 1)), pick(0, 99),
                 pick(-8, 8));
          2: send(row >> 1, row & 1, OP_DELETE, base[row], 0, 0);
          default: clear_row(row);
        endcase
      end
      wait_sent();
    end
    full_range = 1'b0;
  endtask

  // Pool full, displacement, drops, recall, pool modify and delete
  task automatic test_pool();
    ready_mode = 0;
    displacement_cases();
    reg_write(config_address(11, 0), 32'd31);

    // Bid side
    send(10, 0, OP_ADD, 128, 10, 1);
    send(10, 0, OP_ADD, 60, 6, 1);
    send(10, 0, OP_ADD, 55, 5, 1);
    send(10, 0, OP_ADD, 50, 4, 1);
    send(10, 0, OP_ADD, 45, 3, 1);
    send(10, 0, OP_ADD, 96, 9, 1);
    send(10, 0, OP_ADD, 40, 2, 1);
    send(10, 0, OP_ADD, 50, 2, 1);
    send(10, 0, OP_ADD, 100, 8, 1);
    send(10, 0, OP_ADD, 30, 2, 1);
    send(10, 0, OP_MODIFY, 60, 5, 2);
    send(10, 0, OP_MODIFY, 55, -100, 0);
    send(10, 0, OP_ADD, 47, 2, 1);
    send(10, 0, OP_DELETE, 100, 0, 0);
    send(10, 0, OP_MODIFY, 100, 1, 0);
    send(10, 0, OP_ADD, 104, 4, 1);
    send(10, 0, OP_DELETE, 128, 0, 0);
    send(10, 0, OP_ADD, 44, 4, 1);
    send(10, 0, OP_ADD, 43, 4, 1);
    send(10, 0, OP_DELETE, 104, 0, 0);
    send(10, 0, OP_DELETE, 96, 0, 0);
    send(10, 0, OP_MODIFY, 60, -11, 0);
    send(10, 0, OP_DELETE, 47, 0, 0);

    // Ask side
    send(10, 1, OP_ADD, 1000, 10, 1);
    send(10, 1, OP_ADD, 1030, 6, 1);
    send(10, 1, OP_ADD, 1040, 5, 1);
    send(10, 1, OP_ADD, 1050, 4, 1);
    send(10, 1, OP_ADD, 1060, 3, 1);
    send(10, 1, OP_ADD, 1025, 9, 1);
    send(10, 1, OP_ADD, 1070, 2, 1);
    send(10, 1, OP_ADD, 1024, 2, 1);
    send(10, 1, OP_MODIFY, 1030, -6, 0);
    send(10, 1, OP_ADD, 1055, 2, 1);
    send(10, 1, OP_DELETE, 1000, 0, 0);
    send(10, 1, OP_ADD, 990, 2, 1);
    send(10, 1, OP_ADD, 900, 2, 1);
    send(10, 1, OP_DELETE, 900, 0, 0);

    // Same cases with the widest headroom
    send(11, 0, OP_ADD, 500, 10, 1);
    for (int i = 1; i <= 6; i++) send(11, 0, OP_ADD, 500 - 31 - 3 * i, i, 1);
    send(11, 0, OP_DELETE, 500, 0, 0);
    send(11, 1, OP_ADD, 500, 10, 1);
    for (int i = 1; i <= 6; i++) send(11, 1, OP_ADD, 500 + 31 + 3 * i, i, 1);
    send(11, 1, OP_DELETE, 500, 0, 0);
    wait_sent();

    pool_sweep();

    // Pool-heavy traffic on a few series
    use_series(10, 13);
    set_weights(10, 5, 12, 35, 12, 8, 10, 4, 2);
    spread = 12;
    base_low = 1000;
    base_high = 3000;
    generate_left = 1000;
    wait_sent();
    use_series(120, 127);
    base_low = 24'hF0_0000;
    base_high = 24'hF0_4000;
    generate_left = 600;
    wait_sent();

    // Displacements and pool traffic with LOST_MASK set, cleared halfway
    write_control(1'b0, 1'b1);
    directed_mask = 1'b1;
    displacement_cases();
    directed_mask = 1'b0;
    use_series(10, 13);
    base_low = 1000;
    base_high = 3000;
    generate_left = 400;
    cycles(500);
    write_control(1'b0, 1'b0);
    wait_sent();
  endtask

  // Unmatched updates, underflow, saturation, malformed updates
  task automatic test_unmatched();
    ready_mode = 0;
    for (int side = 0; side < 2; side++) begin
      int far;
      int best;
      far = side == 0 ? 400 : 600;
      best = side == 0 ? 600 : 400;
      send(12, side, OP_MODIFY, 500, 5, 1);
      send(12, side, OP_DELETE, 500, 0, 0);
      send(12, side, 3, 500, 5, 1);
      send(12, side, OP_ADD, 500, 0, 1);
      send(12, side, OP_ADD, 500, -1, 1);
      send(12, side, OP_ADD, 500, 10, 1);
      send(12, side, OP_MODIFY, 501, 5, 1);
      send(12, side, OP_DELETE, 499, 0, 0);
      send(12, side, OP_MODIFY, best, 5, 1);
      send(12, side, OP_DELETE, best, 0, 0);
      send(12, side, OP_ADD, best, -(1 << 23), 0);
      send(12, side, 3, best, 5, 1);
      send(12, side, OP_MODIFY, far, 5, 1);
      send(12, side, OP_DELETE, far, 0, 0);
      send(12, side, OP_ADD, far, 5, 1);
      send(12, side, OP_MODIFY, far + 1, 5, 1);
      send(12, side, OP_MODIFY, far, -5, 0);
      send(12, side, OP_ADD, far, 5, 1);
      send(12, side, OP_MODIFY, far, -6, 0);
      send(12, side, OP_ADD, far, 1, 127);
      send(12, side, OP_ADD, far, (1 << 23) - 1, 127);
      send(12, side, OP_ADD, far, (1 << 23) - 1, 127);
      send(12, side, OP_ADD, far, (1 << 23) - 1, 1);
      send(12, side, OP_MODIFY, far, -1, -128);
      send(12, side, OP_MODIFY, far, 0, -128);
      send(12, side, OP_MODIFY, far, 0, -1);
      send(12, side, 3, far, -5, 0);
      send(12, side, OP_DELETE, far, 7, 7);
      send(12, side, OP_MODIFY, 500, -10, 0);
      send(12, side, OP_ADD, 500, 10, 1);
      send(12, side, OP_MODIFY, 500, -11, 0);
      send(12, side, OP_ADD, 500, (1 << 23) - 1, 127);
      send(12, side, OP_ADD, 500, (1 << 23) - 1, 127);
      send(12, side, OP_ADD, 500, (1 << 23) - 1, 127);
      send(12, side, OP_MODIFY, 500, -1, 0);
      send(12, side, OP_MODIFY, 500, 100, 0);
      send(12, side, OP_ADD, 502, 1, -5);
      send(12, side, OP_MODIFY, 502, 0, 127);
      send(12, side, OP_MODIFY, 502, 0, 127);
      send(12, side, OP_MODIFY, 502, 0, 127);
      send(12, side, OP_MODIFY, 502, 0, -128);
      send(12, side, OP_MODIFY, 502, -(1 << 23), -128);
      send(12, side, 3, 503, 5, 1);
      send(12, side, OP_MODIFY, 500, -(1 << 24) + 1, 0);
      send(12, side, OP_DELETE, 500, 0, 0);
    end
    wait_sent();

    // Random mix heavy in drops
    use_series(12, 15);
    set_weights(15, 25, 5, 8, 8, 2, 4, 25, 15);
    size_high = 3000;
    spread = 30;
    generate_left = 800;
    wait_sent();
    size_high = 1000;
  endtask

  // Forwarding cases on the bid side of series 5 with headroom 8. The first add
  // of each case re-centers the empty side onto the window 977 to 1008.
  task automatic forward_cases();
    logic [127:0] words[$];

    // Same window level two cycles apart
    repeat (3) words.push_back(update(5, 0, OP_ADD, 1000, 1, 1));
    play("same level forward", words, '{0, 8, 10});
    expect_record("same level forward", 0, words[0], 1'b1, '{1000, 1, 1});
    expect_record("same level forward", 1, words[1], 1'b0, '{1000, 2, 2});
    expect_record("same level forward", 2, words[2], 1'b0, '{1000, 3, 3});
    clear_row(10);

    // Same pool price two cycles apart
    // The delete afterwards would leave a second slot of 950 behind.
    words.delete();
    words.push_back(update(5, 0, OP_ADD, 1000, 1, 1));
    words.push_back(update(5, 0, OP_ADD, 950, 1, 1));
    words.push_back(update(5, 0, OP_ADD, 950, 1, 1));
    words.push_back(update(5, 0, OP_DELETE, 950, 0, 0));
    play("pool slot forward", words, '{0, 8, 10, -1});
    expect_record("pool slot forward", 0, words[0], 1'b1, '{1000, 1, 1});
    expect_record("pool slot forward", 1, words[1], 1'b0, '{1000, 1, 1, 950, 1, 1});
    expect_record("pool slot forward", 2, words[2], 1'b0, '{1000, 1, 1, 950, 2, 2});
    expect_record("pool slot forward", 3, words[3], 1'b0, '{1000, 1, 1});
    read_counters();
    clear_row(10);

    // No forwarding into the other side
    words.delete();
    words.push_back(update(5, 0, OP_ADD, 1000, 1, 1));
    words.push_back(update(5, 0, OP_ADD, 950, 1, 1));
    words.push_back(update(5, 1, OP_ADD, 1000, 1, 1));
    play("other side", words, '{0, 8, 10});
    expect_record("other side", 1, words[1], 1'b0, '{1000, 1, 1, 950, 1, 1});
    expect_record("other side", 2, words[2], 1'b1, '{1000, 1, 1});
    clear_row(10);
    clear_row(11);
  endtask

  // Back-to-back updates on one row, two cycles apart
  task automatic test_forward();
    bit missing;
    ready_mode = 0;
    forward_cases();
    use_series(20, 23);
    set_weights(20, 15, 15, 15, 8, 6, 18, 3, 2);
    spread = 20;
    base_low = 5000;
    base_high = 6000;
    burst_length = 10;
    burst_reuse = 35;
    gap_low = 0;
    gap_high = 0;
    generate_left = 1500;
    wait_sent();
    burst_length = 0;
    wait_drained();
    evaluate_timing();
    accepted.delete();
    record_head = 0;
    $display("NOTE pairs normal/normal %0d pool/pool %0d normal/recenter %0d recenter/normal %0d pool/recenter %0d recenter/pool %0d",
             pair_seen[0][0], pair_seen[1][1], pair_seen[0][2], pair_seen[2][0], pair_seen[1][2], pair_seen[2][1]);
    missing = pair_seen[0][0] == 0 || pair_seen[1][1] == 0 || pair_seen[0][2] == 0 || pair_seen[1][2] == 0;
    if (missing) fail("a back-to-back pair kind was never exercised");

    // Pairs led by a re-center exist only where ingress takes the next update before the stall
    if (accepts_after_recenter != 0 && (pair_seen[2][0] == 0 || pair_seen[2][1] == 0))
      fail("no back-to-back pair led by a re-center was exercised");
    if (accepts_after_recenter == 0) $display("NOTE no update was accepted two cycles after a re-center");
  endtask

  // Four updates fill the record FIFO with rec_ready low, and their records
  // leave in order once it rises
  task automatic fifo_case();
    logic [127:0] words[$];
    int taken;
    send(5, 0, OP_ADD, 1000, 1, 1);
    case_begin();
    ready_mode = 2;
    cycles(2);
    for (int i = 0; i < 8; i++) begin
      words.push_back(update(5, 0, OP_ADD, 1001 + i, 1, 1));
      update_queue.push_back(words[i]);
    end
    taken = 0;
    repeat (100) begin
      @(core_sampled);
      if (accept_fired) taken++;
      else if (taken >= 4 && s_upd_ready) fail("upd_ready high with four records owed and rec_ready low");
    end
    if (taken != 4) fail($sformatf("%0d updates taken with rec_ready low, expected 4", taken));
    ready_mode = 0;
    case_end();
    if (outcomes.size() != 8) fail($sformatf("%0d records for 8 updates", outcomes.size()));
    expect_record("full FIFO", 0, words[0], 1'b0, '{1001, 1, 1, 1000, 1, 1});
    expect_record("full FIFO", 1, words[1], 1'b0, '{1002, 1, 1, 1001, 1, 1, 1000, 1, 1});
    expect_record("full FIFO", 2, words[2], 1'b0, '{1003, 1, 1, 1002, 1, 1, 1001, 1, 1, 1000, 1, 1});
    expect_record("full FIFO", 3, words[3], 1'b0, '{1004, 1, 1, 1003, 1, 1, 1002, 1, 1, 1001, 1, 1});
    clear_row(10);
  endtask

  // A record that lost a level waits in the FIFO while a write changes
  // LOST_MASK, and leaves with the value it was formed with
  task automatic waiting_lost_case(bit first_mask);
    logic [127:0] word;
    longint written;
    string name;
    name = $sformatf("lost record waiting through a LOST_MASK write from %0d", first_mask);
    write_control(1'b0, first_mask);
    build_side(5, 0, '{}, '{30, 40, 50, 60});
    word = update(5, 0, OP_ADD, away(0, base_price(0), 35), 2, 1);
    case_begin();
    ready_mode = 2;
    update_queue.push_back(word);
    cycles(40);
    write_control(1'b0, !first_mask);
    written = edge_count;
    cycles(20);
    ready_mode = 0;
    case_end();
    if (outcomes.size() != 1) fail($sformatf("%s: %0d records for 1 update", name, outcomes.size()));
    else if (outcomes[0].take_edge <= written) fail($sformatf("%s: record taken before the write ended", name));
    expect_record(name, 0, word, 1'b0, '{base_price(0), 10, 1, away(0, base_price(0), 30), 6, 1,
                                          away(0, base_price(0), 35), 2, 1, away(0, base_price(0), 40), 5, 1},
                  !first_mask);
    clear_row(10);
  endtask

  // A LOST_MASK write meets the formation of a record that loses a level. The
  // first update is offered so that its record forms from 8 cycles before to
  // 8 + step * trials cycles after the request edge, which puts it before the
  // request, between request and acknowledge (about 40 cycles), and after the
  // acknowledge. It is a displacing add, or an add that re-centers and loses
  // three levels with a displacing add replayed behind it.
  localparam int SWEEP_LEAD = 34;

  task automatic lost_write_sweep(bit recentering, bit ready_low, int trials, int step);
    logic [127:0] words[$];
    longint start;
    longint taken;
    int base;
    int formed;
    bit next_mask;
    base = base_price(0);
    formed = formation_cycles(recentering, 1'b0);
    if (!recentering) build_side(5, 0, '{}, '{30, 40, 50, 60});
    for (int trial = 0; trial < trials; trial++) begin
      words.delete();
      if (recentering) begin
        build_side(5, 0, '{5, 10, 15, 20}, '{30, 40});
        words.push_back(update(5, 0, OP_ADD, away(0, base, -40), 20, 2));
        words.push_back(update(5, 0, OP_ADD, away(0, base, -1), 3, 1));
      end else begin
        words.push_back(update(5, 0, OP_ADD, away(0, base, 35), 2, 1));
      end
      wait_drained();
      next_mask = !control.lost_mask;
      @(reg_sampled);
      start = edge_count;
      if (ready_low) ready_mode = 2;

      // The write's request rises 4 reg_clk cycles and REG_DRIVE_NS after start
      fork
        begin
          repeat (3) @(reg_sampled);
          write_control(1'b0, next_mask);
        end
        begin
          offer_at(words[0], start + SWEEP_LEAD - 8 - formed + step * trial, taken);
          if (recentering) update_queue.push_back(words[1]);
        end
      join
      cycles(20);
      ready_mode = 0;
      wait_drained();

      // Pool back to four levels
      if (!recentering) begin
        send(5, 0, OP_DELETE, away(0, base, 35), 0, 0);
        send(5, 0, OP_ADD, away(0, base, 60), 3, 1);
        wait_sent();
      end
    end
    clear_row(10);
  endtask

  // Record backpressure: FIFO full, ingress stops, idle, drain
  task automatic test_backpressure();
    int quiet;
    int waited;
    int earlier;
    fifo_case();
    for (int side = 0; side < 2; side++) held_loss_case(5 + side, side);
    use_series(30, 37);
    set_weights(25, 20, 10, 10, 5, 5, 10, 5, 3);
    ready_mode = 0;
    generate_left = 150;
    wait_sent();

    // Ingress must stop with rec_ready low
    ready_mode = 2;
    generate_left = 80;
    quiet = 0;
    waited = 0;
    while (quiet < 100 && waited < 3000) begin
      earlier = accepted.size();
      cycles(1);
      waited++;
      if (accepted.size() != earlier) quiet = 0;
      else quiet++;
    end
    if (quiet < 100) fail("ingress did not stop with rec_ready low");
    cycles(300);
    generate_left = 0;
    ready_mode = 0;
    wait_sent();
    wait_drained();

    // Full FIFO with the feed idle
    ready_mode = 2;
    generate_left = 12;
    cycles(400);
    generate_left = 0;
    cycles(400);
    ready_mode = 0;
    wait_sent();
    wait_drained();

    // Random rec_ready
    ready_mode = 1;
    for (int i = 0; i < 3; i++) begin
      ready_percent = 30 + 30 * i;
      generate_left = 350;
      wait_sent();
    end
    ready_percent = 50;
    gap_low = 0;
    gap_high = 3;
    generate_left = 300;
    wait_sent();
    gap_high = 0;
    ready_mode = 0;

    // LOST_MASK writes around lossy records
    quiesce();
    for (int first_mask = 0; first_mask < 2; first_mask++) waiting_lost_case(first_mask);
    lost_write_sweep(1'b0, 1'b0, 56, 1);
    lost_write_sweep(1'b0, 1'b1, 56, 1);

    // Traffic with LOST_MASK set
    write_control(1'b0, 1'b1);
    use_series(30, 37);
    generate_left = 150;
    wait_sent();
    write_control(1'b0, 1'b0);
  endtask

  // Four displacing adds wait behind HOLD. One write clears HOLD and changes
  // LOST_MASK at the same edge, so every released record has the new value.
  task automatic release_case(bit lost_mask);
    logic [127:0] words[$];
    int base;
    int earlier;
    string name;
    name = $sformatf("release into LOST_MASK %0d", lost_mask);
    base = base_price(0);
    build_side(5, 0, '{}, '{30, 40, 50, 60});
    case_begin();
    write_control(1'b1, !lost_mask);
    words.push_back(update(5, 0, OP_ADD, away(0, base, 35), 2, 1));
    words.push_back(update(5, 0, OP_ADD, away(0, base, 36), 2, 1));
    words.push_back(update(5, 0, OP_ADD, away(0, base, 37), 2, 1));
    words.push_back(update(5, 0, OP_ADD, away(0, base, 33), 2, 1));
    foreach (words[i]) update_queue.push_back(words[i]);
    earlier = accepted.size();
    cycles(60);
    if (accepted.size() != earlier) fail($sformatf("%s: an update was taken while HOLD was set", name));
    write_control(1'b0, lost_mask);
    case_end();
    if (outcomes.size() != 4) fail($sformatf("%s: %0d records for 4 updates", name, outcomes.size()));
    directed_mask = lost_mask;
    foreach (words[i]) expect_flags(name, i, RESULT_APPLIED, 1'b0, 1'b1);
    directed_mask = 1'b0;
    clear_row(10);
  endtask

  // Register map, HOLD, CLEAR, counters and configuration words
  task automatic test_registers();
    logic [15:0] unused[] = '{16'h0002, 16'h0003, 16'h0008, 16'h000F, 16'h001B, 16'h001C, 16'h001F, 16'h0020,
                              16'h0030, 16'h0040, 16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0800, 16'h0FFF,
                              16'h1100, 16'h1101, 16'h1200, 16'h1400, 16'h1800, 16'h2000, 16'h2011, 16'h3000,
                              16'h4000, 16'h4001, 16'h4010, 16'h5000, 16'h5001, 16'h8000, 16'h8001, 16'h8010,
                              16'h9000, 16'h9001, 16'hC000, 16'hF000, 16'hFFFF, 16'h0401, 16'h0411, 16'h1180};
    int series_list[8] = '{0, 1, 2, 3, 63, 64, 126, 127};
    bit [1:0] control_walk[13] = '{0, 1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
    int earlier;
    ready_mode = 0;

    // Identity and reset values
    info_case();
    reg_peek(16'h0001);
    read_counters();
    reg_peek(config_address(0, 0));
    reg_peek(config_address(127, 1));
    foreach (unused[i]) reg_peek(unused[i]);

    // Some counts first
    use_series(0, 7);
    set_weights(20, 15, 10, 10, 5, 5, 15, 10, 10);
    generate_left = 200;
    quiesce();
    read_counters();

    // Writes that must change nothing
    reg_write(16'h0000, 32'hFFFF_FFFF);
    for (int c = 0; c < COUNTERS; c++) reg_write(16'h0010 + 16'(c), random32());
    foreach (unused[i]) reg_write(unused[i], 32'hFFFF_FFFF);
    reg_peek(16'h0000);
    reg_peek(16'h0001);
    read_counters();
    foreach (series_list[i]) begin
      reg_peek(config_address(series_list[i], 0));
      reg_peek(config_address(series_list[i], 1));
    end
    foreach (unused[i]) reg_peek(unused[i]);

    // Configuration words, one at a time
    foreach (series_list[i]) begin
      reg_write(config_address(series_list[i], i % 2), random32());
      reg_peek(config_address(series_list[i], 0));
      reg_peek(config_address(series_list[i], 1));
      reg_write(config_address(series_list[i], 1 - i % 2), random32());
      reg_peek(config_address(series_list[i], 0));
      reg_peek(config_address(series_list[i], 1));
    end
    foreach (series_list[i]) reg_write(config_address(series_list[i], 0), 32'd8 | (random32() & 32'hFFFF_FFE0));

    // Counters while they count
    ready_mode = 1;
    ready_percent = 80;
    generate_left = 100000;
    repeat (3) read_counters();

    // HOLD stops ingress
    reg_write(16'h0001, 32'h0000_0001);
    cycles(200);
    reg_peek(16'h0001);
    reg_peek(16'h0010);
    cycles(100);
    reg_peek(16'h0010);
    reg_write(16'h0001, 32'h0000_0000);
    earlier = accepted.size();
    cycles(200);
    if (accepted.size() == earlier) fail("ingress did not resume after HOLD was cleared");

    // CLEAR while counting, then at rest
    reg_write(16'h0001, 32'h0000_0002);
    read_counters();
    reg_peek(16'h0001);
    generate_left = 0;
    quiesce();
    reg_write(16'h0001, 32'h0000_0002);
    read_counters();
    reg_peek(16'h0001);

    // HOLD and CLEAR together with updates offered
    generate_left = 100000;
    cycles(100);
    reg_write(16'h0001, 32'h0000_0003);
    cycles(150);
    reg_peek(16'h0001);
    read_counters();
    reg_write(16'h0001, 32'h0000_0000);
    cycles(100);
    generate_left = 0;
    quiesce();
    read_counters();

    // Word writes on one series while its updates read the row. The headroom
    // stays, so a word write that disturbs the other word shows in the book
    use_series(5, 5);
    set_weights(20, 10, 25, 10, 3, 3, 30, 2, 2);
    spread = 40;
    ready_mode = 0;
    generate_left = 100000;
    for (int round = 0; round < 8; round++) begin
      reg_write(config_address(5, 0), (random32() & 32'hFFFF_FFE0) | (config_value[10] & 32'h1F));
      reg_write(config_address(5, 1), random32());
      reg_peek(config_address(5, 0));
      reg_write(config_address(5, 1), random32());
      reg_peek(config_address(5, 1));
      reg_peek(config_address(4, 1));
      reg_peek(config_address(6, 0));
    end
    generate_left = 0;
    quiesce();

    // A new headroom while updates of the series are in flight: each update
    // takes the old or the new value, and a probe tells which
    clear_row(18);
    clear_row(19);
    for (int round = 0; round < 6; round++) begin
      int old_headroom;
      int new_headroom;
      int narrow;
      old_headroom = int'(config_value[18][4:0]);
      new_headroom = (old_headroom + pick(1, 30)) % 32;
      narrow = old_headroom < new_headroom ? old_headroom : new_headroom;
      fork
        reg_write(config_address(9, 0), (random32() & 32'hFFFF_FFE0) | 32'(new_headroom));
        begin
          while (!pending_write) @(core_sampled);
          #(real'(pick(0, 1200)) / 10.0);
          send(9, 0, OP_ADD, 50000, 5, 1);
          send(9, 1, OP_ADD, 60000, 5, 1);
        end
      join
      wait_sent();
      wait_drained();
      send(9, 0, OP_ADD, 50000 + narrow + 1, 5, 1);
      send(9, 1, OP_ADD, 60000 - narrow - 1, 5, 1);
      wait_sent();
      wait_drained();
      if (hypothesis.size() != 1) fail("a headroom probe left more than one outcome open");
      clear_row(18);
      clear_row(19);
    end
    $display("NOTE %0d headroom hypotheses open at the end", hypothesis.size());

    // CONTROL read back after each of the twelve changes among the four
    // values of HOLD (bit 0 here) and LOST_MASK (bit 1), with updates offered
    use_series(0, 7);
    set_weights(20, 15, 10, 10, 5, 5, 15, 10, 10);
    generate_left = 100000;
    foreach (control_walk[i]) begin
      write_control(control_walk[i][0], control_walk[i][1]);
      cycles(pick(0, 60));
      reg_peek(16'h0001);
    end
    generate_left = 0;
    quiesce();

    // HOLD and LOST_MASK changed by one write while updates wait
    release_case(1'b1);
    release_case(1'b0);
    reg_peek(16'h0001);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    int rows[$];
    int prices[$];
    int target;
    host_hold = 3;
    use_series(0, 15);
    set_weights(20, 15, 12, 12, 5, 5, 15, 5, 3);
    spread = 40;
    ready_mode = 1;
    ready_percent = 85;
    for (int s = 100; s < 128; s++) reg_write(config_address(s, 0), 32'd8 | (32'(s) << 8));

    // Mid-traffic resets at random points, with an update and a register read
    // offered in the first cycle after the reset ends
    for (int trial = 0; trial < 6; trial++) begin
      generate_left = pick(60, 250);
      cycles(pick(30, 500));
      live_rows(rows, prices);
      generate_left = 0;
      align_core(0.1 + 0.8 * real'(pick(0, 100)) / 100.0);
      rst_n = 1'b0;
      update_queue.push_back(update(pick(0, 15), pick(0, 1), pick(0, 2), pick(1000, 9000), pick(1, 50), 1));
      #(RESET_NS);
      rst_n = 1'b1;
      fork
        reg_peek(16'h0010 + 16'(pick(0, COUNTERS - 1)));
      join_none
      wait_open();
      while (host_busy) @(reg_sampled);
      wait_sent();
      read_counters();
      probe_empty(rows, prices, 6);
    end

    // Reset at each cycle offset of a register transfer
    for (int trial = 0; trial < 30; trial++) begin
      int offset;
      int kind;
      offset = trial % 15;
      kind = trial / 15;
      target = 100 + pick(0, 27);
      generate_left = 100000;
      cycles(pick(10, 40));
      fork
        begin
          if (kind == 0) reg_write(config_address(target, trial % 2), random32());
          else if (trial % 2 == 0) reg_peek(config_address(target, 0));
          else reg_peek(16'h0010 + 16'(pick(0, COUNTERS - 1)));
        end
        begin
          while (!txn_active || txn_acked) @(reg_sampled);
          #(REG_DRIVE_NS + 10.0 * offset + real'(pick(5, 95)) / 10.0);
          generate_left = 0;
          core_reset_pulse(RESET_NS);
        end
      join
      wait_open();
      reg_peek(config_address(target, 0));
      reg_peek(config_address(target, 1));
      reg_peek(config_address(target - 1, 0));
    end

    // A register write during the sweep reaches only its own row
    generate_left = 0;
    quiesce();
    align_core(0.5);
    core_reset_pulse(RESET_NS);
    target = 90;
    reg_write(config_address(target, 0), 32'h1234_5671);
    if (ack_time < open_time) fail("a register write was served during the sweep");
    reg_peek(16'h0001);
    read_counters();
    reg_peek(config_address(target, 0));
    reg_peek(config_address(target, 1));
    reg_peek(config_address(target - 1, 0));
    reg_peek(config_address(target + 1, 0));
    wait_open();
    generate_left = 200;
    wait_sent();

    // HOLD and LOST_MASK go with a core reset, and a displacement then sets lost
    write_control(1'b1, 1'b1);
    generate_left = 100000;
    cycles(100);
    generate_left = 0;
    align_core(0.4);
    core_reset_pulse(RESET_NS);
    wait_open();
    reg_peek(16'h0001);
    displacement_case(5, 0);
    generate_left = 100;
    wait_sent();
    slow_host_resets();
    acknowledged_write_resets();
    answer_resets();
  endtask

  // A slow host reading while rst_n falls around the acknowledge. reg_ack must
  // stay high until the host lowers reg_req, which it does 16 cycles later.
  task automatic slow_host_resets();
    realtime answer;
    int target;
    target = 80;
    reg_write(config_address(target, 1), 32'h5A5A_0001);
    reg_peek(config_address(target, 1));
    answer = ack_time - txn_t_req;
    host_hold_low = 16;
    host_hold = 16;
    for (int step = 0; step < 16; step++) begin
      reg_write(config_address(target, 1), 32'h5A5A_0100 | 32'(step));
      fork
        reg_peek(config_address(target, 1));
        begin
          @(posedge reg_req);
          #(answer - 20.0 + 2.5 * step);
          core_reset_pulse(RESET_NS);
        end
      join
      wait_open();
    end
    host_hold_low = 0;
    host_hold = 3;
  endtask

  // A core reset while reg_ack of a CONFIG1 write is high. The sweep then
  // leaves the reset value 0.
  task automatic acknowledged_write_resets();
    logic [31:0] seen;
    int target;
    target = 82;
    host_hold_low = 16;
    host_hold = 16;
    for (int trial = 0; trial < 3; trial++) begin
      fork
        reg_write(config_address(target, 1), 32'hC0FF_EE00 | 32'(trial + 1));
        begin
          @(posedge reg_req);
          while (!r_ack) @(reg_sampled);
          #(REG_DRIVE_NS + 30.0 * trial);
          core_reset_pulse(RESET_NS);
        end
      join
      wait_open();
      reg_access(1'b0, config_address(target, 1), '0, seen);
      if (seen != 32'd0) fail($sformatf("CONFIG1[%0d] read %08h after a core reset, expected 0", target, seen));
      reg_peek(config_address(target, 0));
    end
    host_hold_low = 0;
    host_hold = 3;
  endtask

  // A read of CONFIG0 holding 5 with rst_n falling in each core cycle around
  // the core's answer. It returns 5, or 8 when served again after the sweep.
  task automatic answer_resets();
    logic [31:0] seen;
    int target;
    target = 84;
    for (int step = 0; step < 40; step++) begin
      reg_write(config_address(target, 0), 32'd5);
      fork
        reg_access(1'b0, config_address(target, 0), '0, seen);
        begin
          @(posedge reg_req);
          #(real'(step) * period_ns);
          core_reset_pulse(RESET_NS);
        end
      join
      if (seen != 32'd5 && seen != CONFIG0_RESET)
        fail($sformatf("CONFIG0[%0d] read %08h with a core reset at cycle %0d, expected 5 or 8", target, seen, step));
      wait_open();
    end
  endtask

  // Register port reset alone, at every phase of read and write transfers
  task automatic test_reset_reg();
    int target;
    int offset;
    bit write;
    host_hold = 4;
    use_series(0, 7);
    set_weights(20, 15, 12, 12, 5, 5, 15, 5, 3);
    spread = 40;
    ready_mode = 1;
    ready_percent = 90;
    for (int s = 60; s < 72; s++) begin
      reg_write(config_address(s, 0), 32'h0000_0008 | (32'(s) << 16));
      reg_write(config_address(s, 1), 32'hC0DE_0000 | 32'(s));
    end
    generate_left = 100000;
    for (int trial = 0; trial < 56; trial++) begin
      offset = trial % 14;
      write = (trial / 14) % 2;
      host_drops_on_reset = (trial / 28) % 2;
      target = 61 + pick(0, 9);
      fork
        begin
          if (write) reg_write(config_address(target, trial % 2), random32());
          else if (trial % 3 == 0) reg_peek(config_address(target, trial % 2));
          else reg_peek(16'h0010 + 16'(pick(0, 1)));
        end
        begin
          while (!txn_active || txn_acked) @(reg_sampled);
          #(REG_DRIVE_NS + 10.0 * offset + real'(pick(5, 95)) / 10.0);
          reg_reset_pulse(RESET_NS);
        end
      join
      host_drops_on_reset = 1'b0;
      reg_peek(config_address(target, 0));
      reg_peek(config_address(target, 1));
      reg_peek(config_address(target + (trial % 2 == 0 ? 1 : -1), trial % 2));
    end
    for (int s = 60; s < 72; s++) reg_peek(config_address(s, 0));

    // HOLD and LOST_MASK stay through a register port reset
    write_control(1'b1, 1'b1);
    cycles(50);
    align_reg(4.1);
    reg_reset_pulse(RESET_NS);
    cycles(150);
    reg_peek(16'h0001);
    write_control(1'b0, 1'b1);
    cycles(100);
    generate_left = 0;
    quiesce();
    directed_mask = 1'b1;
    displacement_case(5, 0);
    directed_mask = 1'b0;
    write_control(1'b0, 1'b0);
    word_write_resets();
    held_request_resets();
  endtask

  // A register reset in each reg_clk cycle of a CONFIG0 write, from the rise of
  // reg_req to the fall of reg_ack. The host drops reg_req at the reset.
  task automatic word_write_resets();
    logic [31:0] earlier_value;
    logic [31:0] value;
    logic [31:0] seen;
    int target;
    target = 90;
    for (int s = target - 1; s <= target + 1; s++) begin
      reg_write(config_address(s, 0), 32'h3C00_0008 | (32'(s) << 8));
      reg_write(config_address(s, 1), 32'hA500_0000 | 32'(s));
    end
    host_drops_on_reset = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      earlier_value = config_value[2 * target];
      value = ~earlier_value;
      fork
        reg_write(config_address(target, 0), value);
        begin
          @(posedge reg_req);
          #(10.0 * offset + 4.0);
          reg_reset_pulse(RESET_NS);
        end
      join
      reg_access(1'b0, config_address(target, 0), '0, seen);
      if (seen != earlier_value && seen != value)
        fail($sformatf("CONFIG0[%0d] read %08h after a reset in write cycle %0d, expected %08h or %08h", target, seen,
                       offset, earlier_value, value));
      reg_peek(config_address(target, 1));
      reg_peek(config_address(target - 1, 0));
      reg_peek(config_address(target - 1, 1));
      reg_peek(config_address(target + 1, 0));
      reg_peek(config_address(target + 1, 1));
    end
    host_drops_on_reset = 1'b0;
  endtask

  // A register reset just after the core took a write, with reg_req held high
  // through it, gives one acknowledge. A write to the other word follows.
  task automatic held_request_resets();
    logic [31:0] first;
    logic [31:0] other;
    logic [31:0] seen;
    int rises;
    int target;
    target = 92;
    for (int trial = 0; trial < 4; trial++) begin
      first = random32();
      other = random32();
      rises = ack_rises;
      fork
        reg_write(config_address(target, 0), first);
        begin
          @(posedge reg_req);
          #(12.0 + 2.0 * trial);
          reg_reset_pulse(RESET_NS);
        end
      join
      if (ack_rises - rises != 1) fail($sformatf("%0d acknowledges for one held request", ack_rises - rises));
      reg_write(config_address(target, 1), other);
      reg_access(1'b0, config_address(target, 0), '0, seen);
      if (seen != first) fail($sformatf("CONFIG0[%0d] read %08h, expected %08h", target, seen, first));
      reg_access(1'b0, config_address(target, 1), '0, seen);
      if (seen != other) fail($sformatf("CONFIG1[%0d] read %08h, expected %08h", target, seen, other));
    end
  endtask

  // Both resets, together and overlapping in both orders
  task automatic test_reset_both();
    int rows[$];
    int prices[$];
    int target;
    int mode;
    realtime lag;
    host_hold = 3;
    use_series(0, 7);
    set_weights(20, 15, 12, 12, 5, 5, 15, 5, 3);
    spread = 40;
    ready_mode = 1;
    ready_percent = 85;
    for (int trial = 0; trial < 9; trial++) begin
      mode = trial % 3;
      lag = 5.0 + real'(pick(0, 700)) / 10.0;
      target = 80 + trial;
      host_drops_on_reset = trial % 2;
      generate_left = 100000;
      cycles(pick(100, 400));
      live_rows(rows, prices);
      fork
        begin
          if (trial % 2 == 0) reg_write(config_address(target, trial % 4 / 2), random32());
          else reg_peek(16'h0010 + 16'(pick(0, COUNTERS - 1)));
        end
        begin
          while (!txn_active || txn_acked) @(reg_sampled);
          #(REG_DRIVE_NS + real'(pick(0, 90)));
          generate_left = 0;
          case (mode)
            0: fork
                core_reset_pulse(RESET_NS);
                reg_reset_pulse(RESET_NS);
              join
            1: fork
                core_reset_pulse(RESET_NS);
                begin
                  #(lag);
                  reg_reset_pulse(RESET_NS);
                end
              join
            default: fork
                reg_reset_pulse(RESET_NS);
                begin
                  #(lag);
                  core_reset_pulse(RESET_NS);
                end
              join
          endcase
        end
      join
      host_drops_on_reset = 1'b0;
      wait_open();
      read_counters();
      reg_peek(config_address(target, 0));
      reg_peek(config_address(target, 1));
      reg_peek(16'h0001);
      probe_empty(rows, prices, 4);
    end
  endtask

  // Long seeded mix over every series in turn, with register traffic alongside.
  // Each series is filled at every window offset from a price band anywhere in
  // the 24-bit range, then mixed, and mostly cleared best first, which publishes
  // every level and falls back onto the pool.
  int current_series = 0;
  bit registers_running = 1'b0;

  task automatic random_registers();
    while (registers_running && errors == 0) begin
      case (pick(0, 10))
        0, 1: reg_peek(16'h0010 + 16'(pick(0, COUNTERS - 1)));
        2: reg_peek(config_address(current_series, pick(0, 1)));
        3: reg_write(config_address(current_series, 1), random32());
        4: begin
          while (host_busy) @(reg_sampled);
          reg_write(config_address(current_series, 0),
                    (random32() & 32'hFFFF_FFE0) | (config_value[2 * current_series] & 32'h1F));
        end
        5: reg_write(config_address(pick(0, 127), pick(0, 1)), random32());
        6: reg_peek(config_address(pick(0, 127), pick(0, 1)));
        7: reg_peek(pick(0, 1) == 0 ? 16'h0000 : 16'h0001);
        8: reg_peek(16'(pick(0, 65535)) | 16'h2000);
        9: write_control(1'b0, chance(50));
        default: begin
          ready_percent = pick(40, 100);
          cycles(pick(10, 200));
        end
      endcase
    end
  endtask

  // Both windows of a series filled at every offset
  task automatic fill_series(int series);
    int row;
    int first;
    int anchor;
    int price;
    for (int side = 0; side < 2; side++) begin
      row = 2 * series + side;
      first = pick(base_low, base_high);
      send_level(series, side, first, draw_full_size(), draw_full_count());
      wait_sent();
      anchor = hypothesis[0].anchor[row];
      for (int offset = 0; offset < WINDOW; offset++) begin
        price = anchor + offset;
        if (price == first) continue;
        send_level(series, side, price, draw_full_size(), draw_full_count());
      end
      wait_sent();
    end
  endtask

  task automatic test_random();
    int order[128];
    int other;
    int swap;
    int series;
    set_weights(pick(10, 30), pick(5, 25), pick(5, 20), pick(5, 20), pick(2, 10), pick(2, 10), pick(5, 20),
                pick(1, 8), pick(1, 6));
    spread = pick(10, 60);
    ready_mode = 1;
    ready_percent = pick(50, 95);
    gap_low = 0;
    gap_high = pick(0, 3);
    burst_length = seed % 2 == 0 ? 6 : 0;
    full_range = 1'b1;

    // Series in a seeded order
    foreach (order[i]) order[i] = i;
    for (int i = 127; i > 0; i--) begin
      other = pick(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end

    registers_running = 1'b1;
    fork
      random_registers();
    join_none
    foreach (order[i]) begin
      if (errors != 0) break;
      series = order[i];
      current_series = series;
      reg_write(config_address(series, 0), (random32() & 32'hFFFF_FFE0) | 32'(pick(0, 31)));
      case (pick(0, 7))
        0: base_low = 0;
        1: base_low = PRICE_MAX - 100;
        default: base_low = pick(0, PRICE_MAX - 100);
      endcase
      base_high = base_low + 100;
      fill_series(series);
      use_series(series, series);
      generate_left = pick(30, 90);
      wait_sent();
      if (chance(75)) begin
        clear_row(2 * series);
        clear_row(2 * series + 1);
      end
    end
    registers_running = 1'b0;
    wait_sent();
    while (host_busy) @(reg_sampled);

    // Closing stretch with LOST_MASK set and rec_ready high
    write_control(1'b0, 1'b1);
    ready_mode = 0;
    gap_high = 0;
    burst_length = 0;
    generate_left = 150;
    wait_sent();
    write_control(1'b0, 1'b0);
    full_range = 1'b0;
  endtask

  // Run control

  task automatic finish_run();
    // Closing burst with rec_ready high, so every run measures the latency
    burst_length = 0;
    ready_mode = 0;
    gap_low = 0;
    gap_high = 0;
    generate_left = 24;
    wait_sent();
    quiesce();
    read_counters();
    reg_peek(16'h0000);
    reg_peek(16'h0001);
    evaluate_timing();
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE recenter_stall_cycles %0d", worst_stall);
    $display("NOTE %0d records with lost set: %0d at a displacement, %0d at a re-center, %0d taken %0d cycles or more after the accept",
             lost_records, lost_displaced, lost_recentered, lost_waited, FIFO_WAIT);
    $display("NOTE %0d re-centers lost nothing, %0d back-to-back pairs led by a displacement", recentered_whole,
             displaced_pairs);
    $display("NOTE LOST_MASK: %0d records that lost a level had one value allowed, %0d had both (%0d took the old value, %0d the new)",
             lossy_single, lossy_double, lossy_double_old, lossy_double_new);
    $display("NOTE LOST_MASK set for %0d of %0d latency samples, %0d of %0d intervals, %0d of %0d re-center stalls",
             latency_masked, latency_samples, interval_masked, interval_checks, stall_masked, stall_samples);

    // Each directed run must have made its own case
    case (test_name)
      "pool": if (lost_displaced == 0 || displaced_pairs == 0) fail("no displacement, or no pair led by one");
      "recenter": if (lost_recentered == 0 || recentered_whole == 0) fail("no re-center with and without a loss");
      "backpressure": if (lost_waited == 0) fail("no record with lost set waited in the FIFO");
      "registers": if (info_reads == 0) fail("INFO was never read");
      "random": if (lost_displaced == 0 || lost_recentered == 0) fail("lost was never set by both causes");
      default: ;
    endcase
    if (test_name inside {"recenter", "pool", "backpressure", "random"} &&
        (latency_masked == 0 || interval_masked == 0 || stall_masked == 0))
      fail("a latency, interval or stall figure was never sampled with LOST_MASK set");
    if (test_name == "backpressure" && (lossy_double_old == 0 || lossy_double_new == 0))
      fail("no record that lost a level took each value of LOST_MASK at a write");
    $display("NOTE %0d updates, %0d records, %0d core resets, %0d headroom branches, %0d register reads",
             accepted_total, records_total, core_resets - 1, branches, reads_checked);
    $display("NOTE %0d updates judged for latency, %0d re-center stalls, %0d intervals, end at %0.0f ns",
             latency_samples, stall_samples, interval_checks, $realtime);
    $display("NOTE %0d updates after a re-center, worst record latency %0d cycles", replay_samples, worst_replay);
    if (latency_samples == 0) fail("no update qualified for the latency figure");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = rng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    config_reset();
    for (int a = 0; a < 3; a++) for (int b = 0; b < 3; b++) pair_seen[a][b] = 0;
    begin
      book_model first;
      first = new(0.0);
      hypothesis.push_back(first);
    end
    watchdog_ns = test_budget(test_name);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
      begin
        forever begin
          @(core_sampled);
          if (errors > ERROR_LIMIT) begin
            $display("BENCH FAIL (%0d errors, stopped early)", errors);
            $finish;
          end
        end
      end
    join_none

    // Power-on reset of both domains
    #(100.3);
    rst_n = 1'b1;
    #(3.4);
    reg_rst_n = 1'b1;
    wait_open();

    case (test_name)
      "workload": test_workload();
      "recenter": test_recenter();
      "pool": test_pool();
      "unmatched": test_unmatched();
      "forward": test_forward();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
