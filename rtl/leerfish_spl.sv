// ----------------------------------------------------------------------------
// leerfish_spl.sv: multi-pass offset and stitching splitter
// ----------------------------------------------------------------------------

module leerfish_spl #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    shot_valid,
  output logic                    shot_ready,
  input  logic [95:0]             shot_data,
  output logic [LANES-1:0]        piece_valid,
  input  logic [LANES-1:0]        piece_ready,
  output logic [LANES-1:0][103:0] piece_data,
  input  logic                    pchk_in_valid,
  input  logic [127:0]            pchk_in_data,
  output logic                    pchk_out_valid,
  output logic [127:0]            pchk_out_data,
  input  logic                    axi_aclk,
  input  logic                    axi_aresetn,
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  output logic [1:0]              axi_bresp,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  input  logic [11:0]             axi_araddr,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  // Scan chains, stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // Core reset copies, one a unit, the lanes first
  localparam int CORE_RESETS       = LANES + 5;
  localparam int RESET_SHOT_IN     = LANES;
  localparam int RESET_SHOT_BUFFER = LANES + 1;
  localparam int RESET_DISPATCH    = LANES + 2;
  localparam int RESET_FEEDTHROUGH = LANES + 3;
  localparam int RESET_REGS        = LANES + 4;

  logic                   core_reset_sync_n;
  logic                   axi_reset_n;
  logic                   axi_in_reset;
  logic                   core_reset_request;
  logic                   core_reset_seen;
  logic [CORE_RESETS-1:0] core_reset_n;

  spl_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .reset_sync_n (core_reset_sync_n)
  );

  spl_reset_sync u_axi_reset_sync (
    .clk          (axi_aclk),
    .reset_n      (axi_aresetn),
    .scan_mode    (scan_mode),
    .reset_sync_n (axi_reset_n)
  );

  spl_reset_control #(
    .COPIES (CORE_RESETS)
  ) u_reset_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .core_reset_sync_n  (core_reset_sync_n),
    .core_reset_seen    (core_reset_seen),
    .core_reset_request (core_reset_request),
    .core_reset_n       (core_reset_n)
  );

  assign axi_in_reset = !axi_reset_n;

  // ------------------------------------------------------------------------
  // Shot path
  // ------------------------------------------------------------------------

  logic        input_valid;
  logic [95:0] input_data;
  logic        shot_released;
  logic        shot_accepted;
  logic        shot_in_busy;
  logic        head_valid;
  logic [137:0] head_record;
  logic        dispatch_ready;
  logic        dispatch_busy;
  logic [95:0] lane_data;
  logic [20:0] lane_end_x;
  logic [20:0] lane_end_y;

  logic [LANES-1:0] lane_offer;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] lane_busy;

  spl_shot_in u_shot_in (
    .clk           (clk),
    .rst_n         (core_reset_n[RESET_SHOT_IN]),
    .shot_valid    (shot_valid),
    .shot_ready    (shot_ready),
    .shot_data     (shot_data),
    .input_valid   (input_valid),
    .input_data    (input_data),
    .shot_released (shot_released),
    .shot_accepted (shot_accepted),
    .busy          (shot_in_busy)
  );

  spl_shot_buffer u_shot_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n[RESET_SHOT_BUFFER]),
    .scan_en        (scan_en),
    .input_valid    (input_valid),
    .input_data     (input_data),
    .dispatch_ready (dispatch_ready),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .shot_released  (shot_released)
  );

  spl_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n[RESET_DISPATCH]),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .dispatch_ready (dispatch_ready),
    .lane_offer     (lane_offer),
    .lane_take      (lane_take),
    .lane_data      (lane_data),
    .lane_end_x     (lane_end_x),
    .lane_end_y     (lane_end_y),
    .busy           (dispatch_busy)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  logic [LANES-1:0][4:0]  sf_shift;
  logic [LANES-1:0][4:0]  field_shift;
  logic [LANES-1:0][23:0] sf_offset_x;
  logic [LANES-1:0][23:0] sf_offset_y;
  logic [LANES-1:0][11:0] field_offset_x;
  logic [LANES-1:0][11:0] field_offset_y;
  logic [LANES-1:0][7:0]  weight_interior;
  logic [LANES-1:0][7:0]  weight_subfield;
  logic [LANES-1:0][7:0]  weight_field;
  logic [LANES-1:0][15:0] min_width;

  logic [LANES-1:0] count_piece;
  logic [LANES-1:0] count_merge;
  logic [LANES-1:0] count_release;
  logic [LANES-1:0] count_crossed;
  logic [LANES-1:0] count_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    spl_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_reset_n[lane]),
      .scan_en         (scan_en),
      .shot_offer      (lane_offer[lane]),
      .shot_take       (lane_take[lane]),
      .shot_data       (lane_data),
      .shot_end_x      (lane_end_x),
      .shot_end_y      (lane_end_y),
      .sf_shift        (sf_shift[lane]),
      .field_shift     (field_shift[lane]),
      .sf_offset_x     (sf_offset_x[lane]),
      .sf_offset_y     (sf_offset_y[lane]),
      .field_offset_x  (field_offset_x[lane]),
      .field_offset_y  (field_offset_y[lane]),
      .weight_interior (weight_interior[lane]),
      .weight_subfield (weight_subfield[lane]),
      .weight_field    (weight_field[lane]),
      .min_width       (min_width[lane]),
      .piece_valid     (piece_valid[lane]),
      .piece_ready     (piece_ready[lane]),
      .piece_data      (piece_data[lane]),
      .count_piece     (count_piece[lane]),
      .count_merge     (count_merge[lane]),
      .count_release   (count_release[lane]),
      .count_crossed   (count_crossed[lane]),
      .count_error     (count_error[lane]),
      .busy            (lane_busy[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Pattern-check feedthrough
  // ------------------------------------------------------------------------

  spl_feedthrough u_feedthrough (
    .clk            (clk),
    .rst_n          (core_reset_n[RESET_FEEDTHROUGH]),
    .pchk_in_valid  (pchk_in_valid),
    .pchk_in_data   (pchk_in_data),
    .pchk_out_valid (pchk_out_valid),
    .pchk_out_data  (pchk_out_data)
  );

  // ------------------------------------------------------------------------
  // AXI slave and register file
  // ------------------------------------------------------------------------

  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_ack;
  logic [1:0]  access_response;
  logic [31:0] access_read_data;
  logic        busy;

  assign busy = shot_in_busy | dispatch_busy | (|lane_busy);

  spl_axi_slave u_axi_slave (
    .axi_aclk           (axi_aclk),
    .axi_reset_n        (axi_reset_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .core_reset_request (core_reset_request),
    .core_reset_seen    (core_reset_seen),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_strobe      (access_strobe),
    .access_ack         (access_ack),
    .access_response    (access_response),
    .access_read_data   (access_read_data)
  );

  spl_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_reset_n[RESET_REGS]),
    .scan_en          (scan_en),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_strobe    (access_strobe),
    .axi_in_reset     (axi_in_reset),
    .access_ack       (access_ack),
    .access_response  (access_response),
    .access_read_data (access_read_data),
    .busy             (busy),
    .shot_accepted    (shot_accepted),
    .count_piece      (count_piece),
    .count_merge      (count_merge),
    .count_release    (count_release),
    .count_crossed    (count_crossed),
    .count_error      (count_error),
    .sf_shift         (sf_shift),
    .field_shift      (field_shift),
    .sf_offset_x      (sf_offset_x),
    .sf_offset_y      (sf_offset_y),
    .field_offset_x   (field_offset_x),
    .field_offset_y   (field_offset_y),
    .weight_interior  (weight_interior),
    .weight_subfield  (weight_subfield),
    .weight_field     (weight_field),
    .min_width        (min_width)
  );

endmodule
