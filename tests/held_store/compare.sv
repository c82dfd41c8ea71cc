// compare.sv: the held-piece store against its reference (reference.sv) on
// one shared random stream of pieces. Each store has a cut register of its
// own, as spl_cut has, and takes flush tokens in the idle slots from its own
// offers, since the two choose and time their tokens differently. The
// pieces that are not released must leave both in the same order, and the
// released pieces must be the same set once both have drained. Fields are
// drawn from small sets so that pieces abut and merge; the seed picks the
// key spread and how often columns close.
module compare;
  logic        clk = 0;
  logic        rst_n = 0;
  logic        stall = 0;
  logic [15:0] min_width;

  // Stream of the grid stage
  logic        piece_now;
  logic [7:0]  piece_index;
  logic [98:0] piece_fields;
  logic [1:0]  piece_close_half;
  logic        piece_close_after;

  // Cut register and token slot of each store
  logic        ref_cut_valid, ref_cut_token, ref_cut_close_after;
  logic        new_cut_valid, new_cut_token, new_cut_close_after;
  logic [7:0]  ref_cut_index, new_cut_index;
  logic [98:0] ref_cut_piece, new_cut_piece;
  logic [1:0]  ref_cut_close_half, new_cut_close_half;
  logic        token_slot;
  logic        ref_token_issue, new_token_issue;

  logic         ref_available, new_available, ref_send, new_send, ref_merge, new_merge, ref_busy, new_busy;
  logic [7:0]   ref_index, new_index;
  logic [100:0] ref_piece, new_piece;

  spl_held_store_reference u_reference (
    .clk, .rst_n, .scan_en(1'b0), .stall, .min_width,
    .cut_valid(ref_cut_valid), .cut_token(ref_cut_token), .cut_index(ref_cut_index), .cut_piece(ref_cut_piece),
    .cut_close_half(ref_cut_close_half), .cut_close_after(ref_cut_close_after), .token_issue(ref_token_issue),
    .token_available(ref_available), .token_index(ref_index), .send_valid(ref_send), .send_piece(ref_piece),
    .count_merge(ref_merge), .store_busy(ref_busy));

  spl_held_store u_store (
    .clk, .rst_n, .scan_en(1'b0), .stall, .min_width,
    .cut_valid(new_cut_valid), .cut_token(new_cut_token), .cut_index(new_cut_index), .cut_piece(new_cut_piece),
    .cut_close_half(new_cut_close_half), .cut_close_after(new_cut_close_after), .token_issue(new_token_issue),
    .token_slot(token_slot), .token_available(new_available), .token_index(new_index), .send_valid(new_send),
    .send_piece(new_piece), .count_merge(new_merge), .store_busy(new_busy));

  assign token_slot      = ~stall & ~piece_now;
  assign ref_token_issue = token_slot & ref_available;
  assign new_token_issue = token_slot & new_available;

  always #5 clk = ~clk;

  // Cut registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_cut_valid <= 1'b0; ref_cut_token <= 1'b0; ref_cut_index <= '0; ref_cut_piece <= '0;
      ref_cut_close_half <= '0; ref_cut_close_after <= 1'b0;
      new_cut_valid <= 1'b0; new_cut_token <= 1'b0; new_cut_index <= '0; new_cut_piece <= '0;
      new_cut_close_half <= '0; new_cut_close_after <= 1'b0;
    end else if (!stall) begin
      ref_cut_valid       <= piece_now | ref_available;
      ref_cut_token       <= ~piece_now;
      ref_cut_index       <= piece_now ? piece_index : ref_index;
      ref_cut_close_half  <= piece_now ? piece_close_half : 2'b00;
      ref_cut_close_after <= piece_now & piece_close_after;
      new_cut_valid       <= piece_now | new_available;
      new_cut_token       <= ~piece_now;
      new_cut_index       <= piece_now ? piece_index : new_index;
      new_cut_close_half  <= piece_now ? piece_close_half : 2'b00;
      new_cut_close_after <= piece_now & piece_close_after;
      if (piece_now) begin
        ref_cut_piece <= piece_fields;
        new_cut_piece <= piece_fields;
      end
    end
  end

  // Results
  int unsigned  seed;
  int unsigned  cycles;
  int unsigned  errors = 0;
  int unsigned  ref_tokens = 0, new_tokens = 0, ref_merges = 0, new_merges = 0, ordered = 0, released = 0;
  logic [100:0] ref_ordered[$];
  logic [100:0] new_ordered[$];
  int           released_count[logic [100:0]];

  // A piece is taken on an edge without stall
  always_ff @(posedge clk) begin
    if (rst_n && !stall) begin
      if (ref_token_issue) ref_tokens++;
      if (new_token_issue) new_tokens++;
      if (ref_merge) ref_merges++;
      if (new_merge) new_merges++;
      if (ref_send && ref_piece[100]) released_count[ref_piece]++;
      if (new_send && new_piece[100]) released_count[new_piece]--;
      if (ref_send && !ref_piece[100]) ref_ordered.push_back(ref_piece);
      if (new_send && !new_piece[100]) new_ordered.push_back(new_piece);
      if (ref_send && ref_piece[100]) released++;
      while (ref_ordered.size() > 0 && new_ordered.size() > 0) begin
        if (ref_ordered[0] !== new_ordered[0]) begin
          errors++;
          if (errors < 10) $display("piece %0d in order differs: %h against %h", ordered, new_ordered[0], ref_ordered[0]);
        end
        void'(ref_ordered.pop_front());
        void'(new_ordered.pop_front());
        ordered++;
      end
    end
  end

  function automatic logic [98:0] random_piece();
    logic [98:0] fields;
    fields = '0;
    fields[23:0]  = 24'(($urandom % 6) * 8);
    fields[47:24] = 24'($urandom % ((seed % 2) ? 1 : 3));
    fields[63:48] = 16'(($urandom % 3 == 0) ? ($urandom % 20) : 8);
    fields[79:64] = 16'((seed % 2) ? 0 : $urandom % 2);
    fields[91:80] = 12'($urandom % 2);
    fields[94:92] = 3'(($urandom % 5 == 0) ? ($urandom % 8) : 0);
    fields[95]    = 1'($urandom);
    fields[96]    = 1'($urandom);
    fields[97]    = 1'($urandom);
    fields[98]    = ($urandom % 8 == 0);
    return fields;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));
    min_width = 16'(($urandom % 2) ? 12 : (4 + $urandom % 12));
    piece_now = 1'b0; piece_index = '0; piece_fields = '0; piece_close_half = '0; piece_close_after = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1;

    // Random stream
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      stall             = ($urandom % 6 == 0);
      piece_now         = ($urandom % 3 != 0);
      piece_index       = 8'(($urandom % 4 == 0) ? $urandom : ($urandom % 6) + (($urandom % 2) ? 8'd128 : 8'd0));
      piece_fields      = random_piece();
      piece_close_half  = ($urandom % ((seed % 3 == 0) ? 10 : 150) == 0) ? 2'($urandom) : 2'b00;
      piece_close_after = ($urandom % ((seed % 3 == 0) ? 12 : 150) == 0);
    end

    // One piece that closes every entry, then a drain without stalls
    @(negedge clk);
    stall             = 1'b0;
    piece_now         = 1'b1;
    piece_fields      = random_piece();
    piece_fields[98]  = 1'b1;
    piece_close_half  = 2'b11;
    piece_close_after = 1'b1;
    @(negedge clk);
    piece_now = 1'b0;
    repeat (2000) @(negedge clk);

    if (ref_busy || new_busy) begin
      errors++;
      $display("store busy after the drain: reference %b, store %b", ref_busy, new_busy);
    end
    if (ref_ordered.size() != 0 || new_ordered.size() != 0) begin
      errors++;
      $display("pieces in order left over: reference %0d, store %0d", ref_ordered.size(), new_ordered.size());
    end
    foreach (released_count[key]) begin
      if (released_count[key] != 0) begin
        errors++;
        if (errors < 10) $display("released piece %h: %0d more from the reference", key, released_count[key]);
      end
    end
    if (ref_merges != new_merges) begin
      errors++;
      $display("merges: reference %0d, store %0d", ref_merges, new_merges);
    end
    $display("seed %0d cycles %0d tokens %0d merges %0d sends %0d mismatches %0d", seed, cycles, new_tokens, new_merges,
             ordered + released, errors);
    $finish;
  end
endmodule
