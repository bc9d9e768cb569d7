// ============================================================================
// scrx_register_port.v : clk_reg request port and its clk_q side
// ============================================================================

module scrx_register_port (
  input  wire        clk_reg,
  input  wire        rst_reg_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  input  wire        clk_q,
  input  wire        rst_q_n,
  output reg         access_valid,
  output reg         access_write,
  output reg  [15:0] access_address,
  output reg  [31:0] access_wdata,
  input  wire        access_done,
  input  wire [31:0] access_rdata
);

  localparam [1:0] PORT_IDLE    = 2'd0;
  localparam [1:0] PORT_REQUEST = 2'd1;
  localparam [1:0] PORT_DONE    = 2'd2;

  wire        port_rst_n;
  reg  [1:0]  port_state;
  reg         ready;
  reg  [2:0]  quiet_cycles;
  reg  [1:0]  request;
  reg         request_tag;
  reg         request_write;
  reg  [15:0] request_address;
  reg  [31:0] request_wdata;
  wire [1:0]  request_sync;
  wire        requested;
  wire [1:0]  acknowledge_sync;
  wire        busy_sync;
  wire        answered;
  wire        dsp_quiet;
  wire        accept;

  reg         busy;
  reg  [1:0]  acknowledge;
  reg         access_tag;
  reg  [31:0] read_data;

  // ==========================================================================
  // clk_reg side
  // ==========================================================================

  // Reset of the clk_reg side
  // Under test_mode every clk_reg edge with scan_en low loads the reset
  // state, so that no request or acknowledge that shift left behind
  // survives the exit sequence.
  assign port_rst_n = rst_reg_n && !(test_mode && !scan_en);

  // Synchronizers from the clk_q side
  // The acknowledge comes on one of two levels, chosen by the tag of the
  // access that it answers. An access that the clk_q side takes again after
  // rst_n answers with the old tag, so it never completes a later access.
  genvar tag;
  generate
    for (tag = 0; tag < 2; tag = tag + 1) begin : g_acknowledge
      scrx_sync2 u_acknowledge_sync (
        .clk      (clk_reg),
        .rst_n    (port_rst_n),
        .async_in (acknowledge[tag]),
        .sync_out (acknowledge_sync[tag])
      );
    end
  endgenerate

  scrx_sync2 u_busy_sync (
    .clk      (clk_reg),
    .rst_n    (port_rst_n),
    .async_in (busy),
    .sync_out (busy_sync)
  );

  assign answered  = acknowledge_sync[request_tag];
  assign dsp_quiet = acknowledge_sync == 2'b00 && !busy_sync;
  assign accept    = port_state == PORT_IDLE && ready && reg_req && dsp_quiet;

  // Readiness after a reset of this side
  // Six quiet cycles in a row, counted from the reset, cover an access that
  // the clk_q side took just before the reset and is still finishing.
  always @(posedge clk_reg) begin
    if (!port_rst_n) begin
      ready        <= 1'b0;
      quiet_cycles <= 3'd0;
    end else if (!ready) begin
      if (dsp_quiet)
        quiet_cycles <= quiet_cycles + 3'd1;
      else
        quiet_cycles <= 3'd0;
      if (dsp_quiet && quiet_cycles == 3'd5)
        ready <= 1'b1;
    end
  end

  // Handshake
  always @(posedge clk_reg) begin
    if (!port_rst_n) begin
      port_state  <= PORT_IDLE;
      request     <= 2'b00;
      request_tag <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            request     <= request_tag ? 2'b01 : 2'b10;
            request_tag <= !request_tag;
            port_state  <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (answered) begin
            request    <= 2'b00;
            reg_ack    <= 1'b1;
            reg_rdata  <= read_data;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Access held under the request
  always @(posedge clk_reg) begin
    if (accept) begin
      request_write   <= reg_we;
      request_address <= reg_addr;
      request_wdata   <= reg_wdata;
    end
  end

  // ==========================================================================
  // clk_q side
  // ==========================================================================

  // Request levels
  // The request, like the acknowledge, comes on one level per tag, and the
  // clk_q side decides only on these synchronized levels. An access ends
  // when its own level is seen low, so a request that rst_reg_n clears is
  // never seen again after its acknowledge ends.
  generate
    for (tag = 0; tag < 2; tag = tag + 1) begin : g_request
      scrx_sync2 u_request_sync (
        .clk      (clk_q),
        .rst_n    (rst_q_n),
        .async_in (request[tag]),
        .sync_out (request_sync[tag])
      );
    end
  endgenerate

  assign requested = request_sync != 2'b00;

  // Take, perform and acknowledge
  // busy rises on the edge that takes the access and falls with the
  // acknowledge. access_valid starts the access exactly once.
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      busy         <= 1'b0;
      acknowledge  <= 2'b00;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (!busy) begin
        if (requested) begin
          busy         <= 1'b1;
          access_valid <= 1'b1;
        end
      end else if (acknowledge == 2'b00) begin
        if (access_done)
          acknowledge <= access_tag ? 2'b10 : 2'b01;
      end else if (!request_sync[access_tag]) begin
        acknowledge <= 2'b00;
        busy        <= 1'b0;
      end
    end
  end

  // Access fields and read data, held until the next access
  always @(posedge clk_q) begin
    if (!busy && requested) begin
      access_tag     <= request_sync[1];
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  always @(posedge clk_q) begin
    if (busy && acknowledge == 2'b00 && access_done)
      read_data <= access_rdata;
  end

endmodule
