module saida_merge_node #(
  parameter int unsigned INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         a_valid,
  output logic         a_ready,
  input  logic [127:0] a_record,
  input  logic [2:0]   a_slice,
  input  logic [47:0]  a_horizon,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic [47:0]  rec_horizon,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_record,
  output logic [2:0]   out_slice,
  output logic [47:0]  out_horizon
);

  // the sign of the difference orders two times modulo 2^48, because live
  // times are never as much as 2^47 apart
  function automatic logic earlier(input logic [47:0] first, input logic [47:0] second);
    return 1'((first - second) >> 47);
  endfunction

  logic [130:0] entry;
  logic         entry_valid;
  logic         space;
  logic [130:0] head;
  logic [47:0]  head_time;
  logic         head_first;
  logic [47:0]  b_horizon;
  logic [47:0]  upstream_horizon;
  logic         head_before_a;

  if (INDEX == 0) begin : g_first

    logic [179:0] unused_upstream;

    assign unused_upstream = {a_valid, a_record, a_slice, a_horizon};

    // node 0 only registers slice 0's stream
    assign entry_valid = rec_valid;
    assign entry = {3'd0, rec_data};
    assign rec_ready = space;
    assign a_ready = 1'b0;
    assign b_horizon = rec_horizon;
    assign upstream_horizon = rec_horizon;
    assign head_before_a = 1'b1;

  end else begin : g_merge

    logic         b_valid;
    logic         b_ready;
    logic [127:0] b_record;
    logic [47:0]  slice_horizon;
    logic [47:0]  a_time;
    logic [47:0]  b_time;
    logic         b_first;
    logic         pick_a;
    logic         pick_b;
    logic         a_first;

    // slice input stage
    saida_record_buffer #(
      .WIDTH (128)
    ) u_slice_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rec_valid),
      .in_ready  (rec_ready),
      .in_data   (rec_data),
      .out_valid (b_valid),
      .out_ready (b_ready),
      .out_data  (b_record)
    );

    always_ff @(posedge clk) begin
      slice_horizon <= rec_horizon;
    end

    // a held record's time bounds the rest of the stream, because the slice
    // presents its records in end-time order, and the slice's horizon of the
    // previous cycle still bounds every record that it has not handed over
    assign b_time = b_record[47:0];
    assign b_horizon = b_valid ? b_time : slice_horizon;

    // merge decision
    assign a_time = a_record[47:0];
    assign b_first = earlier(b_time, a_time);

    // ties go to the lower slice, so B must be strictly earlier than A's horizon
    always_comb begin
      if (a_valid && b_valid) begin
        pick_a = ~b_first;
        pick_b = b_first;
      end else begin
        pick_a = a_valid & ~earlier(slice_horizon, a_time);
        pick_b = b_valid & earlier(b_time, a_horizon);
      end
    end

    assign a_ready = pick_a & space;
    assign b_ready = pick_b & space;
    assign entry_valid = pick_a | pick_b;
    assign entry = pick_a ? {a_slice, a_record} : {3'(INDEX), b_record};
    assign a_first = earlier(a_horizon, b_horizon);
    assign upstream_horizon = a_first ? a_horizon : b_horizon;
    assign head_before_a = earlier(head_time, a_horizon);

  end

  saida_record_buffer #(
    .WIDTH (131)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (entry_valid),
    .in_ready  (space),
    .in_data   (entry),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (head)
  );

  assign out_slice = head[130:128];
  assign out_record = head[127:0];
  assign head_time = head[47:0];

  // node horizon, one compare deep
  assign head_first = out_valid & earlier(head_time, b_horizon) & head_before_a;

  always_ff @(posedge clk) begin
    if (head_first) begin
      out_horizon <= head_time;
    end else begin
      out_horizon <= upstream_horizon;
    end
  end

endmodule
