module saida_axil_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mask_n,
  input  logic              core_in_reset,
  input  logic              scan_en,

  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [15:0]       s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [15:0]       s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  output logic              req,
  output logic [1:0]        req_op,
  output logic [2:0]        req_slice,
  output logic [8:0]        req_addr,
  output logic [3:0]        req_data,
  input  logic              ack,
  input  logic              ack_error,
  input  logic [31:0]       ack_rdata,

  input  logic              core_ready,
  input  logic [31:0]       records_exported,

  output logic [15:0][19:0] profile_start,
  output logic [15:0][19:0] profile_end
);

  typedef enum logic [2:0] {
    IDLE,
    CORE_REQUEST,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  localparam logic [31:0] ENGINE_ID = 32'h5341_4944;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] awaddr;
  logic [19:0] wdata;
  logic [3:0]  wstrb;
  logic [15:0] araddr;
  logic        error;
  logic [31:0] rdata;
  logic        idle;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        start_write;
  logic        start_read;
  logic        table_reset;
  logic [11:0] unused_wdata;

  // write address decode
  logic        write_profile;
  logic        write_queue;
  logic        write_full;

  // read address decode
  logic        read_id;
  logic        read_status;
  logic        read_records;
  logic        read_profile;
  logic        read_counter;
  logic        read_queue;
  logic [19:0] profile_value;

  // one operation at a time, and a read taken beside a write waits for it
  assign idle = (state == IDLE);
  assign awready = idle & ~aw_held & (~ar_held | w_held);
  assign wready = idle & ~w_held & (~ar_held | aw_held);
  assign arready = idle & ~ar_held & ~aw_held & ~w_held;

  assign s_axil_awready = awready & mask_n & rst_n;
  assign s_axil_wready = wready & mask_n & rst_n;
  assign s_axil_arready = arready & mask_n & rst_n;
  assign s_axil_bvalid = (state == WRITE_RESPONSE) & mask_n;
  assign s_axil_rvalid = (state == READ_RESPONSE) & mask_n;
  assign s_axil_bresp = {error, 1'b0};
  assign s_axil_rresp = {error, 1'b0};
  assign s_axil_rdata = rdata;

  assign aw_take = s_axil_awvalid & awready;
  assign w_take = s_axil_wvalid & wready;
  assign ar_take = s_axil_arvalid & arready;

  // Only the held flags follow the masked readies that the port shows. The
  // mask asserts at any point of a cycle, so the address and data registers
  // load on the unmasked take: a fall near an edge can then never set a flag
  // over an old address or data word, and a word loaded without its flag is
  // never read.
  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept = s_axil_wvalid & s_axil_wready;
  assign ar_accept = s_axil_arvalid & s_axil_arready;

  saida_clock_gate u_aw_gate (
    .clk  (clk),
    .en   (aw_take),
    .te   (scan_en),
    .gclk (aw_clk)
  );

  saida_clock_gate u_w_gate (
    .clk  (clk),
    .en   (w_take),
    .te   (scan_en),
    .gclk (w_clk)
  );

  saida_clock_gate u_ar_gate (
    .clk  (clk),
    .en   (ar_take),
    .te   (scan_en),
    .gclk (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr <= s_axil_awaddr;
  end

  // bits above the profile thresholds are ignored
  assign unused_wdata = s_axil_wdata[31:20];

  always_ff @(posedge w_clk) begin
    wdata <= s_axil_wdata[19:0];
    wstrb <= s_axil_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    araddr <= s_axil_araddr;
  end

  assign start_write = idle & aw_held & w_held;
  assign start_read = idle & ar_held & ~aw_held & ~w_held;

  assign write_full = (wstrb == 4'hf) & (awaddr[1:0] == 2'd0);
  assign write_profile = write_full & (awaddr[15:7] == 9'h002);
  assign write_queue = write_full & (awaddr[15:14] == 2'b10);

  assign read_id = (araddr == 16'h0000);
  assign read_status = (araddr == 16'h0004);
  assign read_records = (araddr == 16'h0008);
  assign read_profile = (araddr[15:7] == 9'h002) & (araddr[1:0] == 2'd0);
  assign read_counter = (araddr[15:7] == 9'h020) & (araddr[1:0] == 2'd0);
  assign read_queue = (araddr[15:14] == 2'b10) & (araddr[1:0] == 2'd0);
  assign profile_value = araddr[2] ? profile_end[araddr[6:3]] : profile_start[araddr[6:3]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
      req     <= 1'b0;
      error   <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end
      if (w_accept) begin
        w_held <= 1'b1;
      end
      if (ar_accept) begin
        ar_held <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_write) begin
            aw_held <= 1'b0;
            w_held  <= 1'b0;
            error   <= ~(write_profile | write_queue);
            if (write_profile || write_queue) begin
              state <= CORE_REQUEST;
            end else begin
              state <= WRITE_RESPONSE;
            end
          end else if (start_read) begin
            ar_held <= 1'b0;
            error   <= ~(read_id | read_status | read_records | read_profile | read_counter | read_queue);
            if (read_counter || read_queue) begin
              state <= CORE_REQUEST;
            end else begin
              state <= READ_RESPONSE;
            end
          end
        end
        CORE_REQUEST: begin
          // profile writes need no core readiness, the rest wait for it
          if (!ack && ((req_op == 2'd0) || core_ready)) begin
            req   <= 1'b1;
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (ack) begin
            req   <= 1'b0;
            error <= ack_error;
            if (req_op[1]) begin
              state <= READ_RESPONSE;
            end else begin
              state <= WRITE_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
          end
        end
        default: begin
          if (s_axil_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // core operation fields
  always_ff @(posedge clk) begin
    if (start_write) begin
      req_op    <= write_queue ? 2'd1 : 2'd0;
      req_slice <= awaddr[13:11];
      req_addr  <= write_queue ? awaddr[10:2] : {5'd0, awaddr[6:3]};
      req_data  <= wdata[3:0];
    end else if (start_read) begin
      req_op    <= read_queue ? 2'd2 : 2'd3;
      req_slice <= read_queue ? araddr[13:11] : araddr[6:4];
      req_addr  <= read_queue ? araddr[10:2] : {7'd0, araddr[3:2]};
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (start_read) begin
      if (read_id) begin
        rdata <= ENGINE_ID;
      end else if (read_status) begin
        rdata <= {31'd0, core_ready};
      end else if (read_records) begin
        rdata <= records_exported;
      end else if (read_profile) begin
        rdata <= {12'd0, profile_value};
      end else begin
        rdata <= 32'd0;
      end
    end else if ((state == CORE_WAIT) && ack && req_op[1]) begin
      rdata <= ack_error ? 32'd0 : ack_rdata;
    end
  end

  // profile table, reset only by a reset of both domains
  assign table_reset = ~rst_n & core_in_reset;

  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic        start_load;
    logic        end_load;
    logic        start_clk;
    logic        end_clk;
    logic [19:0] start_value;
    logic [19:0] end_value;

    assign start_load = table_reset | (start_write & write_profile & (awaddr[6:3] == 4'(p)) & ~awaddr[2]);
    assign end_load = table_reset | (start_write & write_profile & (awaddr[6:3] == 4'(p)) & awaddr[2]);

    saida_clock_gate u_start_gate (
      .clk  (clk),
      .en   (start_load),
      .te   (scan_en),
      .gclk (start_clk)
    );

    saida_clock_gate u_end_gate (
      .clk  (clk),
      .en   (end_load),
      .te   (scan_en),
      .gclk (end_clk)
    );

    always_ff @(posedge start_clk) begin
      if (table_reset) begin
        start_value <= 20'hfffff;
      end else begin
        start_value <= wdata;
      end
    end

    always_ff @(posedge end_clk) begin
      if (table_reset) begin
        end_value <= 20'd0;
      end else begin
        end_value <= wdata;
      end
    end

    assign profile_start[p] = start_value;
    assign profile_end[p] = end_value;
  end

endmodule
