// Load deal: elements across the four lanes, lane output registers and the skid entry.
module ld_deal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s3_valid,
  input  logic [511:0] s3_data,
  input  logic [1:0]   s3_width,
  input  logic [6:0]   s3_valid_bytes,

  output logic [3:0]   lane_ld_valid,
  input  logic [3:0]   lane_ld_ready,
  output logic [511:0] lane_ld_data,

  output logic         stall,           // skid entry full, stages 2 and 3 frozen
  output logic         stall_next,
  output logic         idle_next
);

  // Segment byte that lane byte q of lane l carries for element size 2^width.
  function automatic int segment_byte(input int lane, input int lane_byte, input int width);
    int slot;
    int part;
    slot = lane_byte >> width;
    part = lane_byte & ((1 << width) - 1);
    return ((4 * slot + lane) << width) + part;
  endfunction

  // ZERO BYTES PAST THE ACCESS
  logic [511:0] kept;

  for (genvar j = 0; j < 64; j++) begin : g_zero
    assign kept[j*8 +: 8] = (7'(j) < s3_valid_bytes) ? s3_data[j*8 +: 8] : 8'd0;
  end

  // DEAL BY WIDTH
  logic [511:0] dealt;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar q = 0; q < 16; q++) begin : g_byte
      localparam int B0 = segment_byte(l, q, 0);
      localparam int B1 = segment_byte(l, q, 1);
      localparam int B2 = segment_byte(l, q, 2);
      localparam int B3 = segment_byte(l, q, 3);

      always_comb begin
        case (s3_width)
          2'd0:    dealt[(l*16 + q)*8 +: 8] = kept[B0*8 +: 8];
          2'd1:    dealt[(l*16 + q)*8 +: 8] = kept[B1*8 +: 8];
          2'd2:    dealt[(l*16 + q)*8 +: 8] = kept[B2*8 +: 8];
          default: dealt[(l*16 + q)*8 +: 8] = kept[B3*8 +: 8];
        endcase
      end
    end
  end

  // HANDSHAKE
  // The lane registers load once every lane has taken its beat. A beat that leaves
  // stage 3 while they still hold goes to the skid entry, and the registered stall
  // freezes stages 2 and 3 until the skid entry has drained.
  logic taken;
  logic out_load;
  logic skid_load;
  logic [3:0] lane_valid_next;

  assign taken = &(~lane_ld_valid | lane_ld_ready);
  assign stall_next = (stall | s3_valid) & ~taken;
  assign lane_valid_next = {4{taken & (stall | s3_valid)}} | (lane_ld_valid & ~lane_ld_ready);

  // CLOCK-GATE ENABLES
  // lane_ld_ready arrives late from the top, so the enables are kit cells that take
  // it in two levels, behind terms from registers. Their outputs go to the clock
  // gates only, because synthesis cannot time through a kit cell and would map the
  // logic behind one as if its paths began there.
  logic wait_low;                       // lane 0 or 1 holds a beat that is not taken
  logic wait_high;                      // lane 2 or 3 likewise

  OAI22x1_ASAP7_75t_R u_wait_low (
    .A1 (~lane_ld_valid[0]),
    .A2 (lane_ld_ready[0]),
    .B1 (~lane_ld_valid[1]),
    .B2 (lane_ld_ready[1]),
    .Y  (wait_low)
  );

  OAI22x1_ASAP7_75t_R u_wait_high (
    .A1 (~lane_ld_valid[2]),
    .A2 (lane_ld_ready[2]),
    .B1 (~lane_ld_valid[3]),
    .B2 (lane_ld_ready[3]),
    .Y  (wait_high)
  );

  NOR3x1_ASAP7_75t_R u_out_load (
    .A (wait_low),
    .B (wait_high),
    .C (~(stall | s3_valid)),
    .Y (out_load)
  );

  OA21x2_ASAP7_75t_R u_skid_load (
    .A1 (wait_low),
    .A2 (wait_high),
    .B  (~stall & s3_valid),
    .Y  (skid_load)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      lane_ld_valid <= '0;
    end else begin
      stall <= stall_next;
      lane_ld_valid <= lane_valid_next;
    end
  end

  assign idle_next = ~stall_next & (lane_valid_next == 4'd0);

  // SKID ENTRY
  logic [511:0] skid_data;

  for (genvar q = 0; q < 4; q++) begin : g_skid
    logic         gclk;
    logic [127:0] data;

    vlsu_clock_gate u_cg (
      .clk     (clk),
      .en      (skid_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= dealt[q*128 +: 128];
    end

    assign skid_data[q*128 +: 128] = data;
  end

  // LANE OUTPUT REGISTERS
  for (genvar l = 0; l < 4; l++) begin : g_out
    logic         gclk;
    logic [127:0] data;

    vlsu_clock_gate u_cg (
      .clk     (clk),
      .en      (out_load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= stall ? skid_data[l*128 +: 128] : dealt[l*128 +: 128];
    end

    assign lane_ld_data[l*128 +: 128] = data;
  end

endmodule
