// ===========================================================================
// x_check_tb.v -- four-state reset check of the control outputs
// ===========================================================================

`timescale 1ns/1ps

module x_check_tb;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n;
  reg         presetn;

  reg  [31:0] hit_tdata = 32'd0;
  reg         hit_tuser = 1'b0;
  reg         hit_tlast = 1'b0;
  reg         hit_tvalid = 1'b0;
  wire [4:0]  hit_tready;

  wire [63:0] readout_tdata;
  wire        readout_tlast;
  wire        readout_tvalid;

  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [11:0] paddr = 12'd0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [7:0]  scan_out;

  integer     failures = 0;
  integer     waited;

  koocanusa_ca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .hit0_tdata     (hit_tdata),
    .hit0_tuser     (hit_tuser),
    .hit0_tlast     (hit_tlast),
    .hit0_tvalid    (hit_tvalid),
    .hit0_tready    (hit_tready[0]),
    .hit1_tdata     (hit_tdata),
    .hit1_tuser     (hit_tuser),
    .hit1_tlast     (hit_tlast),
    .hit1_tvalid    (hit_tvalid),
    .hit1_tready    (hit_tready[1]),
    .hit2_tdata     (hit_tdata),
    .hit2_tuser     (hit_tuser),
    .hit2_tlast     (hit_tlast),
    .hit2_tvalid    (hit_tvalid),
    .hit2_tready    (hit_tready[2]),
    .hit3_tdata     (hit_tdata),
    .hit3_tuser     (hit_tuser),
    .hit3_tlast     (hit_tlast),
    .hit3_tvalid    (hit_tvalid),
    .hit3_tready    (hit_tready[3]),
    .hit4_tdata     (hit_tdata),
    .hit4_tuser     (hit_tuser),
    .hit4_tlast     (hit_tlast),
    .hit4_tvalid    (hit_tvalid),
    .hit4_tready    (hit_tready[4]),
    .readout_tdata  (readout_tdata),
    .readout_tlast  (readout_tlast),
    .readout_tvalid (readout_tvalid),
    .readout_tready (1'b1),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  always #3.636 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  task check_known;
    input [255:0] name;
    input         value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("X_CHECK FAIL %0s is %b at %0t", name, value, $realtime);
        failures = failures + 1;
      end
    end
  endtask

  task check_controls;
    begin
      check_known("hit0_tready", hit_tready[0]);
      check_known("hit1_tready", hit_tready[1]);
      check_known("hit2_tready", hit_tready[2]);
      check_known("hit3_tready", hit_tready[3]);
      check_known("hit4_tready", hit_tready[4]);
      check_known("readout_tvalid", readout_tvalid);
      check_known("readout_tlast", readout_tlast);
      check_known("pready", pready);
      check_known("pslverr", pslverr);
    end
  endtask

  task apb_read;
    input [11:0] address;
    begin
      @(posedge pclk);
      #1.0;
      psel = 1'b1;
      pwrite = 1'b0;
      paddr = address;
      @(posedge pclk);
      #1.0;
      penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 200) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      if (pready !== 1'b1) begin
        $display("X_CHECK FAIL read of %h got no pready", address);
        failures = failures + 1;
      end
      $display("read of %h: prdata %h, pslverr %b", address, prdata, pslverr);
      if ((^prdata) === 1'bx) begin
        $display("X_CHECK FAIL prdata is %b after the read of %h", prdata, address);
        failures = failures + 1;
      end
      #1.0;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Resets fall 0.5 ns into the run and are held for exactly three edges of
  // their own clock, with both clocks running and every flop unknown.
  initial begin
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
  end

  initial begin
    #0.5;
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  end

  initial begin
    #200.0;
    repeat (40) begin
      @(posedge clk);
      check_controls;
    end
    apb_read(12'h000);
    apb_read(12'h040);
    repeat (20) begin
      @(posedge clk);
      check_controls;
    end
    if (failures == 0) begin
      $display("X_CHECK PASS");
    end else begin
      $display("X_CHECK FAIL with %0d unknown values", failures);
    end
    $finish;
  end

endmodule
