// ============================================================================
// scrx_reg_master.sv : four-phase register port master and monitor
// ============================================================================

`timescale 1ns / 1ps

module scrx_reg_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  bit          busy;
  int          waiting;
  bit          cut;
  bit          unchecked;
  int          errors;
  longint      accesses;
  realtime     request_time;
  realtime     latency;
  bit          last_write;

  logic        sampled_ack;
  logic        sampled_req;
  logic        reset_seen;
  bit          clocked;

  // clk_reg edges, counted from 1, and the edges of the last access
  longint      edge_count;
  realtime     edge_time [1024];
  longint      raise_edge;
  longint      ack_edge;

  // clk_reg period for edges ahead of the last one, set by the bench
  real         period;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 1'b0;
    waiting = 0;
    cut = 1'b0;
    unchecked = 1'b0;
    errors = 0;
    accesses = 0;
    sampled_ack = 1'b0;
    sampled_req = 1'b0;
    reset_seen = 1'b1;
    clocked = 1'b0;
    edge_count = 0;
    raise_edge = -1;
    ack_edge = -1;
    period = 10.0;
  end

  // time of a clk_reg edge, past or up to a few periods ahead
  function automatic realtime time_of_edge(longint number);
    if (number <= edge_count)
      return edge_time[number % 1024];
    return edge_time[edge_count % 1024] + period * real'(number - edge_count);
  endfunction

  // first clk_reg edge after a time
  function automatic longint edge_after(realtime moment);
    longint number;
    number = edge_count;
    while (number > 1 && number > edge_count - 1000 && time_of_edge(number - 1) > moment)
      number--;
    while (time_of_edge(number) <= moment)
      number++;
    return number;
  endfunction

  // --------------------------------------------------------------------------
  // Port ownership, test accesses ahead of background traffic
  // --------------------------------------------------------------------------

  task automatic claim(input bit urgent);
    if (urgent)
      waiting++;
    while (busy || (!urgent && waiting > 0))
      @(negedge clk_reg);
    busy = 1'b1;
    if (urgent)
      waiting--;
  endtask

  // --------------------------------------------------------------------------
  // One access: request, wait for acknowledge, release
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        input bit urgent, output bit [31:0] read_data, output bit done);
    claim(urgent);
    while (reg_ack !== 1'b0 && !cut)
      @(negedge clk_reg);
    done = 1'b0;
    read_data = '0;
    if (!cut) begin
      @(posedge clk_reg);
      #1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = write ? data : '0;
      reg_req = 1'b1;
      last_write = write;
      request_time = $realtime;
      raise_edge = edge_count;
      ack_edge = -1;
      forever begin
        @(negedge clk_reg);
        if (cut)
          break;
        if (reg_ack === 1'b1) begin
          done = 1'b1;
          ack_edge = edge_count;
          break;
        end
      end
      latency = $realtime - request_time;
      read_data = reg_rdata;
      if (done && write && reg_rdata !== 32'd0) begin
        errors++;
        $display("BENCH FAIL reg: write to %h acknowledged with reg_rdata %h", address, reg_rdata);
      end
      @(posedge clk_reg);
      #1;
      reg_req = 1'b0;
      while (done && reg_ack !== 1'b0 && !cut)
        @(negedge clk_reg);
      if (done)
        accesses++;
    end
    busy = 1'b0;
  endtask

  // first clk_reg cycle after rst_reg_n ends: raise the request at once
  task automatic access_now(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done);
    busy = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;
    last_write = write;
    raise_edge = edge_count;
    ack_edge = -1;
    done = 1'b0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        ack_edge = edge_count;
        break;
      end
    end
    read_data = reg_rdata;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);
    accesses++;
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Fastest master allowed by the input budget
  // --------------------------------------------------------------------------

  // Every change is made 1 ns after the clk_reg edge that shows its cause:
  // reg_req falls in the cycle in which reg_ack rose, and the next request
  // rises in the cycle in which reg_ack fell. Called 1 ns after an edge.
  task automatic access_fast(input bit write, input bit [15:0] address, input bit [31:0] data,
                             input int limit, output bit [31:0] read_data, output bit done);
    int waited;
    busy = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;
    last_write = write;
    raise_edge = edge_count;
    ack_edge = -1;
    done = 1'b0;
    read_data = '0;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk_reg);
      #1;
      waited++;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        ack_edge = edge_count;
        break;
      end
    end
    read_data = reg_rdata;
    if (done && write && reg_rdata !== 32'd0) begin
      errors++;
      $display("BENCH FAIL reg: write to %h acknowledged with reg_rdata %h", address, reg_rdata);
    end
    reg_req = 1'b0;
    while (done && reg_ack !== 1'b0 && waited < 2 * limit) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (done)
      accesses++;
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Pins held outside the handshake, for the scan runs
  // --------------------------------------------------------------------------

  task automatic hold_request(input bit write, input bit [15:0] address, input bit [31:0] data);
    busy = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;
    last_write = write;
    raise_edge = edge_count;
  endtask

  task automatic drop_request();
    reg_req = 1'b0;
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Handshake monitor
  // --------------------------------------------------------------------------

  // Checks start after the first rising clk_reg edge. reg_ack may rise only
  // while a request is held, fall only after it is released, and stays low
  // from the first edge of rst_reg_n. They rest while the bench sets
  // unchecked, in scan shift.
  always @(negedge clk_reg) begin
    if (clocked && !unchecked) begin
      if (reset_seen) begin
        if (reg_ack !== 1'b0) begin
          errors++;
          $display("BENCH FAIL reg: reg_ack %b during rst_reg_n at %0t", reg_ack, $realtime);
        end
      end else if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        errors++;
        $display("BENCH FAIL reg: reg_ack unknown at %0t", $realtime);
      end else if (rst_reg_n === 1'b1) begin
        if (reg_ack === 1'b1 && sampled_ack === 1'b0 && sampled_req !== 1'b1) begin
          errors++;
          $display("BENCH FAIL reg: reg_ack rose without a request at %0t", $realtime);
        end
        if (reg_ack === 1'b0 && sampled_ack === 1'b1 && sampled_req === 1'b1) begin
          errors++;
          $display("BENCH FAIL reg: reg_ack fell while the request was held at %0t", $realtime);
        end
      end
    end
    sampled_ack = reg_ack;
    sampled_req = reg_req;
  end

  always @(posedge clk_reg) begin
    reset_seen <= !rst_reg_n;
    clocked <= 1'b1;
  end

  always @(posedge clk_reg) begin
    edge_count++;
    edge_time[edge_count % 1024] = $realtime;
  end

endmodule
