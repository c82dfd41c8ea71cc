// ----------------------------------------------------------------------------
// spl_grid.sv: grid register and pass settings of one lane
// ----------------------------------------------------------------------------

module spl_grid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shot_load,
  input  logic [95:0] shot_data,
  input  logic [20:0] shot_end_x,
  input  logic [20:0] shot_end_y,
  input  logic        grid_release,
  input  logic [4:0]  sf_shift,
  input  logic [4:0]  field_shift,
  input  logic [23:0] sf_offset_x,
  input  logic [23:0] sf_offset_y,
  input  logic [11:0] field_offset_x,
  input  logic [11:0] field_offset_y,
  output logic        grid_valid,
  output logic [23:0] shot_x,
  output logic [23:0] shot_y,
  output logic [15:0] shot_width,
  output logic [15:0] shot_height,
  output logic [11:0] shot_dose,
  output logic [2:0]  shot_shape,
  output logic        shot_last,
  output logic [23:0] delta_x,
  output logic [23:0] delta_y,
  output logic [19:0] delta_x_last,
  output logic [19:0] delta_y_last,
  output logic        cross_x,
  output logic        cross_y,
  output logic        input_error,
  output logic [23:0] subfield_mask,
  output logic [23:0] subfield_bit,
  output logic [23:0] field_mask,
  output logic [23:0] field_low_x,
  output logic [23:0] field_high_x,
  output logic [23:0] field_low_y,
  output logic [23:0] field_high_y
);

  // --------------------------------------------------------------------------
  // Pass settings
  // --------------------------------------------------------------------------

  // The settings are decoded into masks one edge ahead of use. A shot reaches
  // the lane at least two edges after the register file writes a setting, so
  // the decoded copy is always current for it. Only the bits that s up to 20
  // and f up to 23 can set are kept.
  logic [4:0]  shift_above;
  logic [18:0] offset_field_x;
  logic [18:0] offset_field_y;
  logic [19:4] mask_next;
  logic [20:4] bit_next;
  logic [22:4] field_mask_next;
  logic [22:4] field_low_x_next;
  logic [22:4] field_high_x_next;
  logic [22:4] field_low_y_next;
  logic [22:4] field_high_y_next;

  assign shift_above    = sf_shift - 5'd4;
  assign offset_field_x = {7'h00, field_offset_x};
  assign offset_field_y = {7'h00, field_offset_y};

  always_comb begin
    for (int i = 4; i < 20; i++) begin
      mask_next[i] = (5'(i) < sf_shift);
    end
    for (int i = 4; i < 21; i++) begin
      bit_next[i] = (5'(i) == sf_shift);
    end
    for (int i = 4; i < 23; i++) begin
      field_mask_next[i] = (5'(i) >= sf_shift) && (5'(i) < field_shift);
    end
  end

  assign field_low_x_next  = (offset_field_x << shift_above) & field_mask_next;
  assign field_high_x_next = ((offset_field_x - 19'd1) << shift_above) & field_mask_next;
  assign field_low_y_next  = (offset_field_y << shift_above) & field_mask_next;
  assign field_high_y_next = ((offset_field_y - 19'd1) << shift_above) & field_mask_next;

  logic [19:4] mask_q;
  logic [20:4] bit_q;
  logic [22:4] field_mask_q;
  logic [22:4] field_low_x_q;
  logic [22:4] field_high_x_q;
  logic [22:4] field_low_y_q;
  logic [22:4] field_high_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q         <= '0;
      bit_q          <= '0;
      field_mask_q   <= '0;
      field_low_x_q  <= '0;
      field_high_x_q <= '0;
      field_low_y_q  <= '0;
      field_high_y_q <= '0;
    end else begin
      mask_q         <= mask_next;
      bit_q          <= bit_next;
      field_mask_q   <= field_mask_next;
      field_low_x_q  <= field_low_x_next;
      field_high_x_q <= field_high_x_next;
      field_low_y_q  <= field_low_y_next;
      field_high_y_q <= field_high_y_next;
    end
  end

  assign subfield_mask = {4'h0, mask_q, 4'hf};
  assign subfield_bit  = {3'b000, bit_q, 4'h0};
  assign field_mask    = {1'b0, field_mask_q, 4'h0};
  assign field_low_x   = {1'b0, field_low_x_q, 4'h0};
  assign field_high_x  = {1'b0, field_high_x_q, 4'h0};
  assign field_low_y   = {1'b0, field_low_y_q, 4'h0};
  assign field_high_y  = {1'b0, field_high_y_q, 4'h0};

  // --------------------------------------------------------------------------
  // Offsets and boundary crossings
  // --------------------------------------------------------------------------

  logic [23:0] in_x;
  logic [23:0] in_y;
  logic [15:0] in_width;
  logic [15:0] in_height;
  logic [2:0]  in_shape;

  assign in_x      = shot_data[23:0];
  assign in_y      = shot_data[47:24];
  assign in_width  = shot_data[63:48];
  assign in_height = shot_data[79:64];
  assign in_shape  = shot_data[94:92];

  logic [23:0] in_delta_x;
  logic [23:0] in_delta_y;
  logic [20:0] in_delta_x_last;
  logic [20:0] in_delta_y_last;

  // Offsets count modulo the subfield pitch
  logic [23:0] offset_x;
  logic [23:0] offset_y;

  assign offset_x        = sf_offset_x & subfield_mask;
  assign offset_y        = sf_offset_y & subfield_mask;
  assign in_delta_x      = in_x - offset_x;
  assign in_delta_y      = in_y - offset_y;
  assign in_delta_x_last = shot_end_x + ~offset_x[20:0];
  assign in_delta_y_last = shot_end_y + ~offset_y[20:0];

  // A legal shot is narrower than a subfield, so its two ends lie in one
  // column or in neighbouring ones, and bit s of the column tells which.
  logic in_cross_x;
  logic in_cross_y;
  logic in_error;

  assign in_cross_x = |((in_delta_x[20:0] ^ in_delta_x_last) & subfield_bit[20:0]);
  assign in_cross_y = |((in_delta_y[20:0] ^ in_delta_y_last) & subfield_bit[20:0]);
  assign in_error   = (|(in_width & ~subfield_mask[15:0])) | (|(in_height & ~subfield_mask[15:0])) | (in_shape > 3'd4);

  // --------------------------------------------------------------------------
  // Grid register
  // --------------------------------------------------------------------------

  logic gated_clock;

  spl_clock_gate u_grid_gate (
    .clk         (clk),
    .enable      (shot_load),
    .scan_en     (scan_en),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      shot_x       <= '0;
      shot_y       <= '0;
      shot_width   <= '0;
      shot_height  <= '0;
      shot_dose    <= '0;
      shot_shape   <= '0;
      shot_last    <= 1'b0;
      delta_x      <= '0;
      delta_y      <= '0;
      delta_x_last <= '0;
      delta_y_last <= '0;
      cross_x      <= 1'b0;
      cross_y      <= 1'b0;
      input_error  <= 1'b0;
    end else begin
      shot_x       <= in_x;
      shot_y       <= in_y;
      shot_width   <= in_width;
      shot_height  <= in_height;
      shot_dose    <= shot_data[91:80];
      shot_shape   <= in_shape;
      shot_last    <= shot_data[95];
      delta_x      <= in_delta_x;
      delta_y      <= in_delta_y;
      delta_x_last <= in_delta_x_last[19:0];
      delta_y_last <= in_delta_y_last[19:0];
      cross_x      <= in_cross_x;
      cross_y      <= in_cross_y;
      input_error  <= in_error;
    end
  end

  // --------------------------------------------------------------------------
  // Settings check
  // --------------------------------------------------------------------------

  // The settings paths into this stage are timed over two cycles, so no shot
  // may load here on the two edges after a setting changes.
`ifndef SYNTHESIS
  logic [81:0] settings_now;
  logic [81:0] settings_before;
  logic        settings_primed;
  logic        settings_changed;

  assign settings_now = {sf_shift, field_shift, sf_offset_x, sf_offset_y, field_offset_x, field_offset_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_before  <= '0;
      settings_primed  <= 1'b0;
      settings_changed <= 1'b0;
    end else begin
      settings_before  <= settings_now;
      settings_primed  <= 1'b1;
      settings_changed <= settings_primed && settings_now != settings_before;
    end
  end

  always_ff @(posedge clk) begin
    settings_settled : assert (!(rst_n && settings_primed && shot_load &&
                                 (settings_now != settings_before || settings_changed)))
      else $error("spl_grid: shot loaded within two edges of a settings change");
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
    end else if (shot_load) begin
      grid_valid <= 1'b1;
    end else if (grid_release) begin
      grid_valid <= 1'b0;
    end
  end

endmodule
