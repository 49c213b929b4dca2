module saida_ctl_bridge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_in_reset,

  input  logic              req,
  input  logic [1:0]        req_op,
  input  logic [2:0]        req_slice,
  input  logic [8:0]        req_addr,
  input  logic [3:0]        req_data,
  output logic              ack,
  output logic              ack_error,
  output logic [31:0]       ack_rdata,

  input  logic [15:0][19:0] profile_start,
  input  logic [15:0][19:0] profile_end,

  input  logic              chain_ready,
  input  logic              chain_done,
  input  logic [31:0]       chain_rdata,

  output logic              issue_valid,
  output logic [1:0]        issue_op,
  output logic [2:0]        issue_slice,
  output logic [8:0]        issue_addr,
  output logic [39:0]       issue_data,

  output logic              ready,
  output logic              smp_ready_q,
  output logic              clear_all
);

  typedef enum logic [1:0] {
    WAIT_SLICES,
    RESEND,
    RUN
  } phase_t;

  // a profile reaches slice 0's copy ten cycles after the issue register
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  logic              req_copy;
  logic [1:0]        op_copy;
  logic [2:0]        slice_copy;
  logic [8:0]        addr_copy;
  logic [3:0]        data_copy;
  logic [15:0][19:0] start_copy;
  logic [15:0][19:0] end_copy;

  phase_t      phase;
  logic        all_ready;
  logic        done;
  logic [31:0] rdata;
  logic [15:0] pending;
  logic [3:0]  settle;
  logic [7:0]  ready_delay;
  logic        busy;
  logic        taken;
  logic        fresh;
  logic        take_profile;
  logic        start_op;
  logic        send_profile;
  logic [3:0]  send_index;
  logic [15:0] send_mask;
  logic        op_ack;
  logic        profile_ack;
  logic        issue;
  logic        payload_clk;
  logic [31:0] rdata_masked;

  // core_clk copies of the configuration registers
  // The bridge reads only these. Each crossing from cfg_clk is then one short
  // register-to-register path, and any hold delay that it needs goes on the
  // copy's input, which no core_clk path shares.
  always_ff @(posedge clk) begin
    req_copy   <= req;
    op_copy    <= req_op;
    slice_copy <= req_slice;
    addr_copy  <= req_addr;
    data_copy  <= req_data;
    start_copy <= profile_start;
    end_copy   <= profile_end;
  end

  // end of the status chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
      done      <= 1'b0;
    end else begin
      all_ready <= chain_ready;
      done      <= chain_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= chain_rdata;
  end

  // lowest pending profile goes first
  always_comb begin
    send_index = 4'd0;
    for (int p = 15; p >= 0; p--) begin
      if (pending[p]) begin
        send_index = 4'(p);
      end
    end
  end

  assign send_mask = 16'd1 << send_index;

  // request arbitration
  assign fresh = req_copy & ~taken & ~ack;
  assign take_profile = fresh & (op_copy == 2'd0);
  assign send_profile = (phase != WAIT_SLICES) & (pending != 16'd0) & ~busy;
  assign start_op = fresh & (op_copy != 2'd0) & ready & ~busy & (pending == 16'd0);
  assign issue = send_profile | start_op;

  // a done answers only a slice operation. A cfg reset can drop one whose
  // done is still on the way, and a profile write taken meanwhile waits for
  // its own settle count.
  assign op_ack = busy & done & taken & req_copy & (op_copy != 2'd0);
  assign profile_ack = taken & req_copy & (op_copy == 2'd0) & ~ack & ready & (pending == 16'd0) & (settle == 4'd0);

  assign rdata_masked = (op_copy == 2'd2) ? (rdata & 32'h0000_010f) : rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= WAIT_SLICES;
      ready       <= 1'b0;
      pending     <= 16'hffff;
      settle      <= 4'd0;
      busy        <= 1'b0;
      taken       <= 1'b0;
      issue_valid <= 1'b0;
      ack_rdata   <= 32'd0;
      // an operation in flight ends here, with SLVERR unless it is a
      // profile write, which the resend after this reset delivers
      ack         <= req_copy;
      ack_error   <= (op_copy != 2'd0);
      clear_all   <= clear_all | cfg_in_reset;
    end else begin
      issue_valid <= issue;

      case (phase)
        WAIT_SLICES: begin
          if (all_ready) begin
            phase <= RESEND;
          end
        end
        RESEND: begin
          if ((pending == 16'd0) && (settle == 4'd0)) begin
            phase     <= RUN;
            ready     <= 1'b1;
            clear_all <= 1'b0;
          end
        end
        default: begin
        end
      endcase

      // a profile write taken before ready is sent again, even if the
      // resend already carried its profile
      if (send_profile) begin
        pending <= (pending & ~send_mask) | ({16{take_profile}} & (16'd1 << addr_copy[3:0]));
      end else if (take_profile) begin
        pending <= pending | (16'd1 << addr_copy[3:0]);
      end

      if (send_profile) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      if (start_op) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (!req_copy) begin
        taken <= 1'b0;
      end else if (take_profile || start_op) begin
        taken <= 1'b1;
      end

      if (!req_copy) begin
        ack <= 1'b0;
      end else if (op_ack || profile_ack) begin
        ack       <= 1'b1;
        ack_error <= 1'b0;
      end

      if (op_ack) begin
        ack_rdata <= rdata_masked;
      end else if (profile_ack) begin
        ack_rdata <= 32'd0;
      end
    end
  end

  // smp_ready follows ready by the control chain's eight hops, as does every
  // slice's ctl_accept; keep holds the delay apart from the chain's accept
  // registers, which carry the same values
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= 8'd0;
    end else begin
      ready_delay <= {ready_delay[6:0], ready};
    end
  end

  assign smp_ready_q = ready_delay[7];

  // issue payload, loaded only with an operation
  saida_clock_gate u_payload_gate (
    .clk  (clk),
    .en   (issue),
    .te   (scan_en),
    .gclk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (send_profile) begin
      issue_op    <= 2'd0;
      issue_slice <= 3'd0;
      issue_addr  <= {5'd0, send_index};
      issue_data  <= {end_copy[send_index], start_copy[send_index]};
    end else begin
      issue_op    <= op_copy;
      issue_slice <= slice_copy;
      issue_addr  <= addr_copy;
      issue_data  <= {36'd0, data_copy};
    end
  end

endmodule
