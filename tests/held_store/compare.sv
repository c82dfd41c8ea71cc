// compare.sv: lock-step comparison of the held-piece store with its reference
// (reference.sv) on shared random inputs; every output is compared on every
// cycle, send_piece whenever send_valid is set. Fields are drawn from small
// sets so that pieces abut and merge; the seed picks the key spread and how
// often columns close.
module compare;
  logic clk = 0, rst_n = 0, stall = 0;
  logic [15:0] min_width;
  logic cut_valid, cut_token, cut_close_after, token_issue, issue_try;
  logic [7:0] cut_index;
  logic [98:0] cut_piece;
  logic [1:0] cut_close_half;
  logic ta_o, ta_n, sv_o, sv_n, cm_o, cm_n, sb_o, sb_n;
  logic [7:0] ti_o, ti_n;
  logic [100:0] sp_o, sp_n;
  int unsigned seed, cycles, errors = 0, merges = 0, tokens = 0, sends = 0;
  spl_held_store_reference u_old (.clk, .rst_n, .scan_en(1'b0), .stall, .min_width, .cut_valid, .cut_token, .cut_index,
    .cut_piece, .cut_close_half, .cut_close_after, .token_issue, .token_available(ta_o), .token_index(ti_o),
    .send_valid(sv_o), .send_piece(sp_o), .count_merge(cm_o), .store_busy(sb_o));
  spl_held_store u_new (.clk, .rst_n, .scan_en(1'b0), .stall, .min_width, .cut_valid, .cut_token, .cut_index, .token_slot(~stall & issue_try),
    .cut_piece, .cut_close_half, .cut_close_after, .token_issue, .token_available(ta_n), .token_index(ti_n),
    .send_valid(sv_n), .send_piece(sp_n), .count_merge(cm_n), .store_busy(sb_n));
  // The cut stage issues a token only when no shot piece goes in
  assign token_issue = ~stall & issue_try & ta_o;
  always #5 clk = ~clk;
  function automatic logic [98:0] piece(input int unsigned r);
    logic [98:0] p;
    p = '0;
    p[23:0]  = 24'(($urandom % 6) * 8);        // x on a coarse grid so pieces abut
    p[47:24] = 24'($urandom % ((seed % 2) ? 1 : 3));              // y
    p[63:48] = 16'(($urandom % 3 == 0) ? ($urandom % 20) : 8); // width
    p[79:64] = 16'((seed % 2) ? 0 : $urandom % 2);              // height
    p[91:80] = 12'($urandom % 2);              // dose
    p[94:92] = 3'(($urandom % 5 == 0) ? ($urandom % 8) : 0);
    p[95] = $urandom; p[96] = $urandom; p[97] = $urandom;
    p[98] = ($urandom % 8 == 0);
    return p;
  endfunction
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));
    min_width = 16'(($urandom % 2) ? 12 : (4 + $urandom % 12));
    cut_valid = 0; cut_token = 0; cut_index = 0; cut_piece = '0; cut_close_half = 0; cut_close_after = 0; issue_try = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (int unsigned c = 0; c < cycles; c++) begin
      @(negedge clk);
      if ($urandom % 20000 == 0) begin rst_n = 0; #1 rst_n = 1; end
      stall = ($urandom % 6 == 0);
      issue_try = ($urandom % 3 == 0);
      if (issue_try && ta_o) begin
        cut_valid = 1; cut_token = 1; cut_index = ti_o; cut_piece = '0; cut_close_half = 0; cut_close_after = 0;
      end else begin
        cut_valid = ($urandom % 4 != 0); cut_token = 0;
        cut_index = 8'(($urandom % 4 == 0) ? $urandom : ($urandom % 6) + (($urandom % 2) ? 8'd128 : 8'd0));
        cut_piece = piece(0);
        cut_close_half = cut_valid && ($urandom % ((seed % 3 == 0) ? 10 : 150) == 0) ? 2'($urandom) : 2'b00;
        cut_close_after = cut_valid && ($urandom % ((seed % 3 == 0) ? 12 : 150) == 0);
      end
      if (ta_o && token_issue) tokens++;
      if (cm_o) merges++;
      if (sv_o) sends++;
      if ({ta_o, ti_o, sv_o, cm_o, sb_o} !== {ta_n, ti_n, sv_n, cm_n, sb_n} || (sv_o && sp_o !== sp_n)) begin
        errors++;
        if (errors < 10) $display("mismatch at cycle %0d: ta %b/%b ti %0d/%0d sv %b/%b cm %b/%b sb %b/%b", c,
                                  ta_o, ta_n, ti_o, ti_n, sv_o, sv_n, cm_o, cm_n, sb_o, sb_n);
      end
    end
    $display("seed %0d cycles %0d tokens %0d merges %0d sends %0d mismatches %0d", seed, cycles, tokens, merges, sends, errors);
    $finish;
  end
endmodule
