// First set bits of a vector counted from bit 0
//
// Each position gets the number of set bits below it, saturated at PICKS and
// kept as a thermometer code, from a parallel prefix (Sklansky) of saturating
// adds. Pick k is then the set bit whose count is exactly k, so the depth grows
// with the logarithm of the width and not with the number of picks.

module level_rank #(
  parameter int WIDTH = 32,
  parameter int PICKS = 5
) (
  input  logic [WIDTH-1:0]             vector,
  output logic [PICKS-1:0][WIDTH-1:0]  pick,
  output logic [PICKS-1:0]             found
);

  function automatic int stage_count(input int width);
    int stages;
    stages = 0;
    while ((1 << stages) < width) begin
      stages++;
    end
    return stages;
  endfunction

  localparam int STAGES = stage_count(WIDTH);

  // Thermometer counts, bit m set for a count above m
  function automatic logic [PICKS-1:0] count_add(input logic [PICKS-1:0] a, input logic [PICKS-1:0] b);
    logic [PICKS-1:0] sum;
    for (int m = 0; m < PICKS; m++) begin
      sum[m] = a[m] | b[m];
      for (int x = 0; x < m; x++) begin
        sum[m] = sum[m] | (a[x] & b[m - 1 - x]);
      end
    end
    return sum;
  endfunction

  logic [STAGES:0][WIDTH-1:0][PICKS-1:0] prefix;
  logic [WIDTH-1:0][PICKS-1:0]           below;

  // Inclusive prefix counts
  for (genvar i = 0; i < WIDTH; i++) begin : seed
    assign prefix[0][i] = PICKS'(vector[i]);
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage
    for (genvar i = 0; i < WIDTH; i++) begin : position
      if (((i >> s) & 1) == 1) begin : combine
        assign prefix[s + 1][i] = count_add(prefix[s][i], prefix[s][((i >> s) << s) - 1]);
      end else begin : pass
        assign prefix[s + 1][i] = prefix[s][i];
      end
    end
  end

  // Count strictly below each position
  assign below[0] = '0;

  for (genvar i = 1; i < WIDTH; i++) begin : shift
    assign below[i] = prefix[STAGES][i - 1];
  end

  // Picks
  for (genvar k = 0; k < PICKS; k++) begin : select
    for (genvar i = 0; i < WIDTH; i++) begin : position
      if (k == 0) begin : first
        assign pick[k][i] = vector[i] & ~below[i][0];
      end else begin : later
        assign pick[k][i] = vector[i] & below[i][k - 1] & ~below[i][k];
      end
    end
    assign found[k] = pick[k] != '0;
  end

endmodule
