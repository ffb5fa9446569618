module zone_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_motion_min,
  input  logic [15:0] cfg_comb_min,
  input  logic        zone_start,
  input  logic        zone_end,
  input  logic        change_inc,
  input  logic        comb_inc,
  output logic [16:0] consistent,
  output logic        moving,
  output logic        video,
  output logic        video_before,
  output logic        newest_d,
  output logic        newest_k
);

  localparam int HYPOTHESES = 17;
  localparam int WINDOW = 10;

  // role of position p, two bits each from position 0 up: 0 new frame, 1 second field, 2 repeated field
  localparam logic [19:0] ROLES = {2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd1, 2'd0};

  function automatic logic [1:0] role(input int hypothesis, input int distance);
    int cycle;
    int position;
    if (hypothesis < 5) begin
      cycle = 5;
      position = hypothesis;
    end else if (hypothesis < 7) begin
      cycle = 2;
      position = hypothesis - 5;
    end else begin
      cycle = 10;
      position = hypothesis - 7;
    end
    position = (position - distance + 10 * cycle) % cycle;
    role = ROLES[2*position +: 2];
  endfunction

  function automatic logic [HYPOTHESES*WINDOW-1:0] role_masks(input logic [1:0] wanted);
    logic [HYPOTHESES*WINDOW-1:0] masks;
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int j = 0; j < WINDOW; j++) begin
        masks[h*WINDOW+j] = (role(h, j) == wanted);
      end
    end
    role_masks = masks;
  endfunction

  // fixed by the cadence tables, so they are constants
  localparam logic [HYPOTHESES*WINDOW-1:0] SECOND_MASKS = role_masks(2'd1);
  localparam logic [HYPOTHESES*WINDOW-1:0] REPEAT_MASKS = role_masks(2'd2);

  logic [17:0] changed_count;
  logic [17:0] comb_count;
  logic        end_d1;
  logic        d_new;
  logic        k_new;
  logic [WINDOW-1:0] d_history;
  logic [WINDOW-1:0] k_history;
  logic        window_video;
  logic        window_starting;

  // field counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_count <= '0;
      comb_count <= '0;
    end else if (zone_start) begin
      changed_count <= {17'd0, change_inc};
      comb_count <= {17'd0, comb_inc};
    end else begin
      if (change_inc) begin
        changed_count <= changed_count + 18'd1;
      end
      if (comb_inc) begin
        comb_count <= comb_count + 18'd1;
      end
    end
  end

  // field bits from the frozen counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_d1 <= 1'b0;
      d_new <= 1'b0;
      k_new <= 1'b0;
    end else begin
      end_d1 <= zone_end;
      if (zone_end) begin
        d_new <= changed_count >= {2'b00, cfg_motion_min};
        k_new <= comb_count >= {2'b00, cfg_comb_min};
      end
    end
  end

  // every field of the window with d also has k
  function automatic logic only_combing(input logic [WINDOW-1:0] d, input logic [WINDOW-1:0] k);
    only_combing = (|d) & ~|(d & ~k);
  endfunction

  function automatic logic three_changed(input logic [WINDOW-1:0] d);
    logic [3:0] count;
    count = '0;
    for (int j = 0; j < WINDOW; j++) begin
      count = count + 4'(d[j]);
    end
    three_changed = count >= 4'd3;
  endfunction

  // The first one or two fields of a shot after a still differ and comb against the still, so fewer than three
  // fields with d never pass as video.
  function automatic logic follows_video(input logic [WINDOW-1:0] d, input logic [WINDOW-1:0] k);
    follows_video = only_combing(d, k) & three_changed(d);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_history <= '0;
      k_history <= '0;
      video_before <= 1'b0;
    end else if (end_d1) begin
      d_history <= {d_history[WINDOW-2:0], d_new};
      k_history <= {k_history[WINDOW-2:0], k_new};
      video_before <= window_video;
    end
  end

  assign window_video = follows_video(d_history, k_history);
  assign window_starting = only_combing(d_history, k_history) & ~three_changed(d_history);
  assign newest_d = d_history[0];
  assign newest_k = k_history[0];

  // window flags and hypothesis consistency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moving <= 1'b0;
      video <= 1'b0;
      consistent <= '1;
    end else begin
      moving <= |d_history;
      video <= window_video;
      // a starting zone votes for no hypothesis, so the channel cannot lock while one is in the window
      for (int h = 0; h < HYPOTHESES; h++) begin
        consistent[h] <= ~window_starting & ~|(SECOND_MASKS[h*WINDOW +: WINDOW] & k_history) &
                         ~|(REPEAT_MASKS[h*WINDOW +: WINDOW] & d_history);
      end
    end
  end

endmodule
