// Transaction-level reference model of the Asana-BOOK book

`timescale 1ns / 1ps

package book_model_pkg;

  localparam int WINDOW = 32;
  localparam int ROWS = 256;
  localparam int POOL_SLOTS = 4;
  localparam int PRICE_MAX = (1 << 24) - 1;
  localparam int SIZE_MAX = (1 << 24) - 1;
  localparam int COUNT_MAX = 255;
  localparam int ANCHOR_MAX = (1 << 24) - WINDOW;
  localparam int SERIES = 128;
  localparam logic [7:0] REVISION = 8'h12;

  // Counter numbers follow the register map from 0x0010
  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_RECORDS = 1;
  localparam int CNT_RECENTERS = 2;
  localparam int CNT_EVICTIONS = 3;
  localparam int CNT_RECALLS = 4;
  localparam int CNT_UNMATCHED = 5;
  localparam int CNT_FAR = 6;
  localparam int CNT_MALFORMED = 7;
  localparam int CNT_DISPLACED = 8;
  localparam int CNT_EVICTED = 9;
  localparam int CNT_UNDERFLOWS = 10;
  localparam int COUNTERS = 11;

  // Update classes seen by the model
  localparam int CLASS_MALFORMED = 0;
  localparam int CLASS_EMPTY = 1;
  localparam int CLASS_WINDOW = 2;
  localparam int CLASS_BEYOND_BEST = 3;
  localparam int CLASS_POOL = 4;

  localparam int OP_ADD = 0;
  localparam int OP_MODIFY = 1;
  localparam int OP_DELETE = 2;

  localparam int RESULT_APPLIED = 0;
  localparam int RESULT_UNMATCHED = 1;
  localparam int RESULT_FAR = 2;
  localparam int RESULT_MALFORMED = 3;

  typedef struct {
    int price;
    int size;
    int count;
  } level_t;

  typedef level_t level_queue_t[$];

  function automatic logic [127:0] make_update(int series, int side, int op, int price, int size_delta,
                                               int count_delta, int order, logic [45:0] reserved);
    logic [127:0] word;
    word = '0;
    word[6:0] = series[6:0];
    word[7] = side[0];
    word[9:8] = op[1:0];
    word[15:10] = reserved[5:0];
    word[39:16] = price[23:0];
    word[63:40] = size_delta[23:0];
    word[71:64] = count_delta[7:0];
    word[87:72] = order[15:0];
    word[127:88] = reserved[45:6];
    return word;
  endfunction

  // INFO register
  function automatic logic [31:0] info_word();
    return {8'd0, REVISION, 8'(SERIES - 1), 8'(WINDOW)};
  endfunction

  // Record as it leaves the block when LOST_MASK was set at its formation
  function automatic logic [255:0] mask_lost(logic [255:0] word, bit lost_mask);
    logic [255:0] out;
    out = word;
    if (lost_mask) out[11] = 1'b0;
    return out;
  endfunction

  // CONTROL register
  // A core reset clears it and a register port reset leaves it alone. CLEAR
  // acts at the write and reads 0.
  class control_register;
    bit hold;
    bit lost_mask;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      hold = 1'b0;
      lost_mask = 1'b0;
    endfunction

    function void write(logic [31:0] value);
      hold = value[0];
      lost_mask = value[2];
    endfunction

    function logic [31:0] read();
      return {29'd0, lost_mask, 1'b0, hold};
    endfunction
  endclass

  function automatic string record_text(logic [255:0] word);
    string text;
    text = $sformatf("series %0d side %0d result %0d recentered %0d lost %0d rsv %0h seq %0d |", word[6:0], word[7],
                     word[9:8], word[10], word[11], word[15:12], word[31:16]);
    for (int i = 0; i < 4; i++) begin
      text = {text, $sformatf(" %0d:%0d:%0d", word[32 + 56 * i +: 24], word[56 + 56 * i +: 24],
                              word[80 + 56 * i +: 8])};
    end
    return text;
  endfunction

  // Times and running totals of one counter
  class event_line;
    realtime times[$];
    longint totals[$];
  endclass

  // Counter history with the time of every event
  class counter_log;
    event_line lines[COUNTERS];
    longint total[COUNTERS];
    realtime clear_low;
    realtime clear_high;

    function new();
      restart(-1.0e9);
    endfunction

    function void restart(realtime at);
      for (int c = 0; c < COUNTERS; c++) begin
        lines[c] = new();
        total[c] = 0;
      end
      clear_low = at;
      clear_high = at;
    endfunction

    function void add(int c, realtime at, int amount);
      event_line line;
      if (amount == 0) return;
      total[c] += amount;
      line = lines[c];
      line.times.push_back(at);
      line.totals.push_back(total[c]);
    endfunction

    // A clear lands somewhere between low and high
    function void clear(realtime low, realtime high);
      clear_low = low;
      clear_high = high;
    endfunction

    function longint upto(int c, realtime at);
      event_line line;
      int first;
      int last;
      int middle;
      line = lines[c];
      if (line.times.size() == 0) return 0;
      if (line.times[0] > at) return 0;
      first = 0;
      last = line.times.size() - 1;
      while (first < last) begin
        middle = (first + last + 1) / 2;
        if (line.times[middle] <= at) first = middle;
        else last = middle - 1;
      end
      return line.totals[first];
    endfunction

    // Range a read may return when its snapshot falls between request and
    // acknowledge and an event reaches the counter up to lag after its time
    function void range(int c, realtime request, realtime acknowledge, realtime lag, output longint low,
                        output longint high);
      low = upto(c, request - lag) - upto(c, clear_high);
      if (low < 0) low = 0;
      high = upto(c, acknowledge) - upto(c, clear_low - lag);
    endfunction

    function counter_log copy();
      counter_log twin;
      twin = new();
      for (int c = 0; c < COUNTERS; c++) begin
        twin.lines[c].times = lines[c].times;
        twin.lines[c].totals = lines[c].totals;
      end
      twin.total = total;
      twin.clear_low = clear_low;
      twin.clear_high = clear_high;
      return twin;
    endfunction
  endclass

  // Levels are held in fixed arrays and handled as local queues, because the
  // simulator release in use loses elements pushed onto a queue array member
  class book_model;
    int anchor[ROWS];
    level_t window_store[ROWS][WINDOW];
    int window_count[ROWS];
    level_t pool_store[ROWS][POOL_SLOTS];
    int pool_count[ROWS];
    counter_log counts;
    logic [255:0] expected[$];
    string errors[$];

    // Outcome of the last update
    bit last_recentered;
    bit last_lost;
    int delta[COUNTERS];

    function new(realtime at = 0.0);
      counts = new();
      reset(at);
    endfunction

    function void reset(realtime at);
      for (int r = 0; r < ROWS; r++) begin
        anchor[r] = 0;
        window_count[r] = 0;
        pool_count[r] = 0;
      end
      expected.delete();
      errors.delete();
      counts.restart(at);
    endfunction

    function book_model copy();
      book_model twin;
      twin = new(0.0);
      twin.anchor = anchor;
      twin.window_store = window_store;
      twin.window_count = window_count;
      twin.pool_store = pool_store;
      twin.pool_count = pool_count;
      twin.counts = counts.copy();
      twin.expected = expected;
      twin.errors = errors;
      return twin;
    endfunction

    // Level storage
    function level_queue_t window_of(int row);
      level_queue_t levels;
      for (int i = 0; i < window_count[row]; i++) levels.push_back(window_store[row][i]);
      return levels;
    endfunction

    function level_queue_t pool_of(int row);
      level_queue_t levels;
      for (int i = 0; i < pool_count[row]; i++) levels.push_back(pool_store[row][i]);
      return levels;
    endfunction

    function void set_window(int row, level_queue_t levels);
      if (levels.size() > WINDOW) errors.push_back($sformatf("row %0d window overflow", row));
      window_count[row] = levels.size() > WINDOW ? WINDOW : levels.size();
      for (int i = 0; i < window_count[row]; i++) window_store[row][i] = levels[i];
    endfunction

    function void set_pool(int row, level_queue_t levels);
      if (levels.size() > POOL_SLOTS) errors.push_back($sformatf("row %0d pool overflow", row));
      pool_count[row] = levels.size() > POOL_SLOTS ? POOL_SLOTS : levels.size();
      for (int i = 0; i < pool_count[row]; i++) pool_store[row][i] = levels[i];
    endfunction

    // Geometry of one side
    function bit nearer(int side, int a, int b);
      return side == 0 ? a > b : a < b;
    endfunction

    function bit in_window(int row, int price);
      return price >= anchor[row] && price <= anchor[row] + WINDOW - 1;
    endfunction

    function bit beyond_best(int row, int price);
      return row[0] == 0 ? price > anchor[row] + WINDOW - 1 : price < anchor[row];
    endfunction

    function bit beyond_far(int row, int price);
      return row[0] == 0 ? price < anchor[row] : price > anchor[row] + WINDOW - 1;
    endfunction

    function int find(level_queue_t levels, int price);
      foreach (levels[i]) if (levels[i].price == price) return i;
      return -1;
    endfunction

    function level_queue_t best_first(int side, level_queue_t levels);
      level_queue_t sorted;
      sorted = levels;
      if (side == 0) sorted.rsort(x) with (x.price);
      else sorted.sort(x) with (x.price);
      return sorted;
    endfunction

    function int saturate_size(longint value);
      return value > SIZE_MAX ? SIZE_MAX : int'(value);
    endfunction

    function int clamp_count(int value);
      if (value < 0) return 0;
      if (value > COUNT_MAX) return COUNT_MAX;
      return value;
    endfunction

    function void count(int c, int amount);
      delta[c] += amount;
    endfunction

    function void recenter(int row, int target, int headroom);
      longint start;
      level_queue_t window;
      level_queue_t pool;
      level_queue_t kept;
      level_queue_t spill;
      int h;
      window = window_of(row);
      pool = pool_of(row);
      h = headroom > WINDOW - 1 ? WINDOW - 1 : headroom;
      start = row[0] == 0 ? longint'(target) + h - (WINDOW - 1) : longint'(target) - h;
      if (start < 0) start = 0;
      if (start > ANCHOR_MAX) start = ANCHOR_MAX;
      anchor[row] = int'(start);

      // Eviction
      foreach (window[i]) begin
        if (in_window(row, window[i].price)) kept.push_back(window[i]);
        else begin
          if (!beyond_far(row, window[i].price))
            errors.push_back($sformatf("row %0d evicts %0d beyond the best end", row, window[i].price));
          spill.push_back(window[i]);
          count(CNT_EVICTIONS, 1);
        end
      end

      // Recall
      foreach (pool[i]) begin
        if (in_window(row, pool[i].price)) begin
          kept.push_back(pool[i]);
          count(CNT_RECALLS, 1);
        end else spill.push_back(pool[i]);
      end
      set_window(row, kept);

      // Four nearest stay in the pool
      spill = best_first(row[0], spill);
      while (spill.size() > POOL_SLOTS) begin
        void'(spill.pop_back());
        count(CNT_EVICTED, 1);
      end
      set_pool(row, spill);
      count(CNT_RECENTERS, 1);
    endfunction

    // Add, modify or delete of a live level, 0 when the level goes
    function bit change_level(level_t level, int op, int size_delta, int count_delta, output level_t changed);
      longint size;
      changed = level;
      if (op == OP_DELETE) return 0;
      size = longint'(level.size) + size_delta;
      if (size < 0) count(CNT_UNDERFLOWS, 1);
      if (size <= 0) return 0;
      changed.size = saturate_size(size);
      changed.count = clamp_count(level.count + count_delta);
      return 1;
    endfunction

    function level_t new_level(int price, int size_delta, int count_delta);
      level_t level;
      level.price = price;
      level.size = saturate_size(size_delta);
      level.count = clamp_count(count_delta);
      return level;
    endfunction

    function logic [255:0] record(logic [127:0] word, int result, bit recentered, bit lost);
      logic [255:0] out;
      level_queue_t levels;
      level_queue_t spare;
      int row;
      row = 2 * int'(word[6:0]) + int'(word[7]);
      out = '0;
      out[6:0] = word[6:0];
      out[7] = word[7];
      out[9:8] = result[1:0];
      out[10] = recentered;
      out[11] = lost;
      out[31:16] = word[87:72];
      levels = best_first(row[0], window_of(row));
      spare = best_first(row[0], pool_of(row));
      foreach (spare[i]) levels.push_back(spare[i]);
      for (int i = 0; i < 4 && i < levels.size(); i++) begin
        out[32 + 56 * i +: 24] = levels[i].price[23:0];
        out[56 + 56 * i +: 24] = levels[i].size[23:0];
        out[80 + 56 * i +: 8] = levels[i].count[7:0];
      end
      return out;
    endfunction

    function void check_row(int row);
      level_queue_t window;
      level_queue_t pool;
      level_queue_t all;
      window = window_of(row);
      pool = pool_of(row);
      if (window.size() == 0 && pool.size() != 0)
        errors.push_back($sformatf("row %0d has a pool with an empty window", row));
      foreach (window[i]) begin
        if (!in_window(row, window[i].price))
          errors.push_back($sformatf("row %0d window level %0d outside", row, window[i].price));
        all.push_back(window[i]);
      end
      foreach (pool[i]) begin
        if (!beyond_far(row, pool[i].price))
          errors.push_back($sformatf("row %0d pool level %0d not beyond the far end", row, pool[i].price));
        all.push_back(pool[i]);
      end
      foreach (all[i]) begin
        if (all[i].size < 1 || all[i].size > SIZE_MAX || all[i].count < 0 || all[i].count > COUNT_MAX)
          errors.push_back($sformatf("row %0d level %0d bad size or count", row, all[i].price));
        for (int j = i + 1; j < all.size(); j++)
          if (all[i].price == all[j].price) errors.push_back($sformatf("row %0d repeats %0d", row, all[i].price));
      end
    endfunction

    // Classification against the current state, without changing it
    function int classify(logic [127:0] word);
      int row;
      int op;
      int price;
      int size_delta;
      row = 2 * int'(word[6:0]) + int'(word[7]);
      op = int'(word[9:8]);
      price = int'(word[39:16]);
      size_delta = int'($signed(word[63:40]));
      if (op == 3 || (op == OP_ADD && size_delta <= 0)) return CLASS_MALFORMED;
      if (window_count[row] == 0) return CLASS_EMPTY;
      if (in_window(row, price)) return CLASS_WINDOW;
      if (beyond_best(row, price)) return CLASS_BEYOND_BEST;
      return CLASS_POOL;
    endfunction

    // One update; the record goes on the expected queue with lost as formed
    // while LOST_MASK is clear
    function logic [255:0] apply(logic [127:0] word, int headroom, realtime at);
      int row;
      int op;
      int price;
      int size_delta;
      int count_delta;
      int result;
      bit recentered;
      bit lost;
      int index;
      level_t changed;
      level_queue_t window;
      level_queue_t pool;
      logic [255:0] out;

      row = 2 * int'(word[6:0]) + int'(word[7]);
      op = int'(word[9:8]);
      price = int'(word[39:16]);
      size_delta = int'($signed(word[63:40]));
      count_delta = int'($signed(word[71:64]));
      result = RESULT_APPLIED;
      recentered = 0;
      for (int c = 0; c < COUNTERS; c++) delta[c] = 0;
      case (classify(word))
        CLASS_MALFORMED: begin
          result = RESULT_MALFORMED;
          count(CNT_MALFORMED, 1);
        end

        CLASS_EMPTY, CLASS_BEYOND_BEST: begin
          if (op == OP_ADD) begin
            recenter(row, price, headroom);
            recentered = 1;
            window = window_of(row);
            window.push_back(new_level(price, size_delta, count_delta));
            set_window(row, window);
          end else begin
            result = RESULT_UNMATCHED;
            count(CNT_UNMATCHED, 1);
          end
        end

        CLASS_WINDOW: begin
          window = window_of(row);
          index = find(window, price);
          if (index < 0) begin
            if (op == OP_ADD) window.push_back(new_level(price, size_delta, count_delta));
            else begin
              result = RESULT_UNMATCHED;
              count(CNT_UNMATCHED, 1);
            end
          end else if (change_level(window[index], op, size_delta, count_delta, changed)) begin
            window[index] = changed;
          end else begin
            window.delete(index);
          end
          set_window(row, window);
          if (window.size() == 0 && pool_count[row] != 0) begin
            pool = best_first(row[0], pool_of(row));
            recenter(row, pool[0].price, headroom);
            recentered = 1;
          end
        end

        default: begin
          pool = pool_of(row);
          index = find(pool, price);
          if (index >= 0) begin
            if (change_level(pool[index], op, size_delta, count_delta, changed)) pool[index] = changed;
            else pool.delete(index);
          end else if (op != OP_ADD) begin
            result = RESULT_UNMATCHED;
            count(CNT_UNMATCHED, 1);
          end else if (pool.size() < POOL_SLOTS) begin
            pool.push_back(new_level(price, size_delta, count_delta));
          end else begin
            pool = best_first(row[0], pool);
            if (nearer(row[0], price, pool[POOL_SLOTS - 1].price)) begin
              pool[POOL_SLOTS - 1] = new_level(price, size_delta, count_delta);
              count(CNT_DISPLACED, 1);
            end else begin
              result = RESULT_FAR;
              count(CNT_FAR, 1);
            end
          end
          set_pool(row, pool);
        end
      endcase

      check_row(row);

      // A displaced pool level or a level dropped at the re-center is lost
      lost = delta[CNT_DISPLACED] != 0 || delta[CNT_EVICTED] != 0;
      last_recentered = recentered;
      last_lost = lost;
      for (int c = CNT_RECENTERS; c < COUNTERS; c++) counts.add(c, at, delta[c]);
      out = record(word, result, recentered, lost);
      expected.push_back(out);
      return out;
    endfunction

    // Same book, counters and expected records, used to merge hypotheses
    function bit same_book(book_model other);
      level_queue_t mine;
      level_queue_t theirs;
      for (int c = 0; c < COUNTERS; c++) if (counts.total[c] != other.counts.total[c]) return 0;
      if (expected.size() != other.expected.size()) return 0;
      foreach (expected[i]) if (expected[i] != other.expected[i]) return 0;
      for (int row = 0; row < ROWS; row++) begin
        if (window_count[row] != 0 && anchor[row] != other.anchor[row]) return 0;
        if (window_count[row] != other.window_count[row] || pool_count[row] != other.pool_count[row]) return 0;
        for (int pass = 0; pass < 2; pass++) begin
          mine = pass == 0 ? window_of(row) : pool_of(row);
          theirs = pass == 0 ? other.window_of(row) : other.pool_of(row);
          mine.sort(x) with (x.price);
          theirs.sort(x) with (x.price);
          foreach (mine[i])
            if (mine[i].price != theirs[i].price || mine[i].size != theirs[i].size ||
                mine[i].count != theirs[i].count)
              return 0;
        end
      end
      return 1;
    endfunction

    // Introspection for the stimulus
    function int levels_in_window(int row);
      return window_count[row];
    endfunction

    function int levels_in_pool(int row);
      return pool_count[row];
    endfunction

    function int window_price(int row, int i);
      return window_store[row][i].price;
    endfunction

    function int window_size(int row, int i);
      return window_store[row][i].size;
    endfunction

    function int pool_price(int row, int i);
      return pool_store[row][i].price;
    endfunction

    function int best_price(int row);
      level_queue_t levels;
      if (window_count[row] == 0) return -1;
      levels = best_first(row[0], window_of(row));
      return levels[0].price;
    endfunction
  endclass

endpackage
