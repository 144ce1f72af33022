// Four-state check that no control output of vtmp is unknown after reset.
`timescale 1ns/1ps

module vtmp_xcheck_tb;

  logic clk = 0;
  logic hclk = 0;
`ifdef XCHECK_WITHOUT_RESET
  logic rst_n = 1;
  logic hrst_n = 1;
`else
  logic rst_n = 0;
  logic hrst_n = 0;
`endif

  logic emu_req_valid = 0;
  logic [111:0] emu_req_hdr = '0;
  logic [255:0] emu_req_data = 'x;
  logic emu_rsp_credit = 0;
  logic emu_adv_valid = 0;
  logic [15:0] emu_adv_delta = '0;
  logic host_tx_credit = 0;
  logic host_rx_valid = 0;
  logic [255:0] host_rx_flit = '0;
  logic ahb_sel = 0;
  logic [11:0] ahb_addr = '0;
  logic ahb_write = 0;
  logic [1:0] ahb_trans = '0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;

  wire emu_req_credit;
  wire emu_rsp_valid;
  wire [255:0] emu_rsp_data;
  wire [7:0] emu_rsp_tag;
  wire emu_rsp_last;
  wire emu_adv_credit;
  wire host_tx_valid;
  wire [255:0] host_tx_flit;
  wire host_rx_credit;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;
  wire [7:0] scan_out;

  vtmp dut (.*);

  always #0.5 clk = ~clk;
  always #2.0 hclk = ~hclk;

  // Control outputs under check
  wire [8+7:0] control = {emu_req_credit, emu_rsp_valid, emu_rsp_last, emu_adv_credit,
                          host_tx_valid, host_rx_credit, ahb_readyout, ahb_resp, scan_out};

  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  logic checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if ((^control) === 1'bx) begin
        if (unknown_cycles < 5)
          $display("XCHECK unknown control output at %0t ns: %b", $time, control);
        unknown_cycles = unknown_cycles + 1;
      end
    end
  end

  // Register write, with ready held high by the bus
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(negedge hclk);
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_write = 1;
    ahb_addr = address;
    @(negedge hclk);
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_addr = '0;
    ahb_wdata = value;
    @(posedge hclk);
    while (ahb_readyout !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_wdata = '0;
  endtask

  // Stimulus with known controls and unknown data
  task automatic request(input logic write, input logic [47:0] address, input logic [47:0] stamp);
    @(negedge clk);
    emu_req_valid = 1;
    emu_req_hdr = {7'd0, write, 8'h5a, stamp, address};
    emu_req_data = 'x;
    @(negedge clk);
    if (write) begin
      emu_req_hdr = 'x;
      @(negedge clk);
    end
    emu_req_valid = 0;
    emu_req_hdr = '0;
  endtask

  initial begin
    repeat (10) @(posedge hclk);
    rst_n = 1;
    hrst_n = 1;
    // Far side's credits come no earlier than the fourth edge after reset
    repeat (6) @(posedge clk);
    checking = 1;
    repeat (4) begin
      @(negedge clk);
      emu_rsp_credit = 1;
      host_tx_credit = 1;
    end
    @(negedge clk);
    emu_rsp_credit = 0;
    host_tx_credit = 0;

    // Time load, which the proxy waits for before it grants its credits
    repeat (12) @(posedge hclk);
    write_register(12'h034, 32'h0);
    repeat (200) @(posedge clk);
    request(0, 48'h0000_0000_1000, 48'd100);
    request(1, 48'h0000_0000_2040, 48'd120);
    request(0, 48'h0000_0000_1040, 48'd130);
    @(negedge clk);
    emu_adv_valid = 1;
    emu_adv_delta = 16'd500;
    @(negedge clk);
    emu_adv_valid = 0;
    repeat (400) @(posedge clk);
    if (unknown_cycles != 0 || checked_cycles < 500) begin
      $display("XCHECK FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
      $finish(1);
    end
    $display("XCHECK PASS: %0d cycles, every control output known", checked_cycles);
    $finish(0);
  end

endmodule
