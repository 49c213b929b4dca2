module saida_reset_ctrl (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_mask_n,
  output logic core_run,
  output logic core_run_east,
  output logic cfg_mask_n,
  output logic cfg_run,
  output logic cfg_in_reset,
  output logic divider_hold
);

  logic cfg_run_copy;

  // output masks, asserted at once
  saida_reset_sync u_core_mask (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_mask_n)
  );

  saida_reset_sync u_cfg_mask (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_n_sync (cfg_mask_n)
  );

  // synchronous reset sources, asserted and released on clock edges
  saida_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_run)
  );

  saida_sync u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_run)
  );

  // east copy, one stage like the copies under each slice
  always_ff @(posedge core_clk) begin
    core_run_east <= core_run;
  end

  // core_clk copy of cfg_run for the bridge, taken like every other cfg_clk
  // signal that core_clk logic reads
  always_ff @(posedge core_clk) begin
    cfg_run_copy <= cfg_run;
  end

  assign cfg_in_reset = ~cfg_run_copy;

  // The hold reads cfg_run itself, not the copy, so that it ends at the edge
  // at which the configuration domain leaves reset. Through the copy the gate
  // would pass one more core rate pulse after that edge.
  assign divider_hold = ~core_run & ~cfg_run;

endmodule
