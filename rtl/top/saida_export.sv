module saida_export (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_record,
  input  logic [2:0]   in_slice,

  output logic         out_valid,
  input  logic         out_ready,
  input  logic         out_on,
  output logic [255:0] out_data,
  output logic         out_pair,

  output logic [31:0]  records_exported
);

  logic [127:0] formatted;
  logic [4:0]   lost;
  logic [1:0]   count;
  logic [127:0] slot0;
  logic [127:0] slot1;
  logic         accept;
  logic         move;
  logic         slot0_load;
  logic         slot1_load;
  logic         slot0_clk;
  logic         slot1_clk;
  logic         beat_clk;
  logic         beat_sent;
  logic         pair_sent;

  // export record format
  assign lost = (in_record[127:125] != 3'd0) ? 5'h1f : in_record[124:120];
  assign formatted = {lost, in_record[119], in_slice, in_record[118:0]};

  // a beat leaves whenever the output register is free, with one or two records
  assign in_ready = (count != 2'd2);
  assign accept = in_valid & in_ready;
  assign move = (count != 2'd0) & (~out_valid | out_ready);

  assign slot0_load = accept & ((count == 2'd0) | move);
  assign slot1_load = accept & (count == 2'd1) & ~move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (move) begin
      count <= {1'b0, accept};
    end else begin
      count <= count + {1'b0, accept};
    end
  end

  saida_clock_gate u_slot0_gate (
    .clk  (clk),
    .en   (slot0_load),
    .te   (scan_en),
    .gclk (slot0_clk)
  );

  saida_clock_gate u_slot1_gate (
    .clk  (clk),
    .en   (slot1_load),
    .te   (scan_en),
    .gclk (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= formatted;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= formatted;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  saida_clock_gate u_beat_gate (
    .clk  (clk),
    .en   (move),
    .te   (scan_en),
    .gclk (beat_clk)
  );

  // the unused slot of a half beat is sent as zeros
  always_ff @(posedge beat_clk) begin
    out_data[127:0]   <= slot0;
    out_data[255:128] <= (count == 2'd2) ? slot1 : 128'd0;
  end

  // drives tkeep, so it is reset like a control output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pair <= 1'b0;
    end else if (move) begin
      out_pair <= (count == 2'd2);
    end
  end

  // The count follows a cycle after the beat, away from the late tready.
  // out_on masks the port's valid, so a beat that it hid is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
      pair_sent <= 1'b0;
    end else begin
      beat_sent <= out_valid && out_ready && out_on;
      pair_sent <= out_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_exported <= 32'd0;
    end else if (beat_sent) begin
      records_exported <= records_exported + (pair_sent ? 32'd2 : 32'd1);
    end
  end

endmodule
