module kvc_move_match
  import kvc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // unwritten beats of each bank pair, index {source bank, destination bank}
  input  logic [15:0][7:0]             pair_left,

  // registered bank pairs with an eligible beat, and a pair that must be served
  input  logic [BANKS-1:0][BANKS-1:0]  pair_ready,
  input  logic [BANKS-1:0][BANKS-1:0]  forced,

  output logic [BANKS-1:0][BANKS-1:0]  match
);

  // destination bank of each source bank, permutations in lexicographic order
  localparam logic [23:0][7:0] PERMUTATION = {
    8'b00_01_10_11, 8'b01_00_10_11, 8'b00_10_01_11, 8'b10_00_01_11,
    8'b01_10_00_11, 8'b10_01_00_11, 8'b00_01_11_10, 8'b01_00_11_10,
    8'b00_11_01_10, 8'b11_00_01_10, 8'b01_11_00_10, 8'b11_01_00_10,
    8'b00_10_11_01, 8'b10_00_11_01, 8'b00_11_10_01, 8'b11_00_10_01,
    8'b10_11_00_01, 8'b11_10_00_01, 8'b01_10_11_00, 8'b10_01_11_00,
    8'b01_11_10_00, 8'b11_01_10_00, 8'b10_11_01_00, 8'b11_10_01_00
  };

  function automatic logic [1:0] target(input int i, input int s);
    target = PERMUTATION[i][2*s +: 2];
  endfunction

  function automatic int pair_index(input int i, input int j);
    pair_index = i * 23 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  logic [15:0][1:0] weight;
  logic [23:0][3:0] score;
  logic [275:0] ahead;
  logic [23:0][23:0] better;
  logic [23:0] complete;
  logic [23:0] allowed;
  logic [23:0] best;
  logic any_complete;
  logic [BANKS-1:0][BANKS-1:0] complete_match;
  logic [BANKS-1:0][BANKS-1:0] partial_match;
  logic [3:0] rotate;

  // pair weight: beats left in classes of eight
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      if (pair_left[p] > 8'd24) begin
        weight[p] = 2'd3;
      end else if (pair_left[p] == 8'd0) begin
        weight[p] = 2'd0;
      end else begin
        weight[p] = 2'((pair_left[p] - 8'd1) >> 3);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      score[i] = '0;
      for (int s = 0; s < BANKS; s++) begin
        score[i] = score[i] + 4'(weight[{2'(s), target(i, s)}]);
      end
    end
  end

  // permutation i ahead of j (i < j), one cycle behind the counts; ties go to
  // the lower index
  always_ff @(posedge clk) begin
    for (int i = 0; i < 24; i++) begin
      for (int j = i + 1; j < 24; j++) begin
        ahead[pair_index(i, j)] <= (score[i] >= score[j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 24; j++) begin
        if (i < j) begin
          better[i][j] = ahead[pair_index(i, j)];
        end else if (i > j) begin
          better[i][j] = !ahead[pair_index(j, i)];
        end else begin
          better[i][j] = 1'b1;
        end
      end
    end
  end

  // complete permutations, restricted to those that serve a forced pair
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      logic served;
      complete[i] = 1'b1;
      served = (forced == '0);
      for (int s = 0; s < BANKS; s++) begin
        complete[i] = complete[i] && pair_ready[s][target(i, s)];
        served = served || forced[s][target(i, s)];
      end
      allowed[i] = complete[i] && served;
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      best[i] = allowed[i] && ((~allowed | better[i]) == '1);
    end
    any_complete = (allowed != '0);
    complete_match = '0;
    for (int i = 0; i < 24; i++) begin
      for (int s = 0; s < BANKS; s++) begin
        if (best[i]) begin
          complete_match[s][target(i, s)] = 1'b1;
        end
      end
    end
  end

  // otherwise a maximal matching: a forced pair, then a wrapped wavefront;
  // the four start diagonals are built side by side and taken in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 4'b0001;
    end else begin
      rotate <= {rotate[2:0], rotate[3]};
    end
  end

  always_comb begin
    partial_match = '0;
    for (int r = 0; r < BANKS; r++) begin
      logic [BANKS-1:0] row_free;
      logic [BANKS-1:0] col_free;
      logic [BANKS-1:0][BANKS-1:0] grant;
      grant = forced;
      row_free = '1;
      col_free = '1;
      for (int s = 0; s < BANKS; s++) begin
        for (int d = 0; d < BANKS; d++) begin
          if (forced[s][d]) begin
            row_free[s] = 1'b0;
            col_free[d] = 1'b0;
          end
        end
      end
      for (int w = 0; w < BANKS; w++) begin
        logic [BANKS-1:0][BANKS-1:0] wave;
        wave = '0;
        for (int s = 0; s < BANKS; s++) begin
          for (int d = 0; d < BANKS; d++) begin
            if (((d - s + 8) % 4 == (r + w) % 4) && pair_ready[s][d] && row_free[s] && col_free[d]) begin
              wave[s][d] = 1'b1;
            end
          end
        end
        for (int s = 0; s < BANKS; s++) begin
          for (int d = 0; d < BANKS; d++) begin
            if (wave[s][d]) begin
              row_free[s] = 1'b0;
              col_free[d] = 1'b0;
            end
          end
        end
        grant = grant | wave;
      end
      if (rotate[r]) begin
        partial_match = partial_match | grant;
      end
    end
  end

  assign match = any_complete ? complete_match : partial_match;

endmodule
