// ----------------------------------------------------------------------------
// spl_shot_buffer.sv: 256-shot macro FIFO with prefetch queue
// ----------------------------------------------------------------------------

module spl_shot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        input_valid,
  input  logic [95:0] input_data,
  input  logic        dispatch_ready,
  output logic        head_valid,
  output logic [137:0] head_record,
  output logic        shot_released
);

  // ------------------------------------------------------------------------
  // Macro FIFO state
  // ------------------------------------------------------------------------

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored_count;
  logic        read_pending;
  logic        pin_valid;
  logic        behind_read_valid;
  logic        behind_pin_valid;
  logic [137:0] behind_read_record;
  logic [137:0] behind_pin_record;
  logic [95:0] pin_data;
  logic [95:0] read_data;

  // ------------------------------------------------------------------------
  // Prefetch queue state
  // ------------------------------------------------------------------------

  logic [1:0]   queue_count;
  logic [137:0] queue_data [3];
  logic [2:0]   queue_load;
  logic [137:0] queue_next [3];
  logic [2:0]  queue_clock;
  logic [2:0]  queue_slots;

  // ------------------------------------------------------------------------
  // Shot routing
  // ------------------------------------------------------------------------

  logic        read_stage_busy;
  logic        pin_stage_busy;
  logic        direct;
  logic        behind;
  logic        behind_read_load;
  logic        behind_pin_load;
  logic        write_enable;
  logic        read_issue;
  logic         incoming_valid;
  logic [137:0] incoming_record;
  logic        queue_pop;
  logic        queue_push;
  logic [1:0]  push_index;

  // A shot in flight holds its queue slot from the edge it leaves the
  // input, whether it comes from the macros or waits behind them.
  assign queue_slots = {1'b0, queue_count} + {2'b0, read_pending} + {2'b0, pin_valid}
                     + {2'b0, behind_read_valid} + {2'b0, behind_pin_valid};

  assign read_stage_busy = read_pending | behind_read_valid;
  assign pin_stage_busy  = pin_valid | behind_pin_valid;

  assign direct = input_valid & (stored_count == 9'd0) & !read_stage_busy & !pin_stage_busy
                & ((queue_count != 2'd3) | dispatch_ready);

  // With no shot stored but one still in flight from the macros, a new shot
  // joins the read pipeline one stage behind the youngest shot in it. It
  // leaves one cycle after that shot instead of taking the three macro
  // cycles, so only a full queue or a stored shot sends a shot to the macros.
  assign behind = input_valid & (stored_count == 9'd0) & (read_stage_busy | pin_stage_busy)
                & (queue_slots < 3'd3);

  assign behind_read_load = behind & read_stage_busy;
  assign behind_pin_load  = behind & !read_stage_busy;

  // Macro write otherwise
  assign write_enable = input_valid & !direct & !behind;

  // The read does not wait for the dispatch, which keeps the lane ready
  // wires off the macro pins. Three slots still give one shot a cycle.
  assign read_issue = (stored_count != 9'd0) & (queue_slots < 3'd3);

  // Shot with its far corner
  // The grid needs x + width and y + height, which no pass setting affects.
  // They are added on both sources ahead of the source select and carried
  // in the queue, so no adder follows the select on its way to the lanes.
  function automatic logic [137:0] with_far_corner(input logic [95:0] shot);
    logic [20:0] end_x;
    logic [20:0] end_y;
    end_x = shot[20:0] + {5'h00, shot[63:48]};
    end_y = shot[44:24] + {5'h00, shot[79:64]};
    with_far_corner = {end_y, end_x, shot};
  endfunction

  logic [137:0] pin_record;
  logic [137:0] input_record;

  assign pin_record   = with_far_corner(pin_data);
  assign input_record = with_far_corner(input_data);

  // Queue head and fall-through
  assign incoming_valid  = pin_stage_busy | direct;
  assign incoming_record = pin_stage_busy ? (pin_valid ? pin_record : behind_pin_record) : input_record;

  assign head_valid    = (queue_count != 2'd0) | incoming_valid;
  assign head_record   = (queue_count != 2'd0) ? queue_data[0] : incoming_record;
  assign shot_released = head_valid & dispatch_ready;

  assign queue_pop  = shot_released & (queue_count != 2'd0);
  assign queue_push = incoming_valid & !(shot_released & (queue_count == 2'd0));
  assign push_index = queue_count - {1'b0, queue_pop};

  // ------------------------------------------------------------------------
  // Macro pointers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      read_pending  <= 1'b0;
      pin_valid     <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored_count <= stored_count + {8'd0, write_enable} - {8'd0, read_issue};
      read_pending <= read_issue;
      pin_valid    <= read_pending;
    end
  end

  // ------------------------------------------------------------------------
  // Macros, bank k holding shot bits [32k+31:32k]
  // ------------------------------------------------------------------------

  spl_sram_256x32 u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (input_data[31:0]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data[31:0])
  );

  spl_sram_256x32 u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (input_data[63:32]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data[63:32])
  );

  spl_sram_256x32 u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (input_data[95:64]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data[95:64])
  );

  // ------------------------------------------------------------------------
  // Read register at the macro pins
  // ------------------------------------------------------------------------

  // Clock to DOUT takes most of the cycle, so the register takes DOUT
  // straight on its D pins and is enabled through its clock instead.
  logic pin_clock;

  spl_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (read_pending),
    .scan_en     (scan_en),
    .gated_clock (pin_clock)
  );

  always_ff @(posedge pin_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= read_data;
    end
  end

  // ------------------------------------------------------------------------
  // Shots behind the read pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind_read_valid <= 1'b0;
      behind_pin_valid  <= 1'b0;
    end else begin
      behind_read_valid <= behind_read_load;
      behind_pin_valid  <= behind_read_valid | behind_pin_load;
    end
  end

  logic behind_read_clock;
  logic behind_pin_clock;

  spl_clock_gate u_behind_read_gate (
    .clk         (clk),
    .enable      (behind_read_load),
    .scan_en     (scan_en),
    .gated_clock (behind_read_clock)
  );

  spl_clock_gate u_behind_pin_gate (
    .clk         (clk),
    .enable      (behind_read_valid | behind_pin_load),
    .scan_en     (scan_en),
    .gated_clock (behind_pin_clock)
  );

  always_ff @(posedge behind_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      behind_read_record <= '0;
    end else begin
      behind_read_record <= input_record;
    end
  end

  always_ff @(posedge behind_pin_clock or negedge rst_n) begin
    if (!rst_n) begin
      behind_pin_record <= '0;
    end else begin
      behind_pin_record <= behind_read_valid ? behind_read_record : input_record;
    end
  end

  // ------------------------------------------------------------------------
  // Prefetch queue, head in entry 0
  // ------------------------------------------------------------------------

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    assign queue_load[entry] = (queue_push & (push_index == 2'(entry))) | (queue_pop & (entry < 2));

    if (entry < 2) begin : g_shift
      assign queue_next[entry] = (queue_push & (push_index == 2'(entry))) ? incoming_record : queue_data[entry + 1];
    end else begin : g_tail
      assign queue_next[entry] = incoming_record;
    end

    spl_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .scan_en     (scan_en),
      .gated_clock (queue_clock[entry])
    );

    logic [137:0] entry_data;

    always_ff @(posedge queue_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= queue_next[entry];
      end
    end

    assign queue_data[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - {1'b0, queue_pop} + {1'b0, queue_push};
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    macro_overflow : assert (!(write_enable && (stored_count == 9'd256)))
      else $error("spl_shot_buffer: write to full macros");
    slot_overflow : assert (!(queue_push && !queue_pop && (queue_count == 2'd3)))
      else $error("spl_shot_buffer: push to full prefetch queue");
    read_stage_shared : assert (!(read_pending && behind_read_valid))
      else $error("spl_shot_buffer: two shots in the read stage");
    pin_stage_shared : assert (!(pin_valid && behind_pin_valid))
      else $error("spl_shot_buffer: two shots in the pin stage");
    slots_exceeded : assert (queue_slots <= 3'd3)
      else $error("spl_shot_buffer: more than three queue slots held");
  end

endmodule
