module stats_engine #(
  parameter int ZONES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       cfg_change_t,
  input  logic [7:0]       cfg_comb_t,
  input  logic             ref_valid,
  input  logic             ref_start,
  input  logic             ref_end,
  input  logic [7:0]       ref_luma,
  input  logic [7:0]       ref_a,
  input  logic [7:0]       ref_b,
  input  logic [7:0]       ref_o,
  input  logic             ref_pair,
  input  logic             ref_skip,
  input  logic [4:0]       ref_zone,
  output logic             zone_start,
  output logic             zone_end,
  output logic [ZONES-1:0] zone_change_inc,
  output logic [ZONES-1:0] zone_comb_inc,
  output logic             inc_skipped
);

  // stage 1: differences to field n-2, order of the neighbours
  logic       s1_start;
  logic       s1_end;
  logic       s1_count;
  logic       s1_skip;
  logic       s1_pair;
  logic [4:0] s1_zone;
  logic [7:0] s1_luma;
  logic [7:0] s1_a;
  logic [7:0] s1_b;
  logic [8:0] s1_p_minus_o;
  logic [8:0] s1_o_minus_p;
  logic       s1_a_above_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_start <= 1'b0;
      s1_end <= 1'b0;
      s1_count <= 1'b0;
      s1_skip <= 1'b0;
    end else begin
      s1_start <= ref_valid & ref_start;
      s1_end <= ref_end;
      s1_count <= ref_valid & ~ref_skip;
      s1_skip <= ref_valid & ref_skip;
    end
  end

  always_ff @(posedge clk) begin
    s1_pair <= ref_pair;
    s1_zone <= ref_zone;
    s1_luma <= ref_luma;
    s1_a <= ref_a;
    s1_b <= ref_b;
    s1_p_minus_o <= {1'b0, ref_luma} - {1'b0, ref_o};
    s1_o_minus_p <= {1'b0, ref_o} - {1'b0, ref_luma};
    s1_a_above_b <= ref_a > ref_b;
  end

  // stage 2: changed, distance to the neighbour range
  logic       s2_start;
  logic       s2_end;
  logic       s2_count;
  logic       s2_skip;
  logic       s2_pair;
  logic [4:0] s2_zone;
  logic       s2_changed;
  logic [8:0] s2_over_max;
  logic [8:0] s2_under_min;
  logic [7:0] high;
  logic [7:0] low;

  assign high = s1_a_above_b ? s1_a : s1_b;
  assign low = s1_a_above_b ? s1_b : s1_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_start <= 1'b0;
      s2_end <= 1'b0;
      s2_count <= 1'b0;
      s2_skip <= 1'b0;
    end else begin
      s2_start <= s1_start;
      s2_end <= s1_end;
      s2_count <= s1_count;
      s2_skip <= s1_skip;
    end
  end

  always_ff @(posedge clk) begin
    s2_pair <= s1_pair;
    s2_zone <= s1_zone;
    s2_changed <= (~s1_p_minus_o[8] & (s1_p_minus_o[7:0] > cfg_change_t))
                | (~s1_o_minus_p[8] & (s1_o_minus_p[7:0] > cfg_change_t));
    s2_over_max <= {1'b0, s1_luma} - {1'b0, high};
    s2_under_min <= {1'b0, low} - {1'b0, s1_luma};
  end

  // stage 3: comb decision
  logic       s3_start;
  logic       s3_end;
  logic       s3_count;
  logic       s3_skip;
  logic [4:0] s3_zone;
  logic       s3_changed;
  logic       s3_comb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_start <= 1'b0;
      s3_end <= 1'b0;
      s3_count <= 1'b0;
      s3_skip <= 1'b0;
    end else begin
      s3_start <= s2_start;
      s3_end <= s2_end;
      s3_count <= s2_count;
      s3_skip <= s2_skip;
    end
  end

  always_ff @(posedge clk) begin
    s3_zone <= s2_zone;
    s3_changed <= s2_changed;
    s3_comb <= s2_pair & ((~s2_over_max[8] & (s2_over_max[7:0] > cfg_comb_t))
                        | (~s2_under_min[8] & (s2_under_min[7:0] > cfg_comb_t)));
  end

  // zone decode toward the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_start <= 1'b0;
      zone_end <= 1'b0;
      zone_change_inc <= '0;
      zone_comb_inc <= '0;
      inc_skipped <= 1'b0;
    end else begin
      zone_start <= s3_start;
      zone_end <= s3_end;
      inc_skipped <= s3_skip;
      for (int z = 0; z < ZONES; z++) begin
        zone_change_inc[z] <= s3_count & s3_changed & (s3_zone == 5'(z));
        zone_comb_inc[z] <= s3_count & s3_comb & (s3_zone == 5'(z));
      end
    end
  end

endmodule
