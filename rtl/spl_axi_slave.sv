// ----------------------------------------------------------------------------
// spl_axi_slave.sv: AXI4-Lite slave, one transfer at a time
// ----------------------------------------------------------------------------

module spl_axi_slave (
  input  logic        axi_aclk,
  input  logic        axi_reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        core_reset_request,
  output logic        core_reset_seen,
  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        access_ack,
  input  logic [1:0]  access_response,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic       write_ready;
  logic       read_ready;
  logic       idle;
  logic       write_waiting;
  logic       write_taken;
  logic       read_taken;
  logic       cut_by_reset;
  logic [1:0] cut_wait;
  logic       answer_cut;
  logic       answer_response;

  // Ready outputs
  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_arready = read_ready;

  // ------------------------------------------------------------------------
  // Transfer acceptance
  // ------------------------------------------------------------------------

  assign idle = !write_ready & !read_ready & !access_request & !access_ack & !axi_bvalid & !axi_rvalid & !core_reset_seen & (cut_wait == 2'b00);

  assign write_waiting = axi_awvalid & axi_wvalid;

  // A transfer is taken only on an edge where its ready and valid are both
  // high. A master may drop valid with a raised ready only in the AXI reset,
  // which reaches this slave through its synchronizer an edge later.
  assign write_taken = write_ready & write_waiting;
  assign read_taken  = read_ready & axi_arvalid;

  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= idle & !core_reset_request & write_waiting;
      read_ready  <= idle & !core_reset_request & !write_waiting & axi_arvalid;
    end
  end

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  // Set while the AXI reset is asserted, so a core reset is never held up
  // by this domain.
  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_reset_request;
    end
  end

  // ------------------------------------------------------------------------
  // Request to the register file
  // ------------------------------------------------------------------------

  // A transfer taken on the edge that first sees a core reset request, or
  // one still waiting for the register file, is answered here with SLVERR.
  // The answer waits two edges, so that it never comes sooner than the
  // two-cycle minimum of a response from the register file.
  assign cut_by_reset    = core_reset_request & (write_taken | read_taken | access_request);
  assign answer_cut      = cut_wait[1];
  assign answer_response = access_request & access_ack & !core_reset_request;

  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      cut_wait <= '0;
    end else begin
      cut_wait <= {cut_wait[0], cut_by_reset};
    end
  end

  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      access_request <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      access_strobe  <= '0;
    end else begin
      if (write_taken) begin
        access_write   <= 1'b1;
        access_address <= axi_awaddr[11:2];
        access_data    <= axi_wdata;
        access_strobe  <= axi_wstrb;
      end else if (read_taken) begin
        access_write   <= 1'b0;
        access_address <= axi_araddr[11:2];
      end

      if ((write_taken | read_taken) & !core_reset_request) begin
        access_request <= 1'b1;
      end else if (cut_by_reset | answer_response) begin
        access_request <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------------

  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= '0;
      axi_rvalid <= 1'b0;
      axi_rresp  <= '0;
      axi_rdata  <= '0;
    end else begin
      if ((answer_cut | answer_response) & access_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= answer_cut ? SLVERR : access_response;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if ((answer_cut | answer_response) & !access_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= answer_cut ? SLVERR : access_response;
        axi_rdata  <= answer_cut ? 32'd0 : access_read_data;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
