// =============================================================================
// prach_result_fifo.sv : result skid buffer and stream output register
// =============================================================================

module prach_result_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  output logic        empty
);

  localparam int DEPTH = 4;

  logic [63:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        out_valid_q;
  logic        out_load;
  logic        pop;

  // ===========================================================================
  // Entries
  // ===========================================================================

  assign out_load = ~out_valid_q | res_tready;
  assign pop      = out_load & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end
      else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end
    else if (out_load) begin
      out_valid_q <= count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_tdata <= entries[read_pointer];
    end
  end

  // The core reset asserts asynchronously, so the beat is withdrawn at once
  assign res_tvalid = out_valid_q & ~rst;
  assign empty      = (count == 3'd0) & ~out_valid_q;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (rst) push |-> count != 3'(DEPTH));

endmodule
