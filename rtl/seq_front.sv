// Access acceptance, per-access descriptor and the strip-wide ordering count.
module seq_front #(
  parameter int QUEUE_DEPTH = 2,
  parameter int SEQ_BITS    = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,         // core reset, synchronous
  input  logic                   scan_en,

  // access port
  input  logic                   acc_valid,
  output logic                   acc_ready,
  input  logic                   acc_store,
  input  logic [1:0]             acc_width,
  input  logic [47:0]            acc_addr,
  input  logic [12:0]            acc_vl,

  // power state
  input  logic                   link_state,    // copy of every tile's link register
  input  logic                   iso_req,       // synchronized
  input  logic                   accept_en,     // pwr_ctrl is in its on state
  input  logic                   vec_rst,       // synchronized

  // descriptor broadcast to the slices
  output logic [QUEUE_DEPTH-1:0] desc_write,    // one-hot slice queue entry
  output logic                   desc_store,
  output logic [1:0]             desc_width,
  output logic [41:0]            desc_line,
  output logic [5:0]             desc_offset,
  output logic [12:0]            desc_total,    // T, bytes of the whole access

  // ordering
  input  logic [8*SEQ_BITS-1:0]  slice_done,
  output logic [SEQ_BITS-1:0]    order_min,
  output logic                   front_idle,

  // access counters
  input  logic                   count_en,
  input  logic                   count_clear,
  output logic [31:0]            ld_count,
  output logic [31:0]            st_count
);

  localparam int PTR_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

  logic                links_up;
  logic                accept;
  logic                send;
  logic                ld_counted;    // accepted load, counted next cycle
  logic                st_counted;    // accepted store, counted next cycle
  logic [SEQ_BITS-1:0] seq;
  logic [SEQ_BITS-1:0] used_now;
  logic [SEQ_BITS-1:0] used_next;
  logic [PTR_BITS-1:0] write_ptr;
  logic [15:0]         vl_bytes;
  logic [12:0]         total;

  // An access of no bytes is accepted and counted but never reaches the
  // slices, since no slice would request anything for it.
  assign accept = acc_valid & acc_ready;
  assign send   = accept & (acc_vl != '0);

  // LINK STATE
  // One cycle after the links, as the slices flush one cycle earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      links_up <= 1'b0;
    end else begin
      links_up <= link_state;
    end
  end

  // ORDERING MINIMUM
  // Each slice's done count crosses the strip into its own register here.
  // The counts stay within QUEUE_DEPTH of order_min, so the new minimum is
  // order_min plus the smallest distance that any slice shows.
  logic [8*SEQ_BITS-1:0] done_seen;
  logic [SEQ_BITS-1:0]   step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else begin
      done_seen <= slice_done;
    end
  end

  always_comb begin
    step = SEQ_BITS'(QUEUE_DEPTH);
    for (int d = QUEUE_DEPTH - 1; d >= 0; d--) begin
      for (int g = 0; g < 8; g++) begin
        if (done_seen[g*SEQ_BITS +: SEQ_BITS] == order_min + SEQ_BITS'(d)) begin
          step = SEQ_BITS'(d);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !links_up) begin
      order_min <= '0;
    end else begin
      order_min <= order_min + step;
    end
  end

  // ACCEPTANCE
  // used counts accesses sent but not yet issued or skipped by the slowest
  // slice as seen here, which bounds every slice queue. Both outcomes of
  // accept are prepared so that acc_valid only drives the final select, and
  // an access of no bytes is counted in used_next for that one cycle.
  assign used_now  = seq - order_min;
  assign used_next = seq - order_min + SEQ_BITS'(1);

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    if (ptr == PTR_BITS'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return ptr + PTR_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || !links_up) begin
      seq       <= '0;
      write_ptr <= '0;
      acc_ready <= 1'b0;
    end else begin
      if (send) begin
        seq       <= seq + SEQ_BITS'(1);
        write_ptr <= next_ptr(write_ptr);
      end
      // A power-down that has begun runs to its end, even if iso_req falls.
      if (iso_req || vec_rst || !accept_en) begin
        acc_ready <= 1'b0;
      end else if (accept) begin
        acc_ready <= used_next < SEQ_BITS'(QUEUE_DEPTH);
      end else begin
        acc_ready <= used_now < SEQ_BITS'(QUEUE_DEPTH);
      end
    end
  end

  assign front_idle = seq == order_min;

  // DESCRIPTOR
  // The entry select is decoded here, so that it reaches each slice's entry
  // clock gate with no logic after the long wire. Every slice writes the
  // same entries in the same order, so one pointer serves all eight.
  assign vl_bytes = {3'b000, acc_vl} << acc_width;
  assign total    = (vl_bytes > 16'd4096) ? 13'd4096 : vl_bytes[12:0];
  logic gclk_desc;

  vlsu_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (gclk_desc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !links_up) begin
      desc_write <= '0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        desc_write[k] <= send && write_ptr == PTR_BITS'(k);
      end
    end
  end

  always_ff @(posedge gclk_desc) begin
    desc_store  <= acc_store;
    desc_width  <= acc_width;
    desc_line   <= acc_addr[47:6];
    desc_offset <= acc_addr[5:0];
    desc_total  <= total;
  end

  // ACCESS COUNTERS
  // A clear wins over an access in the same cycle, which is then not counted.
  // Each access is counted a cycle after it is accepted, so that acc_valid
  // does not reach the counters' carry chains. A clear also drops the count of
  // the cycle before, which it would have cleared anyway.
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      ld_counted <= 1'b0;
      st_counted <= 1'b0;
    end else begin
      ld_counted <= accept && count_en && !acc_store;
      st_counted <= accept && count_en && acc_store;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      ld_count <= '0;
      st_count <= '0;
    end else begin
      if (ld_counted) begin
        ld_count <= ld_count + 32'd1;
      end
      if (st_counted) begin
        st_count <= st_count + 32'd1;
      end
    end
  end

endmodule
