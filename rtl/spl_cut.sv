// ----------------------------------------------------------------------------
// spl_cut.sv: piece cutter and flush tokens of one lane
// ----------------------------------------------------------------------------

module spl_cut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        grid_valid,
  input  logic [23:0] shot_x,
  input  logic [23:0] shot_y,
  input  logic [15:0] shot_width,
  input  logic [15:0] shot_height,
  input  logic [11:0] shot_dose,
  input  logic [2:0]  shot_shape,
  input  logic        shot_last,
  input  logic [23:0] delta_x,
  input  logic [23:0] delta_y,
  input  logic [19:0] delta_x_last,
  input  logic [19:0] delta_y_last,
  input  logic        cross_x,
  input  logic        cross_y,
  input  logic        input_error,
  input  logic [23:0] subfield_mask,
  input  logic [23:0] subfield_bit,
  input  logic [23:0] field_mask,
  input  logic [23:0] field_low_x,
  input  logic [23:0] field_high_x,
  input  logic [23:0] field_low_y,
  input  logic [23:0] field_high_y,
  input  logic        token_available,
  input  logic [7:0]  token_index,
  output logic        token_issue,
  output logic        token_slot,
  output logic        grid_release,
  output logic        shot_ready,
  output logic        cut_valid,
  output logic        cut_token,
  output logic [7:0]  cut_index,
  output logic [98:0] cut_piece,
  output logic [1:0]  cut_close_half,
  output logic        cut_close_after
);

  // --------------------------------------------------------------------------
  // Piece sequence
  // --------------------------------------------------------------------------

  logic x_select;
  logic y_select;
  logic splittable;
  logic split_x;
  logic split_y;
  logic right_side;
  logic top_side;
  logic first_piece;
  logic final_piece;
  logic advance;

  assign splittable  = (shot_shape == 3'd0) && !input_error;
  assign split_x     = cross_x & splittable;
  assign split_y     = cross_y & splittable;
  assign right_side  = split_x & x_select;
  assign top_side    = split_y & y_select;
  assign first_piece = !x_select && !y_select;
  assign final_piece = !((split_x && !x_select) || (split_y && !y_select));
  assign advance     = grid_valid & ~stall;

  assign grid_release = advance & final_piece;
  assign shot_ready   = ~stall & (~grid_valid | final_piece);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_select <= 1'b0;
      y_select <= 1'b0;
    end else if (advance) begin
      if (final_piece) begin
        x_select <= 1'b0;
        y_select <= 1'b0;
      end else if (split_x && !x_select) begin
        x_select <= 1'b1;
      end else begin
        x_select <= 1'b0;
        y_select <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Piece position and size
  // --------------------------------------------------------------------------

  logic [23:0] inner_x;
  logic [23:0] inner_y;
  logic [15:0] left_width;
  logic [15:0] right_width;
  logic [15:0] bottom_height;
  logic [15:0] top_height;

  assign inner_x       = ~delta_x & subfield_mask;
  assign inner_y       = ~delta_y & subfield_mask;
  assign left_width    = inner_x[15:0] + 16'd1;
  assign bottom_height = inner_y[15:0] + 16'd1;

  // Boundary register
  // The right and top pieces never come first, so the boundary behind them
  // and their sizes are added one edge after the grid register loads, and
  // those adders stay off the path to the cut register. With the sizes
  // added beside the left and bottom ones, synthesis shared one adder
  // between each pair and put the piece select ahead of its carry chain.
  logic [23:0] boundary_x;
  logic [23:0] boundary_y;
  logic        boundary_clock;

  spl_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (grid_valid),
    .scan_en     (scan_en),
    .gated_clock (boundary_clock)
  );

  always_ff @(posedge boundary_clock or negedge rst_n) begin
    if (!rst_n) begin
      boundary_x  <= '0;
      boundary_y  <= '0;
      right_width <= '0;
      top_height  <= '0;
    end else begin
      boundary_x  <= shot_x + inner_x + 24'd1;
      boundary_y  <= shot_y + inner_y + 24'd1;
      right_width <= (delta_x_last[15:0] & subfield_mask[15:0]) + 16'd1;
      top_height  <= (delta_y_last[15:0] & subfield_mask[15:0]) + 16'd1;
    end
  end

  logic [23:0] piece_x;
  logic [23:0] piece_y;
  logic [15:0] piece_width;
  logic [15:0] piece_height;

  always_comb begin
    piece_x      = right_side ? boundary_x : shot_x;
    piece_y      = top_side ? boundary_y : shot_y;
    piece_width  = shot_width;
    piece_height = shot_height;
    if (split_x) begin
      piece_width = x_select ? right_width : left_width;
    end
    if (split_y) begin
      piece_height = y_select ? top_height : bottom_height;
    end
  end

  // --------------------------------------------------------------------------
  // Edge class
  // --------------------------------------------------------------------------

  // An edge either lies on the left boundary of the start column (low) or on
  // the boundary one column up (high), which a crossing shot always meets.
  logic start_on_x;
  logic start_on_y;
  logic end_on_x;
  logic end_on_y;
  logic low_touch_x;
  logic low_touch_y;
  logic high_touch_x;
  logic high_touch_y;
  logic field_x;
  logic field_y;

  assign start_on_x   = ~|(delta_x[19:0] & subfield_mask[19:0]);
  assign start_on_y   = ~|(delta_y[19:0] & subfield_mask[19:0]);
  assign end_on_x     = &(delta_x_last | ~subfield_mask[19:0]);
  assign end_on_y     = &(delta_y_last | ~subfield_mask[19:0]);
  assign low_touch_x  = start_on_x & ~right_side;
  assign low_touch_y  = start_on_y & ~top_side;
  assign high_touch_x = cross_x | end_on_x;
  assign high_touch_y = cross_y | end_on_y;
  assign field_x      = (low_touch_x & ((delta_x & field_mask) == field_low_x)) | (high_touch_x & ((delta_x & field_mask) == field_high_x));
  assign field_y      = (low_touch_y & ((delta_y & field_mask) == field_low_y)) | (high_touch_y & ((delta_y & field_mask) == field_high_y));

  logic piece_subfield_edge;
  logic piece_field_edge;
  logic piece_crossed;

  assign piece_subfield_edge = ~input_error & (low_touch_x | high_touch_x | low_touch_y | high_touch_y);
  assign piece_field_edge    = ~input_error & (field_x | field_y);
  assign piece_crossed       = ~input_error & (shot_shape != 3'd0) & (cross_x | cross_y);

  // --------------------------------------------------------------------------
  // Store index
  // --------------------------------------------------------------------------

  function automatic logic [6:0] row_hash(input logic [23:0] y);
    row_hash = y[6:0] ^ y[13:7] ^ y[20:14] ^ {4'h0, y[23:21]};
  endfunction

  logic       start_parity;
  logic [7:0] piece_index;

  assign start_parity     = |(delta_x[20:0] & subfield_bit[20:0]);
  assign piece_index[7]   = start_parity ^ right_side;
  assign piece_index[6:0] = top_side ? row_hash(boundary_y) : row_hash(shot_y);

  // --------------------------------------------------------------------------
  // Column context
  // --------------------------------------------------------------------------

  logic        context_valid;
  logic        context_parity;
  logic [23:0] context_column;
  logic [23:0] context_next;
  logic [23:0] start_column;
  logic        same_column;
  logic        next_column;
  logic [1:0]  close_half;

  assign start_column = delta_x & ~subfield_mask;
  assign same_column  = context_valid && (start_column == context_column);
  assign next_column  = context_valid && (start_column == context_next);

  // Bit h closes the entries whose index[7] is h
  always_comb begin
    if (!context_valid || same_column) begin
      close_half = 2'b00;
    end else if (next_column) begin
      close_half = context_parity ? 2'b10 : 2'b01;
    end else begin
      close_half = 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else if (advance) begin
      if (final_piece && shot_last) begin
        context_valid <= 1'b0;
      end else if (first_piece) begin
        context_valid <= 1'b1;
      end
    end
  end

  // The column registers load through their own gate, so grid_valid drives
  // one enable here instead of fifty.
  logic context_clock;

  spl_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (advance & first_piece),
    .scan_en     (scan_en),
    .gated_clock (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      context_parity <= 1'b0;
      context_column <= '0;
      context_next   <= '0;
    end else begin
      context_parity <= start_parity;
      context_column <= start_column;
      // Column c + 1 modulo 2^(24-s): the column after the last is column 0
      context_next   <= start_column + subfield_bit;
    end
  end

  // --------------------------------------------------------------------------
  // Cut register
  // --------------------------------------------------------------------------

  // A slot for a token: the cut stage moves and has no piece to issue
  assign token_slot  = ~stall & ~grid_valid;
  assign token_issue = token_slot & token_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid       <= 1'b0;
      cut_token       <= 1'b0;
      cut_index       <= '0;
      cut_close_half  <= '0;
      cut_close_after <= 1'b0;
    end else if (!stall) begin
      cut_valid       <= grid_valid | token_available;
      cut_token       <= ~grid_valid;
      cut_index       <= grid_valid ? piece_index : token_index;
      cut_close_half  <= (grid_valid && first_piece) ? close_half : 2'b00;
      cut_close_after <= grid_valid & final_piece & shot_last;
    end
  end

  logic gated_clock;

  spl_clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (advance),
    .scan_en     (scan_en),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      cut_piece <= '0;
    end else begin
      cut_piece <= {input_error, piece_crossed, piece_subfield_edge, piece_field_edge, shot_shape, shot_dose, piece_height, piece_width, piece_y, piece_x};
    end
  end

endmodule
