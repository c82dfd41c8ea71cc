// ----------------------------------------------------------------------------
// leerfish_spl_tb.sv: self-checking testbench of the splitter block
// ----------------------------------------------------------------------------

module leerfish_spl_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int LANES         = 4;
  localparam int MAX_SHOTS     = 8192;
  localparam int MAX_PIECES    = 65536;
  localparam int MAX_CONFIG    = 256;
  localparam int FULL_SHOTS    = 258;
  localparam int DRAIN_CYCLES  = 300;
  localparam int DRAIN_TIMEOUT = 2500;
  localparam int SHOT_TIMEOUT  = 4096;
  localparam int AXI_TIMEOUT   = 64;
  localparam int FAILURE_LIMIT = 40;
  localparam int NEVER         = 32'h3FFF_FFFF;

  // Registers of a lane behind the three pieces of its skid buffer, each
  // holding at most one shot: the eight cycles of the lane in the latency
  // table, from its input register to the weight stage, load the output
  // register last. Another lane can take one shot more.
  localparam int LANE_DEPTH = 7;
  localparam int SKID_PIECES = 3;
  localparam int LANE_AHEAD = 1;

  // Shots that can stand ahead of the lanes: 258 in the input register and
  // the buffer, the dispatch's skid register and the broadcast register
  localparam int AHEAD_OF_LANES = FULL_SHOTS + 2;

  // Reset edges, in clk edges after the first edge that samples the pin at
  // its new level. The first edges of a run are never judged, because a
  // gate-level run starts from a random state.
  localparam int CORE_ENTRY_ON_AXI  = 3;
  localparam int CORE_ENTRY_BETWEEN = 4;
  localparam int CORE_EXIT          = 3;
  localparam int CORE_AXI_BLOCKED   = 5;
  localparam int AXI_ENTRY          = 4;
  localparam int AXI_EXIT           = 6;
  localparam int FIRST_JUDGED       = 8;

  // Samples after a reset pulse in scan mode in which the core outputs may
  // still show the reset
  localparam int SCAN_PULSE_SETTLE  = 3;

  // Cycles after the axi case takes its held sliver before the write that
  // busy must refuse, so that every other store has flushed its entries
  localparam int HELD_SETTLE = 200;

  // Reset cases: shots cut four ways in one pass, back to back, that make a
  // run, and the shot of a run whose acceptance starts a reset
  localparam int CUT_RUN   = 40;
  localparam int CUT_DELAY = 24;

  // Latency case: idle cycles ahead of an isolated shot
  localparam int ISOLATED_GAP = 40;

  // Latency of a shot accepted no earlier than the ideal end of the shot
  // before, with no piece held ahead of it
  localparam int TABLE_LATENCY = 10;

  // Queued-burst case: streams, each after a pause of at least
  // ISOLATED_GAP idle cycles
  localparam int QUEUE_STREAMS = 2;

  // Back-pressure modes
  localparam int STALL_NONE   = 0;
  localparam int STALL_LANES  = 1;
  localparam int STALL_SPARSE = 2;
  localparam int STALL_COLUMN = 3;
  localparam int STALL_ALL    = 4;
  localparam int STALL_ONE    = 5;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] COUNTER_CLEAR = 12'h008;
  localparam logic [11:0] SHOT_COUNT    = 12'h00C;
  localparam logic [11:0] PASS_BASE     = 12'h100;
  localparam logic [11:0] PASS_STRIDE   = 12'h040;

  localparam logic [11:0] GRID          = 12'h00;
  localparam logic [11:0] SF_OFFSET_X   = 12'h04;
  localparam logic [11:0] SF_OFFSET_Y   = 12'h08;
  localparam logic [11:0] FIELD_OFFSET  = 12'h0C;
  localparam logic [11:0] WEIGHTS       = 12'h10;
  localparam logic [11:0] MIN_WIDTH     = 12'h14;
  localparam logic [11:0] PIECE_COUNT   = 12'h20;
  localparam logic [11:0] MERGE_COUNT   = 12'h24;
  localparam logic [11:0] RELEASE_COUNT = 12'h28;
  localparam logic [11:0] CROSSED_COUNT = 12'h2C;
  localparam logic [11:0] ERROR_COUNT   = 12'h30;

  localparam logic [31:0] ID_VALUE      = 32'h53504C01;
  localparam logic [31:0] STATUS_IDLE   = 32'h00000400;
  localparam logic [31:0] GRID_RESET    = 32'h0000100C;
  localparam logic [31:0] WEIGHTS_RESET = 32'h00202020;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int LOST   = -1;

  localparam logic [11:0] CONFIG_OFFSETS [6] = '{GRID, SF_OFFSET_X, SF_OFFSET_Y, FIELD_OFFSET, WEIGHTS, MIN_WIDTH};
  localparam logic [11:0] COUNT_OFFSETS  [5] = '{PIECE_COUNT, MERGE_COUNT, RELEASE_COUNT, CROSSED_COUNT, ERROR_COUNT};

  function automatic logic [11:0] pass_address(int pass, logic [11:0] offset);
    return PASS_BASE + 12'(PASS_STRIDE * pass) + offset;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] offset);
    case (offset)
      GRID:         return 32'h00001F1F;
      SF_OFFSET_X:  return 32'h00FFFFFF;
      SF_OFFSET_Y:  return 32'h00FFFFFF;
      FIELD_OFFSET: return 32'h0FFF0FFF;
      WEIGHTS:      return 32'h00FFFFFF;
      MIN_WIDTH:    return 32'h0000FFFF;
      default:      return 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] offset);
    case (offset)
      GRID:    return GRID_RESET;
      WEIGHTS: return WEIGHTS_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string response_name(int response);
    case (response)
      OKAY:    return "OKAY";
      1:       return "EXOKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return "no response";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                 rst_n;
  logic                 shot_valid;
  wire                  shot_ready;
  logic [95:0]          shot_data;
  wire  [LANES-1:0]     piece_valid;
  logic [LANES-1:0]     piece_ready;
  wire  [104*LANES-1:0] piece_data;
  logic                 pchk_in_valid;
  logic [127:0]         pchk_in_data;
  wire                  pchk_out_valid;
  wire  [127:0]         pchk_out_data;

  logic                 axi_aresetn;
  logic [11:0]          axi_awaddr;
  logic                 axi_awvalid;
  wire                  axi_awready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_wvalid;
  wire                  axi_wready;
  wire  [1:0]           axi_bresp;
  wire                  axi_bvalid;
  logic                 axi_bready;
  logic [11:0]          axi_araddr;
  logic                 axi_arvalid;
  wire                  axi_arready;
  wire  [31:0]          axi_rdata;
  wire  [1:0]           axi_rresp;
  wire                  axi_rvalid;
  logic                 axi_rready;
  logic                 scan_en;
  logic                 scan_mode;
  wire  [7:0]           scan_out;

  real  period_ns;
  logic clk;
  logic axi_aclk;
  logic axi_rising;
  logic axi_falling;
  int   clk_edges;

  leerfish_spl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_data      (shot_data),
    .piece_valid    (piece_valid),
    .piece_ready    (piece_ready),
    .piece_data     (piece_data),
    .pchk_in_valid  (pchk_in_valid),
    .pchk_in_data   (pchk_in_data),
    .pchk_out_valid (pchk_out_valid),
    .pchk_out_data  (pchk_out_data),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks come from one process, so a shared rising edge is one time
  // step for every flop. Inputs change a quarter period after a rising edge
  // and outputs are sampled at the falling edge of clk, so neither meets a
  // rising edge of the design in the same time step.
  initial begin
    period_ns = 7.27;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk         = 1'b0;
    axi_aclk    = 1'b0;
    axi_rising  = 1'b0;
    axi_falling = 1'b0;
    clk_edges   = 0;
    forever begin
      #(period_ns / 2.0);
      clk_edges++;
      axi_rising = 1'b1;
      clk        = 1'b1;
      axi_aclk   = 1'b1;
      #(period_ns / 2.0);
      axi_falling = 1'b0;
      clk         = 1'b0;
      #(period_ns / 2.0);
      clk_edges++;
      axi_rising = 1'b0;
      clk        = 1'b1;
      #(period_ns / 2.0);
      axi_falling = 1'b1;
      clk         = 1'b0;
      axi_aclk    = 1'b0;
    end
  end

  task automatic tick_clk();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic tick_axi();
    @(posedge axi_aclk);
    #(period_ns / 4.0);
  endtask

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int failures;

  function automatic void fail(string text);
    failures++;
    $display("FAIL cycle %0d: %s", clk_edges, text);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void fatal(string text);
    failures++;
    $display("FAIL cycle %0d: %s", clk_edges, text);
    $display("BENCH FAIL: %0d failures, run stopped", failures);
    $finish;
  endfunction

  function automatic string piece_text(logic [103:0] piece);
    return $sformatf("%026h (x %0d y %0d w %0d h %0d dose %0d shape %0d flags fe%0d se%0d cr%0d err%0d mg%0d rel%0d)",
                     piece, piece[23:0], piece[47:24], piece[63:48], piece[79:64], piece[94:80],
                     piece[97:95], piece[98], piece[99], piece[100], piece[101], piece[102], piece[103]);
  endfunction

  // --------------------------------------------------------------------------
  // Case vectors
  // --------------------------------------------------------------------------

  string        test_name;
  string        case_name;
  logic [63:0]  config_word [MAX_CONFIG];
  int           config_count;
  logic [127:0] shot_word [MAX_SHOTS];
  int           shot_count;
  logic [63:0]  done_word [MAX_SHOTS];
  logic [127:0] lane_word [MAX_PIECES];
  logic [31:0]  expect_word [32];
  logic [31:0]  access_word [32];

  logic [103:0] ordered_piece [LANES][MAX_PIECES];
  int           ordered_count [LANES];
  int           released_expected [LANES][logic [103:0]];
  int           released_owner [LANES][logic [103:0]][$];
  int           released_count [LANES];
  logic         owns_release [MAX_SHOTS];

  logic [31:0]  config_value [logic [11:0]];
  logic         closes_column [MAX_SHOTS];
  logic         every_shot_visible;
  logic         last_shot_visible;
  int           ideal_cycles;

  function automatic logic file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string vector_path(string file);
    string path;
    path = {"tests/cases/", case_name, "/", file};
    if (!file_present(path)) fatal($sformatf("vector file %s is missing", path));
    return path;
  endfunction

  function automatic int done_count(int shot, int lane);
    if (shot < 0) return 0;
    return int'(done_word[shot][16*lane +: 16]);
  endfunction

  task automatic load_case(input string name);
    int count;
    case_name = name;

    // Configuration writes
    for (int i = 0; i < MAX_CONFIG; i++) config_word[i] = '1;
    $readmemh(vector_path("config.hex"), config_word);
    config_count = 0;
    while (config_count < MAX_CONFIG && config_word[config_count] !== '1) config_count++;
    if (config_count == MAX_CONFIG) fatal("config.hex has no end marker");

    // Shots and the done counts after each
    for (int i = 0; i < MAX_SHOTS; i++) begin
      shot_word[i]    = '1;
      owns_release[i] = 1'b0;
    end
    $readmemh(vector_path("shots.hex"), shot_word);
    shot_count = 0;
    while (shot_count < MAX_SHOTS && shot_word[shot_count] !== '1) shot_count++;
    if (shot_count == MAX_SHOTS || shot_count == 0) fatal("shots.hex is empty or has no end marker");

    for (int i = 0; i < MAX_SHOTS; i++) done_word[i] = '1;
    $readmemh(vector_path("done.hex"), done_word);
    count = 0;
    while (count < MAX_SHOTS && done_word[count] !== '1) count++;
    if (count != shot_count) fatal($sformatf("done.hex holds %0d words for %0d shots", count, shot_count));

    // Expected pieces of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < MAX_PIECES; i++) lane_word[i] = '1;
      $readmemh(vector_path($sformatf("lane%0d.hex", lane)), lane_word);
      ordered_count[lane]  = 0;
      released_count[lane] = 0;
      released_expected[lane].delete();
      released_owner[lane].delete();
      count = 0;
      while (count < MAX_PIECES && lane_word[count] !== '1) begin
        if (lane_word[count][104]) begin
          released_expected[lane][lane_word[count][103:0]] += 1;
          released_owner[lane][lane_word[count][103:0]].push_back(int'(lane_word[count][127:112]));
          released_count[lane]++;
        end else begin
          ordered_piece[lane][ordered_count[lane]] = lane_word[count][103:0];
          ordered_count[lane]++;
        end
        count++;
      end
      if (count == MAX_PIECES) fatal($sformatf("lane%0d.hex has no end marker", lane));
      foreach (released_owner[lane][piece])
        foreach (released_owner[lane][piece][i]) owns_release[released_owner[lane][piece][i]] = 1'b1;
      if (ordered_count[lane] != done_count(shot_count - 1, lane))
        fatal($sformatf("lane%0d.hex holds %0d pieces in order, done.hex ends at %0d",
                        lane, ordered_count[lane], done_count(shot_count - 1, lane)));
    end

    // Counters after one pass of the stream
    for (int i = 0; i < 32; i++) expect_word[i] = '1;
    $readmemh(vector_path("expect.hex"), expect_word);
    count = 0;
    while (count < 32 && expect_word[count] !== '1) count++;
    if (count != 1 + 5 * LANES) fatal($sformatf("expect.hex holds %0d words, not %0d", count, 1 + 5 * LANES));

    ideal_cycles = 0;
    every_shot_visible = 1'b1;
    for (int shot = 0; shot < shot_count; shot++) begin
      logic visible;
      ideal_cycles += int'(shot_word[shot][103:96]);
      visible = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (done_count(shot, lane) > done_count(shot - 1, lane)) visible = 1'b1;
      if (!visible) every_shot_visible = 1'b0;
    end

    // The drain time is judged only when the last shot has a piece in order
    // in every lane, because the lanes are then seen to have issued every
    // piece of the stream.
    last_shot_visible = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (done_count(shot_count - 1, lane) == done_count(shot_count - 2, lane)) last_shot_visible = 1'b0;

    // Watchdog for three passes at the slowest cut
    cycle_limit = clk_edges + 20000;
    for (int shot = 0; shot < shot_count; shot++) cycle_limit += 3 * (4 + int'(shot_word[shot][119:104]));

    find_column_closes();
    $display("case %s: %0d configuration writes, %0d shots, %0d ideal cycles", case_name, config_count, shot_count,
             ideal_cycles);
  endtask

  task automatic load_access_counts();
    int count;
    for (int i = 0; i < 32; i++) access_word[i] = '1;
    $readmemh(vector_path("access.hex"), access_word);
    count = 0;
    while (count < 32 && access_word[count] !== '1) count++;
    if (count != 2 * LANES + 2) fatal($sformatf("access.hex holds %0d words, not %0d", count, 2 * LANES + 2));
  endtask

  // Marks every shot that starts a new column in some lane, from the grid
  // that the case configures, so that stalls can be placed just ahead of it.
  function automatic void find_column_closes();
    int          shift [LANES];
    logic [23:0] offset [LANES];
    logic [23:0] column;
    logic [23:0] context_column [LANES];
    logic        context_known [LANES];

    for (int lane = 0; lane < LANES; lane++) begin
      shift[lane]          = 12;
      offset[lane]         = '0;
      context_known[lane]  = 1'b0;
      context_column[lane] = '0;
    end
    for (int i = 0; i < config_count; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (config_word[i][43:32] == pass_address(lane, GRID)) shift[lane] = int'(config_word[i][4:0]);
        if (config_word[i][43:32] == pass_address(lane, SF_OFFSET_X)) offset[lane] = config_word[i][23:0];
      end
    end

    for (int shot = 0; shot < shot_count; shot++) begin
      closes_column[shot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        column = (shot_word[shot][23:0] - offset[lane]) >> shift[lane];
        if (context_known[lane] && column != context_column[lane]) closes_column[shot] = 1'b1;
        context_column[lane] = column;
        context_known[lane]  = !shot_word[shot][95];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  logic pass_active;
  logic pass_cut;
  int   pass_accepted;
  int   pass_done;
  int   next_ordered [LANES];
  int   released_left [LANES][logic [103:0]];
  int   released_seen [LANES];
  int   accept_edge [MAX_SHOTS];
  int   first_piece_edge [MAX_SHOTS];
  int   first_release_edge [MAX_SHOTS];
  int   latency_shot [LANES];
  int   busy_cycles;
  int   max_in_flight;
  logic in_flight_reported;
  logic check_ready_full;
  int   passes_completed;
  int   dispatch_bound;
  int   dispatch_lane;
  int   dispatch_base;
  int   bound_slack;
  int   lane_first_edge [LANES][MAX_SHOTS];
  int   lane_last_edge [LANES][MAX_SHOTS];
  int   apart_shots;
  logic pieces_barred;
  int   stalled_cycles [LANES];
  int   ready_low_cycles;
  int   drain_start_edge;
  int   drain_end_edge;
  int   drain_cycles;

  // Busy sweep, one shot at a time
  logic         sweep_active;
  int           sweep_accept_edge;
  int           sweep_last_edge;
  logic [103:0] sweep_received [LANES][$];

  // Totals since time zero, for counter bounds
  int   shots_total;
  int   pieces_total [LANES];
  int   releases_total [LANES];

  function automatic void begin_pass();
    pass_active        = 1'b1;
    pass_cut           = 1'b0;
    pass_accepted      = 0;
    pass_done          = 0;
    busy_cycles        = 0;
    max_in_flight      = 0;
    in_flight_reported = 1'b0;
    check_ready_full   = every_shot_visible;
    ready_low_cycles   = 0;
    drain_start_edge   = clk_edges;
    drain_end_edge     = clk_edges;
    drain_cycles       = -1;
    bound_slack        = NEVER;
    apart_shots        = 0;
    pieces_barred      = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      stalled_cycles[lane] = 0;
      next_ordered[lane]   = 0;
      released_seen[lane]  = 0;
      latency_shot[lane]   = 0;
      released_left[lane]  = released_expected[lane];
      for (int shot = 0; shot < shot_count; shot++) begin
        lane_first_edge[lane][shot] = -1;
        lane_last_edge[lane][shot]  = -1;
      end
    end
    for (int shot = 0; shot < shot_count; shot++) begin
      accept_edge[shot]        = -1;
      first_piece_edge[shot]   = -1;
      first_release_edge[shot] = -1;
    end
  endfunction

  // A reset cuts the stream. Pieces still leaving are checked against it,
  // but nothing is owed any more.
  function automatic void cut_pass();
    pass_cut      = 1'b1;
    pass_accepted = 0;
    pass_done     = 0;
  endfunction

  function automatic logic ordered_complete();
    for (int lane = 0; lane < LANES; lane++)
      if (next_ordered[lane] < ordered_count[lane]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic released_complete();
    for (int lane = 0; lane < LANES; lane++)
      if (released_seen[lane] < released_count[lane]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic pass_complete();
    return ordered_complete() && released_complete();
  endfunction

  function automatic void end_pass();
    logic [103:0] piece;
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_ordered[lane] < ordered_count[lane])
        fail($sformatf("lane %0d: %0d of %0d pieces in order never sent, first missing %s", lane,
                       ordered_count[lane] - next_ordered[lane], ordered_count[lane],
                       piece_text(ordered_piece[lane][next_ordered[lane]])));
      if (released_seen[lane] < released_count[lane] && released_left[lane].first(piece)) begin
        while (released_left[lane][piece] == 0 && released_left[lane].next(piece)) ;
        fail($sformatf("lane %0d: %0d of %0d released pieces never sent, one of them %s", lane,
                       released_count[lane] - released_seen[lane], released_count[lane], piece_text(piece)));
      end
    end
    pass_active = 1'b0;
    passes_completed++;
    count_lanes_apart();
    $display("pass %0d: %0d shots, shot_ready low %0d cycles, lanes waiting on piece_ready %0d %0d %0d %0d cycles",
             passes_completed, pass_accepted, ready_low_cycles, stalled_cycles[0], stalled_cycles[1],
             stalled_cycles[2], stalled_cycles[3]);
    if (bound_slack < NEVER)
      $display("pass %0d: while a lane waited on piece_ready, the others came within %0d shots of the bound",
               passes_completed, bound_slack);
  endfunction

  // Shots whose successor reached the port of one lane no later than another
  // lane's last piece of the shot. Lanes that take every shot on one
  // edge never do this without back-pressure, since every lane has the same
  // stages from the cut to the port.
  function automatic void count_lanes_apart();
    apart_shots = 0;
    for (int shot = 0; shot + 1 < shot_count; shot++) begin
      logic apart;
      apart = 1'b0;
      for (int ahead = 0; ahead < LANES; ahead++)
        for (int behind = 0; behind < LANES; behind++)
          if (ahead != behind && lane_first_edge[ahead][shot + 1] >= 0 && lane_last_edge[behind][shot] >= 0 &&
              lane_first_edge[ahead][shot + 1] <= lane_last_edge[behind][shot])
            apart = 1'b1;
      if (apart) apart_shots++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Piece checks
  // --------------------------------------------------------------------------

  function automatic void take_piece(int lane, logic [103:0] piece);
    int shot;
    pieces_total[lane]++;
    if (piece[103]) releases_total[lane]++;

    if (sweep_active) begin
      sweep_piece(lane, piece, clk_edges + 1);
      return;
    end

    if (!pass_active) begin
      fail($sformatf("lane %0d: piece sent with no stream running: %s", lane, piece_text(piece)));
      return;
    end

    if (piece[103]) begin
      if (released_left[lane].exists(piece) && released_left[lane][piece] > 0) begin
        released_left[lane][piece] -= 1;
        released_seen[lane]++;
        if (released_owner[lane][piece].size() > 1) void'(released_owner[lane][piece].pop_front());
      end else begin
        fail($sformatf("lane %0d: released piece not expected or sent once too often: %s", lane, piece_text(piece)));
      end
      return;
    end

    if (next_ordered[lane] >= ordered_count[lane]) begin
      fail($sformatf("lane %0d: piece beyond the %0d expected in order: %s", lane, ordered_count[lane],
                     piece_text(piece)));
      return;
    end
    shot = owner_shot(lane, next_ordered[lane]);
    if (dispatch_lane >= 0 && lane != dispatch_lane) begin
      if (dispatch_bound - shot < bound_slack) bound_slack = dispatch_bound - shot;
      if (shot > dispatch_bound)
        fail($sformatf("lane %0d sent a piece of shot %0d while lane %0d waits on piece_ready with a piece of shot %0d third in its skid buffer, bound %0d",
                       lane, shot, dispatch_lane, dispatch_base, dispatch_bound));
    end
    if (piece !== ordered_piece[lane][next_ordered[lane]])
      fail($sformatf("lane %0d piece %0d in order: expected %s, got %s", lane, next_ordered[lane],
                     piece_text(ordered_piece[lane][next_ordered[lane]]), piece_text(piece)));
    next_ordered[lane]++;
  endfunction

  // A piece in order on the port is the next one in order, so the shot that
  // it belongs to follows from the done counts. A released piece belongs to
  // the shot whose closing or eviction released it.
  function automatic void note_presented(int lane, logic [103:0] piece, int edge_number);
    int shot;
    if (piece[103]) begin
      if (!released_owner[lane].exists(piece) || released_owner[lane][piece].size() == 0) return;
      shot = released_owner[lane][piece][0];
      if (shot < pass_accepted && first_release_edge[shot] < 0) first_release_edge[shot] = edge_number;
      return;
    end else begin
      while (latency_shot[lane] < shot_count && done_count(latency_shot[lane], lane) <= next_ordered[lane])
        latency_shot[lane]++;
      shot = latency_shot[lane];
      if (shot < shot_count) begin
        if (lane_first_edge[lane][shot] < 0) lane_first_edge[lane][shot] = edge_number;
        lane_last_edge[lane][shot] = edge_number;
      end
    end
    if (shot < pass_accepted && first_piece_edge[shot] < 0) first_piece_edge[shot] = edge_number;
  endfunction

  // Shot that a piece in order belongs to, from the done counts
  function automatic int owner_shot(int lane, int piece);
    int low;
    int high;
    int middle;
    if (piece >= ordered_count[lane]) return NEVER;
    low  = 0;
    high = shot_count - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (done_count(middle, lane) > piece) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // The count-th shot from first on that has a piece in order in the lane,
  // counting on past the end of the stream. A shot whose pieces a lane holds
  // leaves its stages, so the stages bound only the shots that show.
  function automatic int visible_shot(int lane, int first, int count);
    int found;
    found = 0;
    for (int shot = first; shot < shot_count; shot++)
      if (done_count(shot, lane) > done_count(shot - 1, lane)) begin
        found++;
        if (found == count) return shot;
      end
    return shot_count + count - found;
  endfunction

  // Shots accepted and not finished that the block can hold: the shots in
  // the skid buffer and stages of a lane that has not finished the oldest,
  // and those ahead of that lane, of which the other lanes can hold one.
  function automatic int in_flight_limit();
    int limit;
    int last;
    limit = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (next_ordered[lane] < done_count(pass_done, lane)) begin
        last = visible_shot(lane, pass_done, SKID_PIECES + LANE_DEPTH + 1) - 1;
        if (last - pass_done + 1 + AHEAD_OF_LANES > limit) limit = last - pass_done + 1 + AHEAD_OF_LANES;
      end
    return limit;
  endfunction

  function automatic void update_done();
    logic finished;
    while (pass_done < pass_accepted) begin
      finished = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (next_ordered[lane] < done_count(pass_done, lane)) finished = 1'b0;
      if (!finished) break;
      pass_done++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // Handshakes on the coming rising edge, read by the drivers on that edge
  logic        shot_taken;
  logic        write_taken;
  logic        write_answered;
  logic        write_pending;
  logic [1:0]  write_response;
  logic        read_taken;
  logic        read_answered;
  logic        read_pending;
  logic [1:0]  read_response;
  logic [31:0] read_value;

  // Reset windows, in rising edges of clk
  int          core_fall_edge;
  logic        core_fall_on_axi;
  int          core_entry_edge;
  int          core_exit_edge;
  int          core_rise_edge;
  int          axi_fall_edge;
  int          axi_rise_edge;
  logic        core_in_reset;
  logic        core_unsure;
  int          scan_pulse_edge;
  logic        scan_pulse_settling;
  logic        core_blocks_axi;
  logic        axi_in_reset;
  logic        core_started;
  logic        axi_started;

  // Samples of the previous falling edge
  logic        rst_n_before;
  logic        aresetn_before;
  logic        quiet_before;
  logic [LANES-1:0] valid_before;
  logic [LANES-1:0] ready_before;
  logic [103:0] data_before [LANES];
  logic [128:0] pchk_before [2];
  int          pchk_samples;
  logic        bvalid_before;
  logic        bready_before;
  logic [1:0]  bresp_before;
  logic        rvalid_before;
  logic        rready_before;
  logic [1:0]  rresp_before;
  logic [31:0] rdata_before;
  logic        write_offer_before;
  logic        read_offer_before;

  // Times of the first shot offered and of the edge that takes the last
  // piece, in ns whatever the time unit
  real         first_offer_ns;
  real         last_piece_ns;
  logic        piece_taking;

  // AXI transfer in progress
  logic        axi_open;
  logic        axi_open_write;
  int          axi_open_edge;
  int          cycle_limit;

  always @(negedge clk) begin : monitor
    int           edge_number;
    logic         quiet;
    logic         outstanding;
    int           in_flight;
    logic [103:0] piece;
    logic [128:0] pchk_in;
    logic [128:0] pchk_out;

    edge_number = clk_edges + 1;
    if (edge_number > cycle_limit) fatal($sformatf("watchdog: run still going after %0d cycles", cycle_limit));

    // Core reset window
    if (!rst_n && rst_n_before) begin
      core_fall_edge   = edge_number;
      core_fall_on_axi = axi_falling;
      core_rise_edge   = NEVER;
    end
    if (rst_n && !rst_n_before) core_rise_edge = edge_number;
    rst_n_before    = rst_n;
    core_entry_edge = core_fall_edge + (core_fall_on_axi ? CORE_ENTRY_ON_AXI : CORE_ENTRY_BETWEEN);
    core_exit_edge  = core_rise_edge + CORE_EXIT;
    if (core_exit_edge <= core_entry_edge) core_exit_edge = core_entry_edge + 1;
    core_in_reset   = edge_number > core_entry_edge && edge_number <= core_exit_edge + 1;
    core_unsure     = edge_number == core_exit_edge + 2;
    core_blocks_axi = edge_number > core_entry_edge && edge_number <= core_rise_edge + CORE_AXI_BLOCKED;
    if (core_in_reset && edge_number >= FIRST_JUDGED) core_started = 1'b1;
    if (core_started && core_in_reset) pieces_barred = 1'b1;
    if (edge_number == core_entry_edge) core_entry_held = lane_input_held;
    if (edge_number == axi_fall_edge + 2) axi_entry_held = lane_input_held;
    scan_pulse_settling = edge_number >= scan_pulse_edge && edge_number < scan_pulse_edge + SCAN_PULSE_SETTLE;
    quiet = core_started && !core_in_reset && !core_unsure && !scan_pulse_settling;

    if (core_started && core_in_reset) begin
      if (shot_ready !== 1'b0) fail("shot_ready high while the core is in reset");
      if (piece_valid !== '0) fail($sformatf("piece_valid %b while the core is in reset", piece_valid));
      if (pchk_out_valid !== 1'b0 || pchk_out_data !== '0) fail("pattern-check outputs not cleared in reset");
    end

    // Feedthrough
    pchk_in  = {pchk_in_valid, pchk_in_data};
    pchk_out = {pchk_out_valid, pchk_out_data};
    if (core_started && !core_in_reset && pchk_samples >= 2) begin
      if (quiet && pchk_out !== pchk_before[1])
        fail($sformatf("pattern-check output %033h, expected %033h from two edges before", pchk_out, pchk_before[1]));
      if (!quiet && pchk_out !== '0 && pchk_out !== pchk_before[1])
        fail($sformatf("pattern-check output %033h near a reset, expected zero or %033h", pchk_out, pchk_before[1]));
    end
    pchk_before[1] = pchk_before[0];
    pchk_before[0] = pchk_in;
    pchk_samples++;

    // Shots in flight
    outstanding = pass_accepted > pass_done;
    in_flight   = pass_accepted - pass_done;
    if (pass_active && !pass_cut && outstanding) busy_cycles++;
    if (in_flight > max_in_flight) max_in_flight = in_flight;
    if (quiet && pass_active && !pass_cut && in_flight > AHEAD_OF_LANES + SKID_PIECES + LANE_DEPTH &&
        in_flight > in_flight_limit() && !in_flight_reported) begin
      fail($sformatf("%0d shots accepted and not finished, more than the buffer, its registers and the lanes hold (%0d)",
                     in_flight, in_flight_limit()));
      in_flight_reported = 1'b1;
    end
    if (pass_active && quiet && shot_ready === 1'b0) ready_low_cycles++;
    if (quiet && quiet_before && check_ready_full && shot_ready === 1'b0 && in_flight < FULL_SHOTS)
      fail($sformatf("shot_ready low with only %0d shots in the block", in_flight));

    // A lane waiting on piece_ready stops once its skid buffer holds three
    // pieces. Behind them it holds at most one shot a stage, and the other
    // lanes can take one shot more than it has taken.
    dispatch_bound = NEVER;
    dispatch_base  = NEVER;
    dispatch_lane  = -1;
    if (quiet && pass_active && !pass_cut)
      for (int lane = 0; lane < LANES; lane++)
        if (piece_valid[lane] === 1'b1 && piece_ready[lane] === 1'b0 &&
            owner_shot(lane, next_ordered[lane] + 2) < dispatch_base) begin
          dispatch_base  = owner_shot(lane, next_ordered[lane] + 2);
          dispatch_bound = visible_shot(lane, dispatch_base + 1, LANE_DEPTH + 1) - 1 + LANE_AHEAD;
          dispatch_lane  = lane;
        end

    // Drain window, from the last edge that takes a piece in order or holds
    // a lane to the edge that takes the last released piece
    if (pass_active && !pass_cut) begin
      if (!ordered_complete() || piece_ready !== '1) drain_start_edge = edge_number;
      if (!released_complete()) drain_end_edge = edge_number;
    end

    // Piece streams
    for (int lane = 0; lane < LANES; lane++) begin
      piece = piece_data[104*lane +: 104];
      if (quiet && quiet_before && valid_before[lane] && !ready_before[lane]) begin
        if (piece_valid[lane] !== 1'b1)
          fail($sformatf("lane %0d: piece_valid fell before the piece %s was taken", lane, piece_text(data_before[lane])));
        else if (piece !== data_before[lane])
          fail($sformatf("lane %0d: piece_data changed while waiting, was %s, now %s", lane,
                         piece_text(data_before[lane]), piece_text(piece)));
      end
      if (pass_active && piece_valid[lane] === 1'b1 && piece_ready[lane] === 1'b0) stalled_cycles[lane]++;
      if (quiet && pieces_barred && piece_valid[lane] === 1'b1)
        fail($sformatf("lane %0d: piece sent after a core reset, before any new shot: %s", lane, piece_text(piece)));
      if (core_started && piece_valid[lane] === 1'b1) begin
        if (pass_active && !pass_cut) note_presented(lane, piece, edge_number);
        if (piece_ready[lane] === 1'b1) begin
          take_piece(lane, piece);
          piece_taking = 1'b1;
        end
      end
      valid_before[lane] = piece_valid[lane];
      ready_before[lane] = piece_ready[lane];
      data_before[lane]  = piece;
    end

    // Shot input
    shot_taken = shot_valid === 1'b1 && shot_ready === 1'b1;
    if (core_started && shot_taken) begin
      shots_total++;
      if (sweep_active) sweep_accept_edge = edge_number;
      if (pass_active && !pass_cut) begin
        if (pass_accepted < shot_count) accept_edge[pass_accepted] = edge_number;
        pass_accepted++;
      end
    end
    if (pass_active && !pass_cut) update_done();
    quiet_before = quiet;

    if (axi_falling) sample_axi(edge_number);
  end

  always @(posedge clk) begin : piece_time
    if (piece_taking) last_piece_ns = $realtime / 1ns;
    piece_taking = 1'b0;
  end

  function automatic void sample_axi(int edge_number);
    logic quiet;
    logic write_withdrawn;
    logic read_withdrawn;

    // AXI reset window
    if (!axi_aresetn && aresetn_before) begin
      axi_fall_edge = edge_number;
      axi_rise_edge = NEVER;
    end
    if (axi_aresetn && !aresetn_before) axi_rise_edge = edge_number;
    aresetn_before = axi_aresetn;
    axi_in_reset   = edge_number >= axi_fall_edge + AXI_ENTRY && edge_number <= axi_rise_edge + AXI_EXIT;
    if (axi_in_reset && edge_number >= FIRST_JUDGED) axi_started = 1'b1;
    quiet = axi_started && !axi_in_reset;

    if (axi_started && axi_in_reset) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI slave drives a ready or a response while in its own reset");
      axi_open = 1'b0;
    end
    if (core_blocks_axi && axi_started && (axi_awready || axi_wready || axi_arready))
      fail("AXI slave ready to accept while the core is in reset");

    // A master may drop a valid before its ready only in the AXI reset
    write_withdrawn = !axi_aresetn && write_offer_before && !(axi_awvalid && axi_wvalid);
    read_withdrawn  = !axi_aresetn && read_offer_before && !axi_arvalid;

    if (quiet) begin
      if (axi_awready !== axi_wready) fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
      if (axi_awready && !(axi_awvalid && axi_wvalid) && !write_withdrawn) fail("awready high without a write offered");
      if (axi_arready && !axi_arvalid && !read_withdrawn) fail("arready high without a read offered");
      if (axi_awready && axi_arready) fail("write and read taken on one edge");
      if (bvalid_before && !bready_before && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_before))
        fail("write response changed or dropped before bready");
      if (rvalid_before && !rready_before &&
          (axi_rvalid !== 1'b1 || axi_rresp !== rresp_before || axi_rdata !== rdata_before))
        fail("read response changed or dropped before rready");
      if (axi_rvalid && axi_rresp != 2'b00 && axi_rdata !== '0)
        fail($sformatf("read ending with %s returns data %08h, not zero", response_name(int'(axi_rresp)), axi_rdata));
    end

    // One transfer at a time
    if (quiet) begin
      if (axi_awvalid && axi_awready) begin
        if (axi_open) fail("write taken while another transfer is open");
        axi_open       = 1'b1;
        axi_open_write = 1'b1;
        axi_open_edge  = edge_number;
      end
      if (axi_arvalid && axi_arready) begin
        if (axi_open) fail("read taken while another transfer is open");
        axi_open       = 1'b1;
        axi_open_write = 1'b0;
        axi_open_edge  = edge_number;
      end
      if (axi_bvalid && !bvalid_before) begin
        if (!axi_open || !axi_open_write) fail("write response with no write open");
        else if (edge_number < axi_open_edge + 4)
          fail($sformatf("write response %s on edge %0d, less than two axi_aclk cycles after the transfer on edge %0d",
                         response_name(int'(axi_bresp)), edge_number, axi_open_edge));
      end
      if (axi_rvalid && !rvalid_before) begin
        if (!axi_open || axi_open_write) fail("read response with no read open");
        else if (edge_number < axi_open_edge + 4)
          fail($sformatf("read response %s on edge %0d, less than two axi_aclk cycles after the transfer on edge %0d",
                         response_name(int'(axi_rresp)), edge_number, axi_open_edge));
      end
      if (axi_bvalid && axi_bready) axi_open = 1'b0;
      if (axi_rvalid && axi_rready) axi_open = 1'b0;
    end

    write_taken    = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
    write_pending  = axi_bvalid;
    write_answered = axi_bvalid && axi_bready;
    write_response = axi_bresp;
    read_taken     = axi_arvalid && axi_arready;
    read_pending   = axi_rvalid;
    read_answered  = axi_rvalid && axi_rready;
    read_response  = axi_rresp;
    read_value     = axi_rdata;

    bvalid_before = axi_bvalid;
    bready_before = axi_bready;
    bresp_before  = axi_bresp;
    rvalid_before = axi_rvalid;
    rready_before = axi_rready;
    rresp_before  = axi_rresp;
    rdata_before  = axi_rdata;
    write_offer_before = axi_awvalid && axi_wvalid;
    read_offer_before  = axi_arvalid;
  endfunction

  // --------------------------------------------------------------------------
  // Checks inside the design
  // --------------------------------------------------------------------------

  // Built only with +define+INSIDE_CHECKS. Sign-off fails a bench that
  // reaches inside the design, and a netlist has none of these names, so
  // its build leaves them out and the twelve runs are repeated with them.
  logic [LANES-1:0] lane_input_held;
  logic [LANES-1:0] core_entry_held;
  logic [LANES-1:0] axi_entry_held;

`ifdef INSIDE_CHECKS
  for (genvar pass = 0; pass < LANES; pass++) begin : g_inside
    wire  [81:0] settings = {dut.u_regs.g_pass[pass].sf_shift_value, dut.u_regs.g_pass[pass].field_shift_value,
                             dut.u_regs.g_pass[pass].sf_offset_x_value, dut.u_regs.g_pass[pass].sf_offset_y_value,
                             dut.u_regs.g_pass[pass].field_offset_x_value,
                             dut.u_regs.g_pass[pass].field_offset_y_value};
    wire         grid_load = dut.g_lane[pass].u_lane.u_grid.shot_load;
    logic [81:0] settings_before;
    int          changed_edge = -NEVER;

    assign lane_input_held[pass] = dut.g_lane[pass].u_lane.input_valid;

    // The grid settings reach the grid stage over two cycles, so they must
    // not change on either of the two edges before a grid load.
    always @(negedge clk) begin : settings_check
      int edge_number;
      edge_number = clk_edges + 1;
      if (settings !== settings_before) changed_edge = edge_number - 1;
      settings_before = settings;
      if (grid_load === 1'b1 && edge_number >= FIRST_JUDGED && edge_number - changed_edge <= 2)
        fail($sformatf("grid settings of pass %0d changed on edge %0d, and lane %0d loads a shot into its grid register on edge %0d",
                       pass, changed_edge, pass, edge_number));
    end
  end
`else
  assign lane_input_held = '0;
`endif

`ifdef SETTINGS_MUTANT
  // Bench mutant: the register file sees busy low for one GRID write to
  // pass 2 made while shots are in flight, so that the write takes effect
  task automatic settings_mutant_write();
    int response;
    while (!(pass_active && pass_accepted >= shot_count / 2)) tick_clk();
    force dut.u_regs.busy = 1'b0;
    axi_write(pass_address(2, GRID), 32'h00000C0A, 4'hF, 0, response);
    release dut.u_regs.busy;
    $display("settings mutant: GRID write to pass 2 with %0d shots in flight ended with %s", pass_accepted - pass_done,
             response_name(response));
  endtask
`endif

  // --------------------------------------------------------------------------
  // Piece ready and feedthrough drivers
  // --------------------------------------------------------------------------

  int               stall_mode;
  logic [LANES-1:0] stall_lanes;
  int               stall_left [LANES];
  int               column_delay;
  int               column_length;
  int               held_lane;
  logic             pchk_toggle;

  always @(posedge clk) begin : ready_driver
    logic [LANES-1:0] ready;
    int               first;
    int               second;

    #(period_ns / 4.0);
    for (int lane = 0; lane < LANES; lane++)
      if (stall_left[lane] > 0) stall_left[lane]--;

    case (stall_mode)
      STALL_LANES: begin
        // One lane or two at once, for up to 40 cycles
        if (stall_left.sum() == 0 && $urandom_range(0, 5) == 0) begin
          first             = $urandom_range(0, LANES - 1);
          stall_left[first] = $urandom_range(1, 40);
          if ($urandom_range(0, 2) == 0) begin
            second             = (first + $urandom_range(1, LANES - 1)) % LANES;
            stall_left[second] = $urandom_range(1, 40);
          end
        end
      end
      STALL_SPARSE: begin
        for (int lane = 0; lane < LANES; lane++)
          if (stall_lanes[lane] && stall_left[lane] == 0 && $urandom_range(0, 7) == 0)
            stall_left[lane] = $urandom_range(1, 6);
      end
      STALL_ONE: begin
        // Each lane in turn, long enough for every other lane to stop
        if (stall_left.sum() == 0 && $urandom_range(0, 19) == 0) begin
          stall_left[held_lane] = $urandom_range(30, 400);
          held_lane             = (held_lane + 1) % LANES;
        end
      end
      STALL_COLUMN: begin
        // Every lane stops a few cycles after a shot that comes just ahead
        // of a column change, so its last pieces wait inside the lanes.
        if (shot_taken && pass_active && pass_accepted < shot_count && closes_column[pass_accepted]) begin
          column_delay  = $urandom_range(0, 8);
          column_length = $urandom_range(2, 12);
        end
        if (column_delay > 0) begin
          column_delay--;
          if (column_delay == 0)
            for (int lane = 0; lane < LANES; lane++) stall_left[lane] = column_length;
        end
      end
      default: ;
    endcase

    for (int lane = 0; lane < LANES; lane++) ready[lane] = stall_left[lane] == 0 && stall_mode != STALL_ALL;
    piece_ready = ready;

    if (pchk_toggle) begin
      pchk_in_valid = !pchk_in_valid;
      pchk_in_data  = ~pchk_in_data;
    end else begin
      pchk_in_valid = 1'($urandom_range(0, 1));
      pchk_in_data  = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Shot driver
  // --------------------------------------------------------------------------

  logic stream_abort;
  logic stream_running;

  task automatic drive_shots();
    int waited;
    int idle;
    stream_running = 1'b1;
    for (int shot = 0; shot < shot_count && !stream_abort; shot++) begin
      idle = int'(shot_word[shot][119:104]);
      for (int i = 0; i < idle && !stream_abort; i++) tick_clk();
      if (stream_abort) break;

      shot_valid = 1'b1;
      shot_data  = shot_word[shot][95:0];
      if (shot == 0) first_offer_ns = $realtime / 1ns;
      waited = 0;
      do begin
        tick_clk();
        waited++;
        if (waited > SHOT_TIMEOUT && !stream_abort)
          fatal($sformatf("shot %0d not accepted within %0d cycles", shot, SHOT_TIMEOUT));
      end while (!shot_taken && !stream_abort);
      shot_valid = 1'b0;
    end
    shot_valid     = 1'b0;
    stream_running = 1'b0;
  endtask

  task automatic start_stream();
    stream_abort   = 1'b0;
    stream_running = 1'b1;
    fork
      drive_shots();
    join_none
  endtask

  task automatic stop_stream();
    stream_abort = 1'b1;
    while (stream_running) tick_clk();
    stream_abort = 1'b0;
  endtask

  task automatic wait_accepted(input int count);
    while (pass_accepted < count && stream_running) tick_clk();
  endtask

  // The stream ends with last, so the stores must be empty DRAIN_CYCLES
  // after the lanes have sent their last piece in order with no lane held.
  // Once every piece is out the bench waits a further DRAIN_CYCLES, in which
  // any extra piece of the stores shows up.
  task automatic finish_stream();
    int waited;
    while (stream_running) tick_clk();
    stall_mode = STALL_NONE;
    waited = 0;
    while (!pass_complete() && waited < DRAIN_TIMEOUT) begin
      tick_clk();
      waited++;
    end
    judge_drain();
    repeat (DRAIN_CYCLES) tick_clk();
    end_pass();
  endtask

  function automatic void judge_drain();
    if (pass_cut) return;
    if (!last_shot_visible) begin
      $display("pass %0d: drain time not judged, the last shot has every piece held in some lane",
               passes_completed + 1);
      return;
    end
    if (!pass_complete()) return;
    drain_cycles = drain_end_edge > drain_start_edge ? drain_end_edge - drain_start_edge : 0;
    $display("pass %0d: last released piece %0d cycles after the last piece in order, limit %0d",
             passes_completed + 1, drain_cycles, DRAIN_CYCLES);
    if (drain_cycles > DRAIN_CYCLES)
      fail($sformatf("stores still held pieces %0d cycles after the last piece in order of a stream ending with last",
                     drain_cycles));
  endfunction

  task automatic play_pass(input int mode, input logic [LANES-1:0] lanes);
    begin_pass();
    stall_lanes = lanes;
    stall_mode  = mode;
    start_stream();
    finish_stream();
  endtask

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------

  logic axi_abort;
  int   write_taken_edge;
  int   write_answered_edge;
  int   read_taken_edge;
  int   read_answered_edge;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int hold, output int response);
    tick_axi();
    axi_write_now(address, data, strobe, hold, response);
  endtask

  task automatic axi_read(input logic [11:0] address, input int hold, output logic [31:0] data, output int response);
    tick_axi();
    axi_read_now(address, hold, data, response);
  endtask

  // The _now forms start driving at once, so the caller must stand just
  // after an axi_aclk edge.
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int hold, output int response);
    int waited;
    int held;
    response = LOST;

    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b0;

    waited = 0;
    do begin
      tick_axi();
      waited++;
      if (axi_abort) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      if (waited > AXI_TIMEOUT) fatal($sformatf("write to %03h not taken within %0d AXI cycles", address, AXI_TIMEOUT));
    end while (!write_taken);
    write_taken_edge = clk_edges;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (hold == 0) axi_bready = 1'b1;

    waited = 0;
    held   = 0;
    do begin
      tick_axi();
      waited++;
      if (axi_abort) begin
        axi_bready = 1'b0;
        return;
      end
      if (waited > AXI_TIMEOUT + hold) fatal($sformatf("write to %03h not answered within %0d AXI cycles", address, AXI_TIMEOUT));
      if (write_pending && !write_answered) begin
        held++;
        if (held >= hold) axi_bready = 1'b1;
      end
    end while (!write_answered);
    write_answered_edge = clk_edges;
    response = int'(write_response);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_now(input logic [11:0] address, input int hold, output logic [31:0] data,
                              output int response);
    int waited;
    int held;
    response = LOST;
    data     = '0;

    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b0;

    waited = 0;
    do begin
      tick_axi();
      waited++;
      if (axi_abort) begin
        axi_arvalid = 1'b0;
        return;
      end
      if (waited > AXI_TIMEOUT) fatal($sformatf("read of %03h not taken within %0d AXI cycles", address, AXI_TIMEOUT));
    end while (!read_taken);
    read_taken_edge = clk_edges;
    axi_arvalid = 1'b0;
    if (hold == 0) axi_rready = 1'b1;

    waited = 0;
    held   = 0;
    do begin
      tick_axi();
      waited++;
      if (axi_abort) begin
        axi_rready = 1'b0;
        return;
      end
      if (waited > AXI_TIMEOUT + hold) fatal($sformatf("read of %03h not answered within %0d AXI cycles", address, AXI_TIMEOUT));
      if (read_pending && !read_answered) begin
        held++;
        if (held >= hold) axi_rready = 1'b1;
      end
    end while (!read_answered);
    read_answered_edge = clk_edges;
    response = int'(read_response);
    data     = read_value;
    axi_rready = 1'b0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int expected, input string what);
    int response;
    axi_write(address, data, strobe, 0, response);
    if (response != expected)
      fail($sformatf("%s: write of %08h (strobes %b) to %03h ended with %s, expected %s", what, data, strobe, address,
                     response_name(response), response_name(expected)));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_value, input int expected,
                            input string what);
    int          response;
    logic [31:0] value;
    axi_read(address, 0, value, response);
    if (response != expected)
      fail($sformatf("%s: read of %03h ended with %s, expected %s", what, address, response_name(response),
                     response_name(expected)));
    else if (value !== expected_value)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, value, expected_value));
  endtask

  // --------------------------------------------------------------------------
  // Configuration and counters
  // --------------------------------------------------------------------------

  function automatic logic [31:0] configured(logic [11:0] address);
    logic [11:0] offset;
    offset = (address - PASS_BASE) % PASS_STRIDE;
    if (config_value.exists(address)) return config_value[address];
    return register_reset(offset);
  endfunction

  task automatic apply_config();
    logic [11:0] address;
    logic [31:0] data;
    config_value.delete();
    for (int i = 0; i < config_count; i++) begin
      address = config_word[i][43:32];
      data    = config_word[i][31:0];
      write_check(address, data, 4'hF, OKAY, "configuration");
      config_value[address] = data & register_mask((address - PASS_BASE) % PASS_STRIDE);
    end
    check_config("configuration read-back");
  endtask

  task automatic check_config(input string what);
    logic [11:0] address;
    for (int pass = 0; pass < LANES; pass++)
      for (int i = 0; i < 6; i++) begin
        address = pass_address(pass, CONFIG_OFFSETS[i]);
        read_check(address, configured(address), OKAY, what);
      end
  endtask

  // Every register at its reset value, except the one at skip
  task automatic check_reset_values(input logic [11:0] skip, input string what);
    logic [11:0] address;
    read_check(ID, ID_VALUE, OKAY, what);
    read_check(STATUS, STATUS_IDLE, OKAY, what);
    read_check(COUNTER_CLEAR, 32'h0, OKAY, what);
    read_check(SHOT_COUNT, 32'h0, OKAY, what);
    for (int pass = 0; pass < LANES; pass++) begin
      for (int i = 0; i < 6; i++) begin
        address = pass_address(pass, CONFIG_OFFSETS[i]);
        if (address != skip) read_check(address, register_reset(CONFIG_OFFSETS[i]), OKAY, what);
      end
      for (int i = 0; i < 5; i++) read_check(pass_address(pass, COUNT_OFFSETS[i]), 32'h0, OKAY, what);
    end
  endtask

  function automatic string counter_name(int word);
    string names [5] = '{"PIECE_COUNT", "MERGE_COUNT", "RELEASE_COUNT", "CROSSED_COUNT", "ERROR_COUNT"};
    if (word == 0) return "SHOT_COUNT";
    return $sformatf("%s of pass %0d", names[(word - 1) % 5], (word - 1) / 5);
  endfunction

  function automatic logic [11:0] counter_address(int word);
    if (word == 0) return SHOT_COUNT;
    return pass_address((word - 1) / 5, COUNT_OFFSETS[(word - 1) % 5]);
  endfunction

  task automatic check_counters(input int passes);
    int          response;
    logic [31:0] value;
    logic [31:0] expected;
    for (int word = 0; word < 1 + 5 * LANES; word++) begin
      expected = expect_word[word] * passes;
      axi_read(counter_address(word), 0, value, response);
      if (response != OKAY || value !== expected)
        fail($sformatf("%s after %0d passes: read %08h (%s), expected %08h", counter_name(word), passes, value,
                       response_name(response), expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic reset_both();
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    repeat (16) tick_clk();
    tick_axi();
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    repeat (16) tick_clk();
  endtask

  // Stops just after the clk edge that sees a ready high for a transfer
  // which the next axi_aclk edge takes. With between set that clk edge is an
  // axi_aclk edge, so a change of rst_n made there is first sampled between
  // axi_aclk edges. Otherwise it is first sampled on the axi_aclk edge that
  // takes the transfer.
  task automatic wait_transfer_ready(input logic write, input logic between);
    int   waited;
    logic ready;
    waited = 0;
    do begin
      tick_clk();
      waited++;
      if (waited > 4 * AXI_TIMEOUT)
        fatal($sformatf("%s never became ready ahead of the reset", write ? "write" : "read"));
      ready = write ? axi_awready && axi_awvalid : axi_arready && axi_arvalid;
    end while (axi_rising != between || !ready);
  endtask

  // The transfer is taken on or just after the first edge that samples
  // rst_n low. The core reset reaches the AXI slave before the earliest
  // response, so the transfer must end with SLVERR, and a read must return
  // zero data. A long reset is released so that the first edge that samples
  // rst_n high lies between axi_aclk edges, or on one with release_on_axi
  // set, and the caller stands just after an edge of clk from which it can
  // offer an access before the slave can take one.
  task automatic core_reset_with_cut_transfer(input logic write, input int cycles, input logic between,
                                              input logic release_on_axi, input string what);
    int          response;
    logic [31:0] value;
    logic        done;
    done = 1'b0;
    fork
      begin
        if (write) axi_write(COUNTER_CLEAR, 32'h1, 4'hF, 0, response);
        else axi_read(ID, 0, value, response);
        done = 1'b1;
      end
    join_none
    wait_transfer_ready(write, between);
    rst_n = 1'b0;
    cut_pass();

    if (cycles > 1) begin
      repeat (cycles - 4) tick_clk();
      stop_stream();
      while (!done) tick_clk();
      tick_axi();
      if (release_on_axi) tick_clk();
    end else begin
      stream_abort = 1'b1;
      tick_clk();
    end
    rst_n = 1'b1;

    if (cycles <= 1) begin
      stop_stream();
      while (!done) tick_clk();
    end
    if (response != SLVERR)
      fail($sformatf("%s: %s cut by the core reset ended with %s, expected SLVERR", what, write ? "write" : "read",
                     response_name(response)));
    if (!write && value !== '0)
      fail($sformatf("%s: read cut by the core reset returned %08h, expected zero", what, value));
  endtask

  // The write is offered one clk cycle before the first edge that samples
  // rst_n low. A slave that raises its readies one cycle after the valids
  // then takes it on the edge that first sees the reset request, and must
  // answer SLVERR. A slave that takes it only after the reset answers OKAY.
  task automatic core_reset_at_offer(input string what);
    int   response;
    int   first_low;
    logic done;
    done = 1'b0;
    fork
      begin
        axi_write(COUNTER_CLEAR, 32'h1, 4'hF, 0, response);
        done = 1'b1;
      end
    join_none
    tick_axi();
    tick_clk();
    rst_n     = 1'b0;
    first_low = clk_edges + 1;
    repeat (10) tick_clk();
    rst_n = 1'b1;
    while (!done) tick_clk();
    if (write_taken_edge <= first_low + CORE_ENTRY_BETWEEN && response != SLVERR)
      fail($sformatf("%s: write taken on edge %0d, %0d edges after rst_n was first sampled low, ended with %s, expected SLVERR",
                     what, write_taken_edge, write_taken_edge - first_low, response_name(response)));
    if (write_taken_edge > first_low + CORE_ENTRY_BETWEEN && response != OKAY)
      fail($sformatf("%s: write taken after the reset ended with %s, expected OKAY", what, response_name(response)));
  endtask

  // First edge on which the slave can take a transfer after a core reset:
  // the second axi_aclk edge after the one of m + 3 and m + 4. The axi_aclk
  // edges are the odd edges of clk.
  function automatic int core_first_transfer();
    int seen;
    seen = core_rise_edge + 3;
    if (seen % 2 == 0) seen++;
    return seen + 4;
  endfunction

  // After an AXI reset alone the slave takes a transfer from the fourth
  // axi_aclk edge after the first that samples axi_aresetn high.
  function automatic int axi_first_transfer();
    return axi_rise_edge + 8;
  endfunction

  function automatic void check_first_transfer(input int taken, input int expected, input int released,
                                              input string what);
    if (taken != expected)
      fail($sformatf("%s: transfer offered ahead of the reset release taken on edge %0d, expected edge %0d", what,
                     taken, expected));
    else
      $display("%s: transfer taken on edge %0d, %0d edges after the first that samples the reset released", what,
               taken, taken - released);
  endfunction

  // A reset in mid-traffic must meet a shot in at least one lane input
  // register. Only the bench built with INSIDE_CHECKS can see them.
  function automatic void confirm_held(input logic [LANES-1:0] held, input string what);
`ifdef INSIDE_CHECKS
    if (held === '0) fail($sformatf("%s: no lane input register held a shot on the edge the reset took effect", what));
    else $display("%s: lane input registers %b held a shot on the edge the reset took effect", what, held);
`else
    $display("%s: lane input registers not seen, since the bench is built without INSIDE_CHECKS", what);
`endif
  endfunction

  // Start of a run of shots cut four ways, back to back
  function automatic int cut_run(input int which);
    int length;
    int found;
    length = 0;
    found  = 0;
    for (int shot = 0; shot < shot_count; shot++) begin
      length = shot_word[shot][103:96] == 8'd4 && shot_word[shot][119:104] == 16'd0 ? length + 1 : 0;
      if (length == CUT_RUN) begin
        if (found == which) return shot - CUT_RUN + 1;
        found++;
      end
    end
    fatal($sformatf("case %s has no run %0d of %0d shots cut four ways", case_name, which, CUT_RUN));
    return 0;
  endfunction

  // Scan mode bypasses both reset synchronizers. These pulses start a
  // quarter period after a clk edge and last an eighth of a period, so no
  // edge samples them and only the bypass can reset the domain.
  task automatic scan_mode_core_pulse();
    scan_mode = 1'b1;
    repeat (2) tick_clk();
    if (shot_ready !== 1'b1) fail("shot_ready low ahead of the rst_n pulse in scan mode");

    rst_n           = 1'b0;
    scan_pulse_edge = clk_edges + 1;
    #(period_ns / 8.0);
    if (shot_ready !== 1'b0) fail("shot_ready still high during an rst_n pulse in scan mode");
    if (pchk_out_valid !== 1'b0 || pchk_out_data !== '0)
      fail("pattern-check outputs not cleared during an rst_n pulse in scan mode");
    rst_n = 1'b1;

    // The reset request to the AXI domain must settle before scan_mode
    // falls, or the request and its acknowledge reset the core once more.
    repeat (16) tick_clk();
    if (shot_ready !== 1'b1) fail("shot_ready not high again after the rst_n pulse in scan mode");
    scan_mode = 1'b0;
    repeat (4) tick_clk();
  endtask

  task automatic scan_mode_axi_pulse();
    int   response;
    int   waited;
    logic done;
    done = 1'b0;
    fork
      begin
        axi_write(COUNTER_CLEAR, 32'h0, 4'hF, AXI_TIMEOUT, response);
        done = 1'b1;
      end
    join_none

    waited = 0;
    do begin
      tick_axi();
      waited++;
      if (waited > 2 * AXI_TIMEOUT) fatal("write response never pending ahead of the AXI reset pulse");
    end while (!write_pending);
    scan_mode = 1'b1;
    tick_axi();

    axi_aresetn = 1'b0;
    #(period_ns / 8.0);
    if (axi_bvalid !== 1'b0) fail("write response still pending during an axi_aresetn pulse in scan mode");
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_rvalid !== 1'b0)
      fail("AXI readies or read response not cleared during an axi_aresetn pulse in scan mode");
    axi_aresetn = 1'b1;

    // No sample saw the pulse, so the monitor drops the open write itself
    axi_open      = 1'b0;
    bvalid_before = 1'b0;
    axi_abort     = 1'b1;
    while (!done) tick_axi();
    axi_abort = 1'b0;
    scan_mode = 1'b0;
    tick_axi();
  endtask

  // --------------------------------------------------------------------------
  // Busy sweep
  // --------------------------------------------------------------------------

  // Offsets are the perform edge of the write minus the acceptance edge of
  // the shot. An idle slave takes a write two axi_aclk edges after it is
  // offered, and the register file performs it on the third clk edge that
  // samples the request, so the perform edge always lies between axi_aclk
  // edges and an odd offset puts the acceptance on an axi_aclk edge.
  localparam int SWEEP_FIRST   = -4;
  localparam int SWEEP_LAST    = 30;
  localparam int SWEEP_MARGIN  = 8;
  localparam int SWEEP_SETTLE  = 24;
  localparam int SWEEP_TIMEOUT = 200;
  localparam int WRITE_TAKE    = 4;
  localparam int WRITE_PERFORM = 3;
  localparam int BUSY_TAIL     = 1;
  localparam int BUSY_WORDS    = 64;

  logic [127:0] busy_word [BUSY_WORDS];
  logic [11:0]  sweep_address;
  logic [31:0]  sweep_value [2];
  logic [95:0]  sweep_shot;
  logic [103:0] sweep_pieces [2][LANES][$];

  task automatic load_busy_sweep();
    int count;
    for (int i = 0; i < BUSY_WORDS; i++) busy_word[i] = '1;
    $readmemh(vector_path("busy.hex"), busy_word);
    sweep_address  = busy_word[0][75:64];
    sweep_value[0] = busy_word[0][31:0];
    sweep_value[1] = busy_word[0][63:32];
    sweep_shot     = busy_word[1][95:0];
    for (int setting = 0; setting < 2; setting++)
      for (int lane = 0; lane < LANES; lane++) sweep_pieces[setting][lane].delete();
    count = 2;
    while (count < BUSY_WORDS && busy_word[count] !== '1) begin
      sweep_pieces[busy_word[count][112]][busy_word[count][117:116]].push_back(busy_word[count][103:0]);
      count++;
    end
    if (count == BUSY_WORDS || count == 2) fatal("busy.hex is empty or has no end marker");
    if (configured(sweep_address) !== sweep_value[0])
      fatal($sformatf("busy.hex starts from %08h at %03h, but the case configures %08h", sweep_value[0],
                      sweep_address, configured(sweep_address)));
  endtask

  function automatic void sweep_piece(int lane, logic [103:0] piece, int edge_number);
    sweep_received[lane].push_back(piece);
    sweep_last_edge = edge_number;
  endfunction

  function automatic int sweep_count(int setting);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) count += sweep_pieces[setting][lane].size();
    return count;
  endfunction

  function automatic int sweep_arrived();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) count += sweep_received[lane].size();
    return count;
  endfunction

  // Pieces without released in order, released pieces as a set
  function automatic void sweep_compare(int setting, string what);
    logic [103:0] ordered [$];
    logic [103:0] released [$];
    int           next;
    int           found;
    for (int lane = 0; lane < LANES; lane++) begin
      ordered.delete();
      released.delete();
      foreach (sweep_pieces[setting][lane][i]) begin
        if (sweep_pieces[setting][lane][i][103]) released.push_back(sweep_pieces[setting][lane][i]);
        else ordered.push_back(sweep_pieces[setting][lane][i]);
      end
      next = 0;
      foreach (sweep_received[lane][i]) begin
        if (sweep_received[lane][i][103]) begin
          found = -1;
          foreach (released[j]) if (found < 0 && released[j] === sweep_received[lane][i]) found = j;
          if (found < 0) fail($sformatf("%s: lane %0d released piece not expected: %s", what, lane,
                                        piece_text(sweep_received[lane][i])));
          else released.delete(found);
        end else if (next >= ordered.size()) begin
          fail($sformatf("%s: lane %0d piece beyond the %0d expected in order: %s", what, lane, ordered.size(),
                         piece_text(sweep_received[lane][i])));
        end else begin
          if (sweep_received[lane][i] !== ordered[next])
            fail($sformatf("%s: lane %0d piece %0d in order: expected %s, got %s", what, lane, next,
                           piece_text(ordered[next]), piece_text(sweep_received[lane][i])));
          next++;
        end
      end
      if (next < ordered.size())
        fail($sformatf("%s: lane %0d: %0d of %0d pieces in order never sent, first missing %s", what, lane,
                       ordered.size() - next, ordered.size(), piece_text(ordered[next])));
      if (released.size() > 0)
        fail($sformatf("%s: lane %0d: %0d released pieces never sent, one of them %s", what, lane, released.size(),
                       piece_text(released[0])));
    end
  endfunction

  // One shot and one write of the other value, offset edges apart. The
  // write meets busy when it is performed after the edge that accepts the
  // shot and no later than the edge that takes its last piece. The shot is
  // cut with the value in force on the edge that accepts it, and a write
  // that ends OKAY holds for every later shot.
  //
  // The lanes register their busy flags, so busy falls one edge after the
  // last piece is taken. A write performed in the BUSY_TAIL edges after it
  // may end either way, and only its effect is checked.
  task automatic sweep_offset(input int offset, inout int setting, inout int reach);
    int          write_after;
    int          shot_after;
    int          perform_edge;
    int          response;
    int          expected;
    int          shot_setting;
    int          waited;
    string       what;
    string       phase;
    string       note;

    write_after = 0;
    while (write_after + WRITE_TAKE + WRITE_PERFORM - offset < 1) write_after += 2;
    shot_after = write_after + WRITE_TAKE + WRITE_PERFORM - offset;

    for (int lane = 0; lane < LANES; lane++) sweep_received[lane].delete();
    sweep_accept_edge = -1;
    sweep_last_edge   = -1;
    tick_axi();
    fork
      begin
        repeat (write_after / 2) tick_axi();
        axi_write_now(sweep_address, sweep_value[1 - setting], 4'hF, 0, response);
      end
      begin
        repeat (shot_after - 1) tick_clk();
        shot_data  = sweep_shot;
        shot_valid = 1'b1;
        waited     = 0;
        do begin
          tick_clk();
          waited++;
          if (waited > SHOT_TIMEOUT) fatal("busy sweep: shot not accepted");
        end while (!shot_taken);
        shot_valid = 1'b0;
      end
    join

    // Pieces of the shot under either value
    perform_edge = write_taken_edge + WRITE_PERFORM;
    waited = 0;
    while (sweep_arrived() < sweep_count(0) && sweep_arrived() < sweep_count(1) && waited < SWEEP_TIMEOUT) begin
      tick_clk();
      waited++;
    end
    repeat (SWEEP_SETTLE) tick_clk();

    what = $sformatf("busy sweep offset %0d", offset);
    if (perform_edge - sweep_accept_edge != offset)
      fail($sformatf("%s: write performed on edge %0d and shot accepted on edge %0d, %0d apart", what,
                     perform_edge, sweep_accept_edge, perform_edge - sweep_accept_edge));
    expected = OKAY;
    if (perform_edge > sweep_accept_edge && perform_edge <= sweep_last_edge) expected = SLVERR;
    if (perform_edge > sweep_last_edge && perform_edge <= sweep_last_edge + BUSY_TAIL) expected = response;
    if (response != expected)
      fail($sformatf("%s: write of %08h to %03h performed on edge %0d, shot accepted on edge %0d, last piece on edge %0d, ended with %s, expected %s",
                     what, sweep_value[1 - setting], sweep_address, perform_edge, sweep_accept_edge,
                     sweep_last_edge, response_name(response), response_name(expected)));
    phase = sweep_accept_edge % 2 == 1 ? "on an axi_aclk edge" : "between axi_aclk edges";
    note  = perform_edge > sweep_last_edge && perform_edge <= sweep_last_edge + BUSY_TAIL ? ", either allowed" : "";
    $display("%s: shot accepted on edge %0d %s, write performed on edge %0d, last piece on edge %0d, %s%s", what,
             sweep_accept_edge, phase, perform_edge, sweep_last_edge, response_name(response), note);

    shot_setting = setting;
    if (response == OKAY) begin
      if (perform_edge <= sweep_accept_edge) shot_setting = 1 - setting;
      setting = 1 - setting;
    end
    sweep_compare(shot_setting, what);
    read_check(sweep_address, sweep_value[setting], OKAY, what);
    if (sweep_last_edge - sweep_accept_edge > reach) reach = sweep_last_edge - sweep_accept_edge;
  endtask

  task automatic busy_sweep();
    int setting;
    int reach;
    load_busy_sweep();
    if (cycle_limit < clk_edges + 400 * (SWEEP_LAST - SWEEP_FIRST + 1))
      cycle_limit = clk_edges + 400 * (SWEEP_LAST - SWEEP_FIRST + 1);
    setting      = 0;
    reach        = 0;
    sweep_active = 1'b1;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) sweep_offset(offset, setting, reach);
    sweep_active = 1'b0;
    $display("busy sweep: offsets %0d to %0d, last piece at most %0d edges after the shot was accepted",
             SWEEP_FIRST, SWEEP_LAST, reach);
    if (reach + SWEEP_MARGIN > SWEEP_LAST)
      fail($sformatf("busy sweep ends %0d edges after acceptance, less than %0d past the last piece", SWEEP_LAST,
                     SWEEP_MARGIN));
    if (setting != 0) write_check(sweep_address, sweep_value[0], 4'hF, OKAY, "restore after the busy sweep");
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_plain(input string name);
    load_case(name);
    reset_both();
    apply_config();
    play_pass(STALL_NONE, '0);
    check_counters(1);
  endtask

  task automatic run_sustained();
    real percent;
`ifdef SETTINGS_MUTANT
    fork
      settings_mutant_write();
    join_none
`endif
    run_plain("sustained");
    percent = busy_cycles > 0 ? 100.0 * ideal_cycles / busy_cycles : 0.0;
    $display("sustained: %0d shots, %0d ideal cycles, %0d cycles with a shot in the block, buffer peak %0d",
             shot_count, ideal_cycles, busy_cycles, max_in_flight);
    $display("throughput %0.2f %%", percent);
    $display("FIGURE throughput_pct %0.2f", percent);
  endtask

  // Shots marked in shots.hex stand close behind held slivers. The others
  // come 40 idle cycles apart and find no shot in the block. The figure
  // counts a shot's own pieces only. The worst with the pieces that a shot
  // releases counted as its own is printed beside it.
  task automatic run_latency();
    int   worst [2][2];
    int   worst_shot [2][2];
    int   measured [2][2];
    int   held;
    int   latency;
    int   group;
    int   first;
    logic visible;
    string names [2] = '{"isolated shots", "column close behind held slivers"};
    run_plain("latency");
    worst      = '{'{0, 0}, '{0, 0}};
    worst_shot = '{'{-1, -1}, '{-1, -1}};
    measured   = '{'{0, 0}, '{0, 0}};
    held       = 0;
    for (int shot = 0; shot < shot_count; shot++) begin
      visible = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (done_count(shot, lane) > done_count(shot - 1, lane)) visible = 1'b1;
      group = int'(shot_word[shot][120]);
      if (!group && shot_word[shot][119:104] < ISOLATED_GAP)
        fail($sformatf("shot %0d: not marked, and only %0d idle cycles after the shot before", shot,
                       shot_word[shot][119:104]));
      if (!visible) held++;
      if (visible && first_piece_edge[shot] < 0) fail($sformatf("shot %0d: no piece of it seen on any lane", shot));
      if (owns_release[shot] && first_release_edge[shot] < 0)
        fail($sformatf("shot %0d: none of the pieces it releases seen on any lane", shot));
      if (accept_edge[shot] < 0) continue;

      // Own pieces, then own and released pieces
      for (int rule = 0; rule < 2; rule++) begin
        first = visible ? first_piece_edge[shot] : -1;
        if (rule == 1 && first_release_edge[shot] >= 0 && (first < 0 || first_release_edge[shot] < first))
          first = first_release_edge[shot];
        if (first < 0) continue;
        latency = first - accept_edge[shot];
        measured[rule][group]++;
        if (latency > worst[rule][group]) begin
          worst[rule][group]      = latency;
          worst_shot[rule][group] = shot;
        end
      end
    end
    for (int group = 0; group < 2; group++)
      $display("latency: %s worst %0d cycles (shot %0d) over %0d shots", names[group], worst[0][group],
               worst_shot[0][group], measured[0][group]);
    $display("latency: %0d shots have every piece held, so have no latency", held);
    for (int group = 0; group < 2; group++)
      $display("latency: released pieces counted as the shot's own, %s worst %0d cycles (shot %0d) over %0d shots",
               names[group], worst[1][group], worst_shot[1][group], measured[1][group]);
    if (measured[0][1] == 0) fail("latency case has no shot behind held slivers");
    $display("FIGURE latency_cycles %0d", worst[0][0] > worst[0][1] ? worst[0][0] : worst[0][1]);

    // The queued-burst case follows in the same run, because sign-off
    // takes at most twelve runs
    run_queued_burst();
  endtask

  // A burst fills the prefetch queue and the shots behind it catch up with
  // their ideal ends (section 6.2 of the specification), found from the
  // acceptance edges and the ideal cycles of shots.hex. A shot accepted
  // before the ideal end of the shot before may add the cycles up to that
  // end to the table's ten, and one accepted no earlier may not exceed them.
  task automatic run_queued_burst();
    int previous_end;
    int growth;
    int latency;
    int bound;
    int stream;
    int checked [QUEUE_STREAMS];
    int worst [QUEUE_STREAMS];
    int worst_shot [QUEUE_STREAMS];
    int caught_up [QUEUE_STREAMS];
    int caught_up_worst [QUEUE_STREAMS];
    int over [QUEUE_STREAMS];
    int spread [QUEUE_STREAMS][int];
    string counts;
    run_plain("queued_burst");

    for (int i = 0; i < QUEUE_STREAMS; i++) begin
      checked[i]         = 0;
      worst[i]           = 0;
      worst_shot[i]      = -1;
      caught_up[i]       = 0;
      caught_up_worst[i] = 0;
      over[i]            = 0;
    end
    stream       = -1;
    previous_end = -1;
    for (int shot = 0; shot < shot_count; shot++) begin
      if (shot == 0 || shot_word[shot][119:104] >= ISOLATED_GAP) stream++;
      if (stream >= QUEUE_STREAMS) fatal($sformatf("queued-burst case has more than %0d streams", QUEUE_STREAMS));
      if (accept_edge[shot] < 0 || first_piece_edge[shot] < 0) begin
        fail($sformatf("queued burst: shot %0d not accepted or no piece of it seen", shot));
        continue;
      end

      growth  = previous_end > accept_edge[shot] ? previous_end - accept_edge[shot] : 0;
      latency = first_piece_edge[shot] - accept_edge[shot];
      bound   = TABLE_LATENCY + growth;
      checked[stream]++;
      spread[stream][latency] += 1;
      if (latency > worst[stream]) begin
        worst[stream]      = latency;
        worst_shot[stream] = shot;
      end
      if (growth == 0) begin
        caught_up[stream]++;
        if (latency > caught_up_worst[stream]) caught_up_worst[stream] = latency;
      end
      if (latency > bound) begin
        if (over[stream] == 0)
          fail($sformatf("queued burst: shot %0d accepted on edge %0d, %0d cycles to its first piece, bound %0d (ideal end of the shot before on edge %0d)",
                         shot, accept_edge[shot], latency, bound, previous_end));
        over[stream]++;
      end
      previous_end = (previous_end > accept_edge[shot] ? previous_end : accept_edge[shot]) + int'(shot_word[shot][103:96]);
    end

    for (int i = 0; i < QUEUE_STREAMS; i++) begin
      counts = "";
      foreach (spread[i][cycles]) counts = {counts, $sformatf(" %0d:%0d", cycles, spread[i][cycles])};
      $display("queued burst: stream %0d, %0d shots checked, worst %0d cycles (shot %0d), %0d accepted no earlier than the ideal end of the shot before with worst %0d, %0d over their bound",
               i + 1, checked[i], worst[i], worst_shot[i], caught_up[i], caught_up_worst[i], over[i]);
      $display("queued burst: stream %0d, shots by cycles to the first piece%s", i + 1, counts);
      if (caught_up[i] == 0) fail($sformatf("queued burst: stream %0d has no shot that catches up with its ideal end", i + 1));
    end
  endtask

  task automatic run_virus();
    int first_edge;
    int last_edge;
    pchk_toggle = 1'b1;
    load_case("virus");
    load_access_counts();
    reset_both();
    apply_config();
    first_edge = clk_edges;
    play_pass(STALL_NONE, '0);
    last_edge = clk_edges - DRAIN_CYCLES;
    check_counters(1);

    $display("virus: %0d shots accepted in %0d cycles from the first shot offered to the last piece sent",
             shot_count, last_edge - first_edge);
    $display("FIGURE traffic_start_ns %0.3f", first_offer_ns);
    $display("FIGURE traffic_end_ns %0.3f", last_piece_ns);
    $display("virus: macro access counts below come from the reference model; the bench cannot see inside the design");
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < 3; bank++)
        $display("virus: held store lane %0d bank %0d: %0d reads, %0d writes", lane, bank,
                 access_word[2 * lane], access_word[2 * lane + 1]);
    for (int bank = 0; bank < 3; bank++)
      $display("virus: shot buffer bank %0d: %0d writes, %0d reads", bank, access_word[2 * LANES],
               access_word[2 * LANES + 1]);
  endtask

  // The first pass runs without back-pressure, and the shots that one pass
  // alone cuts must let the lanes run one shot apart. The third holds one
  // lane at a time for 30 to 400 cycles while the others run.
  task automatic run_backpressure();
    load_case("backpressure");
    reset_both();
    apply_config();
    play_pass(STALL_NONE, '0);
    $display("backpressure: %0d of %0d shots had the next shot at a lane's port no later than another lane's last piece of them",
             apart_shots, shot_count);
    if (apart_shots == 0) fail("lanes never ran one shot apart, as if every lane took each shot on one edge");
    play_pass(STALL_LANES, '1);
    play_pass(STALL_ONE, '1);
    if (bound_slack == NEVER) fail("no lane sent a piece while another lane waited on piece_ready");
    check_counters(3);
  endtask

  task automatic run_reset_core();
    logic [11:0] first_address;
    logic [31:0] value;
    int          response;
    load_case("reset_core");
    reset_both();
    apply_config();

    // Long core reset in a run of shots that pass 2 alone cuts, with a shot
    // offered and a write being taken, first sampled on an axi_aclk edge
    begin_pass();
    start_stream();
    wait_accepted(cut_run(0) + CUT_DELAY);
    core_reset_with_cut_transfer(1'b1, 40, 1'b0, 1'b0, "long core reset");
    confirm_held(core_entry_held, "long core reset");

    // Write offered on the first axi_aclk edge after the release
    first_address = pass_address(0, MIN_WIDTH);
    axi_write_now(first_address, 32'h00001234, 4'hF, 0, response);
    if (response != OKAY)
      fail($sformatf("write offered with the core reset release ended with %s, expected OKAY", response_name(response)));
    check_first_transfer(write_taken_edge, core_first_transfer(), core_rise_edge, "write after the long core reset");
    read_check(first_address, 32'h00001234, OKAY, "first write after the core reset");
    check_reset_values(first_address, "registers after the core reset");
    write_check(first_address, register_reset(MIN_WIDTH), 4'hF, OKAY, "restore");
    apply_config();

    // One-cycle rst_n pulse, first sampled between axi_aclk edges
    begin_pass();
    start_stream();
    wait_accepted(shot_count / 3);
    core_reset_with_cut_transfer(1'b1, 1, 1'b1, 1'b0, "one-cycle core reset");
    repeat (30) tick_clk();
    check_reset_values(12'hFFF, "registers after the one-cycle core reset");

    // Write taken on the edge that first sees the reset request
    repeat (10) tick_clk();
    core_reset_at_offer("core reset as a write is offered");
    repeat (10) tick_clk();
    check_reset_values(12'hFFF, "registers after the third core reset");

    // Read cut by a long core reset, first sampled between axi_aclk edges
    // and released on one, with the block configured, then a read offered
    // before the slave can take it
    apply_config();
    core_reset_with_cut_transfer(1'b0, 40, 1'b1, 1'b1, "core reset during a read");
    axi_read_now(ID, 0, value, response);
    if (response != OKAY || value !== ID_VALUE)
      fail($sformatf("read offered with the core reset release: %s with %08h, expected OKAY with %08h",
                     response_name(response), value, ID_VALUE));
    check_first_transfer(read_taken_edge, core_first_transfer(), core_rise_edge, "read after the core reset during a read");
    check_reset_values(12'hFFF, "registers after the core reset during a read");

    // rst_n pulse in scan mode, configured and idle
    apply_config();
    scan_mode_core_pulse();
    check_reset_values(12'hFFF, "registers after the rst_n pulse in scan mode");

    // Whole stream after the resets
    apply_config();
    play_pass(STALL_NONE, '0);
    check_counters(1);
  endtask

  // Drops axi_aresetn on the edge that takes a transfer. The slave owes no
  // response to it, and the master gives it up.
  task automatic axi_reset_in_flight(input logic write, input string what);
    int          response;
    logic [31:0] value;
    logic [11:0] address;
    logic        done;
    int          waited;

    address = pass_address(0, WEIGHTS);
    done    = 1'b0;
    fork
      begin
        if (write) axi_write(address, configured(address), 4'hF, 0, response);
        else axi_read(address, 0, value, response);
        done = 1'b1;
      end
    join_none

    waited = 0;
    do begin
      tick_axi();
      waited++;
      if (waited > AXI_TIMEOUT) fatal($sformatf("%s: transfer not taken ahead of the AXI reset", what));
    end while (!(write ? write_taken : read_taken));
    axi_aresetn = 1'b0;
    axi_abort   = 1'b1;
    while (!done) tick_axi();
    repeat (8) tick_axi();
    axi_aresetn = 1'b1;
    axi_abort   = 1'b0;
  endtask

  // The slave raises its ready on the edge before the first that samples
  // axi_aresetn low, and the master then drops its valid, as AXI allows in
  // reset. Nothing is transferred, so the write must leave pass 0's
  // MIN_WIDTH at zero, and neither transfer may leave a response.
  task automatic axi_reset_withdraws(input logic write, input string what);
    logic [11:0] address;

    address = pass_address(0, MIN_WIDTH);
    write_check(address, 32'h0, 4'hF, OKAY, what);

    // Offer, then the ready
    tick_axi();
    if (write) begin
      axi_awaddr  = address;
      axi_wdata   = 32'h00002A2E;
      axi_wstrb   = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end else begin
      axi_araddr  = address;
      axi_arvalid = 1'b1;
    end
    tick_axi();
    if ((write ? axi_awready : axi_arready) !== 1'b1) fatal($sformatf("%s: ready not raised after the offer", what));

    // Reset, with the offer withdrawn ahead of the next edge
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    repeat (4) tick_axi();
    axi_aresetn = 1'b1;

    repeat (16) begin
      tick_axi();
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail($sformatf("%s: response after the AXI reset, bvalid %b rvalid %b", what, axi_bvalid, axi_rvalid));
    end
    read_check(address, 32'h0, OKAY, what);
    write_check(address, configured(address), 4'hF, OKAY, "restore");
  endtask

  task automatic run_reset_axi();
    logic [11:0] address;
    logic [31:0] value;
    int          response;
    load_case("reset_axi");
    reset_both();
    apply_config();
    begin_pass();
    start_stream();

    // Each AXI reset falls in a run of shots that pass 2 alone cuts
    wait_accepted(cut_run(0) + CUT_DELAY);
    axi_reset_in_flight(1'b1, "AXI reset during a write");
    confirm_held(axi_entry_held, "AXI reset during a write");
    address = pass_address(1, GRID);
    axi_read_now(address, 0, value, response);
    if (response != OKAY || value !== configured(address))
      fail($sformatf("read offered with the AXI reset release: %s with %08h, expected OKAY with %08h",
                     response_name(response), value, configured(address)));
    check_first_transfer(read_taken_edge, axi_first_transfer(), axi_rise_edge, "read after the AXI reset during a write");

    wait_accepted(cut_run(1) + CUT_DELAY);
    axi_reset_in_flight(1'b0, "AXI reset during a read");
    confirm_held(axi_entry_held, "AXI reset during a read");
    axi_write_now(COUNTER_CLEAR, 32'h0, 4'hF, 0, response);
    if (response != OKAY)
      fail($sformatf("write offered with the AXI reset release ended with %s, expected OKAY", response_name(response)));
    check_first_transfer(write_taken_edge, axi_first_transfer(), axi_rise_edge, "write after the AXI reset during a read");

    // axi_aresetn pulse in scan mode with a write response pending
    scan_mode_axi_pulse();
    address = pass_address(1, GRID);
    read_check(address, configured(address), OKAY, "read after the AXI reset pulse in scan mode");

    finish_stream();
    check_counters(1);
    check_config("configuration after the AXI resets");

    // Transfers withdrawn in an AXI reset, the block idle
    axi_reset_withdraws(1'b1, "write withdrawn in the AXI reset");
    axi_reset_withdraws(1'b0, "read withdrawn in the AXI reset");
    check_config("configuration after the withdrawn transfers");
  endtask

  task automatic register_tests();
    logic [11:0] address;
    logic [11:0] unmapped [10];
    logic [31:0] value;
    logic [31:0] grid_value [14];
    int          grid_response [14];
    int          write_response;
    int          read_response;

    // Reset values, and the low address bits ignored
    check_reset_values(12'hFFF, "reset value");
    read_check(12'h003, ID_VALUE, OKAY, "ID with the low address bits set");
    read_check(pass_address(1, GRID) | 12'h002, GRID_RESET, OKAY, "GRID with the low address bits set");

    // Unmapped addresses and passes beyond LANES
    unmapped[0] = 12'h010;
    unmapped[1] = 12'h0FC;
    unmapped[2] = pass_address(0, 12'h018);
    unmapped[3] = pass_address(3, 12'h01C);
    unmapped[4] = pass_address(1, 12'h034);
    unmapped[5] = pass_address(2, 12'h03C);
    unmapped[6] = pass_address(LANES, GRID);
    unmapped[7] = pass_address(LANES, WEIGHTS);
    unmapped[8] = 12'h7C0;
    unmapped[9] = 12'hFFC;
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'h0, DECERR, "unmapped address");
      write_check(unmapped[i], 32'hFFFFFFFF, 4'hF, DECERR, "unmapped address");
    end

    // Read-only registers
    write_check(ID, 32'hFFFFFFFF, 4'hF, SLVERR, "read-only ID");
    write_check(ID, 32'hFFFFFFFF, 4'h0, OKAY, "read-only ID without strobes");
    write_check(pass_address(2, ERROR_COUNT), 32'hFFFFFFFF, 4'h0, OKAY, "read-only counter without strobes");
    write_check(12'h7C0, 32'hFFFFFFFF, 4'h0, DECERR, "unmapped address without strobes");
    write_check(STATUS, 32'hFFFFFFFF, 4'hF, SLVERR, "read-only STATUS");
    write_check(SHOT_COUNT, 32'h12345678, 4'hF, SLVERR, "read-only SHOT_COUNT");
    for (int pass = 0; pass < LANES; pass++)
      for (int i = 0; i < 5; i++)
        write_check(pass_address(pass, COUNT_OFFSETS[i]), 32'hFFFFFFFF, 4'hF, SLVERR, "read-only counter");
    read_check(ID, ID_VALUE, OKAY, "ID after a write");
    read_check(STATUS, STATUS_IDLE, OKAY, "STATUS after a write");

    // Read-back and bits that are not listed
    for (int pass = 0; pass < LANES; pass++) begin
      for (int i = 1; i < 6; i++) begin
        address = pass_address(pass, CONFIG_OFFSETS[i]);
        write_check(address, 32'hFFFFFFFF, 4'hF, OKAY, "read-back");
        read_check(address, register_mask(CONFIG_OFFSETS[i]), OKAY, "unlisted bits");
        write_check(address, 32'hA5C3_5A3C, 4'hF, OKAY, "read-back");
        read_check(address, 32'hA5C3_5A3C & register_mask(CONFIG_OFFSETS[i]), OKAY, "read-back");
      end
      address = pass_address(pass, GRID);
      write_check(address, 32'hFFFF_F7EF, 4'hF, OKAY, "GRID with unlisted bits");
      read_check(address, 32'h0000_170F, OKAY, "GRID with unlisted bits");
    end

    // Two writes in order
    address = pass_address(3, MIN_WIDTH);
    write_check(address, 32'h1111, 4'hF, OKAY, "first of two writes");
    write_check(address, 32'h2222, 4'hF, OKAY, "second of two writes");
    read_check(address, 32'h2222, OKAY, "second of two writes");

    // Strobes
    address = pass_address(1, WEIGHTS);
    write_check(address, 32'h00112233, 4'hF, OKAY, "strobes");
    write_check(address, 32'hAABBCCDD, 4'b0010, OKAY, "strobes");
    read_check(address, 32'h0011CC33, OKAY, "strobe of byte 1");
    write_check(address, 32'hAABBCCDD, 4'b0101, OKAY, "strobes");
    read_check(address, 32'h00BBCCDD, OKAY, "strobes of bytes 0 and 2");
    write_check(address, 32'h00000000, 4'b0000, OKAY, "no strobe");
    read_check(address, 32'h00BBCCDD, OKAY, "no strobe");
    write_check(address, 32'h00000000, 4'b1000, OKAY, "strobe of the unlisted byte");
    read_check(address, 32'h00BBCCDD, OKAY, "strobe of the unlisted byte");

    // GRID range checked after the strobes
    address = pass_address(2, GRID);
    write_check(address, 32'h0000100C, 4'hF, OKAY, "GRID strobes");
    write_check(address, 32'h0000000F, 4'b0001, OKAY, "GRID sf_shift byte");
    read_check(address, 32'h0000100F, OKAY, "GRID sf_shift byte");
    write_check(address, 32'h00000F00, 4'b0010, SLVERR, "GRID field_shift byte equal to sf_shift");
    read_check(address, 32'h0000100F, OKAY, "GRID after SLVERR");
    write_check(address, 32'h00001700, 4'b0010, OKAY, "GRID field_shift byte");
    read_check(address, 32'h0000170F, OKAY, "GRID field_shift byte");
    write_check(address, 32'h00000010, 4'b0001, SLVERR, "GRID sf_shift byte of 16");
    read_check(address, 32'h0000170F, OKAY, "GRID after SLVERR");
    write_check(address, 32'h00000004, 4'b0001, OKAY, "GRID sf_shift byte");
    write_check(address, 32'h00000400, 4'b0010, SLVERR, "GRID field_shift byte equal to sf_shift");
    write_check(address, 32'h00000000, 4'b0000, OKAY, "GRID without strobes");
    read_check(address, 32'h00001704, OKAY, "GRID after SLVERR and a write without strobes");

    // GRID ranges
    grid_value    = '{32'h0504, 32'h100F, 32'h1704, 32'h170F, 32'h1003, 32'h1000, 32'h1710, 32'h1514,
                      32'h171F, 32'h0C0C, 32'h0B0C, 32'h180C, 32'h1F0C, 32'h100C};
    grid_response = '{OKAY, OKAY, OKAY, OKAY, SLVERR, SLVERR, SLVERR, SLVERR,
                      SLVERR, SLVERR, SLVERR, SLVERR, SLVERR, OKAY};
    address = pass_address(3, GRID);
    value   = GRID_RESET;
    foreach (grid_value[i]) begin
      write_check(address, grid_value[i], 4'hF, grid_response[i],
                  $sformatf("GRID sf_shift %0d field_shift %0d", grid_value[i][4:0], grid_value[i][12:8]));
      if (grid_response[i] == OKAY) value = grid_value[i];
      read_check(address, value, OKAY, "GRID range");
    end

    // Write and read of one register offered on one edge
    address = pass_address(1, MIN_WIDTH);
    fork
      axi_write(address, 32'h0000BEEF, 4'hF, 0, write_response);
      axi_read(address, 0, value, read_response);
    join
    if (write_response != OKAY || read_response != OKAY || value !== 32'h0000BEEF)
      fail($sformatf("write and read on one edge: write %s, read %s with %08h, expected OKAY, OKAY, 0000beef",
                     response_name(write_response), response_name(read_response), value));
    if (write_taken_edge >= read_taken_edge) fail("write and read on one edge: the read was taken first");

    // Responses held back by bready and rready, with a read waiting
    address = pass_address(3, WEIGHTS);
    fork
      axi_write(address, 32'h00010203, 4'hF, 6, write_response);
      begin
        repeat (2) tick_axi();
        axi_read(ID, 0, value, read_response);
      end
    join
    if (write_response != OKAY) fail($sformatf("held write response: %s", response_name(write_response)));
    if (read_response != OKAY || value !== ID_VALUE) fail("read waiting behind a held write response failed");
    if (read_taken_edge < write_answered_edge) fail("read taken while a write response was still held");
    axi_read(address, 6, value, read_response);
    if (read_response != OKAY || value !== 32'h00010203) fail("held read response failed");

    // Back to reset values for the case configuration
    for (int pass = 0; pass < LANES; pass++)
      for (int i = 0; i < 6; i++)
        write_check(pass_address(pass, CONFIG_OFFSETS[i]), register_reset(CONFIG_OFFSETS[i]), 4'hF, OKAY, "restore");
    check_reset_values(12'hFFF, "registers after the register tests");
  endtask

  // A counter read while it counts must lie between the totals seen before
  // the read was offered and after it was answered, and must never fall.
  task automatic read_while_counting(input logic [11:0] address, input int lane, inout logic [31:0] previous,
                                     input string what);
    int          low;
    int          high;
    int          response;
    logic [31:0] value;
    low = lane < 0 ? shots_total : pieces_total[lane];
    axi_read(address, 0, value, response);
    high = lane < 0 ? shots_total : pieces_total[lane];
    if (response != OKAY || int'(value) < low || int'(value) > high || value < previous)
      fail($sformatf("%s read while counting: %08h (%s), expected %0d to %0d and at least %0d", what, value,
                     response_name(response), low, high, previous));
    previous = value;
  endtask

  task automatic run_axi();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] shots_seen;
    logic [31:0] pieces_seen;
    int          response;
    int          shots_before;
    int          shots_after;
    int          pieces_before [LANES];
    int          pieces_after [LANES];
    int          releases_before [LANES];
    int          releases_after [LANES];
    int          low;
    int          high;

    load_case("axi");
    reset_both();
    register_tests();
    apply_config();

    // Configuration refused while shots are in the block
    begin_pass();
    start_stream();
    wait_accepted(4);
    read_check(STATUS, STATUS_IDLE | 32'h1, OKAY, "STATUS while busy");
    address = pass_address(0, WEIGHTS);
    write_check(address, configured(address) ^ 32'h00010101, 4'hF, SLVERR, "configuration write while busy");
    address = pass_address(2, GRID);
    write_check(address, 32'h00000D0C, 4'hF, SLVERR, "configuration write while busy");
    write_check(address, 32'h00000D0C, 4'h0, OKAY, "configuration write without strobes while busy");
    check_config("configuration after writes while busy");

    // Counters read while they count
    shots_seen  = '0;
    pieces_seen = '0;
    for (int i = 0; i < 4; i++) begin
      read_while_counting(SHOT_COUNT, -1, shots_seen, "SHOT_COUNT");
      read_while_counting(pass_address(0, PIECE_COUNT), 0, pieces_seen, "PIECE_COUNT of pass 0");
    end

    // Configuration refused while one held piece alone keeps the block
    // busy. The case ends with a sliver that only pass 1 holds, open, and a
    // long pause ahead of the last shot.
    if (int'(shot_word[shot_count - 1][119:104]) < 2 * HELD_SETTLE)
      fatal("axi case has no long pause ahead of its last shot");
    wait_accepted(shot_count - 1);
    while (clk_edges < accept_edge[shot_count - 2] + HELD_SETTLE) tick_clk();
    read_check(STATUS, STATUS_IDLE | 32'h1, OKAY, "STATUS while a piece is held");
    address = pass_address(1, MIN_WIDTH);
    write_check(address, 32'h0, 4'hF, SLVERR, "configuration write while a piece is held");
    if (pass_accepted != shot_count - 1) fail("last shot taken before the write while a piece is held was answered");
    finish_stream();
    check_counters(1);
    read_check(STATUS, STATUS_IDLE, OKAY, "STATUS after the stream");
    write_check(COUNTER_CLEAR, 32'h0, 4'hF, OKAY, "COUNTER_CLEAR with bit 0 low");
    write_check(COUNTER_CLEAR, 32'hFFFFFFFF, 4'b1110, OKAY, "COUNTER_CLEAR without the strobe of byte 0");
    check_counters(1);

    // Counter clear against counts, on a second pass of the stream
    begin_pass();
    start_stream();
    wait_accepted(shot_count / 2);
    shots_before = shots_total;
    pieces_before = pieces_total;
    releases_before = releases_total;
    write_check(COUNTER_CLEAR, 32'h1, 4'hF, OKAY, "COUNTER_CLEAR while counting");
    shots_after = shots_total;
    pieces_after = pieces_total;
    releases_after = releases_total;

    // Configuration refused while the last pieces wait at the lane outputs,
    // with the input register, the buffer and the dispatch already empty
    wait_accepted(shot_count);
    repeat (3) tick_clk();
    stall_mode = STALL_ALL;
    repeat (12) tick_clk();
    if (piece_valid === '0) fail("no piece waits at the lane outputs, so busy from the lanes cannot be tested");
    address = pass_address(1, WEIGHTS);
    write_check(address, configured(address) ^ 32'h00010101, 4'hF, SLVERR,
                "configuration write while pieces wait in the lanes");
    stall_mode = STALL_NONE;
    finish_stream();

    axi_read(SHOT_COUNT, 0, value, response);
    low  = shots_total - shots_after;
    high = shots_total - shots_before;
    if (response != OKAY || int'(value) < low || int'(value) > high)
      fail($sformatf("SHOT_COUNT after a clear while counting: %0d, expected %0d to %0d", value, low, high));
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(pass_address(lane, PIECE_COUNT), 0, value, response);
      low  = pieces_total[lane] - pieces_after[lane];
      high = pieces_total[lane] - pieces_before[lane];
      if (response != OKAY || int'(value) < low || int'(value) > high)
        fail($sformatf("PIECE_COUNT of pass %0d after a clear while counting: %0d, expected %0d to %0d", lane, value,
                       low, high));
      axi_read(pass_address(lane, RELEASE_COUNT), 0, value, response);
      low  = releases_total[lane] - releases_after[lane];
      high = releases_total[lane] - releases_before[lane];
      if (response != OKAY || int'(value) < low || int'(value) > high)
        fail($sformatf("RELEASE_COUNT of pass %0d after a clear while counting: %0d, expected %0d to %0d", lane,
                       value, low, high));
      foreach (COUNT_OFFSETS[i]) begin
        if (COUNT_OFFSETS[i] == PIECE_COUNT || COUNT_OFFSETS[i] == RELEASE_COUNT) continue;
        axi_read(pass_address(lane, COUNT_OFFSETS[i]), 0, value, response);
        if (response != OKAY || value > expect_word[1 + 5 * lane + i])
          fail($sformatf("%s after a clear while counting: %0d, expected at most %0d", counter_name(1 + 5 * lane + i),
                         value, expect_word[1 + 5 * lane + i]));
      end
    end

    // Clear while idle
    write_check(COUNTER_CLEAR, 32'h1, 4'hF, OKAY, "COUNTER_CLEAR while idle");
    for (int word = 0; word < 1 + 5 * LANES; word++)
      read_check(counter_address(word), 32'h0, OKAY, "counter after a clear while idle");

    // One shot and a configuration write at every offset, the block idle
    busy_sweep();
  endtask

  task automatic run_bypass();
    load_case("bypass");
    reset_both();
    apply_config();
    play_pass(STALL_NONE, '0);
    play_pass(STALL_SPARSE, 4'b1010);
    play_pass(STALL_SPARSE, 4'b0101);
    check_counters(3);
  endtask

  task automatic run_drain();
    run_plain("drain");
    if (drain_cycles < 0) fail("drain case: drain time not judged");
  endtask

  // The drain case follows in the same run, because sign-off takes at most
  // twelve runs
  task automatic run_flush();
    load_case("flush");
    reset_both();
    apply_config();
    play_pass(STALL_NONE, '0);
    play_pass(STALL_COLUMN, '1);
    check_counters(2);
    run_drain();
  endtask

  // The wrap case follows in the same run, because sign-off takes at most
  // twelve runs
  task automatic run_merge();
    run_plain("merge");
    run_plain("wrap");
  endtask

  task automatic run_prefetch();
    int pause;
    int burst;
    int longest;
    run_plain("prefetch");

    // The shot after the longest pause starts a burst of uncut shots
    pause   = 0;
    longest = 0;
    for (int shot = 1; shot < shot_count; shot++)
      if (int'(shot_word[shot][119:104]) > longest) begin
        longest = int'(shot_word[shot][119:104]);
        pause   = shot;
      end
    burst = 1;
    while (pause + burst < shot_count && shot_word[pause + burst][119:104] == 0 && shot_word[pause + burst][103:96] == 1)
      burst++;
    if (longest == 0 || burst < 16) fail($sformatf("prefetch case has no burst of uncut shots after a pause (%0d)", burst));

    for (int shot = pause + 1; shot < pause + burst; shot++)
      if (accept_edge[shot] != accept_edge[shot - 1] + 1) begin
        fail($sformatf("burst after the pause: shot %0d taken %0d cycles after the one before", shot,
                       accept_edge[shot] - accept_edge[shot - 1]));
        break;
      end
    $display("prefetch: burst of %0d uncut shots after %0d idle cycles taken in %0d cycles; peak %0d shots in the block",
             burst, longest, accept_edge[pause + burst - 1] - accept_edge[pause] + 1, max_in_flight);
    if (max_in_flight < FULL_SHOTS) fail($sformatf("prefetch: buffer never filled, peak %0d shots", max_in_flight));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n          = 1'b0;
    axi_aresetn    = 1'b0;
    shot_valid     = 1'b0;
    shot_data      = '0;
    piece_ready    = '1;
    pchk_in_valid  = 1'b0;
    pchk_in_data   = '0;
    axi_awaddr     = '0;
    axi_awvalid    = 1'b0;
    axi_wdata      = '0;
    axi_wstrb      = '0;
    axi_wvalid     = 1'b0;
    axi_bready     = 1'b0;
    axi_araddr     = '0;
    axi_arvalid    = 1'b0;
    axi_rready     = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;

    failures            = 0;
    dispatch_bound      = NEVER;
    dispatch_lane       = -1;
    pass_active         = 1'b0;
    pass_cut            = 1'b0;
    pass_accepted       = 0;
    pass_done           = 0;
    passes_completed    = 0;
    busy_cycles         = 0;
    max_in_flight       = 0;
    in_flight_reported  = 1'b0;
    check_ready_full    = 1'b0;
    shots_total         = 0;
    core_fall_edge      = -NEVER;
    core_rise_edge      = -NEVER;
    axi_fall_edge       = -NEVER;
    axi_rise_edge       = -NEVER;
    core_in_reset       = 1'b0;
    core_unsure         = 1'b0;
    scan_pulse_edge     = -NEVER;
    scan_pulse_settling = 1'b0;
    core_blocks_axi     = 1'b0;
    core_fall_on_axi    = 1'b0;
    core_entry_edge     = -NEVER;
    core_exit_edge      = -NEVER;
    axi_in_reset        = 1'b0;
    core_started        = 1'b0;
    axi_started         = 1'b0;
    rst_n_before        = 1'b1;
    aresetn_before      = 1'b1;
    quiet_before        = 1'b0;
    valid_before        = '0;
    ready_before        = '1;
    pchk_before[0]      = '0;
    pchk_before[1]      = '0;
    pchk_samples        = 0;
    bvalid_before       = 1'b0;
    bready_before       = 1'b0;
    bresp_before        = '0;
    rvalid_before       = 1'b0;
    rready_before       = 1'b0;
    rresp_before        = '0;
    rdata_before        = '0;
    write_offer_before  = 1'b0;
    read_offer_before   = 1'b0;
    first_offer_ns      = 0.0;
    last_piece_ns       = 0.0;
    piece_taking        = 1'b0;
    axi_open            = 1'b0;
    axi_open_write      = 1'b0;
    axi_open_edge       = 0;
    shot_taken          = 1'b0;
    write_taken         = 1'b0;
    write_answered      = 1'b0;
    write_pending       = 1'b0;
    write_response      = '0;
    read_taken          = 1'b0;
    read_answered       = 1'b0;
    read_pending        = 1'b0;
    read_response       = '0;
    read_value          = '0;
    axi_abort           = 1'b0;
    stream_abort        = 1'b0;
    stream_running      = 1'b0;
    stall_mode          = STALL_NONE;
    stall_lanes         = '0;
    column_delay        = 0;
    column_length       = 0;
    held_lane           = 0;
    pieces_barred       = 1'b0;
    bound_slack         = NEVER;
    dispatch_base       = NEVER;
    pchk_toggle         = 1'b0;
    sweep_active        = 1'b0;
    sweep_accept_edge   = -1;
    sweep_last_edge     = -1;
    cycle_limit         = 400000;
    for (int lane = 0; lane < LANES; lane++) begin
      pieces_total[lane]   = 0;
      releases_total[lane] = 0;
      stall_left[lane]     = 0;
      data_before[lane]    = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "sustained":    run_sustained();
      "latency":      run_latency();
      "virus":        run_virus();
      "backpressure": run_backpressure();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "axi":          run_axi();
      "bypass":       run_bypass();
      "merge":        run_merge();
      "wrap":         run_plain("wrap");
      "queued_burst": run_queued_burst();
      "flush":        run_flush();
      "drain":        run_drain();
      "grid":         run_plain("grid");
      "prefetch":     run_prefetch();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    // Any piece sent from here on is an extra one
    repeat (DRAIN_CYCLES) tick_clk();
    $display("%s: %0d passes, %0d shots accepted, pieces per lane %0d %0d %0d %0d", test_name, passes_completed,
             shots_total, pieces_total[0], pieces_total[1], pieces_total[2], pieces_total[3]);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
