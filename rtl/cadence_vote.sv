module cadence_vote #(
  parameter int ZONES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fld_start,
  input  logic [15:0]           fld_seq,
  input  logic [3:0]            fld_slot,
  input  logic                  px_bottom,
  input  logic                  zone_end,
  input  logic [ZONES*17-1:0]   zone_consistent,
  input  logic [ZONES-1:0]      zone_moving,
  input  logic [ZONES-1:0]      zone_video,
  input  logic [ZONES-1:0]      zone_video_before,
  input  logic [ZONES-1:0]      zone_d,
  input  logic [ZONES-1:0]      zone_k,
  output logic                  ev_valid,
  output logic                  ev_locked,
  output logic [1:0]            ev_cadence,
  output logic [3:0]            ev_phase,
  output logic                  ev_unlock,
  output logic                  ev_confirm,
  output logic [15:0]           ev_first_seq,
  output logic [3:0]            ev_first_slot,
  output logic                  ev_first_bottom,
  output logic [1:0]            ev_hold,
  output logic [15:0]           ev_newest_seq,
  output logic [3:0]            ev_newest_slot,
  output logic                  ev_newest_bottom,
  output logic                  st_locked,
  output logic [1:0]            st_cadence,
  output logic [3:0]            st_phase,
  output logic                  inc_unlock
);

  localparam int HYPOTHESES = 17;
  localparam int GROUPS = ZONES / 4;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  // the zone trackers settle three clocks after zone_end
  localparam int SETTLE = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLING,
    COUNTING,
    SELECTING,
    DECIDING
  } state_t;

  // roles: 0 new frame, 1 second field, 2 repeated field
  function automatic logic [1:0] role_of(input logic [4:0] hypothesis);
    logic [1:0] role;
    case (hypothesis)
      5'd1, 5'd3, 5'd6, 5'd8, 5'd10, 5'd13, 5'd16: role = 2'd1;
      5'd4, 5'd11, 5'd14:                          role = 2'd2;
      default:                                     role = 2'd0;
    endcase
    role_of = role;
  endfunction

  function automatic logic [4:0] advance(input logic [4:0] hypothesis);
    logic [4:0] next;
    case (hypothesis)
      5'd4:    next = 5'd0;
      5'd6:    next = 5'd5;
      5'd16:   next = 5'd7;
      default: next = hypothesis + 5'd1;
    endcase
    advance = next;
  endfunction

  function automatic logic [1:0] cadence_of(input logic [4:0] hypothesis);
    logic [1:0] cadence;
    if (hypothesis < 5'd5) begin
      cadence = 2'd1;
    end else if (hypothesis < 5'd7) begin
      cadence = 2'd2;
    end else begin
      cadence = 2'd3;
    end
    cadence_of = cadence;
  endfunction

  function automatic logic [3:0] phase_of(input logic [4:0] hypothesis);
    logic [3:0] phase;
    if (hypothesis < 5'd5) begin
      phase = hypothesis[3:0];
    end else if (hypothesis < 5'd7) begin
      phase = 4'(hypothesis - 5'd5);
    end else begin
      phase = 4'(hypothesis - 5'd7);
    end
    phase_of = phase;
  endfunction

  state_t state;
  logic [4:0] step;
  logic       locked;
  logic [4:0] hypothesis;
  logic [4:0] advanced;
  logic [1:0] advanced_role;
  logic [5:0] count [HYPOTHESES];
  logic [5:0] voters;
  logic       reject_s;
  logic       reject_r;
  logic [4:0] best;
  logic [5:0] best_count;
  logic [15:0] field_seq;
  logic [3:0]  field_slot;
  logic        field_bottom;
  logic        previous_bottom;

  // field under evaluation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_seq <= '0;
      field_slot <= '0;
      field_bottom <= 1'b0;
    end else if (fld_start) begin
      field_seq <= fld_seq;
      field_slot <= fld_slot;
      field_bottom <= px_bottom;
    end
  end

  // one group of four zones per clock
  logic [GROUP_BITS-1:0] group;
  logic [4*HYPOTHESES-1:0] group_consistent;
  logic [3:0] group_voting;
  logic [3:0] group_reject_s;
  logic [3:0] group_reject_r;

  assign group = step[GROUP_BITS-1:0];

  always_comb begin
    group_consistent = '0;
    group_voting = '0;
    group_reject_r = '0;
    group_reject_s = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group == GROUP_BITS'(g)) begin
        group_consistent = zone_consistent[g * 4 * HYPOTHESES +: 4 * HYPOTHESES];
        group_voting = zone_moving[g * 4 +: 4] & ~zone_video[g * 4 +: 4];
        group_reject_r = ~zone_video_before[g * 4 +: 4] & zone_d[g * 4 +: 4];
        group_reject_s = ~zone_video_before[g * 4 +: 4] & zone_moving[g * 4 +: 4] & zone_k[g * 4 +: 4];
      end
    end
  end

  function automatic logic [2:0] ones4(input logic [3:0] bits);
    ones4 = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [4:0] candidate;
  logic [5:0] candidate_count;

  assign candidate = step;

  always_comb begin
    candidate_count = '0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (candidate == 5'(h)) begin
        candidate_count = count[h];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      advanced <= '0;
      advanced_role <= '0;
      voters <= '0;
      reject_s <= 1'b0;
      reject_r <= 1'b0;
      best <= '0;
      best_count <= '0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        count[h] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (zone_end) begin
            state <= SETTLING;
            step <= '0;
          end
        end

        SETTLING: begin
          step <= step + 5'd1;
          advanced <= advance(hypothesis);
          advanced_role <= role_of(advance(hypothesis));
          voters <= '0;
          reject_s <= 1'b0;
          reject_r <= 1'b0;
          for (int h = 0; h < HYPOTHESES; h++) begin
            count[h] <= '0;
          end
          if (step == 5'(SETTLE - 1)) begin
            state <= COUNTING;
            step <= '0;
          end
        end

        COUNTING: begin
          voters <= voters + 6'(ones4(group_voting));
          reject_s <= reject_s | (|group_reject_s);
          reject_r <= reject_r | (|group_reject_r);
          for (int h = 0; h < HYPOTHESES; h++) begin
            count[h] <= count[h] + 6'(ones4(group_voting & {group_consistent[3 * HYPOTHESES + h],
                                                            group_consistent[2 * HYPOTHESES + h],
                                                            group_consistent[HYPOTHESES + h],
                                                            group_consistent[h]}));
          end
          step <= step + 5'd1;
          if (step == 5'(GROUPS - 1)) begin
            state <= SELECTING;
            step <= '0;
            best <= '0;
            best_count <= '0;
          end
        end

        // strict compare keeps the lowest number on a tie
        SELECTING: begin
          if (candidate_count > best_count) begin
            best <= candidate;
            best_count <= candidate_count;
          end
          step <= step + 5'd1;
          if (step == 5'(HYPOTHESES - 1)) begin
            state <= DECIDING;
          end
        end

        DECIDING: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // decision
  logic       reject;
  logic       lock_now;
  logic       next_locked;
  logic [4:0] next_hypothesis;
  logic       confirm;

  assign reject = (advanced_role == 2'd1 & reject_s) | (advanced_role == 2'd2 & reject_r);
  assign lock_now = (voters != 6'd0) & (best_count == voters);

  always_comb begin
    if (locked) begin
      next_locked = ~reject;
      next_hypothesis = advanced;
    end else begin
      next_locked = lock_now;
      next_hypothesis = lock_now ? best : hypothesis;
    end
    confirm = next_locked & (role_of(next_hypothesis) == 2'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      hypothesis <= '0;
      previous_bottom <= 1'b0;
      ev_valid <= 1'b0;
      ev_locked <= 1'b0;
      ev_cadence <= '0;
      ev_phase <= '0;
      ev_unlock <= 1'b0;
      ev_confirm <= 1'b0;
      ev_first_seq <= '0;
      ev_first_slot <= '0;
      ev_first_bottom <= 1'b0;
      ev_hold <= '0;
      ev_newest_seq <= '0;
      ev_newest_slot <= '0;
      ev_newest_bottom <= 1'b0;
      inc_unlock <= 1'b0;
    end else begin
      ev_valid <= 1'b0;
      ev_unlock <= 1'b0;
      ev_confirm <= 1'b0;
      inc_unlock <= 1'b0;
      if (state == DECIDING) begin
        locked <= next_locked;
        hypothesis <= next_hypothesis;
        previous_bottom <= field_bottom;
        ev_valid <= 1'b1;
        ev_locked <= next_locked;
        ev_cadence <= next_locked ? cadence_of(next_hypothesis) : 2'd0;
        ev_phase <= next_locked ? phase_of(next_hypothesis) : 4'd0;
        ev_unlock <= locked & reject;
        inc_unlock <= locked & reject;
        ev_confirm <= confirm;
        ev_first_seq <= field_seq - 16'd1;
        ev_first_slot <= (field_slot == 4'd0) ? 4'd11 : field_slot - 4'd1;
        ev_first_bottom <= previous_bottom;
        ev_hold <= (role_of(advance(next_hypothesis)) == 2'd2) ? 2'd3 : 2'd2;
        ev_newest_seq <= field_seq;
        ev_newest_slot <= field_slot;
        ev_newest_bottom <= field_bottom;
      end
    end
  end

  assign st_locked = ev_locked;
  assign st_cadence = ev_cadence;
  assign st_phase = ev_phase;

endmodule
