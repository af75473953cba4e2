`timescale 1ns/1ps

module tusk_eq_xcheck_tb;

  localparam real CORE_HALF_NS = 3.57;
  localparam real FABRIC_HALF_NS = 10.0;
  localparam logic [31:0] IDENTIFIER = 32'h5445_5131;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0005;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        cap_valid = 1'b0;
  logic        cap_ready;
  logic [39:0] cap_sample = '0;
  logic [11:0] cap_symbol = '0;
  logic [11:0] cap_decision = '0;
  logic        tap_valid;
  logic        tap_ready = 1'b1;
  logic [31:0] tap_data;
  logic [7:0]  tap_addr;
  logic [1:0]  tap_pair;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  tusk_eq dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;

  // run settings
  int idle_cycles = 300;
  int tail_cycles = 100;
  real check_from_ns = 20.0;

  int core_checks = 0;
  int fabric_checks = 0;
  int failures = 0;
  int reads = 0;

  // the first few findings of each kind are printed
  localparam int KINDS = 7;
  int findings [KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "cap_ready";
      1: return "tap_valid";
      2: return "scan_out[6:0]";
      3: return "ahb_hreadyout";
      4: return "ahb_hresp";
      5: return "scan_out[7]";
      default: return "read data";
    endcase
  endfunction

  task automatic report(input int kind, input string text);
    failures++;
    findings[kind]++;
    if (findings[kind] <= 3) begin
      $display("%0.2f ns: %s", $realtime, text);
    end
  endtask

  // output checks, half a cycle after each rising edge
  always @(negedge clk_core) begin
    if ($realtime >= check_from_ns) begin
      core_checks++;
      if ($isunknown(cap_ready)) report(0, $sformatf("cap_ready is %b", cap_ready));
      if ($isunknown(tap_valid)) report(1, $sformatf("tap_valid is %b", tap_valid));
      if ($isunknown(scan_out[6:0])) report(2, $sformatf("scan_out[6:0] is %b", scan_out[6:0]));
    end
  end

  always @(negedge clk_fabric) begin
    if ($realtime >= check_from_ns) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout)) report(3, $sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report(4, $sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(scan_out[7])) report(5, $sformatf("scan_out[7] is %b", scan_out[7]));
    end
  end

  // ahb-lite read, address phase driven at the falling edge
  task automatic ahb_read(input logic [11:0] address, input logic [2:0] size, input bit error_expected,
                          input bit check_data, input logic [31:0] expected);
    int wait_states;

    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hsize = size;
    @(posedge clk_fabric);
    while (ahb_hready !== 1'b1) @(posedge clk_fabric);
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;

    wait_states = 0;
    @(posedge clk_fabric);
    while (ahb_hready !== 1'b1 && wait_states < 8) begin
      wait_states++;
      @(posedge clk_fabric);
    end
    reads++;
    $display("%0.2f ns: read 0x%03h size %0d: hrdata %h hresp %b after %0d wait states", $realtime, address, size,
             ahb_hrdata, ahb_hresp, wait_states);
    if (ahb_hready !== 1'b1) begin
      report(6, $sformatf("read 0x%03h: no end of data phase", address));
    end else if (ahb_hresp !== error_expected) begin
      report(6, $sformatf("read 0x%03h: hresp %b, expected %b", address, ahb_hresp, error_expected));
    end else if (!error_expected && $isunknown(ahb_hrdata)) begin
      report(6, $sformatf("read 0x%03h: hrdata %h", address, ahb_hrdata));
    end else if (check_data && ahb_hrdata !== expected) begin
      report(6, $sformatf("read 0x%03h: hrdata %h, expected %h", address, ahb_hrdata, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // resets at their minimum lengths, released while the clocks run
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("tail_cycles=%d", tail_cycles));

    #5.0 rst_core_n = 1'b0;
    #6.0 ahb_hresetn = 1'b0;
    #60.0 ahb_hresetn = 1'b1;
    #14.0 rst_core_n = 1'b1;
  end

  // idle, then a few reads, then idle again
  // release 1.2 answers a byte read like a word read and has its own ID: +narrow_reads +identifier=54455132
  initial begin
    logic [31:0] identifier;
    bit narrow_reads;
    identifier = IDENTIFIER;
    void'($value$plusargs("identifier=%h", identifier));
    narrow_reads = $test$plusargs("narrow_reads");
    #100.0;
    core_cycles(idle_cycles);

    ahb_read(12'h00c, 3'd2, 1'b0, 1'b1, identifier);
    ahb_read(12'h000, 3'd2, 1'b0, 1'b1, CONFIG_RESET);
    ahb_read(12'h008, 3'd2, 1'b0, 1'b0, '0);
    ahb_read(12'h100, 3'd2, 1'b0, 1'b1, '0);
    ahb_read(12'h00c, 3'd0, !narrow_reads, narrow_reads, identifier);
    if (narrow_reads) ahb_read(12'h00c, 3'd3, 1'b1, 1'b0, '0);
    ahb_read(12'h00c, 3'd2, 1'b0, 1'b1, identifier);

    core_cycles(tail_cycles);

    $display("checked %0d core cycles and %0d fabric cycles from %0.1f ns, %0d reads", core_checks, fabric_checks,
             check_from_ns, reads);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (findings[kind] > 0) $display("%s: %0d findings", kind_name(kind), findings[kind]);
      end
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
