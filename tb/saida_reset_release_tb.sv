`timescale 1ns/1ps

module saida_reset_release_tb;

  import saida_model_pkg::*;

  localparam logic [1:0] OKAY = 2'd0;
  localparam int         WATCHDOG_CYCLES = 8000;
  localparam int         READY_LIMIT = 200;
  localparam int         RESPONSE_LIMIT = 60;

  string test_name;
  real   period_ns;
  real   half_high;
  real   half_low;
  real   drive_skew;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [31:0]  smp_valid;
  logic [287:0] smp_queue;
  logic [639:0] smp_depth;
  logic         smp_ready;
  logic [47:0]  ts_value;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         cfg_phase;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  saida_mbt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .smp_valid      (smp_valid),
    .smp_queue      (smp_queue),
    .smp_depth      (smp_depth),
    .smp_ready      (smp_ready),
    .ts_value       (ts_value),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // errors and verdict
  int     errors;
  longint cycle;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // clock and timestamp
  bit clock_run = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (clock_run);
    forever begin
      #(half_low);
      core_clk = 1'b1;
      #(half_high);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ts_value <= ts_value + 48'd1;
  end

  task automatic cfg_edge();
    int n;
    n = 0;
    do begin
      @(posedge core_clk);
      n++;
      if (n == 8) begin
        fail("cfg_phase stopped");
      end
    end while (cfg_phase !== 1'b1);
  endtask

  // handshakes as the port shows them, counted at cfg edges
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  logic [1:0]  last_bresp;
  logic [31:0] last_rdata;

  function automatic void clear_counts();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
  endfunction

  always @(posedge core_clk) begin
    if (clock_run && cfg_phase === 1'b1) begin
      if (s_axil_bvalid === 1'b1 && (aw_count <= b_count || w_count <= b_count)) begin
        fail($sformatf("write response with %0d address and %0d data handshakes for %0d responses", aw_count, w_count, b_count));
      end
      if (s_axil_rvalid === 1'b1 && ar_count <= r_count) begin
        fail($sformatf("read data with %0d address handshakes for %0d responses", ar_count, r_count));
      end
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        aw_count++;
      end
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        w_count++;
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        b_count++;
        last_bresp = s_axil_bresp;
      end
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        ar_count++;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        r_count++;
        last_rdata = s_axil_rdata;
      end
    end
  end

  // readies are low while cfg_rst_n is low
  always @(posedge core_clk or negedge core_clk) begin
    if (cfg_rst_n === 1'b0 && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
      fail("cfg reset low but a ready or valid output is high");
    end
  end

  // master: each valid is held until its handshake, then dropped one skew after the edge
  task automatic read_register(logic [15:0] addr, output logic [31:0] data, output bit answered);
    int n;
    int first;
    int first_address;
    first = r_count;
    first_address = ar_count;
    cfg_edge();
    #(drive_skew);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    n = 0;
    while (r_count == first && n < RESPONSE_LIMIT) begin
      cfg_edge();
      #(drive_skew);
      if (ar_count > first_address) begin
        s_axil_arvalid = 1'b0;
      end
      n++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    data = last_rdata;
    answered = r_count != first;
    if (!answered) begin
      fail($sformatf("read of %04h not answered", addr));
    end
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    int n;
    int first;
    int first_address;
    int first_data;
    first = b_count;
    first_address = aw_count;
    first_data = w_count;
    cfg_edge();
    #(drive_skew);
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    n = 0;
    while (b_count == first && n < RESPONSE_LIMIT) begin
      cfg_edge();
      #(drive_skew);
      if (aw_count > first_address) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_count > first_data) begin
        s_axil_wvalid = 1'b0;
      end
      n++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (b_count == first || last_bresp != OKAY) begin
      fail($sformatf("write of %08h to %04h answered %0b resp %0d", data, addr, b_count != first, last_bresp));
    end
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    bit          answered;
    read_register(addr, data, answered);
    if (answered && data !== value) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, value));
    end
  endtask

  // Hold one write on AW and W (or AW alone, W following its handshake) across a configuration
  // reset, and release cfg_rst_n just before cfg edge X with the first stage of one synchronizer
  // held at 0 over X, so that the other synchronizer releases one cfg edge earlier.
  task automatic write_across_release(bit mask_late, bit w_after_aw, logic [31:0] value);
    string what;
    int    n;
    if (mask_late) begin
      what = "mask synchronizer late";
    end else begin
      what = "data synchronizer late";
    end
    if (w_after_aw) begin
      what = {what, ", W after AW"};
    end else begin
      what = {what, ", AW and W together"};
    end
    cfg_edge();
    clear_counts();
    #(half_high / 2);
    cfg_rst_n = 1'b0;
    cfg_edge();
    #(drive_skew);
    s_axil_awaddr = addr_start(1);
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = !w_after_aw;
    s_axil_bready = 1'b1;
    repeat (3) begin
      cfg_edge();
    end

    // release close to cfg edge X, with one first stage forced over X
    @(posedge core_clk);
    #(half_high);
    cfg_rst_n = 1'b1;
    if (mask_late) begin
      force dut.u_reset_ctrl.u_cfg_mask.meta = 1'b0;
    end else begin
      force dut.u_reset_ctrl.u_cfg_sync.meta = 1'b0;
    end
    @(posedge core_clk);
    if (cfg_phase !== 1'b1) begin
      fail("bench error: cfg_rst_n not released before a cfg edge");
    end
    #(drive_skew);
    if (mask_late) begin
      release dut.u_reset_ctrl.u_cfg_mask.meta;
    end else begin
      release dut.u_reset_ctrl.u_cfg_sync.meta;
    end

    n = 0;
    while ((aw_count == 0 || w_count == 0 || b_count == 0) && n < RESPONSE_LIMIT) begin
      cfg_edge();
      #(drive_skew);
      if (aw_count > 0) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = w_count == 0;
      end
      if (w_count > 0) begin
        s_axil_wvalid = 1'b0;
      end
      n++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // a second response would come within the time of one profile write
    repeat (30) begin
      cfg_edge();
    end
    s_axil_bready = 1'b0;
    if (aw_count != 1 || w_count != 1 || b_count != 1 || last_bresp != OKAY) begin
      fail($sformatf("%s: %0d address, %0d data handshakes, %0d responses (last resp %0d), expected one each and OKAY",
                     what, aw_count, w_count, b_count, last_bresp));
    end
    expect_register(addr_start(1), value, what);
    expect_register(ADDR_ID, ID_VALUE, what);
  endtask

  // A write offered only in the two cfg edges after cfg_rst_n falls meets readies shown low, so it
  // must not reach the table.
  task automatic write_at_fall(int p, logic [31:0] value);
    logic [31:0] old_value;
    bit          answered;
    read_register(addr_start(p), old_value, answered);
    cfg_edge();
    clear_counts();
    #(drive_skew);
    cfg_rst_n = 1'b0;
    #(drive_skew);
    s_axil_awaddr = addr_start(p);
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    repeat (2) begin
      cfg_edge();
    end
    #(drive_skew);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    repeat (4) begin
      cfg_edge();
    end
    #(half_high / 2);
    cfg_rst_n = 1'b1;
    repeat (3) begin
      cfg_edge();
    end
    if (aw_count != 0 || w_count != 0 || b_count != 0) begin
      fail($sformatf("write at a cfg reset: %0d address, %0d data handshakes, %0d responses", aw_count, w_count, b_count));
    end
    expect_register(addr_start(p), old_value, "threshold after a write offered as cfg_rst_n fell");
  endtask

  initial begin
    clock_run = 1'b0;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mask_late";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    half_high = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    half_low = period_ns - half_high;
    drive_skew = half_high / 4;

    smp_valid = '0;
    smp_queue = '0;
    smp_depth = '0;
    ts_value = 48'h0000_0000_0100;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clear_counts();

    // power-on reset
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clock_run = 1'b1;
    repeat (16) begin
      @(posedge core_clk);
    end
    #(half_high / 2);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (READY_LIMIT) begin
      @(posedge core_clk);
      if (smp_ready === 1'b1) begin
        break;
      end
    end
    if (smp_ready !== 1'b1) begin
      fail("smp_ready not high after power-on");
    end
    $display("test %s, period %0.3f ns", test_name, period_ns);

    case (test_name)
      "mask_late", "data_late": begin
        write_across_release(test_name == "mask_late", 1'b0, 32'h0000_1234);
        write_across_release(test_name == "mask_late", 1'b1, 32'h0000_2345);
      end
      "fall": begin
        write_register(addr_start(3), 32'h0000_0777);
        write_at_fall(3, 32'h0000_0888);
        write_at_fall(3, 32'h0000_0999);
        expect_register(ADDR_ID, ID_VALUE, "read after writes at a cfg reset");
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    wait (clock_run);
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
