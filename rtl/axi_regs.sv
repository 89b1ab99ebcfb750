// AXI4-Lite register block with its slave on axi_clk and its register file on clk.
module axi_regs (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          core_reset,
  input  logic          axi_reset,
  input  logic          scan_enable,
  // AXI4-Lite
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  // Byte strobes are ignored, since a write writes the whole word.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  // configuration
  output logic [15:0]   tick_length,
  output logic [7:0]    free_byte_rate,
  output logic [7:0]    free_pkt_rate,
  output logic [1023:0] rate_table,
  output logic          flush_start,
  output logic          thr_command,
  output logic          thr_write,
  output logic          thr_table,
  output logic [5:0]    thr_class,
  output logic [27:0]   thr_wdata,
  input  logic          thr_done,
  input  logic [27:0]   thr_rdata,
  output logic          exact_inject,
  output logic          exact_inject_way,
  output logic [5:0]    inject_first_bit,
  output logic [5:0]    inject_second_bit,
  output logic          inject_second_on,
  // row configuration bus
  output logic [3:0]    cfg_wr,
  output logic [3:0]    cfg_rd,
  output logic [2:0]    cfg_addr,
  output logic [31:0]   cfg_wdata,
  input  logic [127:0]  cfg_rdata,
  // status and events
  input  logic          ready,
  input  logic          flush_busy,
  input  logic [11:0]   now,
  input  logic [10:0]   credit,
  input  logic [2:0]    ecc_corrected,
  input  logic [2:0]    ecc_uncorrected,
  input  logic          promoted
);

  // Both clocks share their rising edges, so the request and response cross without a synchronizer.
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_reset_recent;

  // AXI SIDE
  axi_slave slave (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .core_reset        (core_reset),
    .core_reset_recent (core_reset_recent),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  // CORE SIDE
  register_file registers (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_enable       (scan_enable),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_data     (response_data),
    .core_reset_recent (core_reset_recent),
    .tick_length       (tick_length),
    .free_byte_rate    (free_byte_rate),
    .free_pkt_rate     (free_pkt_rate),
    .rate_table        (rate_table),
    .flush_start       (flush_start),
    .thr_command       (thr_command),
    .thr_write         (thr_write),
    .thr_table         (thr_table),
    .thr_class         (thr_class),
    .thr_wdata         (thr_wdata),
    .thr_done          (thr_done),
    .thr_rdata         (thr_rdata),
    .exact_inject      (exact_inject),
    .exact_inject_way  (exact_inject_way),
    .inject_first_bit  (inject_first_bit),
    .inject_second_bit (inject_second_bit),
    .inject_second_on  (inject_second_on),
    .cfg_wr            (cfg_wr),
    .cfg_rd            (cfg_rd),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .ready             (ready),
    .flush_busy        (flush_busy),
    .now               (now),
    .credit            (credit),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrected   (ecc_uncorrected),
    .promoted          (promoted)
  );

endmodule
