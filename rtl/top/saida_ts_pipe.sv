module saida_ts_pipe (
  input  logic             clk,
  input  logic [47:0]      ts_value,
  output logic [7:0][47:0] slice_ts
);

  logic [3:0][47:0] chain_ts;

  // Most registers here hold the same value as a register under another
  // slice, so keep stops synthesis from merging them into one that would
  // drive the whole band.

  // pin register and forward chain to the west ends of slices 2, 4 and 6
  (* keep *)
  always_ff @(posedge clk) begin
    chain_ts[0] <= ts_value;
  end

  for (genvar p = 1; p < 4; p++) begin : g_chain
    (* keep *)
    always_ff @(posedge clk) begin
      chain_ts[p] <= chain_ts[p-1];
    end
  end

  // delay registers under each slice, tapped from the chain under its pins
  for (genvar k = 0; k < 8; k++) begin : g_slice
    localparam int unsigned DELAY = 3 - k / 2;

    logic [DELAY:0][47:0] delay_ts;

    assign delay_ts[0] = chain_ts[k/2];

    for (genvar d = 1; d <= DELAY; d++) begin : g_delay
      (* keep *)
      always_ff @(posedge clk) begin
        delay_ts[d] <= delay_ts[d-1];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_ts[k] <= delay_ts[DELAY];
    end
  end

endmodule
