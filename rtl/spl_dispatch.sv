// ----------------------------------------------------------------------------
// spl_dispatch.sv: skid and broadcast register feeding every lane
// ----------------------------------------------------------------------------

module spl_dispatch #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [137:0]     head_record,
  output logic             dispatch_ready,
  output logic [LANES-1:0] lane_offer,
  input  logic [LANES-1:0] lane_take,
  output logic [95:0]      lane_data,
  output logic [20:0]      lane_end_x,
  output logic [20:0]      lane_end_y,
  output logic             busy
);

  localparam int RECORD = 96 + 21 + 21;

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------

  // The shot buffer sees only the skid flag, so the lane take wires end at
  // this register and never reach the prefetch queue.
  logic              broadcast_valid;
  logic [RECORD-1:0] broadcast_record;
  logic              skid_valid;
  logic [RECORD-1:0] skid_record;
  logic [LANES-1:0]  offer;
  logic [LANES-1:0]  taken;
  logic              all_taken;
  logic              broadcast_free;
  logic              broadcast_load;
  logic              skid_load;
  logic              next_valid;

  // Taken flags, kept inverted as offer flags
  // The offer runs up to 2 mm to its lane, so it comes straight from a
  // flip-flop. A lane has taken the shot while the broadcast register is
  // valid and its offer flag is clear.
  assign taken = {LANES{broadcast_valid}} & ~offer;

  assign all_taken      = &(taken | lane_take);
  assign broadcast_free = !broadcast_valid | all_taken;
  assign next_valid     = skid_valid | head_valid;
  assign dispatch_ready = !skid_valid;
  assign broadcast_load = broadcast_free & next_valid;
  assign skid_load      = head_valid & !skid_valid & !broadcast_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      skid_valid      <= 1'b0;
      offer           <= '0;
    end else begin
      if (broadcast_free) begin
        broadcast_valid <= next_valid;
        offer           <= {LANES{next_valid}};
      end else begin
        offer           <= offer & ~lane_take;
      end
      skid_valid <= !broadcast_free & next_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------------

  logic skid_clock;

  spl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_record <= '0;
    end else begin
      skid_record <= head_record;
    end
  end

  // ------------------------------------------------------------------------
  // Broadcast register
  // ------------------------------------------------------------------------

  logic broadcast_clock;

  spl_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_load),
    .scan_en     (scan_en),
    .gated_clock (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_record <= '0;
    end else begin
      broadcast_record <= skid_valid ? skid_record : head_record;
    end
  end

  assign lane_offer = offer;
  assign lane_data  = broadcast_record[95:0];
  assign lane_end_x = broadcast_record[116:96];
  assign lane_end_y = broadcast_record[137:117];

  // ------------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------------

  // A shot that left the broadcast register on the last edge is counted
  // here for one cycle, until the lane busy flags, which are registered,
  // take it over. This keeps the lane take wires out of busy.
  logic broadcast_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_held <= 1'b0;
    end else begin
      broadcast_held <= broadcast_valid;
    end
  end

  assign busy = broadcast_valid | skid_valid | broadcast_held;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_ff @(posedge clk) begin
      taken_twice : assert (!(taken[lane] && lane_take[lane]))
        else $error("spl_dispatch: lane %0d took a shot that it had taken", lane);
      take_unoffered : assert (!(lane_take[lane] && !offer[lane]))
        else $error("spl_dispatch: lane %0d took a shot that was not offered", lane);
    end
  end

endmodule
