module vin_port #(
  parameter int ZONES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vin_valid,
  input  logic [19:0] vin_data,
  input  logic        vin_sol,
  input  logic        vin_sof,
  input  logic        vin_field,
  input  logic        cfg_enable,
  input  logic [10:0] cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [10:0] cfg_zone_w,
  input  logic [9:0]  cfg_zone_h,
  output logic        field_boundary,
  output logic        px_valid,
  output logic [19:0] px_data,
  output logic [7:0]  px_luma,
  output logic [10:0] px_x,
  output logic [9:0]  px_y,
  output logic        px_sol,
  output logic        px_eol,
  output logic        px_sof,
  output logic        px_eof,
  output logic        px_bottom,
  output logic [4:0]  px_zone,
  output logic        fld_start,
  output logic [15:0] fld_seq,
  output logic [3:0]  fld_slot,
  output logic        fld_end,
  output logic        fld_abort,
  output logic        inc_short_field
);

  localparam int COLUMNS = ZONES / 4;

  // port register
  logic        in_valid;
  logic [19:0] in_data;
  logic        in_sol;
  logic        in_sof;
  logic        in_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_sol <= 1'b0;
      in_sof <= 1'b0;
      in_field <= 1'b0;
      field_boundary <= 1'b0;
    end else begin
      in_valid <= vin_valid;
      in_data <= vin_data;
      in_sol <= vin_sol;
      in_sof <= vin_sof;
      in_field <= vin_field;
      field_boundary <= vin_valid & vin_sof;
    end
  end

  // the pixel waits one more clock, so the settings loaded with field_boundary apply to it
  logic        pixel_valid;
  logic [19:0] pixel_data;
  logic        pixel_sol;
  logic        pixel_sof;
  logic        pixel_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_data <= '0;
      pixel_sol <= 1'b0;
      pixel_sof <= 1'b0;
      pixel_field <= 1'b0;
    end else begin
      pixel_valid <= in_valid;
      pixel_data <= in_data;
      pixel_sol <= in_sol;
      pixel_sof <= in_sof;
      pixel_field <= in_field;
    end
  end

  // settings as last positions
  logic [10:0] width_last;
  logic [9:0]  height_before_last;
  logic [10:0] zone_w_last;
  logic [9:0]  zone_h_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_last <= '0;
      height_before_last <= '0;
      zone_w_last <= '0;
      zone_h_last <= '0;
    end else begin
      width_last <= cfg_width - 11'd1;
      height_before_last <= cfg_height - 10'd2;
      zone_w_last <= cfg_zone_w - 11'd1;
      zone_h_last <= cfg_zone_h - 10'd1;
    end
  end

  // position state
  logic        field_open;
  logic        line_open;
  logic        last_line;
  logic        bottom;
  logic [10:0] x_next;
  logic [9:0]  y_line;
  logic [10:0] column_count;
  logic [4:0]  zone_column;
  logic [9:0]  row_count;
  logic [1:0]  zone_row;
  logic [4:0]  row_base;

  logic accept;
  logic first_pixel;
  logic new_line;
  logic next_pixel;
  logic active;
  logic line_end;
  logic row_step;
  logic [10:0] x;
  logic [10:0] column_count_now;
  logic [4:0]  zone_column_now;
  logic [4:0]  row_base_now;
  logic        column_step;

  assign accept = pixel_valid & cfg_enable;
  assign first_pixel = accept & pixel_sof;
  assign new_line = accept & pixel_sol & ~pixel_sof & field_open & ~last_line;
  assign next_pixel = accept & ~pixel_sol & ~pixel_sof & line_open;
  assign active = first_pixel | new_line | next_pixel;
  assign x = next_pixel ? x_next : 11'd0;
  assign line_end = next_pixel & (x_next == width_last);
  assign row_step = (row_count == zone_h_last) & (zone_row != 2'd3);

  assign column_count_now = next_pixel ? column_count : 11'd0;
  assign zone_column_now = next_pixel ? zone_column : 5'd0;
  assign column_step = (column_count_now == zone_w_last) & (zone_column_now != 5'(COLUMNS - 1));

  always_comb begin
    if (first_pixel) begin
      row_base_now = 5'd0;
    end else if (new_line & row_step) begin
      row_base_now = row_base + 5'(COLUMNS);
    end else begin
      row_base_now = row_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open <= 1'b0;
      line_open <= 1'b0;
      last_line <= 1'b0;
      bottom <= 1'b0;
      x_next <= '0;
      y_line <= '0;
      column_count <= '0;
      zone_column <= '0;
      row_count <= '0;
      zone_row <= '0;
      row_base <= '0;
    end else begin
      if (pixel_valid & pixel_sof) begin
        field_open <= cfg_enable;
        line_open <= cfg_enable;
        last_line <= 1'b0;
        bottom <= pixel_field;
        y_line <= '0;
        row_count <= '0;
        zone_row <= '0;
      end else if (accept & pixel_sol & field_open) begin
        line_open <= ~last_line;
        if (~last_line) begin
          y_line <= y_line + 10'd1;
          last_line <= y_line == height_before_last;
          if (row_step) begin
            row_count <= '0;
            zone_row <= zone_row + 2'd1;
          end else begin
            row_count <= row_count + 10'd1;
          end
        end
      end else if (line_end) begin
        line_open <= 1'b0;
        if (last_line) begin
          field_open <= 1'b0;
        end
      end

      row_base <= row_base_now;

      if (active) begin
        x_next <= x + 11'd1;
        if (column_step) begin
          column_count <= '0;
          zone_column <= zone_column_now + 5'd1;
        end else begin
          column_count <= column_count_now + 11'd1;
          zone_column <= zone_column_now;
        end
      end
    end
  end

  // luma cut, ties to even, saturated
  logic [9:0] luma10;
  logic       round_up;
  logic [7:0] luma8;

  assign luma10 = pixel_data[19:10];
  assign round_up = (luma10[1:0] == 2'b11) | (luma10[1:0] == 2'b10 & luma10[2]);
  assign luma8 = luma10[9:2] + 8'(round_up & ~&luma10[9:2]);

  // pixel stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= '0;
      px_luma <= '0;
      px_x <= '0;
      px_y <= '0;
      px_sol <= 1'b0;
      px_eol <= 1'b0;
      px_sof <= 1'b0;
      px_eof <= 1'b0;
      px_bottom <= 1'b0;
      px_zone <= '0;
      fld_start <= 1'b0;
    end else begin
      px_valid <= active;
      px_sol <= first_pixel | new_line;
      px_eol <= line_end;
      px_sof <= first_pixel;
      px_eof <= line_end & last_line;
      fld_start <= first_pixel;
      if (active) begin
        px_data <= pixel_data;
        px_luma <= luma8;
        px_x <= x;
        px_y <= first_pixel ? 10'd0 : (new_line ? y_line + 10'd1 : y_line);
        px_bottom <= first_pixel ? pixel_field : bottom;
        px_zone <= row_base_now + zone_column_now;
      end
    end
  end

  // field numbering, only complete fields take a number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fld_end <= 1'b0;
      fld_abort <= 1'b0;
      fld_seq <= '0;
      fld_slot <= '0;
    end else begin
      fld_end <= px_valid & px_eof;
      fld_abort <= field_boundary & field_open;
      if (px_valid & px_eof) begin
        fld_seq <= fld_seq + 16'd1;
        fld_slot <= (fld_slot == 4'd11) ? 4'd0 : fld_slot + 4'd1;
      end
    end
  end

  assign inc_short_field = fld_abort;

endmodule
