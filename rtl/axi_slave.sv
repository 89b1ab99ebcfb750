// AXI4-Lite slave that passes one transfer at a time to the register file.
module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_reset,
  input  logic        core_reset_recent,
  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // register file
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic write_ready;
  logic read_ready;
  logic waiting;
  logic slave_error;
  logic idle;
  logic write_presented;
  logic write_accept;
  logic read_accept;
  logic accept;
  logic cut;
  logic answer;
  logic finish;
  logic finish_write;

  // READY
  // The ready flops take no reset. They are masked by axi_reset at the ports instead, so that they can rise
  // on the last edge of the AXI reset and the first transfer is taken in the first cycle after it.
  assign idle = ~write_ready & ~read_ready & ~request & ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
  assign write_presented = s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    write_ready <= idle & write_presented & ~core_reset;
    read_ready <= idle & ~write_presented & s_axi_arvalid & ~core_reset;
  end

  assign s_axi_awready = write_ready & ~axi_reset;
  assign s_axi_wready = write_ready & ~axi_reset;
  assign s_axi_arready = read_ready & ~axi_reset;

  // ACCEPT
  assign write_accept = s_axi_awready & write_presented;
  assign read_accept = s_axi_arready & s_axi_arvalid;
  assign accept = write_accept | read_accept;

  // The request registers load whenever a ready is high, since the valids must then still be high.
  // This keeps the valid inputs off their enables.
  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[11:2];
      request_wdata <= s_axi_wdata;
    end
    else if (read_ready) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[11:2];
    end
  end

  // TRANSFER END
  // A core reset seen at the accept or while the request is open ends the transfer at once with SLVERR.
  // Responses are looked at only once the request flop has fallen, so a response left from an earlier
  // transfer is never taken.
  assign cut = core_reset_recent & (accept | request | waiting);
  assign answer = waiting & response_valid & ~core_reset_recent;
  assign finish = cut | answer;
  assign finish_write = accept ? write_accept : request_write;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      request <= accept & ~core_reset_recent;
      waiting <= (request | waiting) & ~finish;
    end
  end

  // RESPONSE
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      slave_error <= 1'b0;
    end
    else begin
      if (finish & finish_write) begin
        s_axi_bvalid <= 1'b1;
      end
      else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (finish & ~finish_write) begin
        s_axi_rvalid <= 1'b1;
      end
      else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (finish) begin
        slave_error <= cut | response_error;
      end
    end
  end

  // read data
  always_ff @(posedge axi_clk) begin
    if (cut) begin
      s_axi_rdata <= '0;
    end
    else if (answer) begin
      s_axi_rdata <= response_data;
    end
  end

  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

endmodule
