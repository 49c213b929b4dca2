module saida_mbt (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [31:0]  smp_valid,
  input  logic [287:0] smp_queue,
  input  logic [639:0] smp_depth,
  output logic         smp_ready,

  input  logic [47:0]  ts_value,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         cfg_phase,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               cfg_clk;
  logic               core_mask_n;
  logic               core_outputs_on;
  logic               core_run;
  logic               core_run_east;
  logic               cfg_mask_n;
  logic               cfg_run;
  logic               cfg_in_reset;
  logic               divider_hold;

  logic [7:0]         slice_rst_n;
  logic [7:0][47:0]   slice_ts;
  logic [7:0]         ctl_sel;
  logic [7:0]         ctl_accept;
  logic [7:0]         sts_ready;
  logic [7:0]         sts_done;
  logic [7:0][31:0]   sts_rdata;

  // control chain, index 8 being the bridge and index k the stage under slice k
  logic [8:0]         ctl_valid;
  logic [8:0][1:0]    ctl_op;
  logic [8:0][2:0]    ctl_slice;
  logic [8:0][8:0]    ctl_addr;
  logic [8:0][39:0]   ctl_data;
  logic [8:0]         hop_accept;
  logic [8:0]         ctl_clear_all;
  logic [2:0]         unused_last_slice;
  logic               unused_last_accept;

  // status chain, stage k taking index k and driving index k+1
  logic [8:0]         chain_ready;
  logic [8:0]         chain_done;
  logic [8:0][31:0]   chain_rdata;

  logic [7:0]         rec_valid;
  logic [7:0]         rec_ready;
  logic [7:0][127:0]  rec_data;
  logic [7:0][47:0]   rec_horizon;
  logic [8:0][7:0]    scan_link;
  logic [7:0][7:0]    scan_lockup;

  logic [7:0]         node_valid;
  logic [8:0]         node_ready;
  logic [7:0][127:0]  node_record;
  logic [7:0][2:0]    node_slice;
  logic [7:0][47:0]   node_horizon;
  logic               unused_first_ready;
  logic [47:0]        unused_last_horizon;

  logic               core_ready;
  logic               smp_ready_q;

  logic               req;
  logic [1:0]         req_op;
  logic [2:0]         req_slice;
  logic [8:0]         req_addr;
  logic [3:0]         req_data;
  logic               ack;
  logic               ack_error;
  logic [31:0]        ack_rdata;
  logic [15:0][19:0]  profile_start;
  logic [15:0][19:0]  profile_end;

  logic               export_valid;
  logic               export_pair;
  logic [31:0]        records_exported;

  // clocks and resets
  saida_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .core_mask_n   (core_mask_n),
    .core_run      (core_run),
    .core_run_east (core_run_east),
    .cfg_mask_n    (cfg_mask_n),
    .cfg_run       (cfg_run),
    .cfg_in_reset  (cfg_in_reset),
    .divider_hold  (divider_hold)
  );

  saida_clock_divider u_clock_divider (
    .core_clk  (core_clk),
    .hold      (divider_hold),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .cfg_phase (cfg_phase)
  );

  // The export and the bridge leave reset with core_run_east, one edge after
  // the mask releases, so after a reset low across a single edge they would
  // show their state from before it for one cycle. Their outputs wait for it.
  assign core_outputs_on = core_mask_n & core_run_east;

  // timestamp
  saida_ts_pipe u_ts_pipe (
    .clk      (core_clk),
    .ts_value (ts_value),
    .slice_ts (slice_ts)
  );

  // slices
  saida_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[0]),
    .smp_valid     (smp_valid[3:0]),
    .smp_queue     (smp_queue[35:0]),
    .smp_depth     (smp_depth[79:0]),
    .ts_value      (slice_ts[0]),
    .ctl_accept    (ctl_accept[0]),
    .ctl_clear_all (ctl_clear_all[0]),
    .ctl_valid     (ctl_valid[0]),
    .ctl_sel       (ctl_sel[0]),
    .ctl_op        (ctl_op[0]),
    .ctl_addr      (ctl_addr[0]),
    .ctl_data      (ctl_data[0]),
    .sts_ready     (sts_ready[0]),
    .sts_done      (sts_done[0]),
    .sts_rdata     (sts_rdata[0]),
    .rec_valid     (rec_valid[0]),
    .rec_ready     (rec_ready[0]),
    .rec_data      (rec_data[0]),
    .rec_horizon   (rec_horizon[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[0]),
    .scan_out      (scan_link[1])
  );

  saida_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[1]),
    .smp_valid     (smp_valid[7:4]),
    .smp_queue     (smp_queue[71:36]),
    .smp_depth     (smp_depth[159:80]),
    .ts_value      (slice_ts[1]),
    .ctl_accept    (ctl_accept[1]),
    .ctl_clear_all (ctl_clear_all[1]),
    .ctl_valid     (ctl_valid[1]),
    .ctl_sel       (ctl_sel[1]),
    .ctl_op        (ctl_op[1]),
    .ctl_addr      (ctl_addr[1]),
    .ctl_data      (ctl_data[1]),
    .sts_ready     (sts_ready[1]),
    .sts_done      (sts_done[1]),
    .sts_rdata     (sts_rdata[1]),
    .rec_valid     (rec_valid[1]),
    .rec_ready     (rec_ready[1]),
    .rec_data      (rec_data[1]),
    .rec_horizon   (rec_horizon[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[1]),
    .scan_out      (scan_link[2])
  );

  saida_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[2]),
    .smp_valid     (smp_valid[11:8]),
    .smp_queue     (smp_queue[107:72]),
    .smp_depth     (smp_depth[239:160]),
    .ts_value      (slice_ts[2]),
    .ctl_accept    (ctl_accept[2]),
    .ctl_clear_all (ctl_clear_all[2]),
    .ctl_valid     (ctl_valid[2]),
    .ctl_sel       (ctl_sel[2]),
    .ctl_op        (ctl_op[2]),
    .ctl_addr      (ctl_addr[2]),
    .ctl_data      (ctl_data[2]),
    .sts_ready     (sts_ready[2]),
    .sts_done      (sts_done[2]),
    .sts_rdata     (sts_rdata[2]),
    .rec_valid     (rec_valid[2]),
    .rec_ready     (rec_ready[2]),
    .rec_data      (rec_data[2]),
    .rec_horizon   (rec_horizon[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[2]),
    .scan_out      (scan_link[3])
  );

  saida_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[3]),
    .smp_valid     (smp_valid[15:12]),
    .smp_queue     (smp_queue[143:108]),
    .smp_depth     (smp_depth[319:240]),
    .ts_value      (slice_ts[3]),
    .ctl_accept    (ctl_accept[3]),
    .ctl_clear_all (ctl_clear_all[3]),
    .ctl_valid     (ctl_valid[3]),
    .ctl_sel       (ctl_sel[3]),
    .ctl_op        (ctl_op[3]),
    .ctl_addr      (ctl_addr[3]),
    .ctl_data      (ctl_data[3]),
    .sts_ready     (sts_ready[3]),
    .sts_done      (sts_done[3]),
    .sts_rdata     (sts_rdata[3]),
    .rec_valid     (rec_valid[3]),
    .rec_ready     (rec_ready[3]),
    .rec_data      (rec_data[3]),
    .rec_horizon   (rec_horizon[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[3]),
    .scan_out      (scan_link[4])
  );

  saida_slice u_slice4 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[4]),
    .smp_valid     (smp_valid[19:16]),
    .smp_queue     (smp_queue[179:144]),
    .smp_depth     (smp_depth[399:320]),
    .ts_value      (slice_ts[4]),
    .ctl_accept    (ctl_accept[4]),
    .ctl_clear_all (ctl_clear_all[4]),
    .ctl_valid     (ctl_valid[4]),
    .ctl_sel       (ctl_sel[4]),
    .ctl_op        (ctl_op[4]),
    .ctl_addr      (ctl_addr[4]),
    .ctl_data      (ctl_data[4]),
    .sts_ready     (sts_ready[4]),
    .sts_done      (sts_done[4]),
    .sts_rdata     (sts_rdata[4]),
    .rec_valid     (rec_valid[4]),
    .rec_ready     (rec_ready[4]),
    .rec_data      (rec_data[4]),
    .rec_horizon   (rec_horizon[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[4]),
    .scan_out      (scan_link[5])
  );

  saida_slice u_slice5 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[5]),
    .smp_valid     (smp_valid[23:20]),
    .smp_queue     (smp_queue[215:180]),
    .smp_depth     (smp_depth[479:400]),
    .ts_value      (slice_ts[5]),
    .ctl_accept    (ctl_accept[5]),
    .ctl_clear_all (ctl_clear_all[5]),
    .ctl_valid     (ctl_valid[5]),
    .ctl_sel       (ctl_sel[5]),
    .ctl_op        (ctl_op[5]),
    .ctl_addr      (ctl_addr[5]),
    .ctl_data      (ctl_data[5]),
    .sts_ready     (sts_ready[5]),
    .sts_done      (sts_done[5]),
    .sts_rdata     (sts_rdata[5]),
    .rec_valid     (rec_valid[5]),
    .rec_ready     (rec_ready[5]),
    .rec_data      (rec_data[5]),
    .rec_horizon   (rec_horizon[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[5]),
    .scan_out      (scan_link[6])
  );

  saida_slice u_slice6 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[6]),
    .smp_valid     (smp_valid[27:24]),
    .smp_queue     (smp_queue[251:216]),
    .smp_depth     (smp_depth[559:480]),
    .ts_value      (slice_ts[6]),
    .ctl_accept    (ctl_accept[6]),
    .ctl_clear_all (ctl_clear_all[6]),
    .ctl_valid     (ctl_valid[6]),
    .ctl_sel       (ctl_sel[6]),
    .ctl_op        (ctl_op[6]),
    .ctl_addr      (ctl_addr[6]),
    .ctl_data      (ctl_data[6]),
    .sts_ready     (sts_ready[6]),
    .sts_done      (sts_done[6]),
    .sts_rdata     (sts_rdata[6]),
    .rec_valid     (rec_valid[6]),
    .rec_ready     (rec_ready[6]),
    .rec_data      (rec_data[6]),
    .rec_horizon   (rec_horizon[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[6]),
    .scan_out      (scan_link[7])
  );

  saida_slice u_slice7 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[7]),
    .smp_valid     (smp_valid[31:28]),
    .smp_queue     (smp_queue[287:252]),
    .smp_depth     (smp_depth[639:560]),
    .ts_value      (slice_ts[7]),
    .ctl_accept    (ctl_accept[7]),
    .ctl_clear_all (ctl_clear_all[7]),
    .ctl_valid     (ctl_valid[7]),
    .ctl_sel       (ctl_sel[7]),
    .ctl_op        (ctl_op[7]),
    .ctl_addr      (ctl_addr[7]),
    .ctl_data      (ctl_data[7]),
    .sts_ready     (sts_ready[7]),
    .sts_done      (sts_done[7]),
    .sts_rdata     (sts_rdata[7]),
    .rec_valid     (rec_valid[7]),
    .rec_ready     (rec_ready[7]),
    .rec_data      (rec_data[7]),
    .rec_horizon   (rec_horizon[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_lockup[7]),
    .scan_out      (scan_link[8])
  );

  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[8];

  // scan lockup latches
  // A latch on core_clk, open while the clock is low, holds each slice's scan
  // inputs through the high phase, so that a slice whose clock arrives late
  // cannot take the bit that the sender shifts next. scan_en gates the latch
  // inputs to keep the chains out of the slices in functional mode.
  for (genvar k = 0; k < 8; k++) begin : g_lockup
    always_latch begin
      if (!core_clk) begin
        scan_lockup[k] <= scan_link[k] & {8{scan_en}};
      end
    end
  end

  // band stages and merge chain, one of each under every slice
  assign chain_ready[0] = 1'b1;
  assign chain_done[0] = 1'b0;
  assign chain_rdata[0] = 32'd0;

  for (genvar k = 0; k < 8; k++) begin : g_band

    saida_ctl_stage #(
      .INDEX (k)
    ) u_ctl_stage (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .core_run      (core_run),
      .rst_n         (slice_rst_n[k]),
      .in_valid      (ctl_valid[k+1]),
      .in_op         (ctl_op[k+1]),
      .in_slice      (ctl_slice[k+1]),
      .in_addr       (ctl_addr[k+1]),
      .in_data       (ctl_data[k+1]),
      .in_accept     (hop_accept[k+1]),
      .in_clear_all  (ctl_clear_all[k+1]),
      .ctl_valid     (ctl_valid[k]),
      .ctl_sel       (ctl_sel[k]),
      .ctl_op        (ctl_op[k]),
      .ctl_addr      (ctl_addr[k]),
      .ctl_data      (ctl_data[k]),
      .ctl_accept    (ctl_accept[k]),
      .ctl_clear_all (ctl_clear_all[k]),
      .out_slice     (ctl_slice[k]),
      .out_accept    (hop_accept[k]),
      .sts_ready     (sts_ready[k]),
      .sts_done      (sts_done[k]),
      .sts_rdata     (sts_rdata[k]),
      .up_ready      (chain_ready[k]),
      .up_done       (chain_done[k]),
      .up_rdata      (chain_rdata[k]),
      .ready_q       (chain_ready[k+1]),
      .done_q        (chain_done[k+1]),
      .rdata_q       (chain_rdata[k+1])
    );

    if (k == 0) begin : g_first
      saida_merge_node #(
        .INDEX (0)
      ) u_merge_node (
        .clk         (core_clk),
        .rst_n       (slice_rst_n[0]),
        .scan_en     (scan_en),
        .a_valid     (1'b0),
        .a_ready     (node_ready[0]),
        .a_record    (128'd0),
        .a_slice     (3'd0),
        .a_horizon   (48'd0),
        .rec_valid   (rec_valid[0]),
        .rec_ready   (rec_ready[0]),
        .rec_data    (rec_data[0]),
        .rec_horizon (rec_horizon[0]),
        .out_valid   (node_valid[0]),
        .out_ready   (node_ready[1]),
        .out_record  (node_record[0]),
        .out_slice   (node_slice[0]),
        .out_horizon (node_horizon[0])
      );
    end else begin : g_next
      saida_merge_node #(
        .INDEX (k)
      ) u_merge_node (
        .clk         (core_clk),
        .rst_n       (slice_rst_n[k]),
        .scan_en     (scan_en),
        .a_valid     (node_valid[k-1]),
        .a_ready     (node_ready[k]),
        .a_record    (node_record[k-1]),
        .a_slice     (node_slice[k-1]),
        .a_horizon   (node_horizon[k-1]),
        .rec_valid   (rec_valid[k]),
        .rec_ready   (rec_ready[k]),
        .rec_data    (rec_data[k]),
        .rec_horizon (rec_horizon[k]),
        .out_valid   (node_valid[k]),
        .out_ready   (node_ready[k+1]),
        .out_record  (node_record[k]),
        .out_slice   (node_slice[k]),
        .out_horizon (node_horizon[k])
      );
    end

  end

  // node 0 has no upstream, the export needs no horizon, and stage 0
  // forwards nothing
  assign unused_first_ready = node_ready[0];
  assign unused_last_horizon = node_horizon[7];
  assign unused_last_slice = ctl_slice[0];
  assign unused_last_accept = hop_accept[0];

  // export
  saida_export u_export (
    .clk              (core_clk),
    .rst_n            (core_run_east),
    .scan_en          (scan_en),
    .in_valid         (node_valid[7]),
    .in_ready         (node_ready[8]),
    .in_record        (node_record[7]),
    .in_slice         (node_slice[7]),
    .out_valid        (export_valid),
    .out_ready        (m_axis_tready),
    .out_on           (core_outputs_on),
    .out_data         (m_axis_tdata),
    .out_pair         (export_pair),
    .records_exported (records_exported)
  );

  assign m_axis_tvalid = export_valid & core_outputs_on;
  assign m_axis_tkeep = {{16{export_pair}}, 16'hffff};
  assign m_axis_tlast = 1'b1;

  // control
  saida_ctl_bridge u_ctl_bridge (
    .clk           (core_clk),
    .rst_n         (core_run_east),
    .scan_en       (scan_en),
    .cfg_in_reset  (cfg_in_reset),
    .req           (req),
    .req_op        (req_op),
    .req_slice     (req_slice),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .profile_start (profile_start),
    .profile_end   (profile_end),
    .chain_ready   (chain_ready[8]),
    .chain_done    (chain_done[8]),
    .chain_rdata   (chain_rdata[8]),
    .issue_valid   (ctl_valid[8]),
    .issue_op      (ctl_op[8]),
    .issue_slice   (ctl_slice[8]),
    .issue_addr    (ctl_addr[8]),
    .issue_data    (ctl_data[8]),
    .ready         (core_ready),
    .smp_ready_q   (smp_ready_q),
    .clear_all     (ctl_clear_all[8])
  );

  assign hop_accept[8] = core_ready;

  assign smp_ready = smp_ready_q & core_outputs_on;

  // configuration registers
  saida_axil_regs u_axil_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_run),
    .mask_n           (cfg_mask_n),
    .core_in_reset    (~core_run_east),
    .scan_en          (scan_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .req              (req),
    .req_op           (req_op),
    .req_slice        (req_slice),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .ack              (ack),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .core_ready       (core_ready),
    .records_exported (records_exported),
    .profile_start    (profile_start),
    .profile_end      (profile_end)
  );

endmodule
