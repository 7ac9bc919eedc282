// Four-state check that no control output of cse_top is unknown after reset
module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.98;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  // Port signals, named as the ports so that .* connects them
  `define LINK_SIGNALS(name) \
    logic         name``_rx_valid = 1'b0; \
    logic [127:0] name``_rx_data = '0; \
    logic [3:0]   name``_rx_ctx = '0; \
    logic [3:0]   name``_rx_beat = '0; \
    logic         name``_rx_last = 1'b0; \
    logic [3:0]   name``_rx_op = '0; \
    logic         name``_rx_credit; \
    logic         name``_tx_valid; \
    logic [127:0] name``_tx_data; \
    logic [3:0]   name``_tx_ctx; \
    logic [3:0]   name``_tx_beat; \
    logic         name``_tx_last; \
    logic [3:0]   name``_tx_op; \
    logic         name``_tx_credit = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aclk = 1'b0;
  logic axi_aresetn = 1'b0;

  `LINK_SIGNALS(ch0)
  `LINK_SIGNALS(ch1)
  `LINK_SIGNALS(ch2)
  `LINK_SIGNALS(ch3)
  `LINK_SIGNALS(ch4)
  `LINK_SIGNALS(ch5)
  `LINK_SIGNALS(ch6)
  `LINK_SIGNALS(ch7)
  `LINK_SIGNALS(par)

  logic [511:0] bus_in_data = '0;
  logic         bus_in_valid = 1'b0;
  logic [511:0] bus_out_data;
  logic         bus_out_valid;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cse_top dut (.*);

  // Clocks, rising edges aligned
  always begin
    #(CLK_PERIOD_NS / 2);
    clk = 1'b1;
    axi_aclk = !axi_aclk;
    #(CLK_PERIOD_NS / 2);
    clk = 1'b0;
  end

  // Known-value checks
  int cycle = 0;
  int unknowns = 0;
  int checked = 0;
  int credit_pulses = 0;

  `define KNOWN(signal) \
    checked++; \
    if ($isunknown(signal)) begin \
      unknowns++; \
      if (unknowns <= 40) $error("%s is %b in cycle %0d", `"signal`", signal, cycle); \
    end

  // A last bit carries meaning only with its valid, which the link rules leave undefined otherwise.
  `define LINK_KNOWN(name) \
    `KNOWN(name``_rx_credit) \
    if (name``_rx_credit === 1'b1) credit_pulses++; \
    `KNOWN(name``_tx_valid) \
    if (name``_tx_valid === 1'b1) begin \
      `KNOWN(name``_tx_last) \
    end

  task automatic check_outputs();
    `LINK_KNOWN(ch0)
    `LINK_KNOWN(ch1)
    `LINK_KNOWN(ch2)
    `LINK_KNOWN(ch3)
    `LINK_KNOWN(ch4)
    `LINK_KNOWN(ch5)
    `LINK_KNOWN(ch6)
    `LINK_KNOWN(ch7)
    `LINK_KNOWN(par)
    `KNOWN(bus_out_valid)
    `KNOWN(axi_awready)
    `KNOWN(axi_wready)
    `KNOWN(axi_arready)
    `KNOWN(axi_bvalid)
    `KNOWN(axi_rvalid)
    `KNOWN(axi_bresp)
    `KNOWN(axi_rresp)
    `KNOWN(scan_out)
  endtask

  // Both resets at their minimum length, then idle inputs
  // Every control output holds its reset value from the fifth clk edge after both pins fall
  // (the third axi_aclk edge), so the check starts there, while the resets are still low.
  localparam int FIRST_CHECKED_EDGE = 5;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  end

  // Outputs are sampled at the falling edge, where they have settled.
  initial begin
    repeat (RESET_CYCLES + CHECK_CYCLES) begin
      @(negedge clk);
      cycle++;
      if (cycle >= FIRST_CHECKED_EDGE) check_outputs();
    end

    // The credit start after reset shows that the design left reset and ran.
    if (checked == 0) $error("no output was checked");
    if (credit_pulses != 8 * 6 + 8) $error("%0d credit pulses after reset, not 56", credit_pulses);
    $display("xcheck: %0d checks from clk edge %0d of the reset to %0d cycles after it, %0d unknown, %0d credit pulses",
      checked, FIRST_CHECKED_EDGE, CHECK_CYCLES, unknowns, credit_pulses);
    if (unknowns == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL");
    $finish;
  end

endmodule
