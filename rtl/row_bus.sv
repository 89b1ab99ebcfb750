// Registers at the foot of the rows: ops, late group, row reset, configuration bus, gather and events.
module row_bus (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  // ops from the launch registers at the west end
  input  logic              valid_s2,
  input  logic              sweep_s2,
  input  logic [127:0]      key_s2,
  input  logic [13:0]       length_s2,
  input  logic [11:0]       now_s2,
  input  logic              charge_s4,
  input  logic [7:0]        byte_rate_s4,
  input  logic [7:0]        pkt_rate_s4,
  // row ports
  output logic [3:0]        row_rst_n,
  output logic [3:0]        op_valid,
  output logic [3:0]        op_sweep,
  output logic [3:0][127:0] op_key,
  output logic [3:0][13:0]  op_len,
  output logic [3:0][11:0]  op_now,
  output logic [3:0]        op_charge,
  output logic [3:0][7:0]   op_byte_rate,
  output logic [3:0][7:0]   op_pkt_rate,
  input  logic [3:0]        res_valid,
  input  logic [3:0][23:0]  res_byte_level,
  input  logic [3:0][15:0]  res_pkt_level,
  input  logic [3:0]        res_ecc_corr,
  input  logic [3:0]        res_ecc_uncorr,
  input  logic [3:0]        res_ready,
  output logic [3:0]        row_cfg_wr,
  output logic [3:0]        row_cfg_rd,
  output logic [3:0][2:0]   row_cfg_addr,
  output logic [3:0][31:0]  row_cfg_wdata,
  input  logic [3:0][31:0]  row_cfg_rdata,
  // configuration bus of the register file
  input  logic [3:0]        cfg_wr,
  input  logic [3:0]        cfg_rd,
  input  logic [2:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [127:0]      cfg_rdata,
  // events
  input  logic [1:0]        exact_ecc_single,
  input  logic [1:0]        exact_ecc_double,
  output logic [2:0]        ecc_corrected,
  output logic [2:0]        ecc_uncorrected,
  output logic              rows_ready,
  // pairwise minima
  output logic              gather_valid_s12,
  output logic [1:0][23:0]  gather_byte_level_s12,
  output logic [1:0][15:0]  gather_pkt_level_s12
);

  // SLICES

  for (genvar r = 0; r < 4; r++) begin : g_slice

    // Row reset
    always_ff @(posedge clk) begin
      row_rst_n[r] <= !core_reset;
    end

    // Op registers
    logic clk_op;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        op_valid[r] <= 1'b0;
        op_sweep[r] <= 1'b0;
      end else begin
        op_valid[r] <= valid_s2;
        op_sweep[r] <= sweep_s2;
      end
    end

    clock_gate u_gate_op (
      .clk         (clk),
      .enable      (valid_s2 || sweep_s2),
      .test_enable (scan_en),
      .gated_clk   (clk_op)
    );

    logic [127:0] key;
    logic [13:0]  length;
    logic [11:0]  now;

    always_ff @(posedge clk_op) begin
      key <= key_s2;
      length <= length_s2;
      now <= now_s2;
    end

    assign op_key[r] = key;
    assign op_len[r] = length;
    assign op_now[r] = now;

    // Late group, two cycles behind its op
    logic clk_late;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        op_charge[r] <= 1'b0;
      end else begin
        op_charge[r] <= charge_s4;
      end
    end

    clock_gate u_gate_late (
      .clk         (clk),
      .enable      (charge_s4),
      .test_enable (scan_en),
      .gated_clk   (clk_late)
    );

    logic [7:0] byte_rate;
    logic [7:0] pkt_rate;

    always_ff @(posedge clk_late) begin
      byte_rate <= byte_rate_s4;
      pkt_rate <= pkt_rate_s4;
    end

    assign op_byte_rate[r] = byte_rate;
    assign op_pkt_rate[r] = pkt_rate;

    // Configuration towards the row
    logic clk_cfg;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        row_cfg_wr[r] <= 1'b0;
        row_cfg_rd[r] <= 1'b0;
      end else begin
        row_cfg_wr[r] <= cfg_wr[r];
        row_cfg_rd[r] <= cfg_rd[r];
      end
    end

    clock_gate u_gate_cfg (
      .clk         (clk),
      .enable      (cfg_wr[r] || cfg_rd[r]),
      .test_enable (scan_en),
      .gated_clk   (clk_cfg)
    );

    logic [2:0]  address;
    logic [31:0] write_data;

    always_ff @(posedge clk_cfg) begin
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end

    assign row_cfg_addr[r] = address;
    assign row_cfg_wdata[r] = write_data;

    // Configuration read data back from the row, which holds it until its
    // next read. The register follows it for four cycles after each read.
    logic [4:1] read_age;
    logic       clk_rdata;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_age <= 4'd0;
      end else begin
        read_age <= {read_age[3:1], row_cfg_rd[r]};
      end
    end

    clock_gate u_gate_rdata (
      .clk         (clk),
      .enable      (|read_age),
      .test_enable (scan_en),
      .gated_clk   (clk_rdata)
    );

    logic [31:0] read_data;

    always_ff @(posedge clk_rdata) begin
      read_data <= row_cfg_rdata[r];
    end

    assign cfg_rdata[32 * r +: 32] = read_data;
  end

  // GATHER REGISTERS

  // One register between rows 0 and 1 and one between rows 2 and 3, each
  // holding the minimum of its pair.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      gather_valid_s12 <= 1'b0;
    end else begin
      gather_valid_s12 <= |res_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_gather
    logic clk_gather;

    clock_gate u_gate_gather (
      .clk         (clk),
      .enable      (res_valid[2 * p] || res_valid[2 * p + 1]),
      .test_enable (scan_en),
      .gated_clk   (clk_gather)
    );

    logic [23:0] byte_level;
    logic [15:0] pkt_level;

    always_ff @(posedge clk_gather) begin
      if (res_byte_level[2 * p + 1] < res_byte_level[2 * p]) begin
        byte_level <= res_byte_level[2 * p + 1];
      end else begin
        byte_level <= res_byte_level[2 * p];
      end
      if (res_pkt_level[2 * p + 1] < res_pkt_level[2 * p]) begin
        pkt_level <= res_pkt_level[2 * p + 1];
      end else begin
        pkt_level <= res_pkt_level[2 * p];
      end
    end

    assign gather_byte_level_s12[p] = byte_level;
    assign gather_pkt_level_s12[p] = pkt_level;
  end

  // EVENTS

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ecc_corrected <= 3'd0;
      ecc_uncorrected <= 3'd0;
      rows_ready <= 1'b0;
    end else begin
      ecc_corrected <= 3'(res_ecc_corr[0]) + 3'(res_ecc_corr[1]) + 3'(res_ecc_corr[2]) + 3'(res_ecc_corr[3])
                       + 3'(exact_ecc_single[0]) + 3'(exact_ecc_single[1]);
      ecc_uncorrected <= 3'(res_ecc_uncorr[0]) + 3'(res_ecc_uncorr[1]) + 3'(res_ecc_uncorr[2]) + 3'(res_ecc_uncorr[3])
                         + 3'(exact_ecc_double[0]) + 3'(exact_ecc_double[1]);
      rows_ready <= &res_ready;
    end
  end

endmodule
