`timescale 1ns/1ps

module vse_xcheck_tb;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #10.0;
      reg_clk = ~reg_clk;
    end
  end

  // IDLE INPUTS
  logic [3:0]  mem_hdr_ready;
  logic [3:0]  mem_vreq_valid;
  logic [3:0]  mem_vbeat_ready;
  logic        host_qry_ready;
  logic        host_res_valid;
  logic [63:0] host_res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic [31:0] mem_vreq_addr [4];

  vse dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .mem_l0_hdr_valid   (1'b0),
    .mem_l0_hdr_ready   (mem_hdr_ready[0]),
    .mem_l0_hdr_data    (128'd0),
    .mem_l0_vreq_valid  (mem_vreq_valid[0]),
    .mem_l0_vreq_ready  (1'b1),
    .mem_l0_vreq_addr   (mem_vreq_addr[0]),
    .mem_l0_vbeat_valid (1'b0),
    .mem_l0_vbeat_ready (mem_vbeat_ready[0]),
    .mem_l0_vbeat_data  (128'd0),
    .mem_l1_hdr_valid   (1'b0),
    .mem_l1_hdr_ready   (mem_hdr_ready[1]),
    .mem_l1_hdr_data    (128'd0),
    .mem_l1_vreq_valid  (mem_vreq_valid[1]),
    .mem_l1_vreq_ready  (1'b1),
    .mem_l1_vreq_addr   (mem_vreq_addr[1]),
    .mem_l1_vbeat_valid (1'b0),
    .mem_l1_vbeat_ready (mem_vbeat_ready[1]),
    .mem_l1_vbeat_data  (128'd0),
    .mem_l2_hdr_valid   (1'b0),
    .mem_l2_hdr_ready   (mem_hdr_ready[2]),
    .mem_l2_hdr_data    (128'd0),
    .mem_l2_vreq_valid  (mem_vreq_valid[2]),
    .mem_l2_vreq_ready  (1'b1),
    .mem_l2_vreq_addr   (mem_vreq_addr[2]),
    .mem_l2_vbeat_valid (1'b0),
    .mem_l2_vbeat_ready (mem_vbeat_ready[2]),
    .mem_l2_vbeat_data  (128'd0),
    .mem_l3_hdr_valid   (1'b0),
    .mem_l3_hdr_ready   (mem_hdr_ready[3]),
    .mem_l3_hdr_data    (128'd0),
    .mem_l3_vreq_valid  (mem_vreq_valid[3]),
    .mem_l3_vreq_ready  (1'b1),
    .mem_l3_vreq_addr   (mem_vreq_addr[3]),
    .mem_l3_vbeat_valid (1'b0),
    .mem_l3_vbeat_ready (mem_vbeat_ready[3]),
    .mem_l3_vbeat_data  (128'd0),
    .host_qry_valid     (1'b0),
    .host_qry_ready     (host_qry_ready),
    .host_qry_data      (128'd0),
    .host_qry_first     (1'b0),
    .host_res_valid     (host_res_valid),
    .host_res_ready     (1'b1),
    .host_res_data      (host_res_data),
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (16'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // CONTROL OUTPUTS
  // Every valid, ready, ack and last bit and the scan outputs, one bit each.
  wire [23:0] core_controls = {mem_hdr_ready, mem_vreq_valid, mem_vbeat_ready, host_qry_ready,
                               host_res_valid, host_res_data[63], scan_out[6:0]};
  wire [1:0]  reg_controls  = {reg_ack, scan_out[7]};

  // CHECKS
  // The specification has every ready and valid low from the fifth edge with the domain's reset
  // low, so a domain is judged from the sample at its sixth edge to the end of the run.
  int  core_low_edges;
  int  reg_low_edges;
  int  core_checked;
  int  reg_checked;
  int  errors;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
    end
    if (core_low_edges >= 6) begin
      core_checked++;
      if ($isunknown(core_controls)) begin
        errors++;
        if (errors <= 10) begin
          $display({"XCHECK FAIL at %0.1f ns, rst_n %b: hdr_ready %b vreq_valid %b vbeat_ready %b",
                    " qry_ready %b res_valid %b res_last %b scan_out[6:0] %b"},
                   $realtime, rst_n, mem_hdr_ready, mem_vreq_valid, mem_vbeat_ready, host_qry_ready,
                   host_res_valid, host_res_data[63], scan_out[6:0]);
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
    end
    if (reg_low_edges >= 6) begin
      reg_checked++;
      if ($isunknown(reg_controls)) begin
        errors++;
        if (errors <= 10) begin
          $display("XCHECK FAIL at %0.1f ns, reg_rst_n %b: reg_ack=%b scan_out[7]=%b", $realtime, reg_rst_n,
                   reg_ack, scan_out[7]);
        end
      end
    end
  end

  // RUN
  // Both resets are low from the start for 8 register port cycles, then the engine idles for
  // 400 core cycles, long enough for the reset pipelines and 20 register port cycles.
  initial begin
    core_low_edges = 0;
    reg_low_edges = 0;
    core_checked = 0;
    reg_checked = 0;
    errors = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (400) @(posedge clk);
    #0.1;
    if (core_checked < 400 || reg_checked < 20) begin
      errors++;
      $display("XCHECK FAIL only %0d core and %0d register port cycles checked", core_checked, reg_checked);
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d core and %0d register port cycles, no control output unknown", core_checked,
               reg_checked);
    end else begin
      $display("XCHECK FAIL %0d cycles with a control output unknown", errors);
    end
    $finish;
  end

endmodule
