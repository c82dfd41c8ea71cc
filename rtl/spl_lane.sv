// ----------------------------------------------------------------------------
// spl_lane.sv: clip lane of one writing pass
// ----------------------------------------------------------------------------

module spl_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         shot_offer,
  output logic         shot_take,
  input  logic [95:0]  shot_data,
  input  logic [20:0]  shot_end_x,
  input  logic [20:0]  shot_end_y,
  input  logic [4:0]   sf_shift,
  input  logic [4:0]   field_shift,
  input  logic [23:0]  sf_offset_x,
  input  logic [23:0]  sf_offset_y,
  input  logic [11:0]  field_offset_x,
  input  logic [11:0]  field_offset_y,
  input  logic [7:0]   weight_interior,
  input  logic [7:0]   weight_subfield,
  input  logic [7:0]   weight_field,
  input  logic [15:0]  min_width,
  output logic         piece_valid,
  input  logic         piece_ready,
  output logic [103:0] piece_data,
  output logic         count_piece,
  output logic         count_merge,
  output logic         count_release,
  output logic         count_crossed,
  output logic         count_error,
  output logic         busy
);

  logic stall;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The grid stage loads from here, so the broadcast register, up to 2 mm
  // away, drives only this register.
  logic        input_valid;
  logic [95:0] input_data;
  logic [20:0] input_end_x;
  logic [20:0] input_end_y;
  logic        shot_ready;
  logic        grid_load;

  assign grid_load = input_valid & shot_ready;
  assign shot_take = shot_offer & (!input_valid | shot_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (shot_take) begin
      input_valid <= 1'b1;
    end else if (grid_load) begin
      input_valid <= 1'b0;
    end
  end

  logic input_clock;

  spl_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (shot_take),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      input_data  <= '0;
      input_end_x <= '0;
      input_end_y <= '0;
    end else begin
      input_data  <= shot_data;
      input_end_x <= shot_end_x;
      input_end_y <= shot_end_y;
    end
  end

  // --------------------------------------------------------------------------
  // Grid
  // --------------------------------------------------------------------------

  logic        grid_valid;
  logic        grid_release;
  logic [23:0] shot_x;
  logic [23:0] shot_y;
  logic [15:0] shot_width;
  logic [15:0] shot_height;
  logic [11:0] shot_dose;
  logic [2:0]  shot_shape;
  logic        shot_last;
  logic [23:0] delta_x;
  logic [23:0] delta_y;
  logic [19:0] delta_x_last;
  logic [19:0] delta_y_last;
  logic        cross_x;
  logic        cross_y;
  logic        input_error;
  logic [23:0] subfield_mask;
  logic [23:0] subfield_bit;
  logic [23:0] field_mask;
  logic [23:0] field_low_x;
  logic [23:0] field_high_x;
  logic [23:0] field_low_y;
  logic [23:0] field_high_y;

  spl_grid u_grid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .shot_load      (grid_load),
    .shot_data      (input_data),
    .shot_end_x     (input_end_x),
    .shot_end_y     (input_end_y),
    .grid_release   (grid_release),
    .sf_shift       (sf_shift),
    .field_shift    (field_shift),
    .sf_offset_x    (sf_offset_x),
    .sf_offset_y    (sf_offset_y),
    .field_offset_x (field_offset_x),
    .field_offset_y (field_offset_y),
    .grid_valid     (grid_valid),
    .shot_x         (shot_x),
    .shot_y         (shot_y),
    .shot_width     (shot_width),
    .shot_height    (shot_height),
    .shot_dose      (shot_dose),
    .shot_shape     (shot_shape),
    .shot_last      (shot_last),
    .delta_x        (delta_x),
    .delta_y        (delta_y),
    .delta_x_last   (delta_x_last),
    .delta_y_last   (delta_y_last),
    .cross_x        (cross_x),
    .cross_y        (cross_y),
    .input_error    (input_error),
    .subfield_mask  (subfield_mask),
    .subfield_bit   (subfield_bit),
    .field_mask     (field_mask),
    .field_low_x    (field_low_x),
    .field_high_x   (field_high_x),
    .field_low_y    (field_low_y),
    .field_high_y   (field_high_y)
  );

  // --------------------------------------------------------------------------
  // Cut
  // --------------------------------------------------------------------------

  logic        token_available;
  logic [7:0]  token_index;
  logic        token_issue;
  logic        token_slot;
  logic        cut_valid;
  logic        cut_token;
  logic [7:0]  cut_index;
  logic [98:0] cut_piece;
  logic [1:0]  cut_close_half;
  logic        cut_close_after;

  spl_cut u_cut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .grid_valid      (grid_valid),
    .shot_x          (shot_x),
    .shot_y          (shot_y),
    .shot_width      (shot_width),
    .shot_height     (shot_height),
    .shot_dose       (shot_dose),
    .shot_shape      (shot_shape),
    .shot_last       (shot_last),
    .delta_x         (delta_x),
    .delta_y         (delta_y),
    .delta_x_last    (delta_x_last),
    .delta_y_last    (delta_y_last),
    .cross_x         (cross_x),
    .cross_y         (cross_y),
    .input_error     (input_error),
    .subfield_mask   (subfield_mask),
    .subfield_bit    (subfield_bit),
    .field_mask      (field_mask),
    .field_low_x     (field_low_x),
    .field_high_x    (field_high_x),
    .field_low_y     (field_low_y),
    .field_high_y    (field_high_y),
    .token_available (token_available),
    .token_index     (token_index),
    .token_issue     (token_issue),
    .token_slot      (token_slot),
    .grid_release    (grid_release),
    .shot_ready      (shot_ready),
    .cut_valid       (cut_valid),
    .cut_token       (cut_token),
    .cut_index       (cut_index),
    .cut_piece       (cut_piece),
    .cut_close_half  (cut_close_half),
    .cut_close_after (cut_close_after)
  );

  // --------------------------------------------------------------------------
  // Held-piece store
  // --------------------------------------------------------------------------

  logic         send_valid;
  logic [100:0] send_piece;
  logic         store_busy;

  spl_held_store u_held_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .min_width       (min_width),
    .cut_valid       (cut_valid),
    .cut_token       (cut_token),
    .cut_index       (cut_index),
    .cut_piece       (cut_piece),
    .cut_close_half  (cut_close_half),
    .cut_close_after (cut_close_after),
    .token_issue     (token_issue),
    .token_slot      (token_slot),
    .token_available (token_available),
    .token_index     (token_index),
    .send_valid      (send_valid),
    .send_piece      (send_piece),
    .count_merge     (count_merge),
    .store_busy      (store_busy)
  );

  // --------------------------------------------------------------------------
  // Weight and output
  // --------------------------------------------------------------------------

  logic         weight_valid;
  logic [103:0] piece_record;
  logic         output_busy;

  spl_weight u_weight (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .in_valid        (send_valid),
    .in_piece        (send_piece),
    .weight_interior (weight_interior),
    .weight_subfield (weight_subfield),
    .weight_field    (weight_field),
    .piece_valid     (weight_valid),
    .piece_record    (piece_record)
  );

  spl_piece_out u_piece_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (weight_valid),
    .in_piece      (piece_record),
    .stall         (stall),
    .piece_valid   (piece_valid),
    .piece_ready   (piece_ready),
    .piece_data    (piece_data),
    .count_piece   (count_piece),
    .count_release (count_release),
    .count_crossed (count_crossed),
    .count_error   (count_error),
    .output_busy   (output_busy)
  );

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= input_valid | grid_valid | store_busy | weight_valid | output_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Input register check
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    input_overwritten : assert (!(shot_take && input_valid && !grid_load))
      else $error("spl_lane %0d: shot taken over a full input register", LANE);
  end

endmodule
