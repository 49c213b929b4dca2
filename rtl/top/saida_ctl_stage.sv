module saida_ctl_stage #(
  parameter int unsigned INDEX = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_run,
  output logic        rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [2:0]  in_slice,
  input  logic [8:0]  in_addr,
  input  logic [39:0] in_data,
  input  logic        in_accept,
  input  logic        in_clear_all,

  output logic        ctl_valid,
  output logic        ctl_sel,
  output logic [1:0]  ctl_op,
  output logic [8:0]  ctl_addr,
  output logic [39:0] ctl_data,
  output logic        ctl_accept,
  output logic        ctl_clear_all,

  output logic [2:0]  out_slice,
  output logic        out_accept,

  input  logic        sts_ready,
  input  logic        sts_done,
  input  logic [31:0] sts_rdata,
  input  logic        up_ready,
  input  logic        up_done,
  input  logic [31:0] up_rdata,
  output logic        ready_q,
  output logic        done_q,
  output logic [31:0] rdata_q
);

  logic payload_clk;
  logic selected;
  logic chain_ready;
  logic chain_done;
  logic [31:0] chain_rdata;

  // Synthesis would merge the reset copies and the accept delays with their
  // equal twins under other slices, so every register here is kept beside its
  // own slice.

  // reset copy for the slice and the band registers beside it
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= core_run;
  end

  // forward chain
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid  <= 1'b0;
      out_accept <= 1'b0;
    end else begin
      ctl_valid  <= in_valid;
      out_accept <= in_accept;
    end
  end

  // clear_all must hold its value across the reset release, so it has no reset
  (* keep *)
  always_ff @(posedge clk) begin
    ctl_clear_all <= in_clear_all;
  end

  saida_clock_gate u_payload_gate (
    .clk  (clk),
    .en   (in_valid),
    .te   (scan_en),
    .gclk (payload_clk)
  );

  // profile writes go to every slice
  assign selected = (in_op == 2'd0) | (in_slice == 3'(INDEX));

  (* keep *)
  always_ff @(posedge payload_clk) begin
    ctl_sel  <= selected;
    ctl_op   <= in_op;
    ctl_addr <= in_addr;
    ctl_data <= in_data;
  end

  if (INDEX == 0) begin : g_last

    // nothing goes further west
    assign out_slice = 3'd0;
    assign ctl_accept = out_accept;

  end else begin : g_pass

    logic [INDEX:0] accept_delay;

    (* keep *)
    always_ff @(posedge payload_clk) begin
      out_slice <= in_slice;
    end

    // accept reaches every slice eight cycles after the bridge's ready
    assign accept_delay[0] = out_accept;

    for (genvar d = 1; d <= INDEX; d++) begin : g_accept
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          accept_delay[d] <= 1'b0;
        end else begin
          accept_delay[d] <= accept_delay[d-1];
        end
      end
    end

    assign ctl_accept = accept_delay[INDEX];

  end

  // status chain, west to east
  if (INDEX == 0) begin : g_first

    logic [33:0] unused_up;

    assign unused_up = {up_ready, up_done, up_rdata};
    assign chain_ready = sts_ready;
    assign chain_done = sts_done;
    assign chain_rdata = sts_rdata;

  end else begin : g_gather

    // only the addressed slice answers, so the OR carries one response
    assign chain_ready = sts_ready & up_ready;
    assign chain_done = sts_done | up_done;
    assign chain_rdata = sts_rdata | up_rdata;

  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      ready_q <= chain_ready;
      done_q  <= chain_done;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rdata_q <= chain_rdata;
  end

endmodule
