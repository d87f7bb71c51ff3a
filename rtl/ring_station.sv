// Configuration ring station: forwarding, the register map and the ring side of the core handshake.
module ring_station #(
  parameter int LB_DEPTH = 3
) (
  input  logic        clk,            // ring clock
  input  logic        rst_n,          // ring reset, synchronous

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // handshake to the core domain
  output logic        req,
  output logic [2:0]  req_index,
  output logic        req_write,
  output logic [2:0]  req_data,
  input  logic        ack,            // core domain, synchronized here
  input  logic [31:0] rsp_data,       // core domain, held while ack is high

  output logic        count_en        // CTRL.count_en
);

  localparam logic [1:0]  OP_READ     = 2'd0;
  localparam logic [1:0]  OP_WRITE    = 2'd1;
  localparam logic [1:0]  OP_RESPONSE = 2'd2;
  localparam logic [31:0] ID_VALUE    = {24'h564C53, 4'h1, 4'(LB_DEPTH)};

  // RESET WINDOW
  // The input is ignored for the first two cycles after the reset ends, so
  // the first message taken is one in the fourth ring cycle after the rise.
  logic [1:0] open_count;
  logic       open;

  assign open = open_count == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (!open) begin
      open_count <= open_count + 2'd1;
    end
  end

  // INPUT REGISTER
  logic        in_valid;
  logic [47:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid & open;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // DECODE
  logic [1:0] in_op;
  logic [5:0] in_hops;
  logic [7:0] in_reg;
  logic       addressed;
  logic       needs_core;
  logic       busy;
  logic       take;
  logic       forward;
  logic       answer_local;
  logic [31:0] local_value;

  assign in_op     = in_data[47:46];
  assign in_hops   = in_data[45:40];
  assign in_reg    = in_data[39:32];
  assign addressed = (in_op == OP_READ || in_op == OP_WRITE) && in_hops == '0;

  // STATUS and the counters are read from the core domain even on a write,
  // since the response carries their value after the access.
  always_comb begin
    needs_core  = 1'b0;
    local_value = '0;
    case (in_reg)
      8'd0: local_value = ID_VALUE;
      8'd1: begin
        needs_core  = in_op == OP_WRITE;
        local_value = {31'd0, count_en};
      end
      8'd2: needs_core = in_op == OP_WRITE;
      8'd3, 8'd4, 8'd5: needs_core = 1'b1;
      default: local_value = '0;
    endcase
  end

  assign take         = in_valid & ~busy & addressed;
  assign forward      = in_valid & ~busy & ~addressed;
  assign answer_local = take & ~needs_core;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_en <= 1'b1;
    end else if (take && in_reg == 8'd1 && in_op == OP_WRITE) begin
      count_en <= in_data[0];
    end
  end

  // CORE HANDSHAKE
  // Four-phase: req is raised only once ack has fallen from the previous
  // transfer, which also lets a transfer that the core began before a ring
  // reset finish first. The request fields are not reset, so they stay
  // stable while the core may still be sampling them.
  // req is itself the request state, and job_reg keeps only the register
  // bits that req_index lacks. A copy of either would be merged away in
  // synthesis and leave the RTL's copy without a partner in equivalence.
  logic       waiting;        // a job waits for ack to fall
  logic       ack_sync;
  logic [7:3] job_reg;
  logic       respond;

  vlsu_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign busy    = waiting | req;
  assign respond = req & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      req     <= 1'b0;
    end else if (waiting) begin
      if (!ack_sync) begin
        waiting <= 1'b0;
        req     <= 1'b1;
      end
    end else if (req) begin
      if (ack_sync) begin
        req <= 1'b0;
      end
    end else if (take && needs_core) begin
      waiting <= ack_sync;
      req     <= ~ack_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (take && needs_core) begin
      job_reg   <= in_reg[7:3];
      req_index <= in_reg[2:0];
      req_write <= in_op == OP_WRITE;
      req_data  <= in_data[2:0];
    end
  end

  // OUTPUT REGISTER
  logic [31:0] job_value;

  always_comb begin
    case (req_index)
      3'd1:    job_value = {31'd0, count_en};
      3'd2:    job_value = '0;
      default: job_value = rsp_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | answer_local | respond;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else if (respond) begin
      ring_out_data <= {OP_RESPONSE, 6'd0, job_reg, req_index, job_value};
    end else if (answer_local) begin
      ring_out_data <= {OP_RESPONSE, 6'd0, in_reg, local_value};
    end else if (in_op == OP_READ || in_op == OP_WRITE) begin
      ring_out_data <= {in_op, in_hops - 6'd1, in_data[39:0]};
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
